#!/usr/bin/env tclsh
# usage: tclsh scripts/eco/match.tcl -liberty "LIB..." -old OLD.v -new NEW.v -patch PATCH.tcl -report REPORT
# Compares the netlist of the released RTL with that of the changed RTL and
# writes the patch that turns the first into the second: the registers that
# go, the gates and registers that come, and the pins of kept cells that move
# to another net. Registers, macros and clock gates match by instance name,
# gates by cell function and matched inputs. A net of the old netlist is
# named in the patch by its driver (instance and pin, or port), since buffers
# inserted by the layout split the nets but keep the driver.

set liberty_files {}
set old_file ""
set new_file ""
set patch_file ""
set report_file ""
set layout_file ""
while {[llength $argv]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -liberty { set liberty_files $value }
    -old { set old_file $value }
    -new { set new_file $value }
    -patch { set patch_file $value }
    -report { set report_file $value }
    -layout { set layout_file $value }
    default { puts stderr "match: unknown option $option"; exit 2 }
  }
}
foreach file [list $old_file $new_file] {
  if {$file eq "" || ![file readable $file]} {
    puts stderr "match: cannot read netlist '$file'"
    exit 2
  }
}

# cell views
# outputs($cell) lists output pins (a bus by its name), functions($cell,$pin)
# their Liberty function; a cell with a register, a latch or a gated clock,
# or an output without a function, is matched by name
proc read_liberty {file} {
  global outputs functions inputs named
  set channel [open $file]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set outputs($cell) {}
      set inputs($cell) {}
      set pin ""
    } elseif {$cell eq ""} {
      continue
    } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\[]+)(\[[^")]*\])?"?\s*\)} $line -> kind name range]} {
      set pin $name
    } elseif {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
      if {$direction eq "output" && $pin ni $outputs($cell)} {
        lappend outputs($cell) $pin
      } elseif {$direction eq "input" && $pin ni $inputs($cell)} {
        lappend inputs($cell) $pin
      }
    } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      set functions($cell,$pin) $function
    } elseif {[regexp {^\s*(ff|latch|ff_bank|statetable)\s*\(} $line] || [regexp {clock_gating_integrated_cell} $line]} {
      set named($cell) 1
    }
  }
  close $channel
  foreach cell [array names outputs] {
    foreach pin $outputs($cell) {
      if {![info exists functions($cell,$pin)]} {
        set named($cell) 1
      }
    }
  }
}
foreach file $liberty_files {
  read_liberty $file
}

# A Liberty function becomes a Tcl expression on words of patterns, in
# which M has every bit set.
proc function_expr {text} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z_0-9]*|[!*+^()01]} $text]
  set position 0
  set result [function_sum $tokens position]
  return $result
}
proc function_sum {tokens positionName} {
  upvar $positionName position
  set result [function_term $tokens position]
  while {$position < [llength $tokens] && [lindex $tokens $position] in {+ ^}} {
    set operator [expr {[lindex $tokens $position] eq "+" ? "|" : "^"}]
    incr position
    set result "($result $operator [function_term $tokens position])"
  }
  return $result
}
proc function_term {tokens positionName} {
  upvar $positionName position
  set result [function_primary $tokens position]
  while {$position < [llength $tokens] && [lindex $tokens $position] eq "*"} {
    incr position
    set result "($result & [function_primary $tokens position])"
  }
  return $result
}
proc function_primary {tokens positionName} {
  upvar $positionName position
  set token [lindex $tokens $position]
  incr position
  switch -- $token {
    ! { return "(\$M ^ [function_primary $tokens position])" }
    ( {
      set result [function_sum $tokens position]
      incr position
      return $result
    }
    0 { return 0 }
    1 { return "\$M" }
    default { return "\$$token" }
  }
}
proc evaluate {master pin values} {
  global functions inputs evaluators M
  if {![info exists evaluators($master,$pin)]} {
    set evaluators($master,$pin) [list [concat M $inputs($master)] "expr {[function_expr $functions($master,$pin)]}"]
  }
  set arguments [list $M]
  foreach input $inputs($master) {
    lappend arguments [dict get $values $input]
  }
  return [apply $evaluators($master,$pin) {*}$arguments]
}

# A netlist becomes, per instance, its cell and pin-to-net pairs. Escaped
# names lose the backslash and the closing space; a bus connection is
# split into its bits, the first bit being the highest.
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

proc read_netlist {file prefix} {
  upvar #0 ${prefix}_cell cell ${prefix}_pins pins ${prefix}_inputs ports_in ${prefix}_outputs ports_out
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  set ports_in {}
  set ports_out {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction range high low names]} {
      foreach name [split $names ","] {
        set name [net_name $name]
        if {$range eq ""} {
          set bits [list $name]
        } else {
          set bits {}
          for {set bit $low} {$bit <= $high} {incr bit} {
            lappend bits "$name\[$bit\]"
          }
        }
        if {$direction eq "input"} {
          lappend ports_in {*}$bits
        } else {
          lappend ports_out {*}$bits
        }
      }
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$} $statement -> master name body]} {
      continue
    }
    if {$master in {module wire reg assign}} {
      continue
    }
    set name [net_name $name]
    set cell($name) $master
    set connections {}
    while {[regexp {^\s*,?\s*\.(\w+)\s*\(\s*(\{[^\}]*\}|[^\)]*\S?\s?)\s*\)(.*)$} $body -> pin net body]} {
      if {[string index $net 0] eq "\{"} {
        set bits [split [string trim $net "\{\} "] ","]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          lappend connections "$pin\[$index\]" [net_name $bit]
        }
      } elseif {[string trim $net] ne ""} {
        lappend connections $pin [net_name $net]
      }
    }
    set pins($name) $connections
  }
}

