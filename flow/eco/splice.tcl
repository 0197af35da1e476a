# The wires of the touched nets, and of the nets that were routed again
# around them, are taken from the routing session's DEF into the edited
# top's DEF; every other wire stays as release 1.2 has it. The spliced DEF
# becomes the database of the change.
proc read_names {file} {
  set names {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      dict set names [lindex [split $line " "] 0] 1
    }
  }
  close $channel
  return $names
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# the NETS section of a DEF: its bounds in the text and its entries by name
proc net_entries {text file} {
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    utl::error FLW 1001 "eco: no NETS section in $file"
  }
  set start [expr {[string first "\n" $text [expr {$start + 1}]] + 1}]
  set entries {}
  foreach entry [regexp -all -inline {    - [^;]*;} [string range $text $start $end]] {
    dict set entries [lindex [split [string trim $entry] " "] 1] $entry
  }
  return [list $start $end $entries]
}

set routed [dict merge [read_names $::env(ECO_NETS)] [read_names $::env(ECO_RELEASED)]]
set edited_text [read_text $::env(ECO_EDITED_DEF)]
lassign [net_entries $edited_text $::env(ECO_EDITED_DEF)] start end edited
lassign [net_entries [read_text $::env(ECO_ROUTED_DEF)] $::env(ECO_ROUTED_DEF)] - - new

set spliced {}
set count 0
dict for {name entry} $edited {
  if {[dict exists $routed $name]} {
    if {![dict exists $new $name]} {
      utl::error FLW 1002 "eco: net $name is not in $::env(ECO_ROUTED_DEF)"
    }
    set entry [dict get $new $name]
    incr count
  }
  lappend spliced $entry
}
if {$count != [dict size $routed]} {
  utl::error FLW 1003 "eco: $count of [dict size $routed] routed nets found in $::env(ECO_EDITED_DEF)"
}
set channel [open $::env(ECO_SPLICED_DEF) w]
puts -nonewline $channel [string range $edited_text 0 $start-1]
puts $channel [join $spliced "\n"]
puts -nonewline $channel [string range $edited_text $end+1 end]
close $channel
utl::info FLW 1004 "eco: $count nets spliced"

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# spares keep their dont_touch for a later change
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# the whole layout against the rules, as the router sees it
set unrouted {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 1005 "eco: nets without wires after the splice: [lrange $unrouted 0 9]"
}
# layers that the spliced wires use, for the masks that the change touches
set shape [odb::dbShape]
set layers {}
foreach name [dict keys $routed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set boxes [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
    } else {
      set boxes [list [[$shape getTechLayer] getName]]
    }
    foreach layer [lsort -unique $boxes] {
      dict incr layers $layer
    }
  }
}
set channel [open $::env(ECO_REPORTS)/eco_layers.txt w]
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  if {[dict exists $layers $name]} {
    puts $channel [format "%-10s %6d" $name [dict get $layers $name]]
  }
}
close $channel

check_wiring
detailed_route -check_only -output_drc $::env(ECO_REPORTS)/eco_drc.rpt
set antenna_nets [check_antennas]
utl::info FLW 1006 "eco: $antenna_nets nets break the antenna rule"
write_db $::env(ECO_OUT_DB)
