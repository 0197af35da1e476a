set start_time [clock seconds]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  puts "sram_lead: $name is not set"
  exit 1
}

proc limit {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value]} {
    puts "sram_lead: $name is not a number: $value"
    exit 1
  }
  return $value
}

proc stop {message} {
  puts "sram_lead: $::corner FAILED, $message"
  exit 1
}

# with_output_to_variable runs its body in a scope of its own and hides its
# errors, so each read is captured here instead
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "[lindex $command 0] failed: $error"
  }
  return $text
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

# the timer gives INF where nothing is timed, which Tcl reads as a number
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

proc figure {value {digits 3}} {
  if {![finite $value]} {
    return -
  }
  return [format "%.${digits}f" $value]
}

set corner [setting SRAM_LEAD_CORNER]
set database [setting SRAM_LEAD_DB]
set spef [setting SRAM_LEAD_SPEF]
set liberty_files [setting SRAM_LEAD_LIBERTY]
set sdc [setting SRAM_LEAD_SDC]
set report [setting SRAM_LEAD_REPORT]
set expected_count [setting SRAM_LEAD_COUNT any]

# window of each SRAM kind, as cell, least and most lead
set windows [setting SRAM_LEAD_WINDOWS \
  [list RM_IHPSG13_1P_1024x64_c2_bm_bist [limit SRAM_LEAD_MIN 0.75] [limit SRAM_LEAD_MAX 1.25]]]
if {![llength $windows] || [llength $windows] % 3} {
  puts "sram_lead: SRAM_LEAD_WINDOWS holds no cell, least and most lead in threes: $windows"
  exit 1
}
set lead_windows {}
foreach {cell least most} $windows {
  if {![string is double -strict $least] || ![string is double -strict $most] || $most < $least} {
    puts "sram_lead: the window of $cell is not two increasing numbers: $least $most"
    exit 1
  }
  dict set lead_windows $cell [list $least $most]
}
set slack_min [limit SRAM_LEAD_SLACK 0.0]
set distance_max [limit SRAM_LEAD_DISTANCE 100]
set fanout_max [limit SRAM_LEAD_FANOUT 1]
set placement [setting SRAM_LEAD_PLACEMENT 1]
if {$placement ni {0 1}} {
  stop "SRAM_LEAD_PLACEMENT is $placement, not 0 or 1"
}
# the lead has its window at the slow corner alone; at the fast corner it
# shrinks, and only the hold slacks bound it
if {[string match slow* $corner]} {
  set lead_bounded 1
} elseif {[string match fast* $corner]} {
  set lead_bounded 0
} else {
  stop "corner $corner is neither slow nor fast"
}

# After the tree there is no extraction, and SRAM_LEAD_SPEF=placement takes
# the flow's own wire estimates instead.
set estimated [expr {$spef eq "placement"}]
set files [concat $liberty_files [list $database $sdc]]
if {!$estimated} {
  lappend files $spef
}

# inputs
set missing {}
foreach path $files {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  stop "missing file [join $missing {, }]"
}
if {!$estimated} {
  set channel [open $spef r]
  set text [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $text -> spef_design]} {
    stop "$spef is not a SPEF"
  }
}

# layout
foreach path $liberty_files {
  read_liberty $path
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no design"
}
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# parasitics
if {$estimated} {
  source [file join [file dirname [file normalize [info script]]] ../../flow/parasitics.tcl]
  estimate_parasitics -placement
} else {
  if {$spef_design ne $level} {
    stop "$spef is a SPEF of $spef_design, not of $level"
  }
  set mismatches [problems [captured [list read_spef $spef]]]
  if {[llength $mismatches]} {
    stop "[llength $mismatches] SPEF lines name what $level lacks:\n[head [lsort -unique $mismatches]]"
  }
}

# constraints, with the clocks propagated
set ::clock_tree_built 1
set sdc_problems [problems [captured [list read_sdc $sdc]]]
if {[llength $sdc_problems]} {
  stop "the constraints do not apply to $level:\n[head $sdc_problems]"
}
if {![llength [all_clocks]]} {
  stop "$sdc defines no clock"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    stop "clock [get_full_name $clock] is ideal"
  }
}

# every loaded driver annotated, unloaded ones left out, after routing
if {!$estimated} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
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
}