read_netlist $old_file old
read_netlist $new_file new

proc is_output {master pin} {
  global outputs
  regsub {\[\d+\]$} $pin {} base
  return [expr {[info exists outputs($master)] && $base in $outputs($master)}]
}

proc is_named {master} {
  global named outputs
  return [expr {[info exists named($master)] || ![info exists outputs($master)]}]
}

# register base name: without the synthesis suffix that gives its kind
proc base_name {name} {
  regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {} name
  return $name
}

# A buffer is a gate of one input whose function is that input.
proc is_buffer {master} {
  global outputs inputs functions
  if {[is_named $master] || [llength $outputs($master)] != 1 || [llength $inputs($master)] != 1} {
    return 0
  }
  return [expr {$functions($master,[lindex $outputs($master) 0]) eq [lindex $inputs($master) 0]}]
}

proc gate_output {prefix name} {
  upvar #0 ${prefix}_cell cell ${prefix}_pins pins
  foreach {pin net} $pins($name) {
    if {[is_output $cell($name) $pin]} {
      return $net
    }
  }
  return ""
}

# gate key: function, then inputs in pin order, with interchangeable pins
# (the plain inputs of a gate without select, or numbered inputs of one
# letter) sorted
proc gate_key {master nets} {
  global inputs
  regsub {_\d+$} $master {} function
  set groups {}
  set has_select [expr {"S" in $inputs($master)}]
  foreach pin [lsort $inputs($master)] {
    if {!$has_select && [regexp {^[A-D]$} $pin]} {
      set group plain
    } elseif {!$has_select && [regexp {^([A-Z])\d$} $pin -> letter]} {
      set group $letter
    } else {
      set group $pin
    }
    dict lappend groups $group [dict get $nets $pin]
  }
  set key [list $function]
  foreach group [lsort [dict keys $groups]] {
    lappend key $group [lsort [dict get $groups $group]]
  }
  return $key
}

# drivers, loads and buffer aliases of each netlist
proc index_netlist {prefix} {
  upvar #0 ${prefix}_cell cell ${prefix}_pins pins ${prefix}_inputs ports_in \
    ${prefix}_driver driver ${prefix}_alias alias
  foreach port $ports_in {
    set driver($port) [list port $port]
  }
  foreach name [array names cell] {
    foreach {pin net} $pins($name) {
      if {[is_output $cell($name) $pin]} {
        set driver($net) [list $name $pin]
      }
    }
  }
  foreach name [array names cell] {
    if {[is_buffer $cell($name)]} {
      foreach {pin net} $pins($name) {
        if {[is_output $cell($name) $pin]} {
          set output $net
        } else {
          set input $net
        }
      }
      set alias($output) $input
    }
  }
}

proc canonical {prefix net} {
  upvar #0 ${prefix}_alias alias
  for {set depth 0} {[info exists alias($net)] && $depth < 1000} {incr depth} {
    set net $alias($net)
  }
  return $net
}

