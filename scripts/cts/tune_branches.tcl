# Brings each early branch to a lead of CTS_MACRO_LEAD ns over the registers
# around its macros, within 0.05 ns: a buffer more in front of the branch's
# last driver while the lead is too large, a delay buffer fewer while it is
# too small. The caller gives the command that updates the parasitics.
source $::env(PROJECT_ROOT)/scripts/cts/arrivals.tcl

proc branch_lead {pins} {
  set total 0.0
  foreach pin $pins {
    set inst_name [get_full_name [get_property $pin instance]]
    set total [expr {$total + [mean_arrival [macro_registers $inst_name]] - [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the macros' clock pins by the driver of their branch
proc early_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach pair $::env(CTS_EARLY_PINS) {
    lassign [split $pair /] master_name pin_name
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
        dict lappend branches [[$driver getInst] getName] [get_pins [$inst getName]/$pin_name]
      }
    }
  }
  return $branches
}

proc set_branches_touchable {touchable} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clk_early* [$inst getName]]} {
      if {$touchable} {
        unset_dont_touch [get_cells [$inst getName]]
      } else {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
  }
}

# one delay buffer more (1) or fewer (-1) in front of a branch's last driver;
# returns the nets whose wires no longer fit
proc change_branch {driver step} {
  set block [ord::get_db_block]
  set name [$driver getName]
  regexp {^(clk_early\d+)_} $name -> prefix
  set input [[$driver findITerm A] getNet]
  # a branch of one stage is driven straight from the clock port
  set before_output [$input getFirstOutput]
  if {$step > 0} {
    set count 0
    while {[$block findInst ${prefix}_delay$count] ne "NULL"} {
      incr count
    }
    set middle [odb::dbNet_create $block ${prefix}_wait$count]
    $middle setSigType CLOCK
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $middle
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BRANCH_BUFFER)] ${prefix}_delay$count]
    lassign [$driver getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $middle
    return [list $input]
  }
  if {$before_output eq "NULL"} {
    return {}
  }
  set before [$before_output getInst]
  if {![string match ${prefix}_delay* [$before getName]]} {
    return {}
  }
  set source [[$before findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$before findITerm A] disconnect
  [$before findITerm X] disconnect
  odb::dbInst_destroy $before
  odb::dbNet_destroy $input
  [$driver findITerm A] connect $source
  return [list $source]
}

proc tune_early_branches {update} {
  set block [ord::get_db_block]
  set aim $::env(CTS_MACRO_LEAD)
  set tolerance 0.05
  set_branches_touchable 1

  dict for {driver_name pins} [early_branches] {
    set driver [$block findInst $driver_name]
    regexp {^(clk_early\d+)_} $driver_name -> prefix
    set added 0
    set removed 0
    for {set step 0} {$step < 16} {incr step} {
      set lead [branch_lead $pins]
      if {$lead > $aim + $tolerance} {
        change_branch $driver 1
        incr added
      } elseif {$lead < $aim - $tolerance && [llength [change_branch $driver -1]]} {
        incr removed
      } else {
        break
      }
      global_connect
      eval $update
    }
    utl::info FLW 954 [format "branch %s: %d delay buffers added, %d removed, lead %.3f ns" \
      $prefix $added $removed [branch_lead $pins]]
  }

  # the repairs leave the branches as built
  set_branches_touchable 0
}

# Leads on the routed design come from an extraction in a session of its own,
# since extraction leaves the router's patches out of the database.
proc routed_leads {} {
  set copy $::env(RESULTS_DIR)/early_branches.odb
  write_db $copy
  set text [exec env LEAD_DB=$copy $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/scripts/cts/routed_leads.tcl 2>@1]
  file delete $copy $copy.spef
  set leads {}
  foreach line [split $text "\n"] {
    if {[regexp {^lead (\S+) (\S+)$} $line -> driver lead]} {
      dict set leads $driver $lead
    }
  }
  if {![dict size $leads]} {
    utl::error FLW 956 "no branch leads from the extraction:\n[string range $text end-2000 end]"
  }
  return $leads
}

# Each round changes every branch that is off by its count of delay buffers
# (about 0.09 ns each), places the new cells with all others held, and routes
# the changed nets again.
proc tune_routed_branches {} {
  set block [ord::get_db_block]
  set aim $::env(CTS_MACRO_LEAD)
  set tolerance 0.05
  for {set round 0} {$round < 3} {incr round} {
    set plan {}
    dict for {driver lead} [routed_leads] {
      utl::info FLW 955 [format "routed branch %s, round %d: lead %.3f ns" $driver $round $lead]
      set count [expr {round(($lead - $aim) / 0.09)}]
      if {abs($lead - $aim) > $tolerance && $count != 0} {
        dict set plan $driver $count
      }
    }
    if {![dict size $plan]} {
      break
    }

    set_branches_touchable 1
    global_route -start_incremental
    remove_fillers
    set standing {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend standing [$inst getName]
      }
    }
    set touched {}
    dict for {driver count} $plan {
      for {set index 0} {$index < abs($count)} {incr index} {
        foreach net [change_branch [$block findInst $driver] [expr {$count > 0 ? 1 : -1}]] {
          lappend touched [$net getName]
        }
      }
    }
    foreach name [lsort -unique $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_placement
    foreach name $standing {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
      }
    }
    global_connect
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    set_branches_touchable 0
  }
}
