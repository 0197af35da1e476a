#!/usr/bin/env tclsh
# usage: tclsh scripts/cell_count.tcl -liberty LIB [-liberty LIB..] [-blackbox MODULE..] [-top MODULE] [-o FILE] NETLIST
# Exit 0 with the table written, 2 when a file can't be read or a line or cell can't be placed.

set libraries {}
set blackboxes {}
set top ""
set output ""
set netlist ""

proc fail {message} {
  puts stderr "cell_count: $message"
  exit 2
}

while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    -liberty  { set argv [lassign $argv value]; lappend libraries $value }
    -blackbox { set argv [lassign $argv value]; lappend blackboxes $value }
    -top      { set argv [lassign $argv top] }
    -o        { set argv [lassign $argv output] }
    default {
      if {[string match -* $option] || $netlist ne ""} {
        fail "unknown argument $option"
      }
      set netlist $option
    }
  }
}
if {$netlist eq "" || [llength $libraries] == 0} {
  fail "usage: cell_count.tcl -liberty LIB \[-liberty LIB..\] \[-blackbox MODULE..\] \[-top MODULE\] \[-o FILE\] NETLIST"
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# liberty cells
# Each cell gets its area and a kind: buffer, inverter, tie, clock_gate,
# flop, latch, logic, physical (no output) or macro (an output without a
# function).
proc classify {inputs functions storage gating} {
  if {[llength $functions] == 0} {
    return physical
  }
  if {$gating} {
    return clock_gate
  }
  if {$storage ne ""} {
    return $storage
  }
  if {[lsearch -exact $functions ""] >= 0} {
    return macro
  }
  if {[llength $functions] == 1} {
    set function [string map {" " "" "(" "" ")" ""} [lindex $functions 0]]
    if {$inputs == 0 && $function in {0 1}} {
      return tie
    }
    if {$inputs == 1 && [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $function]} {
      return buffer
    }
    if {$inputs == 1 && [regexp {^!\w+$|^\w+'$} $function]} {
      return inverter
    }
  }
  return logic
}

set cells [dict create]
foreach library $libraries {
  set depth 0
  set name ""
  foreach line [split [regsub -all {/\*.*?\*/} [read_text $library] ""] "\n"] {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set area ""
      set inputs 0
      set functions {}
      set storage ""
      set gating 0
      set direction ""
    }
    if {$name ne ""} {
      if {$depth == 2 && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set area $value
      } elseif {$depth == 2 && [regexp {^\s*(ff|latch)\s*\(} $line -> group]} {
        set storage [expr {$group eq "ff" ? "flop" : "latch"}]
      } elseif {$depth == 2 && [regexp {clock_gating_integrated_cell\s*:} $line]} {
        set gating 1
      } elseif {$depth == 2 && [regexp {^\s*pin\s*\(} $line]} {
        set direction ""
      } elseif {$depth == 3 && [regexp {^\s*direction\s*:\s*"?(input|output|inout)"?} $line -> direction]} {
        if {$direction eq "input"} {
          incr inputs
        } else {
          lappend functions ""
        }
      } elseif {$depth == 3 && $direction ne "input" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        set functions [lreplace $functions end end $function]
      }
    }
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$depth == 1 && $name ne ""} {
      if {$area eq ""} {
        fail "$library: cell $name has no area"
      }
      dict set cells $name [list $area [classify $inputs $functions $storage $gating]]
      set name ""
    }
  }
  if {$depth != 0} {
    fail "$library: unbalanced braces"
  }
}

# netlist
proc tokenize {text} {
  set tokens {}
  set pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|"[^"\n]*"|[()\[\]{},;.:#=+\-]}

  # comments and attributes, each by a pattern of its own so that .*? stays lazy
  set text [regsub -all {/\*.*?\*/} $text " "]
  set text [regsub -all {\(\*.*?\*\)} $text " "]
  set text [regsub -all {//[^\n]*|`[^\n]*} $text " "]
  set position 0
  foreach range [regexp -all -inline -indices $pattern $text] {
    lassign $range first last
    if {[string trim [string range $text $position [expr {$first - 1}]]] ne ""} {
      error "cannot read '[string range [string trim [string range $text $position end]] 0 30]'"
    }
    lappend tokens [string range $text $first $last]
    set position [expr {$last + 1}]
  }
  if {[string trim [string range $text $position end]] ne ""} {
    error "cannot read the end of the file"
  }
  return $tokens
}

proc bare {name} {
  return [expr {[string index $name 0] eq "\\" ? [string range $name 1 end] : $name}]
}

proc parse_verilog {text} {
  set modules [dict create]
  set module ""
  set statement {}
  set depth 0
  foreach token [tokenize $text] {
    if {$token eq "endmodule" && $depth == 0 && $statement eq {}} {
      set module ""
      continue
    }
    if {$token in {( [ \{}} {
      incr depth
    } elseif {$token in {) ] \}}} {
      incr depth -1
    }
    if {$token ne ";" || $depth != 0} {
      lappend statement $token
      continue
    }
    set head [lindex $statement 0]
    if {$head eq "module"} {
      set module [bare [lindex $statement 1]]
      dict set modules $module {}
    } elseif {$module eq ""} {
      error "'$head' outside a module"
    } elseif {$head in {input output inout wire reg tri supply0 supply1 assign}} {
    } elseif {$head in {always always_ff always_comb always_latch initial function task generate parameter localparam}} {
      error "'$head' is not structural"
    } elseif {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $head]} {
      set index 1

      # parameter values of a black box, as in #(.EST_BITS(12))
      if {[lindex $statement 1] eq "#"} {
        set level 0
        for {set index 2} {$index < [llength $statement]} {incr index} {
          set item [lindex $statement $index]
          if {$item eq "("} {
            incr level
          } elseif {$item eq ")"} {
            incr level -1
          }
          if {$level == 0} {
            break
          }
        }
        incr index
      }
      set name [lindex $statement $index]
      if {[lindex $statement [expr {$index + 1}]] ne "("} {
        error "cannot read the statement '[join [lrange $statement 0 4] " "]'"
      }
      dict lappend modules $module [list [bare $head] [bare $name]]
    } else {
      error "cannot read the statement '[join [lrange $statement 0 4] " "]'"
    }
    set statement {}
  }
  if {$module ne "" || $statement ne {}} {
    error "the netlist ends inside a module"
  }
  return $modules
}

if {[catch {parse_verilog [read_text $netlist]} modules]} {
  fail "$netlist: $modules"
}

if {$top eq ""} {
  set used {}
  dict for {module instances} $modules {
    foreach instance $instances {
      lappend used [lindex $instance 0]
    }
  }
  set roots [lmap module [dict keys $modules] { expr {$module in $used ? [continue] : $module} }]
  if {[llength $roots] != 1} {
    fail "$netlist has [llength $roots] top modules; name one with -top"
  }
  set top [lindex $roots 0]
} elseif {![dict exists $modules $top]} {
  fail "$netlist has no module $top"
}

# flattened counts
set count [dict create]
set area [dict create]
foreach kind {buffer inverter tie clock_gate flop latch logic physical macro blackbox} {
  dict set count $kind 0
  dict set area $kind 0.0
}
set macro_names [dict create]
set pending [list $top]
while {[llength $pending]} {
  set pending [lassign $pending module]
  foreach instance [dict get $modules $module] {
    set cell [lindex $instance 0]
    if {[dict exists $modules $cell]} {
      lappend pending $cell
    } elseif {[dict exists $cells $cell]} {
      lassign [dict get $cells $cell] cell_area kind
      dict incr count $kind
      dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
      if {$kind eq "macro"} {
        dict incr macro_names $cell
      }
    } elseif {$cell in $blackboxes} {
      dict incr count blackbox
      dict incr macro_names $cell
    } else {
      fail "$netlist: $cell ([lindex $instance 1]) is in no library and no black box"
    }
  }
}

proc sum {dictionary kinds} {
  set total 0
  foreach kind $kinds {
    set total [expr {$total + [dict get $dictionary $kind]}]
  }
  return $total
}

set standard {buffer inverter tie clock_gate flop latch logic}
set rows [list \
  [list "standard cells" [sum $count $standard] [sum $area $standard]] \
  [list "buffers" [dict get $count buffer] [dict get $area buffer]] \
  [list "inverters" [dict get $count inverter] [dict get $area inverter]] \
  [list "without buffers and inverters" [sum $count {tie clock_gate flop latch logic}] [sum $area {tie clock_gate flop latch logic}]] \
  [list "without buffers" [sum $count {inverter tie clock_gate flop latch logic}] [sum $area {inverter tie clock_gate flop latch logic}]] \
  [list "flip-flops" [dict get $count flop] [dict get $area flop]] \
  [list "latches" [dict get $count latch] [dict get $area latch]] \
  [list "clock gates" [dict get $count clock_gate] [dict get $area clock_gate]] \
  [list "tie cells" [dict get $count tie] [dict get $area tie]] \
  [list "fill, decap and antenna cells" [dict get $count physical] [dict get $area physical]]]
foreach name [lsort [dict keys $macro_names]] {
  set cell_area [expr {[dict exists $cells $name] ? [lindex [dict get $cells $name] 0] * [dict get $macro_names $name] : ""}]
  lappend rows [list $name [dict get $macro_names $name] $cell_area]
}

set lines [list "cells of $netlist, top $top" "" [format "%-32s %8s %14s" kind count "area (um2)"]]
foreach row $rows {
  lassign $row label number value
  set value [expr {$value eq "" ? "-" : [format %.1f $value]}]
  lappend lines [format "%-32s %8d %14s" $label $number $value]
}
if {$output eq ""} {
  puts [join $lines "\n"]
} else {
  set channel [open $output w]
  puts $channel [join $lines "\n"]
  close $channel
}
