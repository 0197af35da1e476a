#!/usr/bin/env tclsh
# usage: tclsh scripts/spares/report.tcl -def FILE -lefs {FILE ...} [-loads COUNT]
# Exits 1 on a spare that is used, loose or not fixed, and on anything it cannot read.

proc fail {message} {
  puts stderr "spares: $message"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

set options {-def "" -lefs "" -loads 8}
if {[llength $argv] % 2} {
  fail "arguments come in pairs: [join [dict keys $options] { }]"
}
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    fail "unknown argument $key"
  }
  dict set options $key $value
}
foreach key {-def -lefs} {
  if {[dict get $options $key] eq ""} {
    fail "$key is missing"
  }
}
set tie_loads [dict get $options -loads]
if {![string is integer -strict $tie_loads] || $tie_loads < 1} {
  fail "-loads needs a positive count"
}

# cell sizes and signal pins
set sizes {}
set directions {}
foreach lef [dict get $options -lefs] {
  set cell ""
  set pin ""
  foreach line [read_lines $lef] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} {
      set pin ""
    } elseif {$cell eq ""} {
      continue
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set directions $cell $pin ""
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
      dict set directions $cell $pin $direction
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      dict unset directions $cell $pin
      set pin ""
    } elseif {$pin eq "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
      dict set sizes $cell [list $width $height]
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name]} {
      if {$name eq $pin} {
        set pin ""
      } elseif {$name eq $cell} {
        set cell ""
      }
    }
  }
}

# spare components and the nets of the DEF
set dbu ""
set spares {}
set nets {}
set section ""
set statement ""
foreach line [read_lines [dict get $options -def]] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(COMPONENTS|NETS)\s+\d+} $line -> section]} {
    continue
  }
  if {[regexp {^END\s+(COMPONENTS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu
    continue
  }
  append statement " $line"
  if {[string index $line end] ne ";"} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+(.*);$} $statement -> name rest]} {
    fail "cannot read '[string trim $statement]'"
  }
  set statement ""
  if {$section eq "COMPONENTS"} {
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^spare_([a-z0-9_]+)_([a-z0-9]+)_(\d+)$} $name -> group kind]} {
      fail "cannot read spare name $name"
    }
    set cell [lindex $rest 0]
    set status ""
    set place ""
    if {[regexp {\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient]} {
      set place [list $x $y $orient]
    }
    dict set spares $name [dict create group $group kind $kind cell $cell status $status place $place]
  } else {
    set connections [lindex [split [string map {" + " "\x01"} " $rest "] "\x01"] 0]
    set pins {}
    foreach {all instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
      lappend pins [list $instance $pin]
    }
    dict set nets $name $pins
  }
}
if {$dbu eq ""} {
  fail "the DEF has no units"
}
if {[dict size $spares] == 0} {
  fail "no spare cells in [dict get $options -def]"
}

# net of every spare pin
set pin_nets {}
dict for {net pins} $nets {
  foreach pin $pins {
    lassign $pin instance name
    if {[dict exists $spares $instance]} {
      dict set pin_nets $instance $name $net
    }
  }
}

# ties: the nets that the spare tie-low cells drive
set ties {}
dict for {name spare} $spares {
  if {[dict get $spare kind] ne "tie"} {
    continue
  }
  foreach {pin direction} [dict get $directions [dict get $spare cell]] {
    if {$direction eq "OUTPUT" && [dict exists $pin_nets $name $pin]} {
      dict set ties [dict get $pin_nets $name $pin] $name
    }
  }
}

