# The band of DATA_FLOW_MARGIN on either side of the row boundary is kept
# free of cells in the global placement by a soft blockage over the strip.
# Cleared only afterwards by the moves of data_flow.tcl, it doubled the cell
# density just beyond the band, where the vertical wires of those cells met
# the buses that cross the boundary, and the global route overflowed there.
# Detailed placement and repair ignore a soft blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    lappend partitions [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set boundary [expr {([lindex $partitions 0 1] + [lindex $partitions 1 0]) / 2}]
set margin [expr {round($::env(DATA_FLOW_MARGIN) * $dbu)}]
set band [odb::dbBlockage_create $block [$core xMin] [expr {$boundary - $margin}] \
  [expr {round([lindex $::env(CORRIDOR) 0] * $dbu)}] [expr {$boundary + $margin}]]
$band setSoft
utl::info FLW 976 [format "boundary band y %.2f to %.2f um held free in the global placement" \
  [expr {($boundary - $margin) / double($dbu)}] [expr {($boundary + $margin) / double($dbu)}]]
