# Rows by the data flow, after the global placement (sourced by pre_resize.tcl).
#
# Every net whose pins lie on both sides of a boundary between partition rows
# crosses that boundary west of the partitions, in the strip or the corridor,
# and the corridor's use is judged at each boundary (make usage-chest). The
# global placement keeps wires short but knows nothing of the boundaries: it
# left registers of one area in the row of the next, the read-data gates
# wherever the chains pulled them, and a band of cells on either side of each
# boundary whose short nets cross it.
#
# Here each movable cell of the top is given a row: the area registers (the
# top's registers at each partition's west pins: the crossbar's entry, tone
# and replay registers and the register bus's row registers) the row of their
# partition, and every other cell first the row that the placement gave it.
# Then, in passes, each other cell moves to the row where its nets cross the
# fewest boundaries, while each row's cell area stays within DATA_FLOW_FILL
# of the strip's room in it. Last, every cell that lies outside its row or
# within DATA_FLOW_MARGIN of a boundary moves away from the boundary, by its
# distance beyond that margin times DATA_FLOW_DEPTH, and keeps its x; the
# detailed placement legalizes it, and the scan chains are stitched again by
# the new locations (scripts/scan/stitch.tcl).

# a buffer or inverter: one signal input and one output
proc data_flow_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr inputs [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# the register behind an input pin, through buffers or inverters
proc data_flow_driver_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![data_flow_is_buffer $inst]} {
      return NULL
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  return NULL
}

# the registers behind an output pin, through buffers or inverters
proc data_flow_load_registers {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {[data_flow_is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# the partitions, {name bottom top} in um, by name
proc data_flow_partitions {block} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
      set box [$inst getBBox]
      lappend found [list [$inst getName] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $found] != 2} {
    utl::error FLW 969 "[llength $found] partitions, not 2"
  }
  return [lsort -dictionary -index 0 $found]
}

# the boundaries between rows: the middle of each channel between partitions
proc data_flow_cuts {partitions} {
  set cuts {}
  foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
    lappend cuts [expr {([lindex $lower 2] + [lindex $upper 1]) / 2}]
  }
  return $cuts
}

# The area registers: the top's registers at each partition's west pins,
# through buffers, as a dict of name {instance row}. A register at the pins
# of more than one partition belongs to none.
proc data_flow_area_registers {block partitions} {
  set serves {}
  set places {}
  foreach partition $partitions index {0 1} {
    set inst [$block findInst [lindex $partition 0]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* $name] || $name in {rst_n test_mode}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set loads [data_flow_driver_register $iterm]
      } else {
        set loads [data_flow_load_registers $iterm]
      }
      foreach register $loads {
        if {$register eq "NULL" || [$register isFixed] || [$register getPlacementStatus] eq "FIRM"} {
          continue
        }
        set key [$register getName]
        dict set places $key $register
        if {![dict exists $serves $key] || $index ni [dict get $serves $key]} {
          dict lappend serves $key $index
        }
      }
    }
  }
  set rows {}
  set counts {0 0}
  set shared 0
  dict for {key areas} $serves {
    if {[llength $areas] > 1} {
      incr shared
      continue
    }
    set index [lindex $areas 0]
    dict set rows $key [list [dict get $places $key] $index]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  utl::info FLW 964 "area registers in rows 0 and 1: [join $counts {, }]; $shared at the pins of more than one partition stay free"
  return $rows
}

