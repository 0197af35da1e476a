#!/usr/bin/env tclsh
# usage: tclsh scripts/spares/report.tcl -def FILE -lefs {FILE ...} [-loads COUNT] [-share {LEAST MOST}]
# Exits 1 on a spare that is partly connected, floating, shorted or not fixed, and on anything it cannot read.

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

set options {-def "" -lefs "" -loads 8 -share ""}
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
set share [dict get $options -share]
if {$share ne "" && ([llength $share] != 2 || ![string is double -strict [lindex $share 0]]
    || ![string is double -strict [lindex $share 1]] || [lindex $share 1] < [lindex $share 0])} {
  fail "-share needs two increasing percentages"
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

# components, ports and nets of the DEF
set dbu ""
set cells {}
set spares {}
set ports {}
set nets {}
set section ""
set statement ""
foreach line [read_lines [dict get $options -def]] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(COMPONENTS|PINS|NETS)\s+\d+} $line -> section]} {
    continue
  }
  if {[regexp {^END\s+(COMPONENTS|PINS|NETS)$} $line]} {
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
    regexp {^(\S+)} $rest -> cell
    dict set cells $name $cell
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^spare_([a-z0-9_]+)_([a-z0-9]+)_(\d+)$} $name -> group kind]} {
      fail "cannot read spare name $name"
    }
    set status ""
    set place ""
    if {[regexp {\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient]} {
      set place [list $x $y $orient]
    }
    dict set spares $name [dict create group $group kind $kind cell $cell status $status place $place]
  } elseif {$section eq "PINS"} {
    if {[regexp {\+\s*DIRECTION\s+(\S+)} $rest -> direction]} {
      dict set ports $name $direction
    }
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

# Direction seen from the net, so a port that takes a signal in is a driver.
# Pins of macros and of cells outside the LEF have no known direction.
proc direction {instance pin} {
  global cells directions ports
  if {$instance eq "PIN"} {
    if {![dict exists $ports $pin]} {
      return ""
    }
    switch -- [dict get $ports $pin] {
      INPUT {return OUTPUT}
      OUTPUT {return INPUT}
      default {return ""}
    }
  }
  if {![dict exists $cells $instance] || ![dict exists $directions [dict get $cells $instance] $pin]} {
    return ""
  }
  set direction [dict get $directions [dict get $cells $instance] $pin]
  return [expr {$direction in {INPUT OUTPUT} ? $direction : ""}]
}

proc label {instance pin} {
  return [expr {$instance eq "PIN" ? "port $pin" : "$instance/$pin"}]
}

proc drivers {net} {
  global nets
  set known {}
  set unknown {}
  foreach pin [dict get $nets $net] {
    switch -- [direction {*}$pin] {
      OUTPUT {lappend known [label {*}$pin]}
      "" {lappend unknown [label {*}$pin]}
    }
  }
  return [list $known $unknown]
}

proc loads {net instance pin} {
  global nets
  return [lsearch -all -inline -not -exact [dict get $nets $net] [list $instance $pin]]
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
      dict set ties [dict get $pin_nets $name $pin] [list $name $pin]
    }
  }
}

# A tie-low on one of these inputs holds the output constant, so a used spare
# must have them connected to the logic.
set holding {flop {CLK RESET_B} nand2 {A B} o21ai {B1}}

