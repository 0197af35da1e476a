set top $::env(READ_BACK_TOP)
set faults 0

proc fault {message} {
  global faults
  puts "FAULT $message"
  incr faults
}

proc stop {message} {
  puts "read_back_pins: $message"
  puts "read_back_pins: FAILED"
  exit 1
}

foreach path [concat $::env(READ_BACK_LEFS) [list $::env(READ_BACK_LEF) $::env(READ_BACK_DEF) $::env(READ_BACK_NETLIST)]] {
  if {![file readable $path]} {
    stop "can't read $path"
  }
}

# views
foreach lef $::env(READ_BACK_LEFS) {
  read_lef $lef
}
read_lef $::env(READ_BACK_LEF)
read_def $::env(READ_BACK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  stop "no macro $top in $::env(READ_BACK_LEF)"
}

# outline
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set macro_box [list 0 0 [$master getWidth] [$master getHeight]]
if {[$die xMin] != 0 || [$die yMin] != 0 || $die_box ne $macro_box} {
  fault "outline: LEF size [lmap value [lrange $macro_box 2 3] {expr {$value / double($dbu)}}] um, DEF die area [lmap value $die_box {expr {$value / double($dbu)}}] um"
}

# The edge is the side of the outline that the pin's shape touches, or failing
# that the nearest one.
proc edge {box outline} {
  lassign $box x0 y0 x1 y1
  lassign $outline left bottom right top
  set gaps [list W [expr {$x0 - $left}] E [expr {$right - $x1}] S [expr {$y0 - $bottom}] N [expr {$top - $y1}]]
  set nearest ""
  foreach {side gap} $gaps {
    if {$nearest eq "" || $gap < $smallest} {
      set nearest $side
      set smallest $gap
    }
  }
  return $nearest
}

proc shapes_text {shapes} {
  global dbu
  join [lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    format "%s (%.3f %.3f %.3f %.3f)" $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]
  }] ", "
}

# LEF pins
set lef_pins {}
set lef_supply {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set entry [list [$mterm getIoType] [lsort $shapes]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supply [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
  } else {
    dict set lef_pins [$mterm getName] $entry
  }
}

# DEF pins
set def_pins {}
set def_supply {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set def_supply [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
  } else {
    dict set def_pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
  }
}

# netlist ports, with buses taken bit by bit
set channel [open $::env(READ_BACK_NETLIST)]
set text [read $channel]
close $channel
if {![regexp "module\\s+$top\\s*\\((.*?)\\)\\s*;(.*?)endmodule" $text -> header body]} {
  stop "no module $top in $::env(READ_BACK_NETLIST)"
}
set netlist_ports {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;} $body] {
  set direction [dict get {input INPUT output OUTPUT inout INOUT} $direction]
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  } else {
    dict set netlist_ports $name $direction
  }
}

foreach {label pins} [list "LEF $::env(READ_BACK_LEF)" $lef_pins "DEF $::env(READ_BACK_DEF)" $def_pins \
  "netlist $::env(READ_BACK_NETLIST)" $netlist_ports] {
  if {[dict size $pins] == 0} {
    stop "no signal pin in the $label"
  }
}