# the rows, the improvement passes and the moves (see the top of this file);
# nets of more than DATA_FLOW_MAX_PINS pins and the pins DATA_FLOW_SKIP_PINS
# (the scan chains, stitched again afterwards) are left out of the count
proc data_flow_assign {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions [data_flow_partitions $block]
  set cuts [data_flow_cuts $partitions]
  set core [$block getCoreArea]
  set bounds [concat [list [expr {[$core yMin] / double($dbu)}]] $cuts [list [expr {[$core yMax] / double($dbu)}]]]
  set ::data_flow_bounds $bounds
  # fixed rows: the banks' read-data registers go beside their banks
  source $::env(PROJECT_ROOT)/flow/read_registers.tcl
  set fixed_row {}
  set strip_west 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} {
      continue
    }
    set box [$inst getBBox]
    set strip_west [expr {max($strip_west, [$box xMax] / double($dbu) + [lindex $::env(MACRO_HALO) 0])}]
    set row [data_flow_row [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    foreach iterm [$inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        set register [read_register $iterm]
        if {$register ne "NULL"} {
          dict set fixed_row [$register getName] $row
        }
      }
    }
  }
  # movable cells and their rows
  set row_of {}
  set area_of {}
  set locked {}
  set row_area [lrepeat 2 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" || [$inst getGroup] ne "NULL" \
        || [string match spare_* [$inst getName]] || [dict exists $fixed_row [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set row [data_flow_row [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set row_of [$inst getName] $row
    dict set area_of [$inst getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set before [data_flow_row_spans $block $row_of $fixed_row]
  dict for {name entry} [data_flow_area_registers $block $partitions] {
    lassign $entry inst row
    if {[dict exists $row_of $name]} {
      dict set row_of $name $row
      dict set locked $name 1
    }
  }
  # units that the floorplan puts in one row
  foreach {pattern row} $::env(DATA_FLOW_ROWS) {
    dict for {name -} $row_of {
      if {![dict exists $locked $name] && [string match $pattern [string map {\\ ""} $name]]} {
        dict set row_of $name $row
        dict set locked $name 1
      }
    }
  }
  dict for {name row} $row_of {
    lset row_area $row [expr {[lindex $row_area $row] + [dict get $area_of $name]}]
  }
  # room: the strip between the banks' halo and the corridor in each row
  set room {}
  foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
    lappend room [expr {$::env(DATA_FLOW_FILL) * ([lindex $::env(CORRIDOR) 0] - $strip_west) * ($high - $low)}]
  }
  utl::info FLW 970 [format "row areas %s um2 against rooms %s um2" \
    [join [lmap a $row_area {format %.0f $a}] {, }] [join [lmap a $room {format %.0f $a}] {, }]]
  # nets: the rows of their fixed pins and the names of their movable ones
  set net_cells {}
  set ::data_flow_net_cells {}
  set net_count {}
  set cell_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] > $::env(DATA_FLOW_MAX_PINS) || [llength $pins] < 2} {
      continue
    }
    set count [lrepeat 2 0]
    set cells {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in $::env(DATA_FLOW_SKIP_PINS)} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $row_of $name]} {
        lappend cells $name
        set row [dict get $row_of $name]
      } elseif {[dict exists $fixed_row $name]} {
        set row [dict get $fixed_row $name]
      } else {
        lassign [$iterm getAvgXY] - - y
        set row [data_flow_row [expr {$y / double($dbu)}]]
      }
      lset count $row [expr {[lindex $count $row] + 1}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set row [data_flow_row [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      lset count $row [expr {[lindex $count $row] + 1}]
    }
    if {![llength $cells]} {
      continue
    }
    set key [$net getName]
    dict set net_count $key $count
    foreach cell [lsort -unique $cells] {
      dict lappend cell_nets $cell $key
    }
    dict set ::data_flow_net_cells $key [lsort -unique $cells]
  }
  # improvement passes
  set moves 0
  for {set pass 0} {$pass < $::env(DATA_FLOW_PASSES)} {incr pass} {
    set moved 0
    foreach name [lsort [dict keys $cell_nets]] {
      if {[dict exists $locked $name]} {
        continue
      }
      set row [dict get $row_of $name]
      set best_gain 0
      set best_row $row
      foreach target {0 1} {
        if {$target == $row} {
          continue
        }
        set gain 0.0
        foreach key [dict get $cell_nets $name] {
          set count [dict get $net_count $key]
          set span [data_flow_span $count]
          lset count $row [expr {[lindex $count $row] - 1}]
          lset count $target [expr {[lindex $count $target] + 1}]
          set gain [expr {$gain + $span - [data_flow_span $count]}]
        }
        if {$gain > $best_gain + 1e-6 && [lindex $row_area $target] + [dict get $area_of $name] <= [lindex $room $target]} {
          set best_gain $gain
          set best_row $target
        }
      }
      if {$best_row != $row} {
        foreach key [dict get $cell_nets $name] {
          set count [dict get $net_count $key]
          lset count $row [expr {[lindex $count $row] - 1}]
          lset count $best_row [expr {[lindex $count $best_row] + 1}]
          dict set net_count $key $count
        }
        set area [dict get $area_of $name]
        lset row_area $row [expr {[lindex $row_area $row] - $area}]
        lset row_area $best_row [expr {[lindex $row_area $best_row] + $area}]
        dict set row_of $name $best_row
        incr moved
      }
    }
    incr moves $moved
    if {!$moved} {
      break
    }
  }
  # Moves of one cell at a time stop where a chain of cells links a held unit
  # to the other row. Passes that also take moves of no or negative gain and
  # keep the best point reached carry such chains.
  for {set pass 0} {$pass < $::env(DATA_FLOW_PASSES)} {incr pass} {
    set gained [data_flow_chain_pass row_of net_count cell_nets locked area_of row_area $room]
    incr moves $gained
    if {$gained <= 0} {
      break
    }
  }
  set after [data_flow_row_spans $block $row_of $fixed_row]
  # move the cells that changed rows
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_base [$core yMin]
  set margin $::env(DATA_FLOW_MARGIN)
  set changed 0
  dict for {name row} $row_of {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set low [expr {[lindex $bounds $row] + $margin}]
    set high [expr {[lindex $bounds [expr {$row + 1}]] - $margin}]
    if {$y < $low} {
      set target [expr {min($high, $low + $::env(DATA_FLOW_DEPTH) * ($low - $y))}]
    } elseif {$y > $high} {
      set target [expr {max($low, $high - $::env(DATA_FLOW_DEPTH) * ($y - $high))}]
    } else {
      continue
    }
    set rows_up [expr {round(($target * $dbu - [$box dy] / 2 - $row_base) / double($row_height))}]
    $inst setLocation [$box xMin] [expr {$row_base + $rows_up * $row_height}]
    incr changed
  }
  utl::info FLW 971 [format "%d improving moves in %d passes; %d cells change rows; crossings at %s um from %s to %s" \
    $moves [expr {$pass + 1}] $changed [join [lmap c $cuts {format %.1f $c}] {, }] [join $before {, }] [join $after {, }]]
  utl::info FLW 970 [format "row areas %s um2" [join [lmap a $row_area {format %.0f $a}] {, }]]
}