index_netlist old
index_netlist new

# seeds: ports, and the outputs of registers, macros and clock gates kept by name
foreach name [array names old_cell] {
  if {[is_named $old_cell($name)]} {
    set old_named([base_name $name]) $name
  }
}
set kept {}
set added_named {}
foreach name [lsort [array names new_cell]] {
  if {![is_named $new_cell($name)]} {
    continue
  }
  set base [base_name $name]
  if {[info exists old_named($base)]} {
    dict set kept $name $old_named($base)
  } else {
    lappend added_named $name
  }
}
set removed_named {}
foreach base [lsort [array names old_named]] {
  if {$old_named($base) ni [dict values $kept]} {
    lappend removed_named $old_named($base)
  }
}

# Both netlists are simulated on the same random patterns, a word of
# PATTERNS bits a net. A seed has the same word in both, and a bit of its own
# in the support of each net that it reaches.
set PATTERNS 2048
set M [expr {(1 << $PATTERNS) - 1}]
expr {srand(1)}
set seed_count 0
proc seed_bit {} {
  global seed_count
  return [expr {1 << [incr seed_count]}]
}
# A quarter of the patterns each has ones at a share of 1/2, 1/4, 3/4 and
# 1/8, so that wide ANDs and ORs also see both values.
proc random_bits {count} {
  set word 0
  for {set bit 0} {$bit < $count} {incr bit 30} {
    set word [expr {($word << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$word & ((1 << $count) - 1)}]
}
proc random_word {} {
  global PATTERNS
  set part [expr {$PATTERNS / 4}]
  set half [random_bits $part]
  set quarter [expr {[random_bits $part] & [random_bits $part]}]
  set three [expr {[random_bits $part] | [random_bits $part]}]
  set eighth [expr {[random_bits $part] & [random_bits $part] & [random_bits $part]}]
  return [expr {($half << (3 * $part)) | ($quarter << (2 * $part)) | ($three << $part) | $eighth}]
}
foreach port $new_inputs {
  if {$port in $old_inputs} {
    set word [random_word]
    set new_value($port) $word
    set old_value($port) $word
    set bit [seed_bit]
    set new_support($port) $bit
    set old_support($port) $bit
    set match($port) $port
  }
}
dict for {name old_name} $kept {
  foreach {pin net} $new_pins($name) {
    if {![is_output $new_cell($name) $pin]} {
      continue
    }
    foreach {old_pin old_net} $old_pins($old_name) {
      if {$old_pin eq $pin} {
        set word [random_word]
        set bit [seed_bit]
        set new_value($net) $word
        set old_value([canonical old $old_net]) $word
        set new_support($net) $bit
        set old_support([canonical old $old_net]) $bit
        set match($net) [canonical old $old_net]
      }
    }
  }
}

# gates in order of their inputs; a net with no value yet (a register that
# only one netlist has, or a loop) gets a word of its own
proc simulate {prefix} {
  upvar #0 ${prefix}_cell cell ${prefix}_pins pins ${prefix}_driver driver ${prefix}_value value \
    ${prefix}_order order ${prefix}_support support
  set order {}
  foreach name [lsort [array names cell]] {
    if {[is_named $cell($name)] || [is_buffer $cell($name)] || [info exists done($name)]} {
      continue
    }
    set stack [list $name]
    while {[llength $stack]} {
      set gate [lindex $stack end]
      if {[info exists done($gate)]} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      set visiting($gate) 1
      set missing {}
      set values {}
      set reach 0
      foreach {pin net} $pins($gate) {
        if {[is_output $cell($gate) $pin]} {
          continue
        }
        set net [canonical $prefix $net]
        if {![info exists value($net)]} {
          set source [lindex [expr {[info exists driver($net)] ? $driver($net) : "port"}] 0]
          if {$source ne "port" && ![is_named $cell($source)] && ![info exists visiting($source)]} {
            lappend missing $source
            continue
          }
          set value($net) [random_word]
          set support($net) [seed_bit]
        }
        dict set values $pin $value($net)
        set reach [expr {$reach | $support($net)}]
      }
      if {[llength $missing]} {
        lappend stack {*}$missing
        continue
      }
      foreach {pin net} $pins($gate) {
        if {[is_output $cell($gate) $pin]} {
          set value($net) [evaluate $cell($gate) $pin $values]
          set support($net) $reach
        }
      }
      set done($gate) 1
      lappend order $gate
      set stack [lrange $stack 0 end-1]
    }
  }
}
simulate old
simulate new

# A word with few ones or few zeros (a wide compare) tells little, so such
# nets match by structure alone.
proc telling {word} {
  global PATTERNS
  set ones [regexp -all 1 [format %llb $word]]
  return [expr {$ones >= 16 && $ones <= $PATTERNS - 16}]
}

# old nets by key and by word, the first in order of inputs winning
set old_gate_count 0
foreach name $old_order {
  set master $old_cell($name)
  incr old_gate_count
  set nets {}
  set output ""
  foreach {pin net} $old_pins($name) {
    if {[is_output $master $pin]} {
      set output $net
    } else {
      dict set nets $pin [canonical old $net]
    }
  }
  set key [gate_key $master $nets]
  if {![info exists old_gate($key)]} {
    set old_gate($key) $output
  }
}
foreach net [concat [array names match] [lmap name $old_order {gate_output old $name}]] {
  if {[info exists match($net)]} {
    set net $match($net)
  }
  if {[info exists old_value($net)]} {
    lappend old_word($old_value($net)) $net
  }
}

# an old net with the same word and support, the first in order
proc word_twin {net} {
  global new_value new_support old_word old_support
  if {![telling $new_value($net)] || ![info exists old_word($new_value($net))]} {
    return ""
  }
  foreach old_net $old_word($new_value($net)) {
    if {$old_support($old_net) == $new_support($net)} {
      return $old_net
    }
  }
  return ""
}

# new gates in order of their inputs: by structure, else by word
set gates $new_order
set matched_structure 0
set matched_function 0
set unmatched {}
foreach name $new_order {
  set master $new_cell($name)
  set nets {}
  set ready 1
  set output ""
  foreach {pin net} $new_pins($name) {
    if {[is_output $master $pin]} {
      set output $net
      continue
    }
    set net [canonical new $net]
    if {![info exists match($net)]} {
      set ready 0
    } else {
      dict set nets $pin $match($net)
    }
  }
  if {$ready && [info exists old_gate([gate_key $master $nets])]} {
    set match($output) $old_gate([gate_key $master $nets])
    incr matched_structure
  } elseif {[set twin [word_twin $output]] ne ""} {
    set match($output) $twin
    incr matched_function
  } else {
    lappend unmatched $name
    set new_gate($output) $name
  }
}
set matched_gates [expr {$matched_structure + $matched_function}]
set unmatched_gates [llength $unmatched]

# a pin is unchanged if its new net matched the old one, or has its word
proc unchanged {net old_net} {
  global match new_value old_value new_support old_support
  if {[info exists match($net)] && $match($net) eq $old_net} {
    return 1
  }
  return [expr {[info exists new_value($net)] && [info exists old_value($old_net)]
    && $new_value($net) == $old_value($old_net) && $new_support($net) == $old_support($old_net)
    && [telling $new_value($net)]}]
}

# Only cells that the layout still has can serve: it drops buffers and
# inverter pairs, and makes its own tie cells.
set layout_names {}
if {$layout_file ne ""} {
  set channel [open $layout_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> master name] && $master ne "module"} {
      dict set layout_names [net_name $name] 1
    }
  }
  close $channel
}
proc available {old_net} {
  global old_driver old_cell layout_names inputs layout_file
  if {![info exists old_driver($old_net)]} {
    return 0
  }
  set driver [lindex $old_driver($old_net) 0]
  if {$driver eq "port" || $layout_file eq "" || [dict exists $layout_names $driver]} {
    return 1
  }
  return [expr {[llength $inputs($old_cell($driver))] == 0}]
}

