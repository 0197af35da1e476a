set top [expr {[info exists ::env(PORT_CLOCKS_TOP)] ? $::env(PORT_CLOCKS_TOP) : "chest"}]
set partition area_est

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "port_clocks: $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

proc stop {message} {
  puts "port_clocks: $::corner FAILED, $message"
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

set corner [setting PORT_CLOCKS_CORNER]
set clock_names [setting PORT_CLOCKS_CLOCKS]
set liberty_files [setting PORT_CLOCKS_LIBERTY]
set partition_netlist [setting PORT_CLOCKS_PARTITION_NETLIST]
set top_netlist [setting PORT_CLOCKS_TOP_NETLIST]
set partition_spef [setting PORT_CLOCKS_PARTITION_SPEF]
set top_spef [setting PORT_CLOCKS_TOP_SPEF]
set sdc [setting PORT_CLOCKS_SDC]
set table [setting PORT_CLOCKS_TABLE]

# inputs
set missing {}
foreach path [concat $liberty_files [list $partition_netlist $top_netlist $partition_spef $top_spef $sdc]] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  stop "cannot read [join $missing {, }]"
}
foreach {path design} [list $top_spef $top $partition_spef $partition] {
  set channel [open $path r]
  set text [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $text -> name] || $name ne $design} {
    stop "$path is not a SPEF of $design"
  }
}

# flat netlist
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
foreach clock $clock_names {
  if {![llength [get_ports -quiet $clock]]} {
    stop "$top has no clock port $clock"
  }
}

# parasitics, every loaded driver annotated
with_output_to_variable messages {read_spef $top_spef}
set mismatches [problems $messages]
foreach instance $instances {
  with_output_to_variable messages {read_spef -path $instance $partition_spef}
  lappend mismatches {*}[problems $messages]
}
if {[llength $mismatches]} {
  stop "[llength $mismatches] SPEF lines name what the netlists lack:\n[head [lsort -unique $mismatches]]"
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
set bare {}
foreach pin $unannotated {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    set object [get_ports -quiet $pin]
  }
  if {[llength $object] != 1 || [llength [get_fanout -from $object -pin_levels 1]] != 1} {
    lappend bare $pin
  }
}
if {[llength $bare] || [llength $partial]} {
  stop "[llength $bare] loaded drivers without parasitics and [llength $partial] with part of them:\n[head [concat $bare $partial]]"
}

# constraints, with the clocks propagated
set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $sdc}
set sdc_problems [problems $messages]
if {[llength $sdc_problems]} {
  stop "the constraints do not apply to the flat design:\n[head $sdc_problems]"
}
foreach clock $clock_names {
  set defined [get_clocks -quiet $clock]
  if {![llength $defined]} {
    stop "$sdc defines no clock $clock"
  }
  if {![get_property $defined is_propagated]} {
    stop "clock $clock is ideal"
  }
}

# Edge-triggered registers only. The SRAMs lead their registers on early
# branches of their own, and clock gates and dividers are no sinks of the
# tree, so all three are left out.
set registers {}
foreach clock $clock_names {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    }
    dict set registers [get_full_name $cell] [list $clock $pin]
  }
}

# Port registers are taken as the timer sees them in this mode, as registers
# with a setup check fed by an input port and registers that start a path to
# an output port. Constant inputs, exceptions and recovery checks drop out.
proc interface {port} {
  regexp {^[a-z]+} [get_full_name $port] prefix
  return "$prefix*"
}

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend inputs $port
  }
}
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end check_role] ne "setup"} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
  if {[dict exists $registers $cell]} {
    dict lappend port_registers $cell [interface [get_property $end startpoint]]
  }
}

set limit 100
foreach port [all_outputs] {
  set ends [find_timing_paths -to $port -path_delay max -group_path_count $limit -endpoint_path_count $limit \
    -unique_paths_to_endpoint]
  if {[llength $ends] >= $limit} {
    stop "more than $limit paths reach [get_full_name $port]"
  }
  foreach end $ends {
    set start [get_property $end startpoint]
    if {![llength [get_ports -quiet [get_full_name $start]]]} {
      set cell [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $registers $cell]} {
        dict lappend port_registers $cell [interface $port]
      }
    }
  }
}

# Latency from the clock port, midway between the early and the late arrival
# as the port budgets take it.
proc latency {pin source} {
  set values {}
  foreach side {min max} {
    set arrival [get_property $pin arrival_${side}_rise]
    set origin [get_property $source arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![string is double -strict $origin]} {
      stop "no $side clock arrival at [get_full_name $pin]"
    }
    lappend values [expr {$arrival - $origin}]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set latencies {}
dict for {cell entry} $registers {
  lassign $entry clock pin
  dict set latencies $cell [latency $pin [get_ports $clock]]
}

proc row {clock label cells} {
  global latencies
  set values [lmap cell $cells {dict get $latencies $cell}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%-6s %-22s %9d %8.3f %8.3f %8.3f %8.3f" $clock $label [llength $cells] $low $mean $high [expr {$high - $low}]
}

# table
set lines [list "clock arrival of $top at $corner, flat with $partition as [join $instances {, }]"]
lappend lines "constraints [file tail $sdc], latency in ns from the clock port, skew = max - min" ""
lappend lines [format "%-6s %-22s %9s %8s %8s %8s %8s" clock registers count min mean max skew]
foreach clock $clock_names {
  set own {}
  set everything {}
  set ports {}
  set groups {}
  dict for {cell entry} $registers {
    if {[lindex $entry 0] ne $clock} {
      continue
    }
    lappend everything $cell
    if {[string range $cell 0 [string first / $cell]-1] ni $instances} {
      lappend own $cell
    }
    if {[dict exists $port_registers $cell]} {
      lappend ports $cell
      foreach group [lsort -unique [dict get $port_registers $cell]] {
        dict lappend groups $group $cell
      }
    }
  }
  if {![llength $ports]} {
    stop "no port register on $clock"
  }
  foreach group [lsort [dict keys $groups]] {
    lappend lines [row $clock "ports $group" [dict get $groups $group]]
  }
  lappend lines [row $clock "port registers" $ports]
  if {[llength $own]} {
    lappend lines [row $clock "registers of $top" $own]
  }
  lappend lines [row $clock "all registers" $everything]
}

set channel [open $table w]
puts $channel [join $lines "\n"]
close $channel
puts ""
puts [join $lines "\n"]
puts ""
puts "port_clocks: $corner passed"
