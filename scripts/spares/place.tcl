# Spare groups for metal-only changes, placed fixed before the first global
# placement so that the placer works around them and no repair uses, sizes or
# moves them. Every input is tied low, the flop's clock and reset too, so the
# flop loads no clock net and holds 0.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(SPARE_GROUPS)

# one group
set spare_kinds {
  flop sg13g2_sdfrbpq_1 1
  inv sg13g2_inv_2 2
  nand2 sg13g2_nand2_2 2
  nor2 sg13g2_nor2_2 2
  a21oi sg13g2_a21oi_2 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_2 1
  xor2 sg13g2_xor2_1 1
  buf sg13g2_buf_2 1
  tiehi sg13g2_tiehi 1
}
set tie_master sg13g2_tielo
set tie_loads 8
set group_rows 4

# A group further than this from its centre is reported as not placed, since
# the change it serves would then need long wires.
set reach [expr {round(60 * $dbu)}]

set masters {}
foreach name [concat [lmap {kind master count} $spare_kinds {set master}] $tie_master] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 931 "spare cell $name is not in the libraries"
  }
  dict set masters $name $master
}

# obstacles: macros with their halos, blockages, cells already fixed
lassign [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : "0 0"}] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# rows by height, each with its segments
set levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
}
set heights [lsort -integer [dict keys $levels]]

# free stretches of a row height, on its site grid
proc spare_free {segments y obstacles} {
  set free {}
  foreach segment $segments {
    lassign $segment x1 x2 orient site_width site_height
    set pieces [list [list $x1 $x2]]
    foreach obstacle $obstacles {
      lassign $obstacle ox1 oy1 ox2 oy2
      if {$oy1 >= $y + $site_height || $oy2 <= $y} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece a b
        if {$ox2 <= $a || $ox1 >= $b} {
          lappend cut $piece
          continue
        }
        if {$ox1 > $a} {
          lappend cut [list $a $ox1]
        }
        if {$ox2 < $b} {
          lappend cut [list $ox2 $b]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece a b
      set a [expr {$x1 + (($a - $x1 + $site_width - 1) / $site_width) * $site_width}]
      set b [expr {$x1 + (($b - $x1) / $site_width) * $site_width}]
      if {$b > $a} {
        lappend free [list $a $b]
      }
    }
  }
  return $free
}

foreach {group center_x center_y} $spare_groups {
  if {![regexp {^[a-z][a-z0-9_]*$} $group] || ![string is double -strict $center_x] || ![string is double -strict $center_y]} {
    utl::error FLW 932 "cannot read spare group '$group $center_x $center_y' in $::env(SPARE_GROUPS)"
  }
  if {[$block findInst spare_${group}_flop_0] ne "NULL"} {
    utl::error FLW 933 "spare group $group appears twice"
  }
  set center_x [expr {round($center_x * $dbu)}]
  set center_y [expr {round($center_y * $dbu)}]

  # cells and ties
  set cells {}
  set inputs 0
  foreach {kind name count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [dict get $masters $name] spare_${group}_${kind}_$index]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          incr inputs
        }
      }
    }
  }
  set ties {}
  for {set index 0} {$index < ($inputs + $tie_loads - 1) / $tie_loads} {incr index} {
    set inst [odb::dbInst_create $block [dict get $masters $tie_master] spare_${group}_tie_$index]
    set net [odb::dbNet_create $block spare_${group}_tie$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ties $net
    lappend cells $inst
  }

  # inputs onto the ties, eight a tie
  set load 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $ties [expr {$load / $tie_loads}]]
        incr load
      }
    }
  }

  # widest cells first, each onto the shortest of the group's rows
  set lines [lrepeat $group_rows {}]
  set lengths [lrepeat $group_rows 0]
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    lset lines $shortest [concat [lindex $lines $shortest] [list $inst]]
    lset lengths $shortest [expr {[lindex $lengths $shortest] + [[$inst getMaster] getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$lengths]

  # nearest box on free sites of consecutive rows
  set best ""
  for {set first 0} {$first + $group_rows <= [llength $heights]} {incr first} {
    set bottom [lindex $heights $first]
    set stack [lrange $heights $first [expr {$first + $group_rows - 1}]]
    set site_width [lindex [dict get $levels $bottom] 0 3]
    set row_height [lindex [dict get $levels $bottom] 0 4]
    set top [expr {[lindex $stack end] + $row_height}]
    if {[lindex $stack end] - $bottom != ($group_rows - 1) * $row_height} {
      continue
    }
    set dy [expr {abs(($bottom + $top) / 2 - $center_y)}]
    if {$dy > $reach} {
      continue
    }
    set common ""
    foreach y $stack {
      set free [spare_free [dict get $levels $y] $y $obstacles]
      if {$common eq ""} {
        set common $free
        continue
      }
      set overlap {}
      foreach piece $common {
        lassign $piece a b
        foreach other $free {
          lassign $other c d
          if {max($a, $c) < min($b, $d)} {
            lappend overlap [list [expr {max($a, $c)}] [expr {min($b, $d)}]]
          }
        }
      }
      set common $overlap
    }
    foreach piece $common {
      lassign $piece a b
      if {$b - $a < $width} {
        continue
      }
      set x [expr {$center_x - $width / 2}]
      set x [expr {$a + round(double($x - $a) / $site_width) * $site_width}]
      set x [expr {min(max($x, $a), $a + (($b - $width - $a) / $site_width) * $site_width)}]
      set distance [expr {hypot($x + $width / 2 - $center_x, $dy)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $x $stack $row_height]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 934 [format "spare group %s: no free %.2f um by %d rows within %.0f um of (%.2f %.2f)" \
      $group [expr {$width / double($dbu)}] $group_rows [expr {$reach / double($dbu)}] \
      [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
  }
  lassign $best distance box_x stack row_height

  # place, fix and lock
  foreach y $stack line $lines {
    foreach segment [dict get $levels $y] {
      lassign $segment x1 x2 orient
      if {$box_x >= $x1 && $box_x < $x2} {
        break
      }
    }
    set x $box_x
    foreach inst $line {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  set box [list $box_x [lindex $stack 0] [expr {$box_x + $width}] [expr {[lindex $stack end] + $row_height}]]
  lappend obstacles $box
  utl::info FLW 935 [format "spare group %s: %d cells, %d inputs on %d ties, box (%.2f %.2f) (%.2f %.2f) um, %.1f um from its centre" \
    $group [llength $cells] $inputs [llength $ties] {*}[lmap value $box {expr {$value / double($dbu)}}] \
    [expr {$distance / double($dbu)}]]
}

# supplies
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 936 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