proc data_flow_row {y} {
  set row 0
  foreach cut [lrange $::data_flow_bounds 1 end-1] {
    if {$y > $cut} {
      incr row
    }
  }
  return $row
}

proc data_flow_span {count} {
  set low -1
  set high -1
  foreach row {0 1} {
    if {[lindex $count $row] > 0} {
      if {$low < 0} {
        set low $row
      }
      set high $row
    }
  }
  return [expr {$high - $low}]
}

# nets crossing each boundary when every cell lies in the given row
proc data_flow_row_spans {block row_of fixed_row} {
  set dbu [$block getDbUnitsPerMicron]
  set counts {0}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set low 9
    set high -1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in $::env(DATA_FLOW_SKIP_PINS)} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[dict exists $row_of $name]} {
        set row [dict get $row_of $name]
      } elseif {[dict exists $fixed_row $name]} {
        set row [dict get $fixed_row $name]
      } else {
        lassign [$iterm getAvgXY] - - y
        set row [data_flow_row [expr {$y / double($dbu)}]]
      }
      set low [expr {min($low, $row)}]
      set high [expr {max($high, $row)}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set row [data_flow_row [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set low [expr {min($low, $row)}]
      set high [expr {max($high, $row)}]
    }
    for {set cut $low} {$cut < $high} {incr cut} {
      lset counts $cut [expr {[lindex $counts $cut] + 1}]
    }
  }
  return $counts
}

