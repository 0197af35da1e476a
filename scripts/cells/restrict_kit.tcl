#!/usr/bin/env tclsh
# usage: tclsh scripts/cells/restrict_kit.tcl [OUTPUT_DIR]
# The views only drop cells, so the kit's technology LEF and decks still apply.

proc fail {message} {
  puts stderr "restrict_kit: $message"
  exit 1
}

if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell]
set output [expr {$argc > 0 ? [lindex $argv 0] : "build/kit"}]

set corners {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ  sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set lef sg13g2_stdcell.lef

# approved cell list
set removed {
  sg13g2_a22oi_1 sg13g2_a221oi_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_a21o_1 sg13g2_a21oi_1 sg13g2_and2_1 sg13g2_and3_1 sg13g2_and4_1
  sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nand2b_1 sg13g2_nor2_1 sg13g2_nor2b_1
  sg13g2_nor3_1 sg13g2_nor4_1 sg13g2_or2_1 sg13g2_or3_1 sg13g2_or4_1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# cell groups as {name first last} line numbers, braces counted outside comments
proc liberty_cells {lines} {
  set cells {}
  set depth 0
  set in_comment 0
  set number 0
  foreach line $lines {
    set code ""
    set rest $line
    while {$rest ne ""} {
      if {$in_comment} {
        set end [string first "*/" $rest]
        if {$end < 0} {
          set rest ""
        } else {
          set rest [string range $rest [expr {$end + 2}] end]
          set in_comment 0
        }
      } else {
        set start [string first "/*" $rest]
        if {$start < 0} {
          append code $rest
          set rest ""
        } else {
          append code [string range $rest 0 [expr {$start - 1}]]
          set rest [string range $rest [expr {$start + 2}] end]
          set in_comment 1
        }
      }
    }
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $code -> name]} {
      set open_cell $name
      set first $number
    }
    incr depth [regexp -all {\{} $code]
    incr depth [expr {-[regexp -all {\}} $code]}]
    if {$depth < 0} {
      fail "unbalanced braces at line [expr {$number + 1}]"
    }
    if {$depth == 1 && [info exists open_cell]} {
      lappend cells [list $open_cell $first $number]
      unset open_cell
    }
    incr number
  }
  if {$depth != 0} {
    fail "unbalanced braces at the end of the library"
  }
  return $cells
}

# pins, functions and storage of one cell group
proc cell_summary {lines} {
  set inputs 0
  set outputs {}
  set storage 0
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
      set storage 1
    }
    if {[regexp {^\s*direction\s*:\s*"?(input|output|inout)"?} $line -> direction]} {
      if {$direction eq "input"} {
        incr inputs
      } else {
        dict set outputs $pin ""
      }
    }
    if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] && [dict exists $outputs $pin]} {
      dict set outputs $pin $function
    }
  }
  return [dict create inputs $inputs outputs $outputs storage $storage]
}

# rule check on the slow library
set slow_lines [split [read_file [file join $kit lib [dict get $corners slow]]] "\n"]
set summaries [dict create]
foreach cell [liberty_cells $slow_lines] {
  lassign $cell name first last
  dict set summaries $name [cell_summary [lrange $slow_lines $first $last]]
}

set by_rule {}
set drives [dict create]
dict for {name summary} $summaries {
  set outputs [dict get $summary outputs]
  set functions [dict values $outputs]
  set logic [expr {[llength $functions] > 0 && [join $functions ""] ne ""}]

  # and-or and or-and gates of four or more inputs
  if {[regexp {^sg13g2_[ao][0-9]+(o|oi|a|ai)_[0-9]+$} $name]
      && [dict get $summary inputs] >= 4} {
    lappend by_rule $name
  }

  # delay cells
  if {[string match sg13g2_dly* $name]} {
    lappend by_rule $name
    continue
  }

  # Fill and decap cells carry a width in their suffix, not a drive, and have
  # no logic output, so they never count as a weaker drive.
  if {!$logic || [dict get $summary storage]} {
    continue
  }
  if {[dict size $outputs] == 1 && [string map {( "" ) "" " " ""} [lindex $functions 0]] in {A !A}} {
    continue
  }
  if {[regexp {^(.+)_([0-9]+)$} $name -> family drive]} {
    dict lappend drives $family $drive
  }
}
dict for {family list} $drives {
  if {1 in $list && [llength $list] > 1} {
    lappend by_rule ${family}_1
  }
}

set rule_only {}
foreach name $by_rule {
  if {$name ni $removed} {
    lappend rule_only $name
  }
}
set list_only {}
foreach name $removed {
  if {$name ni $by_rule} {
    lappend list_only $name
  }
}
if {[llength $rule_only] || [llength $list_only]} {
  fail "the list and the rule disagree: rule only {[lsort $rule_only]}, list only {[lsort $list_only]}"
}

file mkdir $output

# liberty views
dict for {corner file} $corners {
  set lines [split [read_file [file join $kit lib $file]] "\n"]
  set cells [liberty_cells $lines]
  set names [lmap cell $cells { lindex $cell 0 }]
  foreach name $removed {
    if {$name ni $names} {
      fail "$name is missing from $file"
    }
  }
  set keep {}
  set next 0
  foreach cell $cells {
    lassign $cell name first last
    if {$name in $removed} {
      lappend keep {*}[lrange $lines $next [expr {$first - 1}]]
      set next [expr {$last + 1}]
      # drop the blank line after the group
      if {[string trim [lindex $lines $next]] eq ""} {
        incr next
      }
    }
  }
  lappend keep {*}[lrange $lines $next end]
  set kept [lmap cell [liberty_cells $keep] { lindex $cell 0 }]
  if {[llength $kept] != [llength $names] - [llength $removed]} {
    fail "$file: [llength $kept] cells left of [llength $names]"
  }
  set channel [open [file join $output $file] w]
  puts $channel "/* generated by scripts/cells/restrict_kit.tcl from the installed kit's $file; the approved cell list removes [llength $removed] cells */"
  puts -nonewline $channel [join $keep "\n"]
  close $channel
  puts "$corner: [llength $kept] cells in [file join $output $file]"
}

# lef view
set lines [split [read_file [file join $kit lef $lef]] "\n"]
set keep {}
set macros 0
set dropped {}
set skip ""
foreach line $lines {
  if {$skip eq "" && [regexp {^MACRO\s+(\S+)} $line -> name]} {
    incr macros
    if {$name in $removed} {
      set skip $name
      lappend dropped $name
      continue
    }
  }
  if {$skip ne ""} {
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $skip} {
      set skip ""
    }
    continue
  }
  lappend keep $line
}
if {$skip ne ""} {
  fail "$lef: no END for $skip"
}
if {[llength $dropped] != [llength $removed]} {
  fail "$lef: dropped [llength $dropped] of [llength $removed] macros"
}
set channel [open [file join $output $lef] w]
puts $channel "# generated by scripts/cells/restrict_kit.tcl from the installed kit's $lef"
puts -nonewline $channel [join $keep "\n"]
close $channel
puts "lef: [expr {$macros - [llength $dropped]}] macros in [file join $output $lef]"

set channel [open [file join $output removed_cells.txt] w]
puts $channel [join [lsort $removed] "\n"]
close $channel
