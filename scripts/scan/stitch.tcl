# Scan chains by location, after the first global placement. The flops of each
# clock are cut into horizontal bands, one chain each, and a chain runs through
# its band in columns from west to east, so that it starts near its scan input
# and ends near its scan output. A synchronizer's first stage is always
# followed by its own second stage, so no chain ends on it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round(20 * $dbu)}]

proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# removes a net that drives nothing, with the cells that then drive nothing
proc scan_sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs $other
  }
  odb::dbInst_destroy $inst
  foreach other $inputs {
    scan_sweep $other
  }
}

# the buffer that a port's net feeds (input) or is driven by (output), or NULL
proc scan_port_buffer {net direction} {
  if {$net eq "NULL"} {
    return NULL
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    return NULL
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] isSequential] || [scan_buffer_pin $inst input] eq "NULL" || [scan_buffer_pin $inst output] eq "NULL"} {
    return NULL
  }
  return $inst
}

# the one signal input or output pin of a buffer, or NULL
proc scan_buffer_pin {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    } elseif {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      return NULL
    }
  }
  if {[llength $found] != 1} {
    return NULL
  }
  return [lindex $found 0]
}

# removes a net that the stitch made, keeping the cells on it
proc scan_drop_net {net} {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}

# Scan flops and their clocks. Spare flops stay out of the chains, since their
# clock is tied low until a change puts them to use.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 921 "[$inst getName]: clock does not trace back to a port"
  }
  dict lappend flops $clock $inst
}

# chains made before, by an earlier placement, are taken apart first: each
# scan input is disconnected, and the nets that only the chains used go
set unstitched 0
foreach inst [concat {*}[dict values $flops]] {
  set scan_data [$inst findITerm SCD]
  if {[$scan_data getNet] ne "NULL"} {
    $scan_data disconnect
    incr unstitched
  }
}
if {$unstitched} {
  foreach net [$block getNets] {
    if {![string match scan_chain* [$net getName]] || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {!$loads} {
      scan_drop_net $net
    }
  }
  utl::info FLW 926 "$unstitched scan inputs unstitched for new chains"
}

# synchronizer pairs
set follower {}
set followed {}
foreach inst [concat {*}[dict values $flops]] {
  set q [[$inst findITerm Q] getNet]
  set first [string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]
  if {$q ne "NULL" && [string match $::env(SCAN_SYNC_FIRST_STAGE) [$q getName]]} {
    set first 1
  }
  if {!$first || $q eq "NULL"} {
    continue
  }
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] getMaster] ne "NULL"
        && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      dict set follower $inst [$iterm getInst]
      dict set followed [$iterm getInst] 1
      break
    }
  }
  if {![dict exists $follower $inst]} {
    dict set follower $inst ""
  }
}

# chain order
set chain_clocks $::env(SCAN_CHAINS)
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all $chain_clocks $clock]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 922 "no scan flops on clock $clock"
  }
  set units {}
  foreach inst [dict get $flops $clock] {
    if {[dict exists $followed $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $follower $inst] && [dict get $follower $inst] ne ""} {
      lappend members [dict get $follower $inst]
    }
    set box [$inst getBBox]
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
  }
  set units [lsort -integer -index 1 $units]
  set total [llength $units]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set ordered {}
    foreach unit [lrange $units $first $last] {
      lassign $unit x y members
      set column [expr {$x / $column_width}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend ordered [list $column $key $members]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set chain [concat {*}[lmap unit $ordered {lindex $unit 2}]]

    # the flop that drives the scan output is neither a synchronizer's first stage nor on a port's net
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $chain $index]
      set q [[$inst findITerm Q] getNet]
      if {![dict exists $follower $inst] && ($q eq "NULL" || [llength [$q getBTerms]] == 0)} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 923 "no flop on clock $clock can end a chain"
    }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    lappend chains $clock $chain
  }
}

# stitch
set offset $::env(SCAN_PORT_OFFSET)
set number 0
set listing {}
foreach clock $chain_clocks {
  set index [lsearch -exact $chains $clock]
  set chain [lindex $chains [expr {$index + 1}]]
  set chains [lreplace $chains $index [expr {$index + 1}]]

  set port [expr {$offset + $number}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 924 "no scan ports for chain $port"
  }
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$port\]"]
  }
  set previous [$scan_in getNet]
  # behind the port's buffer when the ports were buffered before (a second
  # stitch, after the ports' buffers; a first stitch leaves the netlist's
  # own cells on the scan ports to the sweep, as it always did)
  set buffer [expr {$unstitched ? [scan_port_buffer $previous input] : "NULL"}]
  if {$buffer ne "NULL"} {
    set previous [scan_net_of $block [scan_buffer_pin $buffer output] "scan_in${port}_buffered"]
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [scan_net_of $block [$inst findITerm Q] "scan_chain${port}_[$inst getName]"]
  }

  # the scan output was tied low until now, or drives the port's buffer
  set buffer [expr {$unstitched ? [scan_port_buffer [$scan_out getNet] output] : "NULL"}]
  if {$buffer ne "NULL"} {
    set input [scan_buffer_pin $buffer input]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
  }
  if {$tie_net ne "NULL" && [string match scan_chain* [$tie_net getName]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {!$loads} {
      scan_drop_net $tie_net
    }
  } elseif {$tie_net ne "NULL"} {
    scan_sweep $tie_net
  }
  utl::info FLW 925 "scan chain $port on $clock: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  lappend listing "chain $port scan_in\[$port\] scan_out\[$port\] [llength $chain]"
  foreach inst $chain {
    lappend listing [$inst getName]
  }
  incr number
}

# chain list for the shift simulation, scan input side first
set channel [open $::env(SCAN_CHAINS_FILE) w]
puts $channel "# generated by the layout flow's scan stitch (scripts/scan/stitch.tcl)"
puts $channel [join $listing "\n"]
close $channel
file copy -force $::env(SCAN_CHAINS_FILE) $::env(RESULTS_DIR)/scan_chains.txt
