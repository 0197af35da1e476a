# Pins of the two-area top, placed before the pin placer runs, which then
# finds no pin to move. The west pins lie in partition row WEST_PINS_ROW,
# clear of the 40 um band at the row boundary, but for the partitions' scan
# inputs, which stay in their partition's row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]
set ::track 0.42
set ::taken {}

proc partitions_by_height {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
      lappend found [list $inst [[$inst getBBox] yMin]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# one Metal5 pin on the west or east edge, on the nearest free track
proc side_pin {name x y} {
  set track [expr {round($y / $::track)}]
  for {set step 0} {[dict exists $::taken $x,[expr {$track + $step}]]} {incr step} {}
  set track [expr {$track + $step}]
  dict set ::taken $x,$track 1
  place_pin -pin_name $name -layer Metal5 -location [list $x [format %.3f [expr {$track * $::track}]]] -pin_size {0.720 0.200}
}

set partitions [partitions_by_height $block]
set boxes [lmap inst $partitions {$inst getBBox}]
set row_boundary [expr {([[lindex $boxes 0] yMax] + [[lindex $boxes 1] yMin]) / 2.0 / $dbu}]

# east: each partition output that leaves the top at the height of its pin
set east_x [expr {$die_east - 0.36}]
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lassign [$iterm getAvgXY] - - y
      side_pin [$bterm getName] $east_x [expr {$y / double($dbu)}]
    }
  }
}

# the top's own scan outputs leave through the channel between the partitions
foreach index {8 9 10 11} offset {-6 -2 2 6} {
  side_pin "scan_out\[$index\]" $east_x [expr {$row_boundary + $offset}]
}

# west: each partition's scan inputs at the height of its pins
set west_x [expr {$die_west + 0.36}]
foreach inst $partitions first {0 4} {
  for {set index 0} {$index < 4} {incr index} {
    set pin [$inst findITerm "scan_in\[$index\]"]
    lassign [$pin getAvgXY] - - y
    side_pin "scan_in\[[expr {$first + $index}]\]" $west_x [expr {$y / double($dbu)}]
  }
}

# every other west pin spread evenly over one partition row, below the APB
# bridge where that is row 1; the clock comes first, nearest the other row,
# so that the branches to both banks are short enough for their lead
set west {clk rst_n test_mode}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west "fft_data\[$bit\]"
}
lappend west fft_valid fft_sop
foreach bus {fft_symbol fft_subframe} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend west "$bus\[$bit\]"
  }
}
lappend west fft_mbsfn fft_ready
for {set bit 32} {$bit < 64} {incr bit} {
  lappend west "fft_data\[$bit\]"
}
lappend west scan_en
foreach index {8 9 10 11} {
  lappend west "scan_in\[$index\]"
}
set side [expr {$::env(WEST_PINS_ROW) ? 1 : -1}]
set low [expr {$row_boundary + $side * $::env(WEST_PINS_LOW)}]
set high [expr {$row_boundary + $side * $::env(WEST_PINS_HIGH)}]
set step [expr {($high - $low) / ([llength $west] - 1)}]
set index 0
foreach name $west {
  side_pin $name $west_x [expr {$low + $index * $step}]
  incr index
}

# north: the APB port in pairs on Metal2 and Metal4 above the strip
set north {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend north "apb_paddr\[$bit\]"
}
foreach bus {apb_pwdata apb_prdata} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend north "$bus\[$bit\]"
  }
}
set north_y [expr {$die_north - 0.36}]
set x $::env(NORTH_PINS_WEST)
foreach name $north layer [lrepeat [llength $north] Metal2 Metal4] {
  if {$name eq ""} {
    break
  }
  place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] [format %.3f $north_y]] -pin_size {0.200 0.720}
  if {$layer eq "Metal4"} {
    set x [expr {$x + 0.96}]
  }
}

# every signal port has its place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 945 "port [$bterm getName] has no place"
  }
}
