# Metal-only change on the routed top: spare cells are connected as the patch
# gives and the new flops join the chains. The touched nets lose their wires
# and are routed in a session of their own (route.tcl).
source $::env(ECO_PATCH)
set start_time [clock seconds]

read_db $::env(ECO_DB)
set block [ord::get_db_block]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "eco: no instance $name in the database"
  }
  return $inst
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# the tie nets of the spares are held dont_touch too, and are held again after
proc reconnect {iterm net} {
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::held_nets $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# the port that a net carries through buffers and inverters, and the
# number of inversions on the way
proc net_source {net} {
  set inversions 0
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list [join $ports] $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list [[$driver getInst] getName] $inversions]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# release 1.2's names
foreach {name master} $eco_expected_drivers {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 982 "eco: no net $name in the database"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$found ne $master} {
    utl::error FLW 983 "eco: net $name is driven by '$found', not $master"
  }
}

# places and masters before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set wires_before {}
foreach net [$block getNets] {
  dict set wires_before [$net getName] [expr {[$net getWire] ne "NULL"}]
}

# the connections; spares are held dont_touch, which forbids the edit
set ::touched {}
set ::held_nets {}
set used {}
foreach {inst_name pin net_name} $eco_connections {
  set inst [find_inst $inst_name]
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $net_name]]
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend used $inst
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 984 "eco: $inst_name has no pin $pin"
  }
  reconnect $iterm $net
}

# scan and clock nets of the new flops
foreach {inst_name} [dict keys $eco_chain_after] {
  set inst [find_inst $inst_name]
  lassign [net_source [[$inst findITerm SCE] getNet]] port inversions
  if {$port ne $::env(SCAN_ENABLE) || $inversions % 2} {
    utl::error FLW 985 "eco: $inst_name SCE reaches $port through $inversions inverters"
  }
  lassign [net_source [[$inst findITerm CLK] getNet]] port inversions
  if {$port ne "clk" || $inversions % 2} {
    utl::error FLW 986 "eco: $inst_name CLK reaches $port through $inversions inverters"
  }
}

# chains: the new flop takes the scan input of the flop after the given one
proc read_chains {file} {
  set channel [open $file]
  set chains {}
  set chain {}
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) \d+$} $line -> index scan_in scan_out]} {
      if {[llength $chain]} {
        lappend chains $chain
      }
      set chain [list $index $scan_in $scan_out {}]
      continue
    }
    lset chain 3 [concat [lindex $chain 3] [list $line]]
  }
  if {[llength $chain]} {
    lappend chains $chain
  }
  close $channel
  return $chains
}

set chains [read_chains $::env(ECO_CHAINS_IN)]
foreach {inst_name after} $eco_chain_after {
  set inst [find_inst $inst_name]
  set member [db_name $after]
  set found 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set members [lindex $chains $index 3]
    set position [lsearch -exact $members $member]
    if {$position < 0} {
      continue
    }
    if {$position == [llength $members] - 1} {
      utl::error FLW 987 "eco: $after ends its chain"
    }
    set next [$block findInst [lindex $members $position+1]]
    if {$next eq "NULL"} {
      utl::error FLW 981 "eco: no instance [lindex $members $position+1] in the database"
    }
    set scan_net [[$next findITerm SCD] getNet]
    reconnect [$inst findITerm SCD] $scan_net
    reconnect [$next findITerm SCD] [[$inst findITerm Q] getNet]
    lset chains $index 3 [linsert $members $position+1 [$inst getName]]
    utl::info FLW 988 "eco: $inst_name chained after $after in chain [lindex $chains $index 0]"
    set found 1
  }
  if {!$found} {
    utl::error FLW 989 "eco: $after is in no chain"
  }
}
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $::held_nets] {
  $net setDoNotTouch 1
}

# fanout of every touched net within the library's limit
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    utl::error FLW 990 "eco: $name drives $loads inputs"
  }
}

# the touched nets lose their wires and are routed again
set rerouted 0
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 991 "eco: [llength $used] spare cells used, $rerouted nets to route"

# no cell added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed "$name added"
    continue
  }
  lassign [dict get $before $name] x y master orient
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y || $master ne [[$inst getMaster] getName] || $orient ne [$inst getOrient]} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend changed "[expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
  utl::error FLW 993 "eco: base layers changed, [lrange $changed 0 4]"
}

# records: used spares, touched nets, chains
file mkdir $::env(ECO_REPORTS)
set channel [open $::env(ECO_REPORTS)/eco_spares_used.txt w]
foreach inst [lsort [lmap inst $used {$inst getName}]] {
  puts $channel "$inst [[[$block findInst $inst] getMaster] getName]"
}
close $channel
set channel [open $::env(ECO_REPORTS)/eco_nets.txt w]
foreach name [lsort [dict keys $::touched]] {
  puts $channel "$name [expr {[dict exists $wires_before $name] ? "changed" : "new"}]"
}
close $channel
set channel [open $::env(ECO_CHAINS_OUT) w]
puts $channel "# generated by the metal-only change (flow/eco/metal.tcl) from the layout flow's scan stitch"
foreach chain $chains {
  lassign $chain index scan_in scan_out members
  puts $channel "chain $index $scan_in $scan_out [llength $members]"
  foreach name $members {
    puts $channel $name
  }
}
close $channel

write_db $::env(ECO_OUT_DB)
write_def [file rootname $::env(ECO_OUT_DB)].def
utl::info FLW 994 "eco: done in [expr {[clock seconds] - $start_time}] s"