set srams {}
set kinds {}
foreach cell [dict keys $lead_windows] {
  set found [get_cells -quiet -filter "ref_name == $cell" *]
  if {[llength $found]} {
    lappend srams {*}$found
    lappend kinds $cell
  }
}
set sram_cell [join [dict keys $lead_windows] " or "]
if {![llength $srams]} {
  stop "$level has no $sram_cell"
}
if {$expected_count ne "any" && [llength $srams] != $expected_count} {
  stop "$level has [llength $srams] of $sram_cell, not $expected_count"
}

# Registers on the SRAM's pins as the flow's macro_registers finds them. That
# proc looks each one up in the database by its timing name, which misses the
# escaped names of a routed database, so the lookup here goes through the
# timer's link.

proc sram_registers {sram} {
  set inputs [get_pins -of_objects $sram -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  }
  set pins {}
  foreach cell $cells {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
  return $pins
}

# worst slack and its pin, and the pins without a slack
proc worst {pins property} {
  set values {}
  set untimed {}
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[finite $slack]} {
      lappend values [list $slack [get_full_name $pin]]
    } else {
      lappend untimed [get_full_name $pin]
    }
  }
  lassign [lindex [lsort -real -index 0 $values] 0] slack pin
  return [list $slack $pin $untimed]
}

# With one corner loaded, the registers' early arrival is the timer's own; the
# flow, with two corners loaded, derives it from the late one.
proc early_arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {[finite $arrival]} {
      lappend values $arrival
    }
  }
  return $values
}

proc location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    return {}
  }
  return [list $x $y]
}

set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

# figures of each SRAM
set rows {}
set failures {}
set clock_periods {}
set by_name {}
foreach sram $srams {
  dict set by_name [get_full_name $sram] $sram
}
foreach name [lsort [dict keys $by_name]] {
  set sram [dict get $by_name $name]
  set row [dict create name $name]
  set faults {}

  # clock lead
  set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
  set clocks [get_property $clock_pin clocks]
  set clock_arrival [get_property $clock_pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![finite $clock_arrival]} {
    lappend faults "A_CLK has [llength $clocks] clocks and arrival '$clock_arrival'"
    set clock_arrival ""
  } else {
    dict set clock_periods [get_full_name $clocks] [get_property $clocks period]
  }
  dict set row clock $clock_arrival
  set registers [sram_registers $sram]
  set unclocked {}
  foreach pin $registers {
    if {![finite [get_property $pin arrival_max_rise]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] registers without a clock arrival, [lindex $unclocked 0] first"
  }
  dict set row registers [llength $registers]
  set arrivals [early_arrivals $registers]
  if {[llength $arrivals]} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
  } else {
    set mean ""
    set earliest ""
  }
  dict set row mean $mean
  if {![llength $registers] || [llength $unclocked] || ![finite $mean] || $clock_arrival eq ""} {
    lappend faults "no lead, [llength $registers] registers with a clock arrival"
    dict set row lead ""
    dict set row least ""
  } else {
    set lead [expr {$mean - $clock_arrival}]
    dict set row lead $lead
    dict set row least [expr {$earliest - $clock_arrival}]
    lassign [dict get $lead_windows [get_property $sram ref_name]] lead_min lead_max
    if {$lead_bounded && ($lead < $lead_min || $lead > $lead_max)} {
      lappend faults [format "lead %.3f ns outside %.3f to %.3f ns" $lead $lead_min $lead_max]
    }
  }

  # slacks; an input tied to a constant has none
  set used {}
  foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
    if {[llength [get_fanout -from $pin -pin_levels 1]] > 1} {
      lappend used $pin
    }
  }
  set inputs {}
  set data_inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "A_CLK" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    lappend inputs $pin
    if {[string match {A_DIN\[*} [get_property $pin lib_pin_name]]} {
      lappend data_inputs $pin
    }
  }
  foreach {column pins property label} [list \
      setup_out $used slack_max "setup from A_DOUT" \
      hold_out $used slack_min "hold from A_DOUT" \
      setup_in $inputs slack_max "setup into the inputs" \
      hold_in $inputs slack_min "hold into the inputs" \
      hold_din $data_inputs slack_min "hold into A_DIN"] {
    if {![llength $pins]} {
      lappend faults "no $label, no pin in use"
      dict set row $column ""
      continue
    }
    lassign [worst $pins $property] slack pin untimed
    if {[llength $untimed]} {
      lappend faults "$label unconstrained at [llength $untimed] pins, [lindex $untimed 0] first"
      dict set row $column ""
    } else {
      dict set row $column $slack
      if {$slack < $slack_min} {
        lappend faults [format "%s %.3f ns at %s" $label $slack $pin]
      }
    }
  }

  # A_DOUT to its capturing registers, manhattan distance between the pins;
  # antenna diodes are no load
  set distance ""
  set fanouts {}
  set strays {}
  foreach pin $used {
    set start [location $pin]
    set count 0
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set end_name [get_full_name $end]
      if {![llength [get_pins -of_objects [get_cells -of_objects $end] -filter "direction == output"]]} {
        continue
      }
      incr count
      if {![dict exists $data_pins $end_name]} {
        lappend strays "[get_full_name $pin] to $end_name"
        continue
      }
      set finish [location $end]
      if {![llength $start] || ![llength $finish]} {
        lappend faults "no location of [get_full_name $pin] or $end_name"
        continue
      }
      set length [expr {(abs([lindex $start 0] - [lindex $finish 0]) + abs([lindex $start 1] - [lindex $finish 1])) / double($dbu)}]
      if {$distance eq "" || $length > $distance} {
        set distance $length
        set farthest $end_name
      }
    }
    lappend fanouts $count
  }
  dict set row bits [llength $used]
  dict set row distance $distance
  if {![llength $fanouts]} {
    dict set row fanout -
    lappend faults "A_DOUT drives nothing"
  } else {
    set fewest [tcl::mathfunc::min {*}$fanouts]
    set most [tcl::mathfunc::max {*}$fanouts]
    dict set row fanout "$fewest/$most"
    if {$placement && ($fewest < 1 || $most > $fanout_max)} {
      lappend faults "A_DOUT fanout $fewest to $most, not 1 to $fanout_max"
    }
  }
  if {$placement && [llength $strays]} {
    lappend faults "A_DOUT reaches [llength $strays] pins that are no register input, [lindex $strays 0] first"
  }
  if {$distance eq ""} {
    lappend faults "no A_DOUT distance, no capturing register"
  } elseif {$placement && $distance > $distance_max} {
    lappend faults [format "A_DOUT %.1f um from %s" $distance $farthest]
  }

  dict set row result [expr {[llength $faults] ? "FAIL" : "pass"}]
  lappend rows $row
  foreach fault $faults {
    lappend failures "$name: $fault"
  }
}

