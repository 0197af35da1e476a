# Reset-domain crossings into one clock's registers, on a gate-level netlist.
#
# A register is in the reset's domain when its asynchronous clear or preset is
# reached from the reset port, or from the output of another register in that
# domain: its output changes as soon as the reset falls, at any time in a
# clock cycle. Every register of the named clock that is outside that domain
# and reads such an output (or the port) as data is a crossing. It passes only
# when each such register is a named sampler: the one flip-flop that takes a
# copy at a clock edge, or a synchronizer's first stage. Constants (test and
# scan inputs held for the functional mode) cut the paths they block.
#
# usage, in the timer: RESET_CROSSING_LIBERTY="FILE ..." RESET_CROSSING_NETLIST=FILE
#   RESET_CROSSING_TOP=MODULE RESET_CROSSING_RESET=PORT RESET_CROSSING_CLOCK=PORT
#   RESET_CROSSING_HOLD="PORT=VALUE ..." RESET_CROSSING_SAMPLERS="NAME ..." RESET_CROSSING_REPORT=FILE
#   [RESET_CROSSING_UNREAD="PIN:OTHER=VALUE ..."]
# A register's data pin PIN is not read while its pin OTHER holds VALUE (the
# scan input while scan enable is held low: the timer keeps its checks).
# A sampler's NAME is a register's name as the RTL gives it; an instance
# matches it alone, or followed by '$' or '['. Modules that are not in the
# netlist (the hardened partitions) stay empty boxes. Exits 1 on a crossing,
# on a sampler name that matches no register of the clock, and on anything it
# cannot read.

set start_time [clock seconds]

proc setting {name {default ""}} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    if {$default ne ""} {
      return $default
    }
    puts "reset_crossing: $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

proc stop {message} {
  puts "reset_crossing: FAILED, $message"
  exit 1
}

set liberty_files [setting RESET_CROSSING_LIBERTY]
set netlist [setting RESET_CROSSING_NETLIST]
set top [setting RESET_CROSSING_TOP]
set reset [setting RESET_CROSSING_RESET]
set clock_port [setting RESET_CROSSING_CLOCK]
set holds [setting RESET_CROSSING_HOLD]
set samplers [setting RESET_CROSSING_SAMPLERS]
set report [setting RESET_CROSSING_REPORT]
set unread_rules {}
if {[info exists ::env(RESET_CROSSING_UNREAD)]} {
  foreach rule [string trim $::env(RESET_CROSSING_UNREAD)] {
    if {![regexp {^([^:=]+):([^:=]+)=([01])$} $rule -> pin other value]} {
      puts "reset_crossing: cannot read the unread rule '$rule'"
      exit 1
    }
    dict set unread_rules $pin [list $other $value]
  }
}

foreach path [concat $liberty_files [list $netlist]] {
  if {![file readable $path]} {
    stop "missing file $path"
  }
}
foreach path $liberty_files {
  read_liberty $path
}
read_verilog $netlist
if {![link_design $top]} {
  stop "link error in $top"
}

foreach port [list $reset $clock_port] {
  if {![llength [get_ports -quiet $port]]} {
    stop "$top has no port $port"
  }
}
create_clock -name checked -period 10 [get_ports $clock_port]
foreach hold $holds {
  if {![regexp {^([^=]+)=([01])$} $hold -> port value]} {
    stop "cannot read the held input '$hold'"
  }
  if {![llength [get_ports -quiet $port]]} {
    stop "$top has no port $port to hold"
  }
  set_case_analysis $value [get_ports $port]
}

# registers and their pins
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set clocked {}
foreach cell [all_registers -cells -clock checked] {
  dict set clocked [get_full_name $cell] 1
}
if {![dict size $async_pins] || ![dict size $clocked]} {
  stop "no register with an asynchronous pin, or none on $clock_port"
}

proc instance_of {pin_name} {
  string range $pin_name 0 [string last / $pin_name]-1
}

