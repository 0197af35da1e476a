set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity held back for pin access on crowded layers
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# At the top, only the west strip has cells whose pins need the Metal2 held
# back; the corridor and the banks' halo keep the lighter global setting.
if {[info exists ::env(STRIP_ADJUSTMENTS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set strip_west 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_CELL)} {
      set strip_west [expr {max($strip_west, [[$inst getBBox] xMax] / double($dbu) + [lindex $::env(MACRO_HALO) 0])}]
    }
  }
  set region [list $strip_west [expr {[$core yMin] / double($dbu)}] [lindex $::env(CORRIDOR) 0] [expr {[$core yMax] / double($dbu)}]]
  foreach {layer adjustment} $::env(STRIP_ADJUSTMENTS) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}

# West of the partitions the router puts the long vertical runs on Metal4
# first and leaves Metal2 and TopMetal1 with room; capacity cut there moves
# them, so that no layer passes the sizing rule's 80% of its tracks.
if {[info exists ::env(CORRIDOR_ADJUSTMENTS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [lindex $::env(CORRIDOR) 1] [expr {[$core yMax] / double($dbu)}]]
  foreach {layer adjustment} $::env(CORRIDOR_ADJUSTMENTS) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}
