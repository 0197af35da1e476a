# Routing of the touched nets alone. Every other net of the edited top leaves
# its wires and vias as obstructions and is taken out, so that the router
# neither moves nor routes it. Where the router can't reach a pin past
# them, the nets that block it are routed again as well, in a few rounds.
# splice.tcl brings the new wires back into the edited database.
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set touched {}
set channel [open $::env(ECO_NETS)]
while {[gets $channel line] >= 0} {
  dict set touched [lindex [split $line " "] 0] 1
}
close $channel

# the scratch copy is never written back, so its dont_touch marks can go
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# held nets as obstructions
set shape [odb::dbShape]
set held {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  set obstructions {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] \
          [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  set pins [lmap iterm [$net getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]
  dict set held [$net getName] [list $obstructions $pins [$net getBTerms] [$net getSigType] [$net getNonDefaultRule]]
  odb::dbNet_destroy $net
}
utl::info FLW 995 "eco: [dict size $held] nets held, [dict size $touched] nets to route"

source $::env(FASTROUTE_TCL)
set_thread_count $::env(ECO_THREADS)
set dbu [$block getDbUnitsPerMicron]
set report $::env(ECO_REPORTS)/eco_route_drc.rpt
set released {}

proc route_layers {names} {
  set nets {}
  foreach name $names {
    lappend nets [get_nets [string map {\\ {}} $name]]
  }
  set_net_routing -layers $::env(ECO_LAYERS) $nets
}

route_layers [dict keys $touched]
global_route
for {set round 1} {1} {incr round} {
  detailed_route -droute_end_iter 64 -verbose 0 -output_drc $report

  # owners of the obstructions on the layer of each violation, with a margin
  # of a spacing
  set blocking {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      continue
    }
    set margin [expr {round(0.25 * $dbu)}]
    set x1 [expr {round($x1 * $dbu) - $margin}]
    set y1 [expr {round($y1 * $dbu) - $margin}]
    set x2 [expr {round($x2 * $dbu) + $margin}]
    set y2 [expr {round($y2 * $dbu) + $margin}]
    dict for {name record} $held {
      foreach obstruction [lindex $record 0] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          dict set blocking $name 1
          break
        }
      }
    }
  }
  close $channel
  if {[dict size $blocking] == 0} {
    break
  }
  if {$round == $::env(ECO_ROUNDS)} {
    utl::error FLW 996 "eco: violations left after $round rounds, see $report"
  }

  # the blocking nets are routed again
  global_route -start_incremental
  foreach name [dict keys $blocking] {
    lassign [dict get $held $name] obstructions pins ports type rule
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach pin $pins {
      [[lindex $pin 0] findITerm [lindex $pin 1]] connect $net
    }
    foreach port $ports {
      $port connect $net
    }
    dict unset held $name
    dict set released $name 1
  }
  route_layers [dict keys $blocking]
  global_route -end_incremental
  utl::info FLW 997 "eco: round $round, [dict size $blocking] nets that block pins are routed again:\
    [lsort [dict keys $blocking]]"
}

set channel [open $::env(ECO_RELEASED) w]
foreach name [lsort [dict keys $released]] {
  puts $channel $name
}
close $channel
write_def $::env(ECO_ROUTED_DEF)
