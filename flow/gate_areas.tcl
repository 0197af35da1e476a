# The abstract writer states an input's gate area only on the layer at which
# the block's own wiring reaches the gate, so a router counts no gate under a
# wire on a lower layer, while sign-off's antenna check does. Each pin keeps
# one gate area without a layer, the smallest that the writer gives, which a
# router applies on every layer.
proc spread_gate_areas {path} {
  set input [open $path]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input

  # smallest gate area of each pin
  set smallest {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
      if {![dict exists $smallest $pin] || $area < [dict get $smallest $pin]} {
        dict set smallest $pin $area
      }
    }
  }
  if {![dict size $smallest]} {
    error "$path states no gate area"
  }

  set output [open $path w]
  set written {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      puts $output $line
    } elseif {[regexp {^(\s*)ANTENNAGATEAREA\s} $line -> indent]} {
      if {$pin ni $written} {
        puts $output [format "%sANTENNAGATEAREA %s ;" $indent [dict get $smallest $pin]]
        lappend written $pin
      }
    } else {
      puts $output $line
    }
  }
  close $output
  return [llength $written]
}
