set top $::env(READ_BACK_TOP)
set label $::env(READ_BACK_LABEL)
set role $::env(READ_BACK_ROLE)
set sdc $::env(READ_BACK_SDC)
set table $::env(READ_BACK_TABLE)
set faults 0

proc fault {message} {
  global faults
  puts "FAULT $message"
  incr faults
}

proc stop {message} {
  puts "read_back_sdc: $message"
  puts "read_back_sdc: $::label FAILED"
  exit 1
}

proc problems {text} {
  regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $text
}

proc helper_loaded {} {
  expr {[llength [info commands ::at_mean_arrival]] || [llength [info commands ::mean_clock_arrival]]
    || [namespace exists ::clock_arrival]}
}

if {$role ni {reference handoff}} {
  stop "READ_BACK_ROLE is reference or handoff, not '$role'"
}
set inputs [concat $::env(READ_BACK_LIBS) [list $::env(READ_BACK_DB) $::env(READ_BACK_SPEF) $sdc]]
if {$role eq "handoff"} {
  lappend inputs $table
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "can't read $path"
  }
}

# The hand-off file is read without the flow, so every line must be a plain
# constraint that any timer takes.
if {$role eq "handoff"} {
  set commands {current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_propagated_clock set_clock_groups set_clock_sense set_max_delay set_min_delay set_false_path
    set_multicycle_path set_case_analysis set_disable_timing set_timing_derate set_max_fanout
    set_max_transition set_max_capacitance set_load set_driving_cell set_input_transition
    set_input_delay set_output_delay}
  set channel [open $sdc]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built)\M|env\(|-reference_pin} $line word]} {
      fault "line $number uses '$word', which the hand-off file must not: $line"
    } elseif {[lindex [split $line] 0] ni $commands} {
      fault "line $number is not a constraint the check reads: $line"
    }
  }
  close $channel
  if {[helper_loaded]} {
    stop "the flow's port delay procs are defined before the hand-off file is read"
  }
}

# design
foreach library $::env(READ_BACK_LIBS) {
  read_liberty $library
}
read_db $::env(READ_BACK_DB)
if {[current_design] ne $top} {
  stop "$::env(READ_BACK_DB) holds [current_design], not $top"
}
with_output_to_variable messages {read_spef $::env(READ_BACK_SPEF)}
if {[llength [problems $messages]]} {
  stop "the parasitics do not match the design:\n[join [lrange [problems $messages] 0 4] \n]"
}

# The project's constraints source the flow's procs and resolve the port
# delays on the built tree. The hand-off file sets the clocks propagated itself.
if {$role eq "reference"} {
  set ::clock_tree_built 1
}
if {[catch {with_output_to_variable messages {read_sdc $sdc}} error]} {
  stop "$sdc does not read: $error"
}
if {[llength [problems $messages]]} {
  stop "$sdc does not apply:\n[join [lrange [problems $messages] 0 4] \n]"
}
if {$role eq "handoff" && [helper_loaded]} {
  stop "$sdc defines the flow's port delay procs"
}

# worst setup and hold slack of every port, in ns
set slacks {}
foreach port [concat [all_inputs] [all_outputs]] {
  set pin [sta::get_port_pin $port]
  set values {}
  foreach side {max min} {
    set slack [sta::time_sta_ui [$pin slack $side]]
    if {abs($slack) < 1e6} {
      lappend values [format %.6f $slack]
    } else {
      lappend values INF
    }
  }
  dict set slacks [get_full_name $port] $values
}
if {![dict size $slacks]} {
  stop "$top has no port"
}

if {$role eq "reference"} {
  set channel [open $table w]
  dict for {port values} $slacks {
    puts $channel "$port $values"
  }
  close $channel
  puts "read_back_sdc: [dict size $slacks] port slacks of [file tail $sdc] in $table"
  puts "read_back_sdc: $label passed"
  exit 0
}

# against the project's constraints
set tolerance $::env(READ_BACK_TOLERANCE)
set channel [open $table]
set reference {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} {
    stop "cannot read the line '$line' of $table"
  }
  dict set reference [lindex $line 0] [lrange $line 1 2]
}
close $channel

set compared 0
set worst 0.0
set worst_label ""
dict for {port values} $reference {
  if {![dict exists $slacks $port]} {
    fault "$port: in the reference table, not in the design"
    continue
  }
  foreach check {setup hold} expected $values found [dict get $slacks $port] {
    if {$expected eq "INF" || $found eq "INF"} {
      if {$expected ne $found} {
        fault "$port $check: slack $found with the hand-off file, $expected with the project's constraints"
      }
      continue
    }
    incr compared
    set difference [expr {$found - $expected}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_label "$port $check"
    }
    if {abs($difference) > $tolerance} {
      fault [format "%s %s: slack %.4f ns with the hand-off file, %.4f ns with the project's constraints, difference %+.4f ns over the tolerance %.4f ns" \
        $port $check $found $expected $difference $tolerance]
    }
  }
}
dict for {port values} $slacks {
  if {![dict exists $reference $port]} {
    fault "$port: in the design, not in the reference table"
  }
}
if {$compared == 0} {
  stop "no port slack was compared"
}

puts [format "read_back_sdc: %d ports, %d slacks compared, largest difference %+.6f ns (%s)" \
  [dict size $reference] $compared $worst $worst_label]
if {$faults} {
  puts "read_back_sdc: $faults faults"
  puts "read_back_sdc: $label FAILED"
  exit 1
}
puts "read_back_sdc: $label passed"