# rules
set faults {}
dict for {name spare} $spares {
  set cell [dict get $spare cell]
  if {![dict exists $sizes $cell] || ![dict exists $directions $cell]} {
    fail "no LEF view of $cell ($name)"
  }
  if {[dict get $spare status] ne "FIXED"} {
    lappend faults "$name is [expr {[dict get $spare status] eq "" ? "not placed" : [dict get $spare status]}], not FIXED"
  }
  foreach {pin direction} [dict get $directions $cell] {
    set net [expr {[dict exists $pin_nets $name $pin] ? [dict get $pin_nets $name $pin] : ""}]
    if {$direction eq "INPUT"} {
      if {![dict exists $ties $net]} {
        lappend faults "$name/$pin is on [expr {$net eq "" ? "no net" : "net $net"}], not on a tie"
      }
    } elseif {$net ne "" && ![dict exists $ties $net]} {
      set loads {}
      foreach other [dict get $nets $net] {
        if {$other ne [list $name $pin]} {
          lappend loads [join $other /]
        }
      }
      if {[llength $loads]} {
        lappend faults "$name/$pin drives net $net, which also connects [join [lrange $loads 0 2] {, }]"
      }
    }
  }
}
dict for {net driver} $ties {
  set loads {}
  foreach pin [dict get $nets $net] {
    lassign $pin instance name
    if {$instance ne $driver} {
      lappend loads $instance/$name
    }
  }
  if {[llength $loads] > $tie_loads} {
    lappend faults "tie net $net has [llength $loads] loads, more than $tie_loads"
  }
  set others [lsearch -all -inline -not -glob $loads spare_*]
  if {[llength $others]} {
    lappend faults "tie net $net also drives [join [lrange $others 0 2] {, }]"
  }
}

# groups: box and count of each kind
set kinds {}
set groups {}
dict for {name spare} $spares {
  dict with spare {
    lassign [dict get $sizes $cell] width height
    if {$place ne ""} {
      lassign $place x y orient
      if {$orient in {W E FW FE}} {
        lassign [list $height $width] width height
      }
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      if {![dict exists $groups $group box]} {
        dict set groups $group box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      }
      lassign [dict get $groups $group box] x1 y1 x2 y2
      dict set groups $group box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] \
        [expr {max($x2, $x + $width)}] [expr {max($y2, $y + $height)}]]
    }
    set count [expr {[dict exists $groups $group count,$kind] ? [dict get $groups $group count,$kind] : 0}]
    dict set groups $group count,$kind [expr {$count + 1}]
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [dict create cells {} count 0 area 0.0]
    }
    dict set kinds $kind cells [lsort -unique [concat [dict get $kinds $kind cells] $cell]]
    dict set kinds $kind count [expr {[dict get $kinds $kind count] + 1}]
    dict set kinds $kind area [expr {[dict get $kinds $kind area] + $width * $height}]
  }
}

set order [dict keys $kinds]
puts "spare cells of [file tail [dict get $options -def]]"
puts ""
puts [string trimright [format "%-12s %-38s %s" group "box (um)" [join [lmap kind $order {format %-6s $kind}] " "]]]
foreach group [lsort [dict keys $groups]] {
  set box "not placed"
  if {[dict exists $groups $group box]} {
    set box [format "(%.2f %.2f) (%.2f %.2f)" {*}[dict get $groups $group box]]
  }
  set counts [lmap kind $order {
    format %-6d [expr {[dict exists $groups $group count,$kind] ? [dict get $groups $group count,$kind] : 0}]
  }]
  puts [string trimright [format "%-12s %-38s %s" $group $box [join $counts " "]]]
}
puts ""
puts [format "%-8s %-20s %6s %12s" kind cell count "area (um2)"]
set total_count 0
set total_area 0.0
foreach kind $order {
  dict with kinds $kind {
    puts [format "%-8s %-20s %6d %12.2f" $kind [join $cells ,] $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
  }
}
puts [format "%-8s %-20s %6d %12.2f" total "" $total_count $total_area]
puts ""
puts "[dict size $groups] groups, [dict size $ties] tie nets, at most $tie_loads loads a tie"

foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  puts "spares: [file tail [dict get $options -def]] FAILED ([llength $faults])"
  exit 1
}
puts "spares: [file tail [dict get $options -def]] passed"
exit 0