# loads of each canonical net, buffers passed through
proc index_loads {prefix} {
  upvar #0 ${prefix}_cell cell ${prefix}_pins pins ${prefix}_loads loads ${prefix}_outputs ports_out
  foreach name [array names cell] {
    if {[is_buffer $cell($name)]} {
      continue
    }
    foreach {pin net} $pins($name) {
      if {![is_output $cell($name) $pin]} {
        lappend loads([canonical $prefix $net]) [list $name $pin]
      }
    }
  }
  foreach port $ports_out {
    lappend loads([canonical $prefix $port]) [list port $port]
  }
}
index_loads old
index_loads new
foreach {old_net} [array names match] {
  set matched_to($match($old_net)) 1
}
set old_kept {}
dict for {name old_name} $kept {
  dict set old_kept $old_name $name
}

# An old gate can take the place of an unmatched new gate of the same
# function when only some of its inputs differ: its pins are moved to the new
# inputs and its loads keep it. Pairs are proposed from the changed pins
# backwards, then dropped until each old gate left feeds only pins that want
# the new value, and no new net still needs its old value.
proc pin_groups {master} {
  global inputs
  set groups {}
  set has_select [expr {"S" in $inputs($master)}]
  foreach pin [lsort $inputs($master)] {
    if {!$has_select && [regexp {^[A-D]$} $pin]} {
      dict lappend groups plain $pin
    } elseif {!$has_select && [regexp {^([A-Z])\d$} $pin -> letter]} {
      dict lappend groups $letter $pin
    } else {
      dict lappend groups $pin $pin
    }
  }
  return [dict values $groups]
}

