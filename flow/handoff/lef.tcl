read_db $::env(LEF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT).full

# The bloated abstract also blocks the supply layer over the whole block, and
# so covers the supply pins. Only the routing layers keep their full-block
# obstruction; on the others, shapes that are not pins are obstructed one by one.
set obstructed $::env(LEF_OBS_LAYERS)
set free {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
    lappend free $layer
  }
}

# pin shapes of the layers left free
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc covered {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
      return 1
    }
  }
  return 0
}

# Special wires on the free layers, outside every pin shape. Signal routing
# stops below them (MAX_ROUTING_LAYER), so no signal wire is looked for.
set extra {}
foreach layer $free {
  set name [$layer getName]
  set pins [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![covered $shape $pins]} {
          dict lappend extra $name $shape
        }
      }
    }
  }
}

set input [open $::env(LEF_OUT).full]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
file delete $::env(LEF_OUT).full

set output [open $::env(LEF_OUT) w]
set in_obs 0
set keep 1
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END} $line]} {
    dict for {name shapes} $extra {
      puts $output "    LAYER $name ;"
      foreach shape $shapes {
        puts $output [format "     RECT  %g %g %g %g ;" {*}[lmap value $shape {expr {double($value) / $dbu}}]]
      }
    }
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s+LAYER (\S+)} $line -> name]} {
    set keep [expr {$name in $obstructed}]
  }
  if {$keep} {
    puts $output $line
  }
}
close $output
source [file join [file dirname [info script]] .. gate_areas.tcl]
set spread [spread_gate_areas $::env(LEF_OUT)]

set count 0
dict for {name shapes} $extra {
  incr count [llength $shapes]
}
puts "lef: $spread pins with a gate area on every layer"
puts "lef: full-block obstructions on [join $obstructed {, }]; on [join [lmap layer $free {$layer getName}] {, }] $count shapes outside the pins"
