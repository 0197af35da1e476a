# grid banks on the west side, pin edges facing the channel between them
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(MACRO_HALO) halo_x halo_y
set dbu [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_CELL)} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 2} {
  utl::error FLW 901 "expected two grid banks, found [llength $banks]"
}
lassign [lsort -dictionary $banks] top bottom

set master [[$block findInst $top] getMaster]
set height [expr {[$master getHeight] / double($dbu)}]
set left [expr {[$core xMin] / double($dbu)}]

place_macro -macro_name $top -location [list $left [expr {[$core yMax] / double($dbu) - $height}]] -orientation R0
place_macro -macro_name $bottom -location [list $left [expr {[$core yMin] / double($dbu)}]] -orientation MX

# keep cells off the banks and their halos, out to the core edge
foreach name [list $top $bottom] {
  set box [[$block findInst $name] getBBox]
  set x1 [$core xMin]
  set x2 [expr {[$box xMax] + round($halo_x * $dbu)}]
  if {$name eq $top} {
    set y1 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set y2 [$core yMax]
  } else {
    set y1 [$core yMin]
    set y2 [expr {[$box yMax] + round($halo_y * $dbu)}]
  }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2 [$block findInst $name]
}

# both banks must lie inside the core rows
foreach name [list $top $bottom] {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 902 "$name lies outside the core rows"
  }
}
