# inputs and the register read data on the west edge at the channel's height,
# the combined port and the scan outputs on the east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_CELL)} {
    set box [$inst getBBox]
    lappend edges [$box yMin] [$box yMax]
  }
}
set edges [lsort -integer $edges]
set channel_bottom [expr {[lindex $edges 1] / double($dbu)}]
set channel_top [expr {[lindex $edges 2] / double($dbu)}]

set west [get_ports reg_rdata*]
set east {}
foreach port [get_ports *] {
  set name [get_property $port name]
  if {[get_property $port direction] eq "input"} {
    lappend west $port
  } elseif {![string match reg_rdata* $name]} {
    lappend east $port
  }
}

set_io_pin_constraint -pin_names $west -region left:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names $east -region right:*