# old pin to new pin, a swap within a group of two where that matches more
proc pair_pins {new_name old_name} {
  global new_cell new_pins old_pins match
  set pairing {}
  foreach group [pin_groups $new_cell($new_name)] {
    set order $group
    if {[llength $group] == 2} {
      set straight 0
      set swapped 0
      lassign $group first second
      foreach {new_pin old_pin counter} [list $first $first straight $second $second straight \
          $first $second swapped $second $first swapped] {
        set new_net [canonical new [dict get $new_pins($new_name) $new_pin]]
        set old_net [canonical old [dict get $old_pins($old_name) $old_pin]]
        if {[info exists match($new_net)] && $match($new_net) eq $old_net} {
          incr $counter
        }
      }
      if {$swapped > $straight} {
        set order [list $second $first]
      }
    }
    foreach old_pin $group new_pin $order {
      dict set pairing $old_pin $new_pin
    }
  }
  return $pairing
}

proc propose {new_net old_net} {
  global new_gate old_driver old_cell new_cell proposed proposed_old layout_names layout_file
  if {![info exists new_gate($new_net)] || ![info exists old_driver($old_net)]} {
    return
  }
  set new_name $new_gate($new_net)
  set old_name [lindex $old_driver($old_net) 0]
  if {$old_name eq "port" || [is_named $old_cell($old_name)] || [info exists proposed($new_name)]
      || [info exists proposed_old($old_name)]} {
    return
  }
  regsub {_\d+$} $new_cell($new_name) {} new_function
  regsub {_\d+$} $old_cell($old_name) {} old_function
  if {$new_function ne $old_function || ($layout_file ne "" && ![dict exists $layout_names $old_name])} {
    return
  }
  set proposed($new_name) [list $old_name [pair_pins $new_name $old_name]]
  set proposed_old($old_name) $new_name
}

proc propose_inputs {new_name} {
  global proposed new_pins old_pins
  lassign $proposed($new_name) old_name pairing
  dict for {old_pin new_pin} $pairing {
    propose [canonical new [dict get $new_pins($new_name) $new_pin]] [canonical old [dict get $old_pins($old_name) $old_pin]]
  }
}

# the new net that an old pin reads once the patch is in, or "" where that
# pin goes with its cell
proc wanted_at {old_name old_pin} {
  global old_kept new_pins proposed_old proposed removed_named
  if {$old_name eq "port"} {
    return [canonical new $old_pin]
  }
  if {[dict exists $old_kept $old_name]} {
    set new_name [dict get $old_kept $old_name]
    if {[dict exists $new_pins($new_name) $old_pin]} {
      return [canonical new [dict get $new_pins($new_name) $old_pin]]
    }
    return "?"
  }
  if {$old_name in $removed_named} {
    return ""
  }
  if {[info exists proposed_old($old_name)]} {
    set new_name $proposed_old($old_name)
    set new_pin [dict get [lindex $proposed($new_name) 1] $old_pin]
    return [canonical new [dict get $new_pins($new_name) $new_pin]]
  }
  return "?"
}