# gain of moving a cell to the other of two rows: the nets whose span it ends
# less those it opens
proc data_flow_gain {name row net_count_name cell_nets_name} {
  upvar $net_count_name net_count $cell_nets_name cell_nets
  set other [expr {1 - $row}]
  set gain 0
  foreach key [dict get $cell_nets $name] {
    set count [dict get $net_count $key]
    set here [lindex $count $row]
    set there [lindex $count $other]
    if {$here == 1 && $there > 0} {
      incr gain
    } elseif {$there == 0 && $here > 1} {
      incr gain -1
    }
  }
  return $gain
}

# one pass over two rows: every free cell moves once, best gain first within
# each row's room, and the moves after the best running total are undone;
# returns the total kept
proc data_flow_chain_pass {row_of_name net_count_name cell_nets_name locked_name area_of_name row_area_name room} {
  upvar $row_of_name row_of $net_count_name net_count $cell_nets_name cell_nets \
    $locked_name locked $area_of_name area_of $row_area_name row_area
  set gain_of {}
  set buckets {}
  dict for {name nets} $cell_nets {
    if {[dict exists $locked $name] || ![dict exists $row_of $name]} {
      continue
    }
    set gain [data_flow_gain $name [dict get $row_of $name] net_count cell_nets]
    dict set gain_of $name $gain
    dict lappend buckets $gain $name
  }
  set done {}
  set history {}
  set total 0
  set best 0
  set best_length 0
  while {[dict size $buckets]} {
    set top [tcl::mathfunc::max {*}[dict keys $buckets]]
    set names [dict get $buckets $top]
    set name [lindex $names end]
    set names [lrange $names 0 end-1]
    if {[llength $names]} {
      dict set buckets $top $names
    } else {
      dict unset buckets $top
    }
    if {[dict exists $done $name] || [dict get $gain_of $name] != $top} {
      continue
    }
    set row [dict get $row_of $name]
    set other [expr {1 - $row}]
    set area [dict get $area_of $name]
    dict set done $name 1
    if {[lindex $row_area $other] + $area > [lindex $room $other]} {
      continue
    }
    foreach key [dict get $cell_nets $name] {
      set count [dict get $net_count $key]
      lset count $row [expr {[lindex $count $row] - 1}]
      lset count $other [expr {[lindex $count $other] + 1}]
      dict set net_count $key $count
    }
    lset row_area $row [expr {[lindex $row_area $row] - $area}]
    lset row_area $other [expr {[lindex $row_area $other] + $area}]
    dict set row_of $name $other
    incr total $top
    lappend history $name
    if {$total > $best} {
      set best $total
      set best_length [llength $history]
    }
    # gains of the free cells on the nets it touched
    foreach key [dict get $cell_nets $name] {
      foreach cell [dict get $::data_flow_net_cells $key] {
        if {[dict exists $done $cell] || ![dict exists $gain_of $cell]} {
          continue
        }
        set gain [data_flow_gain $cell [dict get $row_of $cell] net_count cell_nets]
        if {$gain != [dict get $gain_of $cell]} {
          dict set gain_of $cell $gain
          dict lappend buckets $gain $cell
        }
      }
    }
  }
  # undo the moves after the best point
  foreach name [lreverse [lrange $history $best_length end]] {
    set row [dict get $row_of $name]
    set other [expr {1 - $row}]
    foreach key [dict get $cell_nets $name] {
      set count [dict get $net_count $key]
      lset count $row [expr {[lindex $count $row] - 1}]
      lset count $other [expr {[lindex $count $other] + 1}]
      dict set net_count $key $count
    }
    set area [dict get $area_of $name]
    lset row_area $row [expr {[lindex $row_area $row] - $area}]
    lset row_area $other [expr {[lindex $row_area $other] + $area}]
    dict set row_of $name $other
  }
  utl::info FLW 977 "chain pass: $best_length of [llength $history] moves kept, $best fewer crossings"
  return $best
}