# table
set period_text [join [lmap {clock period} $clock_periods {format "%s %.3f ns" $clock $period}] ", "]
set lines {}
lappend lines "sram clock lead of $level at $corner, $period_text"
lappend lines "layout $database"
lappend lines "parasitics $spef"
lappend lines "constraints $sdc"
set lead_text [join [lmap cell $kinds {
  lassign [dict get $lead_windows $cell] least most
  format "%.3f to %.3f ns%s" $least $most [expr {[dict size $lead_windows] > 1 ? " for $cell" : ""}]
}] ", "]
lappend lines [format "window: lead %s, slack at least %.3f ns, A_DOUT within %s um and fanout %s%s" \
  [expr {$lead_bounded ? $lead_text : "not bounded at this corner"}] \
  $slack_min $distance_max $fanout_max [expr {$placement ? "" : " (reported only)"}]]
lappend lines "clock_ns is the late arrival at A_CLK, reg_ns the mean early arrival of the registers on the SRAM's pins,"
lappend lines "lead_ns their difference and least_ns that of the earliest register; dout_um is the largest manhattan distance from"
lappend lines "an A_DOUT pin to a register that it reaches, fanout the fewest/most loads of a used A_DOUT bit (bits)"
lappend lines ""
set columns "%-34s %8s %5s %8s %8s %8s %9s %8s %8s %8s %8s %7s %4s %6s %6s"
lappend lines [format $columns sram clock_ns regs reg_ns lead_ns least_ns setup_out hold_out setup_in hold_in hold_din dout_um bits fanout result]
foreach row $rows {
  lappend lines [format $columns [dict get $row name] [figure [dict get $row clock]] [dict get $row registers] \
    [figure [dict get $row mean]] [figure [dict get $row lead]] [figure [dict get $row least]] \
    [figure [dict get $row setup_out]] [figure [dict get $row hold_out]] [figure [dict get $row setup_in]] \
    [figure [dict get $row hold_in]] [figure [dict get $row hold_din]] [figure [dict get $row distance] 1] \
    [dict get $row bits] [dict get $row fanout] [dict get $row result]]
}
lappend lines ""
foreach failure $failures {
  lappend lines "sram_lead: $failure"
}
lappend lines "sram_lead: $level $corner [expr {[llength $failures] ? "FAILED" : "passed"}]"
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel

puts ""
puts "run time [expr {[clock seconds] - $start_time}] s"
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