# use and faults of each spare
set faults {}
set shorted {}
set used {}
dict for {name spare} $spares {
  set group [dict get $spare group]
  set kind [dict get $spare kind]
  set cell [dict get $spare cell]
  if {![dict exists $sizes $cell] || ![dict exists $directions $cell]} {
    fail "no LEF view of $cell ($name)"
  }
  if {[dict get $spare status] ne "FIXED"} {
    lappend faults "$name is [expr {[dict get $spare status] eq "" ? "not placed" : [dict get $spare status]}], not FIXED"
  }

  set inputs {}
  set tied {}
  set joined {}
  set outputs {}
  set loaded {}
  set nets_of {}
  foreach {pin direction} [dict get $directions $cell] {
    set net [expr {[dict exists $pin_nets $name $pin] ? [dict get $pin_nets $name $pin] : ""}]
    dict set nets_of $pin $net
    if {$direction eq "INPUT"} {
      lappend inputs $pin
      if {$net eq ""} {
        lappend faults "$name/$pin is on no net"
      } elseif {[dict exists $ties $net] && [dict get $spares [lindex [dict get $ties $net] 0] group] eq $group} {
        lappend tied $pin
      } else {
        lappend joined $pin
      }
      continue
    }
    lappend outputs $pin
    if {$net eq ""} {
      continue
    }
    set loads [loads $net $name $pin]
    if {$kind eq "tie"} {
      set loads [lmap load $loads {
        if {[string match spare_* [lindex $load 0]] && [direction {*}$load] eq "INPUT"} {
          continue
        }
        set load
      }]
    }
    if {[llength $loads]} {
      lappend loaded $pin
    }
    lassign [drivers $net] known
    if {[llength $known] > 1 && ![dict exists $shorted $net]} {
      dict set shorted $net 1
      lappend faults "net $net has [llength $known] drivers: [join [lrange $known 0 3] {, }]"
    }
  }

  if {[llength $joined] && ![llength $loaded]} {
    set parts [lmap pin $joined {string cat $pin " on " [dict get $nets_of $pin]}]
    lappend faults "$name is partly connected ([join $parts {, }]) but no output drives a load"
  }
  if {[llength $loaded] && [llength $inputs] && ![llength $joined]} {
    set parts [lmap pin $loaded {dict get $nets_of $pin}]
    lappend faults "$name drives [join $parts {, }] with no input connected to the logic"
  }
  if {[llength $loaded] && [llength $joined] && [dict exists $holding $kind]} {
    foreach pin [dict get $holding $kind] {
      if {$pin in $tied} {
        lappend faults "$name/$pin stays on tie net [dict get $nets_of $pin], which holds the output constant"
      }
    }
  }
  foreach pin $joined {
    set net [dict get $nets_of $pin]
    lassign [drivers $net] known unknown
    if {![llength $known] && ![llength $unknown]} {
      lappend faults "$name/$pin is on net $net, which nothing drives"
    }
  }

  if {[llength $joined] || [llength $loaded]} {
    set rows {}
    foreach pin [concat [lsort -dictionary $inputs] [lsort -dictionary $outputs]] {
      set net [dict get $nets_of $pin]
      if {$net eq ""} {
        lappend rows [list $pin "" "no net"]
        continue
      }
      if {$pin in $outputs} {
        set ends [lmap load [loads $net $name $pin] {label {*}$load}]
        set side to
      } else {
        lassign [drivers $net] ends unknown
        if {![llength $ends]} {
          set ends $unknown
        }
        set side from
      }
      if {![llength $ends]} {
        set ends nothing
      }
      set more [expr {[llength $ends] > 3 ? " and [expr {[llength $ends] - 3}] more" : ""}]
      lappend rows [list $pin $net "$side [join [lrange $ends 0 2] {, }]$more"]
    }
    dict set used $name $rows
  }
}
dict for {net driver} $ties {
  set loads [loads $net {*}$driver]
  if {[llength $loads] > $tie_loads} {
    lappend faults "tie net $net has [llength $loads] loads, more than $tie_loads"
  }
}

