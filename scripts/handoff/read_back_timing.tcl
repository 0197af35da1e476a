set top $::env(READ_BACK_TOP)
set corner $::env(READ_BACK_CORNER)
set floor $::env(READ_BACK_FLOOR)
set relative $::env(READ_BACK_RELATIVE)
set faults 0

proc fault {message} {
  global faults
  puts "FAULT $message"
  incr faults
}

proc stop {message} {
  puts "read_back_timing: $message"
  puts "read_back_timing: $::corner FAILED"
  exit 1
}

foreach path [concat $::env(READ_BACK_LIBS) $::env(READ_BACK_LEFS) \
  [list $::env(READ_BACK_LIBERTY) $::env(READ_BACK_NETLIST) $::env(READ_BACK_SPEF) $::env(READ_BACK_SDC)]] {
  if {![file readable $path]} {
    stop "can't read $path"
  }
}

# Liberty of the top: templates, and the arcs of each pin as
# {related_pin timing_type early table_name template values}
set channel [open $::env(READ_BACK_LIBERTY)]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text "" text
regsub -all {\\\s*\n} $text "" text

set templates {}
set arcs {}
set capacitances {}
set cell ""
set template ""
set pin ""
set in_timing 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^lu_table_template\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> template]} {
    dict set templates $template {}
  } elseif {$template ne "" && [regexp {^(variable_\d|index_\d)\s*[:(]\s*"?([^";)]*)"?\)?\s*;} $line -> key value]} {
    dict set templates $template $key [string map {, " "} [string trim $value]]
  } elseif {[regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    set template ""
  } elseif {$cell ne "" && [regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
    set template ""
    set in_timing 0
  } elseif {$pin ne "" && [regexp {^(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-0-9.eE+]+)\s*;} $line -> key value]} {
    dict set capacitances $pin $key $value
  } elseif {$pin ne "" && [regexp {^timing\s*\(\s*\)\s*\{} $line]} {
    set in_timing 1
    set related ""
    set type combinational
    set early 0
  } elseif {$in_timing && [regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {$in_timing && [regexp {^timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
  } elseif {$in_timing && [regexp {^sdf_cond\s*:} $line]} {
    set early 1
  } elseif {$in_timing && [regexp {^(\w+)\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$} $line -> table_name table_template]} {
  } elseif {$in_timing && [regexp {^values\s*\((.*)\)\s*;} $line -> values]} {
    set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {string map {, " "} [string trim $row {"}]}]
    dict lappend arcs $pin [list $related $type $early $table_name $table_template $rows]
  }
}
if {$cell ne $top} {
  stop "no cell $top in $::env(READ_BACK_LIBERTY)"
}
set arc_count 0
dict for {pin entries} $arcs {
  incr arc_count [llength $entries]
}
if {$arc_count == 0} {
  stop "no timing arc in $::env(READ_BACK_LIBERTY)"
}

# Linear interpolation along each axis, and extrapolation past the ends, as
# the timer does. Returns the value and the curvature bound of the load axis.
proc bracket {axis value} {
  set count [llength $axis]
  if {$count == 1} {
    return {0 0 0.0}
  }
  set low 0
  while {$low < $count - 2 && $value > [lindex $axis [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $axis $low]
  set x1 [lindex $axis [expr {$low + 1}]]
  return [list $low [expr {$low + 1}] [expr {($value - $x0) / ($x1 - $x0)}]]
}

proc lookup {template rows values_by_variable} {
  global templates
  set axes {}
  set points {}
  foreach number {1 2} {
    if {![dict exists $templates $template variable_$number]} continue
    set variable [dict get $templates $template variable_$number]
    if {![dict exists $values_by_variable $variable]} {
      error "no value for $variable of $template"
    }
    lappend axes [dict get $templates $template index_$number]
    lappend points [dict get $values_by_variable $variable]
  }
  if {[llength $axes] == 1} {
    lassign [bracket [lindex $axes 0] [lindex $points 0]] i0 i1 fraction
    set row [lindex $rows 0]
    return [expr {[lindex $row $i0] + $fraction * ([lindex $row $i1] - [lindex $row $i0])}]
  }
  lassign [bracket [lindex $axes 0] [lindex $points 0]] i0 i1 u
  lassign [bracket [lindex $axes 1] [lindex $points 1]] j0 j1 v
  set f00 [lindex $rows $i0 $j0]
  set f01 [lindex $rows $i0 $j1]
  set f10 [lindex $rows $i1 $j0]
  set f11 [lindex $rows $i1 $j1]
  return [expr {(1 - $u) * (1 - $v) * $f00 + (1 - $u) * $v * $f01 + $u * (1 - $v) * $f10 + $u * $v * $f11}]
}

# Error bound of linear interpolation in the load between two index points:
# |(C - c0)(C - c1)| times the second divided difference over the three
# nearest points of the first row (the clock slew the check uses).
proc load_error {template rows load} {
  global templates
  set axis [dict get $templates $template index_2]
  if {[llength $axis] < 3} {
    return 0.0
  }
  lassign [bracket $axis $load] i0 i1
  if {abs($load - [lindex $axis $i0]) < 1e-9 || abs($load - [lindex $axis $i1]) < 1e-9} {
    return 0.0
  }
  set i2 [expr {$i1 + 1 < [llength $axis] ? $i1 + 1 : $i0 - 1}]
  set row [lindex $rows 0]
  set c0 [lindex $axis $i0]
  set c1 [lindex $axis $i1]
  set c2 [lindex $axis $i2]
  set d01 [expr {([lindex $row $i1] - [lindex $row $i0]) / ($c1 - $c0)}]
  set d12 [expr {([lindex $row $i2] - [lindex $row $i1]) / ($c2 - $c1)}]
  set second [expr {($d12 - $d01) / ($c2 - $c0)}]
  return [expr {abs(($load - $c0) * ($load - $c1) * $second)}]
}

# design
foreach library $::env(READ_BACK_LIBS) {
  read_liberty $library
}
foreach lef $::env(READ_BACK_LEFS) {
  read_lef $lef
}
if {[file extension $::env(READ_BACK_NETLIST)] eq ".def"} {
  read_def $::env(READ_BACK_NETLIST)
} else {
  read_verilog $::env(READ_BACK_NETLIST)
  link_design $top
}
read_spef $::env(READ_BACK_SPEF)

# The constraints as the view was written, without the port delays, which the
# check sets per clock, and without set_max_delay on ports, which a Liberty
# view cannot carry; the view times such an input as a recovery or setup
# check against its clock, and so does the check.
set channel [open $::env(READ_BACK_SDC)]
set text [read $channel]
close $channel
regsub -all {\\\n} $text " " text
set constraints $::env(READ_BACK_WORK)/constraints_$corner.sdc
set output [open $constraints w]
set load ""
set left_out {}
set derates {early 1.0 late 1.0}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_input_transition)\M} $line]} continue
  if {[regexp {^\s*set_max_delay\M.*get_ports} $line]} {
    lappend left_out [string trim $line]
    continue
  }
  regexp {^\s*set_load\s+(\S+)\s+\[all_outputs\]} $line -> load
  if {[regexp {^\s*set_timing_derate\M.*-cell_delay} $line] && [regexp {\s-(early|late)\s.*?([0-9.]+)\s*$} $line -> side value]} {
    dict set derates $side $value
  }
  puts $output $line
}
close $output
if {$load eq ""} {
  stop "no set_load on all outputs in $::env(READ_BACK_SDC)"
}
set ::clock_tree_built 1
read_sdc $constraints

# the view carries no source latency and no uncertainty
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
foreach line $left_out {
  puts "left out: $line"
}

# The ports are driven ideally, so every slew at a port is 0 and the
# constraint tables are read at their first index.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set compared 0
set worst_difference 0.0
set worst_label ""
set kinds {}

proc compare {kind label model full tolerance} {
  global compared worst_difference worst_label kinds
  incr compared
  set difference [expr {$model - $full}]
  lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0.0 0.0}}] count low high
  dict set kinds $kind [list [incr count] [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
  if {abs($difference) > abs($worst_difference)} {
    set worst_difference $difference
    set worst_label $label
  }
  if {abs($difference) > $tolerance} {
    fault [format "%s: model %.4f ns, full timing %.4f ns, difference %+.4f ns over the tolerance %.4f ns" \
      $label $model $full $difference $tolerance]
  }
}

# worst path ends of one kind; empty when none is constrained
proc worst {args} {
  find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1
}

proc model_arcs {pin related types early} {
  global arcs
  set found {}
  if {![dict exists $arcs $pin]} {
    return {}
  }
  foreach arc [dict get $arcs $pin] {
    lassign $arc arc_related type arc_early
    if {$arc_related eq $related && $type in $types && ($early eq "" || $arc_early == $early)} {
      lappend found $arc
    }
  }
  return $found
}

# The timer adds the output pin's own capacitance to the load of its arcs.
proc pin_capacitance {pin edge} {
  global capacitances
  foreach key [list ${edge}_capacitance capacitance] {
    if {[dict exists $capacitances $pin $key]} {
      return [dict get $capacitances $pin $key]
    }
  }
  return 0.0
}

proc model_table {arcs name} {
  foreach arc $arcs {
    if {[lindex $arc 3] eq $name} {
      return $arc
    }
  }
  return {}
}

# The view's writer times each input's arcs with every other input at the
# largest slew of the view's constrained-pin axis. Where a gate joins that
# input with another, the timer keeps the worse of their slews at its output
# on the latest paths, so the view's setup arcs are later than those of
# ideal inputs (up to 6.9 ps at the top's slow corner in release 2.0). The
# check times each input in the same way and compares the view with that; it
# also times every input ideal, against which the view may be pessimistic
# only.
set side_slew 0.0
dict for {template axes} $templates {
  foreach number {1 2} {
    if {[dict exists $axes variable_$number] && [dict get $axes variable_$number] eq "constrained_pin_transition"} {
      foreach value [dict get $axes index_$number] {
        set side_slew [expr {max($side_slew, $value)}]
      }
    }
  }
}
if {$side_slew <= 0.0} {
  stop "no constrained_pin_transition axis in $::env(READ_BACK_LIBERTY)"
}

# the worst slack of the paths from one edge of an input; empty when none is
# constrained
proc input_slack {port clock delay edge} {
  set slack ""
  foreach end [worst -${edge}_from $port -to $clock -path_delay $delay] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# the view against full timing with ideal inputs: pessimism is allowed, and
# optimism only within the tolerance
proc bound {kind label model full tolerance} {
  global kinds
  set difference [expr {$model - $full}]
  lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0.0 0.0}}] count low high
  dict set kinds $kind [list [incr count] [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
  if {$difference < -$tolerance} {
    fault [format "%s: model %.4f ns, full timing with ideal inputs %.4f ns, optimistic by %.4f ns over the tolerance %.4f ns" \
      $label $model $full [expr {-$difference}] $tolerance]
  }
}

set used {}
foreach clock [all_clocks] {
  set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  # inputs: the latest arrival before the edge that setup allows, and the
  # earliest after it that hold allows
  set_input_transition 0 $inputs
  set ideal {}
  foreach port $inputs {
    foreach {check delay} {setup max hold min} {
      foreach edge {rise fall} {
        dict set ideal [get_full_name $port],$check,$edge [input_slack $port $clock $delay $edge]
      }
    }
  }
  set_input_transition $side_slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    set_input_transition 0 $port
    foreach {check delay types} {setup max {setup_rising recovery_rising} hold min {hold_rising removal_rising}} {
      set model [model_arcs $name $clock_port $types ""]
      foreach {edge table_name} {rise rise_constraint fall fall_constraint} {
        set slack [input_slack $port $clock $delay $edge]
        set arc [model_table $model $table_name]
        set label "$name $check $edge against $clock_port"
        if {$slack eq "" && $arc eq ""} continue
        if {$slack eq ""} {
          fault "$label: the model has an arc where the netlist has no constrained path"
          continue
        }
        if {$arc eq ""} {
          fault "$label: the netlist has a constrained path and the model no arc"
          continue
        }
        dict set used $name,$clock_port,[lindex $arc 1],$table_name 1
        set full [expr {$check eq "setup" ? $period - $slack : -$slack}]
        set value [lookup [lindex $arc 4] [lindex $arc 5] {related_pin_transition 0.0 constrained_pin_transition 0.0}]
        compare $check $label $value $full [expr {$floor + $relative * abs($value)}]
        set slack [dict get $ideal $name,$check,$edge]
        if {$slack eq ""} {
          fault "$label: constrained with the other inputs slow and not with ideal inputs"
          continue
        }
        set full [expr {$check eq "setup" ? $period - $slack : -$slack}]
        bound "$check, ideal inputs" $label $value $full [expr {$floor + $relative * abs($value)}]
      }
    }
    set_input_transition $side_slew $port
  }
  set_input_transition 0 $inputs

  # outputs: clock to output, latest and earliest, at the constraints' load
  foreach port $outputs {
    set name [get_full_name $port]
    foreach {delay early} {max 0 min 1} {
      set model [model_arcs $name $clock_port {rising_edge} $early]
      foreach {edge table_name} {rise cell_rise fall cell_fall} {
        set ends [worst -${edge}_to $port -from $clock -path_delay $delay]
        set arrival ""
        foreach end $ends {
          set start [get_full_name [get_property $end startpoint]]
          if {[string first / $start] < 0} {
            fault "$name $edge: the latest path starts at port $start, and the check compares clock to output only"
            continue
          }
          set value [get_property [lindex [get_property $end points] end] arrival]
          if {$arrival eq "" || ($delay eq "max" ? $value > $arrival : $value < $arrival)} {
            set arrival $value
          }
        }
        set arc [model_table $model $table_name]
        set label "$name clock to output $delay $edge from $clock_port"
        if {$arrival eq "" && $arc eq ""} continue
        if {$arrival eq ""} {
          fault "$label: the model has an arc where the netlist has no path"
          continue
        }
        if {$arc eq ""} {
          fault "$label: the netlist has a path and the model no arc"
          continue
        }
        dict set used $name,$clock_port,rising_edge$early,$table_name 1
        set total [expr {$load + [pin_capacitance $name $edge]}]
        set derate [dict get $derates [expr {$delay eq "max" ? "late" : "early"}]]
        set value [expr {$derate * [lookup [lindex $arc 4] [lindex $arc 5] [list input_net_transition 0.0 total_output_net_capacitance $total]]}]
        set tolerance [expr {$floor + $relative * abs($value) + $derate * [load_error [lindex $arc 4] [lindex $arc 5] $total]}]
        compare "clock to output $delay" $label $value $arrival $tolerance
      }
    }
  }
}

# every constraint and clock-to-output arc of the model was compared
dict for {pin entries} $arcs {
  foreach arc $entries {
    lassign $arc related type early table_name
    if {$type ni {setup_rising hold_rising recovery_rising removal_rising rising_edge}} {
      if {$type in {setup_falling hold_falling falling_edge recovery_falling removal_falling combinational}} {
        fault "$pin $type against $related: an arc the check does not compare"
      }
      continue
    }
    set key [expr {$type eq "rising_edge" ? "$pin,$related,rising_edge$early,$table_name" : "$pin,$related,$type,$table_name"}]
    if {$table_name in {rise_transition fall_transition}} continue
    if {![dict exists $used $key]} {
      fault "$pin $type $table_name against $related: the model has an arc that no clock of the constraints reached"
    }
  }
}

if {$compared == 0} {
  stop "no arc was compared"
}
puts [format "%-22s %6s %10s %10s" "$corner corner" arcs "lowest" "highest"]
dict for {kind entry} $kinds {
  lassign $entry count low high
  puts [format "%-22s %6d %+10.4f %+10.4f" $kind $count $low $high]
}
puts [format "%s: %d of the model's arcs compared, largest difference %+.4f ns (%s)" \
  $corner $compared $worst_difference $worst_label]
if {$faults} {
  puts "read_back_timing: $faults faults"
  puts "read_back_timing: $corner FAILED"
  exit 1
}
puts "read_back_timing: $corner passed"
