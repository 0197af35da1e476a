# the core reset's distribution and its recovery and removal slack at one
# corner, on the routed layout; fails when the tree reaches no register
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_DB)
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $::env(PROJECT_ROOT)/flow/parasitics.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

set block [ord::get_db_block]
set root ""
foreach inst [$block getInsts] {
  if {[string match $::env(REPORT_RESET_SYNC) [$inst getName]]} {
    set root [[$inst findITerm Q] getNet]
    break
  }
}
if {$root eq ""} {
  utl::error FLW 971 "no synchronizer $::env(REPORT_RESET_SYNC)"
}

# walk the nets from the synchronizer's output through buffers, inverters and
# the first multiplexer, the test-mode one; each other load ends a branch
set levels {}
set buffers 0
set partitions {}
set muxes 0
set queue [list [list $root 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SCD SCE}} {
      continue
    }
    if {[regexp {_(buf|inv|mux2)_} $master] && $pin in {A A0 A1}} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      if {[string match *mux2* $master] && $muxes > 0} {
        dict incr levels $depth
        continue
      }
      if {[string match *mux2* $master]} {
        incr muxes
      }
      if {![string match *mux2* $master]} {
        incr buffers
      }
      lappend queue [list [$output getNet] [expr {$depth + ([string match *mux2* $master] ? 0 : 1)}]]
    } elseif {[[$inst getMaster] getName] eq $::env(REPORT_PARTITION)} {
      lappend partitions "[$inst getName] $depth"
    } else {
      dict incr levels $depth
    }
  }
}
if {[dict size $levels] == 0} {
  utl::error FLW 972 "the core reset reaches no load"
}

puts "core reset from [$root getName], $::env(REPORT_CORNER) corner"
puts "buffers and inverters in the tree: $buffers"
puts "loads at each depth (cells of the tree between the synchronizer and the load):"
foreach depth [lsort -integer [dict keys $levels]] {
  puts [format "  %2d  %5d" $depth [dict get $levels $depth]]
}
puts "partition reset pins: [join [lsort $partitions] {, }]"

set launch [get_pins "[[[$root getFirstOutput] getInst] getName]/CLK"]
puts "recovery and removal of the core reset, from its synchronizer"
report_checks -from $launch -path_delay max -format end -group_path_count 3
report_checks -from $launch -path_delay min -format end -group_path_count 3

puts "recovery (setup) and removal (hold) of the asynchronous resets"
report_checks -path_group **async_default** -path_delay max -format end -group_path_count 5
report_checks -path_group **async_default** -path_delay min -format end -group_path_count 5
