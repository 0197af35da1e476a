#!/usr/bin/env tclsh
# usage: tclsh scripts/checks/hold_buffers.tcl -netlist FILE -top MODULE -liberty FILE
#          [-macros {CELL ...}] [-limit PERCENT]
# Exits 1 when the hold buffers reach the limit, and on anything it cannot read.

proc fail {message} {
  puts stderr "hold_buffers: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set options {-netlist "" -top "" -liberty "" -macros "" -limit 8}
if {[llength $argv] % 2} {
  fail "arguments come in pairs: [join [dict keys $options] { }]"
}
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    fail "unknown argument $key"
  }
  dict set options $key $value
}
foreach key {-netlist -top -liberty} {
  if {[dict get $options $key] eq ""} {
    fail "$key is missing"
  }
}
set top [dict get $options -top]
set limit [dict get $options -limit]

# cell areas, without fill and decap cells
set areas {}
set spacers {}
set cell ""
foreach line [split [read_text [dict get $options -liberty]] "\n"] {
  if {[regexp {^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)} $line -> cell]} {
    continue
  }
  if {$cell eq ""} {
    continue
  }
  if {[regexp {^\s*area\s*:\s*([0-9.eE+-]+)\s*;} $line -> area] && ![dict exists $areas $cell]} {
    dict set areas $cell $area
  } elseif {[regexp {^\s*is_(filler|decap)_cell\s*:\s*true} $line]} {
    dict set spacers $cell 1
  }
}
if {[dict size $areas] == 0} {
  fail "no cell area in [dict get $options -liberty]"
}

# instances of the top module
set text [read_text [dict get $options -netlist]]
regsub -all {/\*.*?\*/} $text "" text
regsub -all {//[^\n]*} $text "" text
if {![regexp -indices "(^|\n)\\s*module\\s+$top\\s*\\(" $text start]} {
  fail "no module $top in [dict get $options -netlist]"
}
set body [string range $text [lindex $start 1] end]
set end [string first endmodule $body]
if {$end < 0} {
  fail "module $top has no endmodule"
}
set body [string range $body 0 $end]

set keywords {module input output inout wire reg assign supply0 supply1 tri endmodule}
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_cells {}
set macros {}
set spacer_count 0
set unknown {}
foreach statement [split $body ";"] {
  if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> cell name]} {
    continue
  }
  if {$cell in $keywords} {
    continue
  }
  if {$cell in [dict get $options -macros]} {
    dict incr macros $cell
    continue
  }
  if {![dict exists $areas $cell]} {
    dict incr unknown $cell
    continue
  }
  if {[dict exists $spacers $cell]} {
    incr spacer_count
    continue
  }
  set area [dict get $areas $cell]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]

  # hold repair names its buffers hold1, hold2 and so on
  if {[regexp {^hold\d+$} [string trimleft $name \\]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_cells $cell
  }
}

if {[dict size $unknown]} {
  fail "cells without area in the Liberty: [join [lmap {cell count} $unknown {format "%s (%d)" $cell $count}] {, }]"
}
if {$cell_count == 0 || $cell_area <= 0} {
  fail "no standard cell of $top has an area"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-12s %8s %14s" "" instances "area (um2)"]
puts [format "%-12s %8d %14.1f" "cells" $cell_count $cell_area]
puts [format "%-12s %8d %14.1f" "hold buffers" $hold_count $hold_area]
dict for {cell count} $hold_cells {
  puts [format "  %-14s %4d" $cell $count]
}
dict for {cell count} $macros {
  puts [format "%-12s %8d  %s, left out" macro $count $cell]
}
if {$spacer_count} {
  puts [format "%-12s %8d  fill and decap, left out" spacer $spacer_count]
}
if {$share < $limit} {
  puts [format "hold_buffers: %s passed, %.2f %% of cell area, limit %s %%" $top $share $limit]
  exit 0
}
puts [format "hold_buffers: %s FAILED, %.2f %% of cell area, limit %s %%" $top $share $limit]
exit 1