dict for {name old_name} $kept {
  foreach {pin net} $new_pins($name) {
    if {![is_output $new_cell($name) $pin] && [dict exists $old_pins($old_name) $pin]} {
      propose [canonical new $net] [canonical old [dict get $old_pins($old_name) $pin]]
    }
  }
}
foreach port $new_outputs {
  propose [canonical new $port] [canonical old $port]
}
set queue [array names proposed]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set before [array size proposed]
  propose_inputs $name
  if {[array size proposed] > $before} {
    set queue [concat $queue [lrange [array names proposed] 0 end]]
    set queue [lsort -unique $queue]
  }
  if {[info exists visited($name)]} {
    continue
  }
  set visited($name) 1
}
set changed 1
while {$changed} {
  set changed 0
  foreach new_name [array names proposed] {
    set old_name [lindex $proposed($new_name) 0]
    set old_net [canonical old [gate_output old $old_name]]
    set new_net [canonical new [gate_output new $new_name]]
    set keep [expr {![info exists matched_to($old_net)]}]
    if {$keep && [info exists old_loads($old_net)]} {
      foreach load $old_loads($old_net) {
        set wanted [wanted_at {*}$load]
        if {$wanted ne "" && $wanted ne $new_net} {
          set keep 0
          break
        }
      }
    }
    if {!$keep} {
      unset proposed($new_name)
      unset proposed_old($old_name)
      set changed 1
    }
  }
}
foreach new_name [array names proposed] {
  set match([gate_output new $new_name]) [canonical old [gate_output old [lindex $proposed($new_name) 0]]]
}
set reused [array size proposed]

# A net in the patch: {old INSTANCE PIN}, {old port NAME} or {new NET}.
proc patch_net {net} {
  global match old_driver
  set net [canonical new $net]
  if {[info exists match($net)] && [available $match($net)]} {
    return [list old {*}$old_driver($match($net))]
  }
  return [list new $net]
}

