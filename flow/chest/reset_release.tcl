# In shift mode rst_n reaches the core reset synchronizer directly, and its
# release is checked for removal against the synchronizer's clock, which
# arrives later than that of the port registers that the input delay is
# taken from. The release reaches the synchronizer through the buffers of
# RESET_RELEASE_DELAY, placed beside it and held through repair, so that
# removal keeps its margin at the fast corner. The functional mode bounds
# rst_n to the synchronizer by one period only, which they leave ample.
set block [ord::get_db_block]
set sync_pins {}
set source_net NULL
foreach inst [$block getInsts] {
  if {![string match $::env(RESET_RELEASE_SYNC) [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 971 "[$inst getName] has no connected RESET_B"
  }
  if {$source_net ne "NULL" && [$pin getNet] ne $source_net} {
    utl::error FLW 972 "the synchronizer's reset pins are on different nets"
  }
  set source_net [$pin getNet]
  lappend sync_pins $pin
}
if {![llength $sync_pins]} {
  utl::error FLW 973 "no instance $::env(RESET_RELEASE_SYNC)"
}
lassign [[[lindex $sync_pins 0] getInst] getLocation] x y
set input $source_net
set index 0
foreach master_name $::env(RESET_RELEASE_DELAY) {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 974 "no cell $master_name"
  }
  set buffer [odb::dbInst_create $block $master reset_release_buf$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block reset_release_net$index]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set input $output
  incr index
}
foreach pin $sync_pins {
  $pin disconnect
  $pin connect $input
}
foreach index [lsearch -all $::env(RESET_RELEASE_DELAY) *] {
  set_dont_touch [get_cells reset_release_buf$index]
  set_dont_touch [get_nets reset_release_net$index]
}
utl::info FLW 975 "[llength $sync_pins] reset pins of the core synchronizer behind [llength $::env(RESET_RELEASE_DELAY)] buffers"
