#!/usr/bin/env tclsh
# usage: tclsh scripts/eco/frozen_except.tcl REPORTS CONFIG
# Writes the except list of the [frozen] table in CONFIG from the ECO's
# reports: the removed registers, the new registers, then the removed gates
# and buffers. Only the lines from "except = [" to "]" are replaced.

lassign $argv reports config
if {$reports eq "" || $config eq ""} {
  puts stderr "usage: frozen_except.tcl REPORTS CONFIG"
  exit 2
}

proc read_names {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string map {\\ {}} [string trim $line]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

proc toml_lines {names} {
  set lines {}
  set line " "
  foreach name $names {
    set item " \"$name\","
    if {[string length $line] + [string length $item] > 100} {
      lappend lines $line
      set line " "
    }
    append line $item
  }
  if {$line ne " "} {
    lappend lines $line
  }
  return $lines
}

set removed [read_names $reports/eco_removed_cells.txt]
set added [read_names $reports/eco_new_flops.txt]
set registers [lsearch -all -inline -glob $removed u_*]
set gates [lsearch -all -inline -not -glob $removed u_*]
set items [concat [toml_lines $registers] [toml_lines $added] [toml_lines $gates]]
lset items end [string trimright [lindex $items end] ,]

set channel [open $config]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set first [lsearch -exact $lines {except = [}]
set last [lsearch -exact -start $first $lines {]}]
if {$first < 0 || $last < 0} {
  puts stderr "frozen_except: $config has no except list"
  exit 1
}
set lines [lreplace $lines [expr {$first + 1}] [expr {$last - 1}] {*}$items]
set channel [open $config w]
puts $channel [join $lines "\n"]
close $channel
puts "frozen_except: [llength $registers] removed registers, [llength $added] new registers,\
  [llength $gates] removed gates and buffers"