# pins of kept cells, reused gates and output ports whose net changed
set rewired {}
set wanted {}
set leaving {}
proc rewire {old_name pin net old_net} {
  global rewired wanted match leaving
  if {[unchanged $net $old_net]} {
    return
  }
  lappend rewired [list $old_name $pin [patch_net $net]]
  lappend wanted $net
  if {$old_net ne ""} {
    dict lappend leaving $old_net [list $old_name $pin $net]
  }
}
dict for {name old_name} $kept {
  set old_nets {}
  foreach {pin net} $old_pins($old_name) {
    dict set old_nets $pin [canonical old $net]
  }
  foreach {pin net} $new_pins($name) {
    if {![is_output $new_cell($name) $pin]} {
      rewire $old_name $pin [canonical new $net] [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
    }
  }
}
foreach new_name [lsort [array names proposed]] {
  lassign $proposed($new_name) old_name pairing
  dict for {old_pin new_pin} $pairing {
    rewire $old_name $old_pin [canonical new [dict get $new_pins($new_name) $new_pin]] \
      [canonical old [dict get $old_pins($old_name) $old_pin]]
  }
}
set port_changes {}
foreach port $new_outputs {
  set net [canonical new $port]
  set old_net [canonical old $port]
  if {([info exists match($net)] && $match($net) eq $old_net) || [unchanged $net $old_net]} {
    continue
  }
  lappend port_changes [list $port [patch_net $net]]
  lappend wanted $net
}

# Where every reader of an old net moves to the same new net, the new
# driver takes over the old net instead, with its buffer tree in the layout,
# and the pins stay where they are.
set merged {}
dict for {old_net items} $leaving {
  set nets [lsort -unique [lmap item $items {lindex $item 2}]]
  if {[llength $nets] != 1 || [info exists matched_to($old_net)] || ![available $old_net]} {
    continue
  }
  set net [lindex $nets 0]
  set driver $old_driver($old_net)
  if {[lindex [patch_net $net] 0] ne "new" || [lindex $driver 0] eq "port" || [is_named $old_cell([lindex $driver 0])]
      || [dict exists $merged $net]} {
    continue
  }
  set ok [info exists old_loads($old_net)]
  foreach load [expr {$ok ? $old_loads($old_net) : {}}] {
    set wanted_net [wanted_at {*}$load]
    if {$wanted_net ne "" && $wanted_net ne $net} {
      set ok 0
      break
    }
  }
  if {!$ok} {
    continue
  }
  dict set merged $net $driver
  set moved_pins [lmap item $items {lrange $item 0 1}]
  set kept_items {}
  foreach item $rewired {
    if {[lrange $item 0 1] ni $moved_pins} {
      lappend kept_items $item
    }
  }
  set rewired $kept_items
}

# cones of the changed pins and of the new registers, down to nets that the
# layout has
set added {}
foreach name $added_named {
  foreach {pin net} $new_pins($name) {
    if {![is_output $new_cell($name) $pin]} {
      lappend wanted [canonical new $net]
    }
  }
}
set cone {}
while {[llength $wanted]} {
  set wanted [lassign $wanted net]
  if {[lindex [patch_net $net] 0] eq "old" || [dict exists $cone $net]} {
    continue
  }
  if {![info exists new_driver($net)] || [lindex $new_driver($net) 0] eq "port"} {
    puts stderr "match: no driver for $net"
    exit 1
  }
  set name [lindex $new_driver($net) 0]
  if {[is_named $new_cell($name)]} {
    continue
  }
  dict set cone $net $name
  foreach {pin input} $new_pins($name) {
    if {![is_output $new_cell($name) $pin]} {
      lappend wanted [canonical new $input]
    }
  }
}
foreach name [concat $added_named [lsort -unique [dict values $cone]]] {
  set connections {}
  foreach {pin net} $new_pins($name) {
    if {[is_output $new_cell($name) $pin]} {
      lappend connections $pin [list new $net]
    } else {
      lappend connections $pin [patch_net $net]
    }
  }
  lappend added [list $name $new_cell($name) [expr {$name in $added_named}] $connections]
}

# a new net that no added cell drives would be a fault of the matching
set driven {}
foreach entry $added {
  foreach {pin net} [lindex $entry 3] {
    if {[is_output [lindex $entry 1] $pin]} {
      dict set driven [lindex $net 1] 1
    }
  }
}
set faults 0
foreach entry $added {
  foreach {pin net} [lindex $entry 3] {
    if {[lindex $net 0] eq "new" && ![dict exists $driven [lindex $net 1]]} {
      puts stderr "match: [lindex $entry 0]/$pin reads [lindex $net 1], which nothing drives"
      incr faults
    }
  }
}
foreach item [concat $rewired $port_changes] {
  set net [lindex $item end]
  if {[lindex $net 0] eq "new" && ![dict exists $driven [lindex $net 1]]} {
    puts stderr "match: $item reads a net that nothing drives"
    incr faults
  }
}
if {$faults} {
  exit 1
}

set channel [open $patch_file w]
puts $channel "set eco_removed [list $removed_named]"
puts $channel "set eco_added [list $added]"
puts $channel "set eco_rewired [list $rewired]"
puts $channel "set eco_ports [list $port_changes]"
puts $channel "set eco_merged [list $merged]"
close $channel

set old_gates $old_gate_count
set lines {}
lappend lines "netlist match of $new_file against $old_file" ""
lappend lines [format "%-40s %8d" "gates in the old netlist" $old_gates]
lappend lines [format "%-40s %8d" "gates in the new netlist" [llength $gates]]
lappend lines [format "%-40s %8d" "new gates matched by structure" $matched_structure]
lappend lines [format "%-40s %8d" "new gates matched by function" $matched_function]
lappend lines [format "%-40s %8d" "new gates unmatched" $unmatched_gates]
lappend lines [format "%-40s %8d" "old gates reused with new inputs" $reused]
lappend lines [format "%-40s %8d" "gates added" [llength [lsort -unique [dict values $cone]]]]
lappend lines [format "%-40s %8d" "named cells kept" [dict size $kept]]
lappend lines [format "%-40s %8d" "named cells added" [llength $added_named]]
lappend lines [format "%-40s %8d" "named cells removed" [llength $removed_named]]
lappend lines [format "%-40s %8d" "pins rewired" [llength $rewired]]
lappend lines [format "%-40s %8d" "output ports rewired" [llength $port_changes]]
lappend lines [format "%-40s %8d" "old nets taken over by new drivers" [dict size $merged]]
lappend lines "" "added registers and macros:" {*}$added_named
lappend lines "" "removed registers and macros:" {*}$removed_named
lappend lines "" "rewired pins:"
foreach item [concat $rewired $port_changes] {
  lappend lines "  $item"
}
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join [lrange $lines 0 15] "\n"]
