# The regions place the top's logic in the global placement only. Kept
# later, they would hold back strip area from every other cell, and the
# repair buffers of a long net would join its driver's region, so they are
# dropped before repair and legalization moves cells no further than the
# nearest free sites.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if {[$group getName] eq "east_ports"} {
    continue
  }
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr released
}
utl::info FLW 954 "released $released placement regions"

source $::env(PROJECT_ROOT)/flow/read_registers.tcl
free_read_registers
