# Fails the placed level on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply pin.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
set failures 0

proc result {item passed text} {
  puts [format "%-14s %-4s %s" $item [expr {$passed ? "ok" : "FAIL"}] $text]
  if {!$passed} {
    incr ::failures
  }
}

# constraints, read as written
with_output_to_variable messages {read_sdc $::env(CHECK_SDC)}
set unmatched [regexp -all -line {not found|does nothing|matches nothing|is dropped} $messages]
result constraints [expr {$unmatched == 0}] "$unmatched constraints that match nothing"
if {$unmatched} {
  puts $messages
}

with_output_to_variable messages {check_setup -unconstrained_endpoints -verbose}
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $messages -> count
result endpoints [expr {$count == 0}] "$count unconstrained endpoints"
if {$count} {
  puts [string range $messages 0 2000]
}

# macros: placed and fixed inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || $x % $grid || $y % $grid} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
      set area [$other getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        lappend illegal "[$inst getName]/[$other getName]"
      }
    }
  }
}
result macros [expr {[llength $macros] > 0 && [llength $illegal] == 0}] "[llength $macros] macros, illegal: $illegal"

# supply pins: every cell and macro pin on its net, the grid in one piece
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {[llength $open] == 0}] "[llength $open] supply pins on no net [lrange $open 0 4]"
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net}]}]
  result grid_$net $connected "grid, cell and block pins of $net in one piece"
}

if {$failures} {
  puts "ci_checks: FAILED ($failures)"
  exit 1
}
puts "ci_checks: passed"
