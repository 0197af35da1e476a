proc stop {message} {
  puts "write_sdc: $message"
  puts "write_sdc: FAILED"
  exit 1
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc problems {text} {
  regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $text
}

set top $::env(WRITE_SDC_TOP)
set constraints $::env(WRITE_SDC_CONSTRAINTS)
set output_path $::env(WRITE_SDC_OUT)
foreach path [concat $::env(WRITE_SDC_LIBS) [list $::env(WRITE_SDC_DB) $::env(WRITE_SDC_SPEF) $constraints]] {
  if {![file readable $path]} {
    stop "can't read $path"
  }
}

# design
foreach library $::env(WRITE_SDC_LIBS) {
  read_liberty $library
}
read_db $::env(WRITE_SDC_DB)
if {[current_design] ne $top} {
  stop "$::env(WRITE_SDC_DB) holds [current_design], not $top"
}
with_output_to_variable messages {read_spef $::env(WRITE_SDC_SPEF)}
if {[llength [problems $messages]]} {
  stop "the parasitics do not match the design:\n[join [lrange [problems $messages] 0 4] \n]"
}

# project constraints, resolved on the built tree
set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $constraints}
if {[llength [problems $messages]]} {
  stop "the constraints do not apply:\n[join [lrange [problems $messages] 0 4] \n]"
}

# the timer's own copy, one command a line
set full $output_path.full
write_sdc -digits 6 $full
set channel [open $full]
set text [read $channel]
close $channel
file delete $full
regsub -all {\\\n\s*} $text " " text

# Settings of single ports are gathered into one command each, and the port
# delays are held back to be resolved.
set kept {}
set port_settings {}
set delays {}
set pattern {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{([^\}]+)\}\]((?:\s+-[a-z_]+)*)(?:\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\])?\s+\[get_ports\s+\{([^\}]+)\}\]$}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^set_(input|output)_delay\M} $line]} {
    if {![regexp $pattern $line -> direction value clock flags reference port]} {
      stop "cannot read the port delay '$line'"
    }
    if {"-clock_fall" in $flags} {
      stop "a delay against the falling clock edge is not resolved: '$line'"
    }
    lappend delays [list $direction $value $clock [string trim $flags] $reference $port]
    continue
  }
  if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_tree_built)\M|::env\(} $line]} {
    stop "the timer's copy still depends on the flow: '$line'"
  }
  if {[regexp {^((?:set_load|set_driving_cell|set_input_transition|set_case_analysis)\s.*)\[get_ports\s+\{([^\}]+)\}\]$} \
      $line -> command port]} {
    if {![dict exists $port_settings $command]} {
      lappend kept [list ports $command]
    }
    dict lappend port_settings $command {*}$port
    continue
  }
  lappend kept [list line $line]
}
if {![llength $delays]} {
  stop "$constraints sets no port delay"
}

# Slack of every port with and without the credit for the clock path that a
# port's worst path shares with the reference register. The timer gives that
# credit to output delays with a reference pin, and a plain delay cannot, so
# it is folded into the delay of each port.
proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set pin [sta::get_port_pin [get_ports $port]]
    foreach side {max min} {
      dict set slacks $port $side [sta::time_sta_ui [$pin slack $side]]
    }
  }
  return $slacks
}

set ports [lsort -unique [lmap delay $delays {lindex $delay 5}]]
set with [port_slacks $ports]
sta::set_crpr_enabled 0
set without [port_slacks $ports]
sta::set_crpr_enabled 1
set credits {}
foreach port $ports {
  foreach side {max min} {
    set credit 0.0
    if {[finite [dict get $with $port $side]] && [finite [dict get $without $port $side]]} {
      set credit [expr {[dict get $with $port $side] - [dict get $without $port $side]}]
    }
    dict set credits $port $side $credit
  }
}

# Launch takes the late arrival at the reference for setup and the early one
# for hold, and capture the other way round.
set groups {}
set references {}
foreach delay $delays {
  lassign $delay direction value clock flags reference port
  set sides {}
  foreach side {max min} {
    if {"-$side" in $flags} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set credit [dict get $credits $port $side]
    set arrival 0.0
    if {$reference eq ""} {
      set credit 0.0
    } else {
      set pins [get_pins -quiet $reference]
      if {[llength $pins] != 1} {
        stop "no single reference pin $reference"
      }
      set launch [expr {$direction eq "input"}]
      set arrival_side [expr {($side eq "max") == $launch ? "max" : "min"}]
      set arrival [sta::time_sta_ui [[lindex $pins 0] arrival rise $arrival_side]]
      if {![finite $arrival]} {
        stop "no clock arrival at the reference $reference"
      }
      dict set references $clock $reference 1
    }
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set resolved [expr {$value + $sign * $arrival + ($side eq "max" ? -$credit : $credit)}]
    set rest [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
    set command [format "set_%s_delay %.6f -clock %s -%s %s" $direction $resolved $clock $side $rest]
    dict lappend groups [string trim $command] $port
  }
}

# self-contained constraints
set output [open $output_path w]
puts $output "# $top, mode $::env(WRITE_SDC_MODE), corner $::env(WRITE_SDC_CORNER), from $constraints on the final"
puts $output "# layout. Port delays count from the ideal clock edge. Each one holds the clock's"
puts $output "# arrival at the reference register, early or late as its check takes it, and the"
puts $output "# credit for the clock path that the port's worst path shares with that register."
dict for {clock pins} $references {
  puts $output "# reference of $clock: [join [dict keys $pins] {, }]"
}
foreach entry $kept {
  lassign $entry kind text
  if {$kind eq "ports"} {
    puts $output "$text\[get_ports [list [dict get $port_settings $text]]\]"
  } else {
    puts $output $text
  }
}
puts $output ""
puts $output "# port delays"
dict for {command ports} $groups {
  puts $output "$command \[get_ports [list $ports]\]"
}
close $output
puts "write_sdc: [llength $delays] port delays of [dict size $credits] ports in [dict size $groups] commands"
puts "write_sdc: wrote $output_path"
