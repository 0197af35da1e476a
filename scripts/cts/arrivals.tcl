# clock arrivals at the slow corner of the early macros and of the registers
# that launch into them or capture from them

proc macro_registers {inst_name} {
  set inst [get_cells $inst_name]
  set inputs [get_pins -of_objects $inst -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  }
  set pins {}
  set block [ord::get_db_block]
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
  return $pins
}

# The lead is what the read path has after the derates: the registers' early
# arrival against the macro's late one. With both corners loaded the early
# property gives the fast corner, so the slow corner's early arrival is taken
# from its late one by the ratio of the constraints' derates, which are the
# same on cells and nets.
set ::early_ratio [expr {0.95 / 1.05}]

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      set sum [expr {$sum + $arrival * $::early_ratio}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : "NaN"}]
}

proc arrival_span {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend values [expr {$arrival * $::early_ratio}]
    }
  }
  if {![llength $values]} {
    return {NaN NaN}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# one line a macro: its clock pin's arrival, its registers' mean and span, and the lead
proc report_macro_arrivals {entries} {
  set block [ord::get_db_block]
  set registers {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  lassign [arrival_span $registers] low high
  puts [format "registers of every clock: %d clock pins, mean %.3f ns, %.3f to %.3f ns" \
    [llength $registers] [mean_arrival $registers] $low $high]
  puts [format "%-40s %8s %8s %8s %8s %5s %8s" macro pin_ns mean_ns min_ns max_ns count lead_ns]
  foreach entry $entries {
    lassign $entry inst_name pin_name
    set pin [get_pins $inst_name/$pin_name]
    set arrival [get_property $pin arrival_max_rise]
    set around [macro_registers $inst_name]
    set mean [mean_arrival $around]
    lassign [arrival_span $around] low high
    puts [format "%-40s %8.3f %8.3f %8.3f %8.3f %5d %8.3f" $inst_name $arrival $mean $low $high \
      [llength $around] [expr {$mean - $arrival}]]
  }
}
