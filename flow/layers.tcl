set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity held back for pin access on crowded layers
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# West of the partitions the router fills Metal4 up to its capacity first
# and leaves Metal2 and TopMetal1 with room; Metal4's capacity there (over
# the bank column, the strip and the corridor) is cut, so that no layer
# passes the sizing rule's 80% of its tracks.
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
