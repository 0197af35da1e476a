# usage, with one corner a session: FLAT_CORNER=NAME FLAT_CHECKS="setup hold" FLAT_LIBERTY="FILE ..."
#   FLAT_PARTITION_NETLIST=FILE FLAT_TOP_NETLIST=FILE FLAT_PARTITION_SPEF=FILE FLAT_TOP_SPEF=FILE
#   FLAT_SDC=FILE FLAT_REPORT=FILE [FLAT_TOP=MODULE] [FLAT_RESETS="PORT ..."], then source this
#   file in the timer. FLAT_RESETS, for a mode that times the resets as inputs of a clock (scan
#   shift), adds their release: every path from those ports, and those from the first one that
#   pass the partitions' reset pins, with recovery and removal checks.
# Exits 1 on negative slack, and on anything it cannot read or link.

set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "chest"}]
set partition area_est
set start_time [clock seconds]

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "flat_timing: $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

proc stop {message} {
  puts "flat_timing: $::corner FAILED, $message"
  exit 1
}

proc problems {text} {
  regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $text
}

proc head {items {count 5}} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] "\n  "]
  if {[llength $items] > $count} {
    append shown "\n  and [expr {[llength $items] - $count}] more"
  }
  return "  $shown"
}

set corner [setting FLAT_CORNER]
set checks [setting FLAT_CHECKS]
set liberty_files [setting FLAT_LIBERTY]
set partition_netlist [setting FLAT_PARTITION_NETLIST]
set top_netlist [setting FLAT_TOP_NETLIST]
set partition_spef [setting FLAT_PARTITION_SPEF]
set top_spef [setting FLAT_TOP_SPEF]
set sdc [setting FLAT_SDC]
set report [setting FLAT_REPORT]
foreach check $checks {
  if {$check ni {setup hold}} {
    stop "unknown check $check in FLAT_CHECKS"
  }
}

# inputs
set missing {}
foreach path [concat $liberty_files [list $partition_netlist $top_netlist $partition_spef $top_spef $sdc]] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  stop "missing file [join $missing {, }]"
}
foreach {path design} [list $top_spef $top $partition_spef $partition] {
  set channel [open $path r]
  set text [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $text -> name] || $name ne $design} {
    stop "$path is not a SPEF of $design"
  }
}

# netlists
foreach path $liberty_files {
  read_liberty $path
}
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes $top]} {
  stop "link error, a cell or module of $top is missing"
}
set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {![llength $instances]} {
  stop "$top has no instance of $partition"
}
foreach instance $instances {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    stop "$instance is linked to a leaf cell, not to the netlist of $partition"
  }
}

# parasitics; a SPEF line that names no pin or net of the netlists is a mismatch
with_output_to_variable messages {read_spef $top_spef}
set mismatches [problems $messages]
foreach instance $instances {
  with_output_to_variable messages {read_spef -path $instance $partition_spef}
  lappend mismatches {*}[problems $messages]
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set section ""
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
    set section partial
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend $section $pin
  } else {
    stop "cannot read the annotation report line '$line'"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
  stop "the annotation report is incomplete"
}

# A driver without parasitics and without a load (an unused SRAM output or input port) is left out.
set unloaded 0
set bare {}
foreach pin $unannotated {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    set object [get_ports -quiet $pin]
  }
  if {[llength $object] == 1 && [llength [get_fanout -from $object -pin_levels 1]] == 1} {
    incr unloaded
  } else {
    lappend bare $pin
  }
}

# constraints, with the clocks propagated
set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $sdc}
set sdc_problems [problems $messages]
if {[llength $sdc_problems]} {
  stop "the constraints do not apply to the flat design:\n[head $sdc_problems]"
}
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
if {![llength $clocks]} {
  stop "$sdc defines no clock"
}
foreach clock $clocks {
  if {![get_property [get_clocks $clock] is_propagated]} {
    stop "clock $clock is ideal"
  }
}