# signal pins in all three, with one direction, one edge and one layer
set names [lsort -unique [concat [dict keys $lef_pins] [dict keys $def_pins] [dict keys $netlist_ports]]]
set sides {}
foreach name $names {
  set missing {}
  foreach {label pins} [list LEF $lef_pins DEF $def_pins netlist $netlist_ports] {
    if {![dict exists $pins $name]} {
      lappend missing $label
    }
  }
  if {[llength $missing]} {
    fault "pin $name is missing from the [join $missing { and }]"
    continue
  }
  lassign [dict get $lef_pins $name] lef_direction lef_shapes
  lassign [dict get $def_pins $name] def_direction def_shapes
  set netlist_direction [dict get $netlist_ports $name]
  if {$lef_direction ne $def_direction || $lef_direction ne $netlist_direction} {
    fault "pin $name is $lef_direction in the LEF, $def_direction in the DEF and $netlist_direction in the netlist"
  }
  if {[llength $lef_shapes] == 0 || [llength $def_shapes] == 0} {
    fault "pin $name has no shape in the [expr {[llength $lef_shapes] ? {DEF} : {LEF}}]"
    continue
  }
  set lef_edges [lsort -unique [lmap shape $lef_shapes {edge [lrange $shape 1 4] $macro_box}]]
  set def_edges [lsort -unique [lmap shape $def_shapes {edge [lrange $shape 1 4] $die_box}]]
  set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  set def_layers [lsort -unique [lmap shape $def_shapes {lindex $shape 0}]]
  if {$lef_edges ne $def_edges} {
    fault "pin $name is on the [join $lef_edges /] edge in the LEF and on the [join $def_edges /] edge in the DEF"
  } elseif {$lef_layers ne $def_layers} {
    fault "pin $name is on [join $lef_layers /] in the LEF and on [join $def_layers /] in the DEF"
  } elseif {$lef_shapes ne $def_shapes} {
    fault "pin $name is at [shapes_text $lef_shapes] in the LEF and at [shapes_text $def_shapes] in the DEF"
  } else {
    dict lappend sides "[join $lef_edges /] [join $lef_layers /]" $name
  }
}

# supply pins, on the supply layer alone and as in the DEF
set supply_layer $::env(READ_BACK_SUPPLY_LAYER)
if {[dict size $def_supply] == 0} {
  fault "no supply pin in the DEF"
}
foreach name [lsort -unique [concat [dict keys $lef_supply] [dict keys $def_supply]]] {
  if {![dict exists $lef_supply $name] || ![dict exists $def_supply $name]} {
    fault "supply pin $name is in only one of the LEF and the DEF"
    continue
  }
  lassign [dict get $lef_supply $name] lef_type lef_shapes
  lassign [dict get $def_supply $name] def_type def_shapes
  set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  if {$lef_type ne $def_type} {
    fault "supply pin $name is $lef_type in the LEF and $def_type in the DEF"
  } elseif {$layers ne [list $supply_layer]} {
    fault "supply pin $name is on [join $layers /] in the LEF, not on $supply_layer alone"
  } elseif {$lef_shapes ne $def_shapes} {
    fault "supply pin $name has [llength $lef_shapes] shapes in the LEF that differ from the [llength $def_shapes] in the DEF"
  } else {
    dict lappend sides "supply $supply_layer" "$name ([llength $lef_shapes] straps)"
  }
}

# obstructions: the routing layers over the whole outline, none over the supply pins
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $::env(READ_BACK_OBS_LAYERS) {
  if {![dict exists $obstructions $layer] || $macro_box ni [dict get $obstructions $layer]} {
    fault "the LEF does not obstruct $layer over the whole outline"
  }
}
dict for {layer boxes} $obstructions {
  if {$layer in $::env(READ_BACK_OBS_LAYERS)} continue
  dict for {name entry} $lef_supply {
    foreach shape [lindex $entry 1] {
      lassign $shape pin_layer x0 y0 x1 y1
      if {$pin_layer ne $layer} continue
      foreach box $boxes {
        lassign $box a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          fault "an obstruction on $layer covers supply pin $name"
          break
        }
      }
    }
  }
}

puts [format "%-24s %s" "edge and layer" "pins"]
dict for {side pins} $sides {
  puts [format "%-24s %4d  %s" $side [llength $pins] [lindex $pins 0]]
}
puts "obstructed layers: [join [dict keys $obstructions] {, }]"
puts "[dict size $lef_pins] signal pins in the LEF, [dict size $def_pins] in the DEF, [dict size $netlist_ports] ports in the netlist"
if {$faults} {
  puts "read_back_pins: $faults faults"
  puts "read_back_pins: FAILED"
  exit 1
}
puts "read_back_pins: passed"
