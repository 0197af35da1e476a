# Hangs the macro clock pins that detach_macro_clocks.tcl held out on
# branches taken from the clock root, ahead of the register tree, so that each
# macro is clocked CTS_MACRO_LEAD ns (slow corner) before the registers around
# it. Macros within CTS_BRANCH_REACH um of each other share a branch. Each
# branch is a line of repeaters from the root to its macros, and
# tune_branches.tcl delays it to the lead.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster $::env(CTS_BRANCH_BUFFER)]
# repeaters every CTS_BRANCH_SPAN um (400 where the level does not set it)
set repeater_span [expr {round(([info exists ::env(CTS_BRANCH_SPAN)] ? $::env(CTS_BRANCH_SPAN) : 400) * $dbu)}]
set reach [expr {round($::env(CTS_BRANCH_REACH) * $dbu)}]

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc net_source {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  return [list $x $y]
}

proc add_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# branches: macros that lie close together, on the same root
set groups {}
foreach entry $::cts_early_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_center $iterm] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] root gx gy members
    if {$root eq $net_name && abs($gx - $x) + abs($gy - $y) <= $reach} {
      lappend members $entry
      lset groups $index [list $root $gx $gy $members]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $net_name $x $y [list $entry]]
  }
}

set branch 0
foreach group $groups {
  lassign $group root_name x y members
  set root [$block findNet $root_name]
  # the tree builder can replace the net that fed the macros before the tree;
  # the branch then starts at the clock port that drove it
  if {$root eq "NULL"} {
    set root [[$block findBTerm $::env(CTS_EARLY_ROOT)] getNet]
    utl::info FLW 955 "$root_name is gone after the tree, the branch starts at [$root getName]"
  }
  set sum_x 0
  set sum_y 0
  foreach entry $members {
    lassign [pin_center [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]] px py
    incr sum_x $px
    incr sum_y $py
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  lassign [net_source $root] sx sy

  # repeaters along the way from the root, then the driver of the macros
  set stages [expr {max(1, int(ceil((abs($x - $sx) + abs($y - $sy)) / double($repeater_span))))}]
  set input $root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set output [new_clock_net $block "clk_early${branch}_$stage"]
    set bx [expr {round($sx + ($x - $sx) * $stage / double($stages))}]
    set by [expr {round($sy + ($y - $sy) * $stage / double($stages))}]
    add_buffer $block $buffer "clk_early${branch}_buf$stage" $bx $by $input $output
    set input $output
  }
  foreach entry $members {
    [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] connect $input
  }
  incr branch
}
global_connect
estimate_parasitics -placement

# delay each branch until its macros lead their registers by about the aim
source $::env(PROJECT_ROOT)/scripts/cts/tune_branches.tcl
tune_early_branches {estimate_parasitics -placement}
