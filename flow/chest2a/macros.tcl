# partitions in one column east of the corridor, u_area0 at the south, with
# a plain channel between them; banks in the west column, pins facing east,
# each beside its partition row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_HALO) halo_x halo_y
lassign $::env(CORRIDOR) corridor_west corridor_east

proc instances_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set partitions [instances_of $block $::env(PARTITION_CELL)]
set banks [instances_of $block $::env(SRAM_CELL)]
if {[llength $partitions] != 2 || [llength $banks] != 2} {
  utl::error FLW 931 "expected two partitions and two banks, found [llength $partitions] and [llength $banks]"
}

set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_height [expr {[$master getHeight] / double($dbu)}]
# the banks are turned, so their width is their height
set bank_height [expr {[[[$block findInst [lindex $banks 0]] getMaster] getWidth] / double($dbu)}]
set column_height [expr {2 * $partition_height + $::env(PARTITION_CHANNEL)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set bottom [expr {$row_height * floor(($core_bottom + $core_top - $column_height) / 2 / $row_height)}]

for {set row 0} {$row < 2} {incr row} {
  set y [expr {$bottom + $row * ($partition_height + $::env(PARTITION_CHANNEL))}]
  place_macro -macro_name [lindex $partitions $row] -location [list $corridor_east $y] -orientation R0 -exact
  place_macro -macro_name [lindex $banks $row] -location [list [expr {[$core xMin] / double($dbu)}] [expr {$y + ($partition_height - $bank_height) / 2}]] -orientation R90
}

# no cells in the bank column, the corridor, the partitions or their channels
set bank_east 0
foreach name $banks {
  set bank_east [expr {max($bank_east, [[[$block findInst $name] getBBox] xMax])}]
}
odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {$bank_east + round($halo_x * $dbu)}] [$core yMax]
set partition_east 0
foreach name $partitions {
  set partition_east [expr {max($partition_east, [[[$block findInst $name] getBBox] xMax])}]
}
odb::dbBlockage_create $block [expr {round($corridor_west * $dbu)}] [$core yMin] $partition_east [$core yMax]

# every partition and bank must lie inside the core rows
foreach name [concat $partitions $banks] {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 932 "$name lies outside the core rows"
  }
}

# The corridor holds no cells, so it gets no rows. Without rows it has no Metal1
# rails, and the grid drops no via stacks from its TopMetal1 straps there,
# which would block the Metal2 and Metal4 tracks under each strap.
set corridor_west_dbu [expr {round($corridor_west * $dbu)}]
set corridor_east_dbu [expr {round($corridor_east * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $corridor_west_dbu || [$box xMin] >= $corridor_east_dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set west_sites [expr {($corridor_west_dbu - $x) / $site_width}]
  set east_x [expr {$x + $site_width * int(ceil(($corridor_east_dbu - $x) / double($site_width)))}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  }
}