# groups: box, and count of each kind placed and left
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
    set taken [dict exists $used $name]
    foreach key [list used left,$kind] {
      if {![dict exists $groups $group $key]} {
        dict set groups $group $key 0
      }
    }
    set key [expr {$taken ? "used" : "left,$kind"}]
    dict set groups $group $key [expr {[dict get $groups $group $key] + 1}]
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [dict create cells {} count 0 used 0 area 0.0 used_area 0.0]
    }
    dict set kinds $kind cells [lsort -unique [concat [dict get $kinds $kind cells] $cell]]
    dict set kinds $kind count [expr {[dict get $kinds $kind count] + 1}]
    dict set kinds $kind area [expr {[dict get $kinds $kind area] + $width * $height}]
    if {$taken} {
      dict set kinds $kind used [expr {[dict get $kinds $kind used] + 1}]
      dict set kinds $kind used_area [expr {[dict get $kinds $kind used_area] + $width * $height}]
    }
  }
}

set order [dict keys $kinds]
puts "spare cells of [file tail [dict get $options -def]]"
puts ""
puts "spares left by group and kind"
puts [format "%-12s %-38s %s %s" group "box (um)" [join [lmap kind $order {format %-6s $kind}] " "] used]
foreach group [lsort [dict keys $groups]] {
  set box "not placed"
  if {[dict exists $groups $group box]} {
    set box [format "(%.2f %.2f) (%.2f %.2f)" {*}[dict get $groups $group box]]
  }
  set counts [lmap kind $order {
    format %-6d [expr {[dict exists $groups $group left,$kind] ? [dict get $groups $group left,$kind] : 0}]
  }]
  puts [format "%-12s %-38s %s %d" $group $box [join $counts " "] [dict get $groups $group used]]
}
puts ""
set layout "%-8s %-20s %6s %6s %6s %13s %11s %11s"
puts [format $layout kind cell placed used left "placed (um2)" "used (um2)" "left (um2)"]
set layout "%-8s %-20s %6d %6d %6d %13.2f %11.2f %11.2f"
set totals {count 0 used 0 area 0.0 used_area 0.0}
foreach kind $order {
  lassign [lmap key {count used area used_area} {dict get $kinds $kind $key}] count taken area taken_area
  puts [format $layout $kind [join [dict get $kinds $kind cells] ,] $count $taken [expr {$count - $taken}] \
    $area $taken_area [expr {$area - $taken_area}]]
  foreach key {count used area used_area} {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $kinds $kind $key]}]
  }
}
lassign [lmap key {count used area used_area} {dict get $totals $key}] count taken area taken_area
puts [format $layout total "" $count $taken [expr {$count - $taken}] $area $taken_area [expr {$area - $taken_area}]]
puts ""

if {[dict size $used] == 0} {
  puts "used spares: none"
} else {
  puts "used spares"
  set layout "%-12s %-26s %-18s %-8s %-30s %s"
  puts [format $layout group instance cell pin net connects]
  foreach name [lsort -dictionary [dict keys $used]] {
    set first [list [dict get $spares $name group] $name [dict get $spares $name cell]]
    foreach row [dict get $used $name] {
      puts [format $layout {*}$first {*}$row]
      set first {"" "" ""}
    }
  }
}
puts ""
puts "[dict size $groups] groups, [dict size $ties] tie nets, at most $tie_loads loads a tie, [dict size $used] spares used"

# share of the level's placed cells, fill and decap aside, as the layout counts them
if {$share ne ""} {
  set placed 0
  dict for {name cell} $cells {
    if {[dict exists $sizes $cell] && ![string match -nocase *fill* $cell] && ![string match -nocase *decap* $cell]} {
      incr placed
    }
  }
  lassign $share least most
  set percent [expr {100.0 * [dict size $spares] / $placed}]
  puts [format "%d spares of %d placed cells, %.2f %%, against %s to %s %%" [dict size $spares] $placed $percent $least $most]
  if {$percent < $least || $percent > $most} {
    lappend faults [format "the spares are %.2f %% of the placed cells, outside %s to %s %%" $percent $least $most]
  }
}

foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  puts "spares: [file tail [dict get $options -def]] FAILED ([llength $faults])"
  exit 1
}
puts "spares: [file tail [dict get $options -def]] passed"
exit 0