# a data pin that an unread rule covers, with its other pin held at the value
set unread_pins {}
proc unread {register pin} {
  global unread_rules unread_pins
  if {![dict exists $unread_rules $pin]} {
    return 0
  }
  lassign [dict get $unread_rules $pin] other value
  set other_pin [get_pins -quiet "$register/$other"]
  if {![llength $other_pin]} {
    stop "$register has $pin but no $other"
  }
  if {[sta::pin_sim_logic_value $other_pin] ne $value} {
    return 0
  }
  dict set unread_pins "$register/$pin" 1
  return 1
}

# the reset's domain, grown from the port through each register's output
set domain {}
set readers {}
set frontier [get_ports $reset]
set rounds 0
while {[llength $frontier]} {
  incr rounds
  set next {}
  foreach end [get_fanout -from $frontier -flat -endpoints_only -trace_arcs enabled] {
    set end_name [get_full_name $end]
    set register [instance_of $end_name]
    if {[dict exists $async_pins $end_name]} {
      if {![dict exists $domain $register]} {
        dict set domain $register $rounds
        lappend next {*}[get_pins -of_objects [get_cells $register] -filter "direction == output"]
      }
    } elseif {[dict exists $data_pins $end_name] && ![unread $register [string range $end_name [string last / $end_name]+1 end]]} {
      dict lappend readers $register $end
    }
  }
  set frontier $next
}

# what a register reads of the domain: the port, or a domain register's output
proc domain_sources {pins} {
  global domain reset
  set found {}
  foreach start [get_fanin -to $pins -flat -startpoints_only -trace_arcs enabled] {
    set name [get_full_name $start]
    if {$name eq $reset} {
      lappend found $name
    } elseif {[dict exists $domain [instance_of $name]]} {
      lappend found [instance_of $name]
    }
  }
  return [lsort -unique $found]
}

# samplers must name registers of the clock
set sampler_cells {}
foreach name $samplers {
  set found 0
  foreach register [dict keys $clocked] {
    if {$register eq $name || [string first "$name\$" $register] == 0 || [string first "$name\[" $register] == 0} {
      dict set sampler_cells $register $name
      set found 1
    }
  }
  if {!$found} {
    stop "the sampler $name matches no register on $clock_port"
  }
}

set crossings {}
set sampled {}
foreach register [lsort [dict keys $readers]] {
  if {![dict exists $clocked $register] || [dict exists $domain $register]} {
    continue
  }
  set sources [domain_sources [dict get $readers $register]]
  if {![llength $sources]} {
    stop "$register is reached from the reset's domain, but no start point of its data is in it"
  }
  set line "$register reads [join $sources {, }]"
  if {[dict exists $sampler_cells $register]} {
    lappend sampled $line
  } else {
    lappend crossings $line
  }
}

set channel [open $report w]
puts $channel "reset domain of $reset in $top ($netlist), [dict size $domain] registers:"
foreach register [lsort [dict keys $domain]] {
  if {[dict exists $clocked $register]} {
    puts $channel "  $register (on $clock_port), found in round [dict get $domain $register]"
  }
}
puts $channel "samplers on $clock_port:"
foreach line $sampled {
  puts $channel "  $line"
}
puts $channel "crossings on $clock_port:"
foreach line $crossings {
  puts $channel "  $line"
}
close $channel

puts "reset crossings of $reset into $clock_port registers of $top, with [join $holds {, }] held"
puts "  [dict size $domain] registers in the reset's domain, found in $rounds rounds"
puts "  [dict size $unread_pins] data pins reached but not read under [join [dict keys $unread_rules] {, }] rules"
puts "  [llength $sampled] named samplers read it: [join [lmap line $sampled {lindex $line 0}] {, }]"
puts "  [llength $crossings] other $clock_port registers read it"
foreach line [lrange $crossings 0 9] {
  puts "    $line"
}
if {[llength $crossings] > 10} {
  puts "    and [expr {[llength $crossings] - 10}] more, in $report"
}
puts "run time [expr {[clock seconds] - $start_time}] s"
if {[llength $sampled] != [dict size $sampler_cells]} {
  set unread [lmap {register name} $sampler_cells {
    expr {[lsearch -glob $sampled "$register *"] < 0 ? $register : [continue]}
  }]
  stop "named samplers that read nothing of the reset: [join $unread {, }]"
}
if {[llength $crossings]} {
  stop "[llength $crossings] $clock_port registers read the reset's domain as data"
}
puts "reset_crossing: passed"
