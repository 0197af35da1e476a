# Counts the top's signal nets that cross each boundary between partition rows,
# from a placed database, and the vertical routing tracks west of the partitions.
# usage: DB=... PARTITION_CELL=... (OpenROAD session)
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    lappend partitions [$inst getBBox]
  }
}
if {[llength $partitions] != 4} {
  puts stderr "crossing_nets: expected four partitions, found [llength $partitions]"
  exit 1
}
set partitions [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $partitions]

# cuts at the middle of each channel
set cuts {}
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  lappend cuts [expr {([$lower yMax] + [$upper yMin]) / 2}]
}

set counts [lrepeat [llength $cuts] 0]
set kinds {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set ymin Inf
  set ymax -Inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set ymin [expr {min($ymin, $y)}]
    set ymax [expr {max($ymax, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ymin [expr {min($ymin, $y)}]
    set ymax [expr {max($ymax, $y)}]
  }
  set index 0
  foreach cut $cuts {
    if {$ymin < $cut && $ymax > $cut} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
      if {$index == 1} {
        regsub -all {\\?\[\d+\\?\]} [$net getName] {} bus
        regsub {_?\d+$} $bus {} bus
        dict incr kinds $bus
      }
    }
    incr index
  }
}

set index 0
foreach cut $cuts {
  puts [format "cut %d at y %.1f um: %d nets" $index [expr {$cut / double($dbu)}] [lindex $counts $index]]
  incr index
}
puts "nets across the middle cut, by name:"
foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "  %5d %s" $count $bus]
}