# registers on each side of the partition boundary
set top_starts {}
set partition_starts {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string range $name 0 [string first / $name]-1] in $instances} {
    lappend partition_starts $pin
  } else {
    lappend top_starts $pin
  }
}
set top_ends {}
set partition_ends {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string range $name 0 [string first / $name]-1] in $instances} {
    lappend partition_ends $pin
  } else {
    lappend top_ends $pin
  }
}
set comb_ports [get_ports -quiet comb*]
if {![llength $comb_ports]} {
  stop "$top has no comb ports"
}
set groups [list \
  "all paths" {} \
  "top to partition" [list -from $top_starts -to $partition_ends] \
  "partition to top" [list -from $partition_starts -to $top_ends] \
  "comb ports" [list -to $comb_ports]]

if {[info exists ::env(FLAT_RESETS)] && [string trim $::env(FLAT_RESETS)] ne ""} {
  set resets {}
  foreach name [string trim $::env(FLAT_RESETS)] {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      stop "$top has no reset port $name"
    }
    lappend resets $port
  }
  set partition_resets {}
  foreach instance $instances {
    set pin [get_pins -quiet $instance/rst_n]
    if {![llength $pin]} {
      stop "$instance has no pin rst_n"
    }
    lappend partition_resets $pin
  }
  set sta_recovery_removal_checks_enabled 1
  lappend groups \
    "reset release" [list -from $resets] \
    "partition reset" [list -from [lindex $resets 0] -through $partition_resets]
}

# slack of each group
close [open $report w]
set rows {}
set worst_paths {}
set failures {}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  foreach {group selection} $groups {
    set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      stop "no $check path in the group $group"
    }
    set worst ""
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        incr failing
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $end
      }
    }
    set slack [get_property $worst slack]
    set from [get_property $worst startpoint]
    set to [get_property $worst endpoint]
    lappend rows [list $group $check [llength $ends] $failing $slack]
    lappend worst_paths "$check, $group: [get_full_name $from] to [get_full_name $to], [format %.3f $slack] ns"
    if {$slack < 0} {
      lappend failures "negative $check slack in $group, [format %.3f $slack] ns at [get_full_name $to]"
    }

    set channel [open $report a]
    puts $channel "$check, $group, worst of [llength $ends] endpoints"
    close $channel
    report_checks -from $from -to $to -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} \
      -digits 3 >> $report
  }
}

# port budgets count from the register that the constraints chose for each clock
set references {}
if {[llength [info commands at_mean_arrival]]} {
  foreach clock $clocks {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      set pin [lindex $words $at+1]
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      lappend references "$clock from [get_full_name $pin], [format %.3f $arrival] ns"
    }
  }
}

if {[llength $mismatches]} {
  lappend failures "[llength $mismatches] SPEF lines name what the netlists lack:\n[head [lsort -unique $mismatches]]"
}
if {[llength $bare]} {
  lappend failures "[llength $bare] loaded drivers without parasitics:\n[head $bare]"
}
if {[llength $partial]} {
  lappend failures "[llength $partial] drivers with part of their parasitics:\n[head $partial]"
}

# summary
puts ""
puts "flat timing of $top at $corner, with $partition as [join $instances {, }]"
foreach reference $references {
  puts "port delays on $reference"
}
puts "parasitics: [llength $bare] loaded drivers without them, $unloaded unloaded drivers left out, [llength $mismatches] SPEF lines mismatched"
puts ""
puts [format "%-18s %-6s %10s %8s %12s" group check endpoints failing "slack (ns)"]
foreach row $rows {
  lassign $row group check endpoints failing slack
  puts [format "%-18s %-6s %10d %8d %12.3f" $group $check $endpoints $failing $slack]
}
puts ""
puts "worst path of each group, in full in $report:"
foreach line $worst_paths {
  puts "  $line"
}
puts "run time [expr {[clock seconds] - $start_time}] s"
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat_timing: $failure"
  }
  puts "flat_timing: $corner FAILED"
  exit 1
}
puts "flat_timing: $corner passed"
