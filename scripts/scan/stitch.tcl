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
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [scan_net_of $block [$inst findITerm Q] "scan_chain${port}_[$inst getName]"]
  }

  # the scan output was tied low until now
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL"} {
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
