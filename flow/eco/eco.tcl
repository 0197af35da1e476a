# Functional ECO on the routed database: the patch of scripts/eco/match.tcl is
# applied, the new cells are placed with every other cell held, the chains
# and the clock tree take the new flops, timing is repaired on the new logic
# and the touched nets are routed again.
source $::env(ECO_SCRIPTS)/edit.tcl
set start_time [clock seconds]

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# places of every cell before the edit, for the count of moved cells
set before {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [eco_is_filler $inst]} {
    continue
  }
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set chains [eco_read_chains $::env(ECO_CHAINS_IN)]

global_route -start_incremental

# the patch
source $::env(ECO_PATCH)
eco_remove_registers $eco_removed
eco_add_cells $eco_added
eco_rewire $eco_rewired $eco_ports
eco_sweep 1
utl::info FLW 960 "eco: [llength $eco_removed] registers removed, [llength $::eco_new_cells] cells added,\
  [llength $eco_rewired] pins rewired"

# places of the new cells, held cells around them
eco_seed_places
eco_clear_fillers $::eco_new_cells 12
eco_legalize
eco_report_displacement
eco_stitch_new_flops
eco_connect_trees
eco_sweep
utl::info FLW 972 "eco: $::eco_swept cells swept"

# repair of the new logic; every other cell and net is held
estimate_parasitics -placement
eco_hold_old
eco_lock
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint
eco_unlock
eco_release_old
eco_collect_new_cells $before
eco_clear_fillers $::eco_new_cells 12
eco_legalize

# routing of the touched nets
eco_destroy_wires $before
global_route -end_incremental
set_thread_count $::env(ECO_THREADS)
detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

# antennas: repaired and routed again while the check finds any
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  eco_collect_new_cells $before
  eco_clear_fillers [eco_diodes] 4
  eco_legalize
  detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement
eco_check_held $before

eco_write_chains $::env(ECO_CHAINS_OUT)
write_db $::env(ECO_OUT_DB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT_DB)].sdc
eco_figures $before [expr {[clock seconds] - $start_time}] $::env(ECO_REPORTS)/eco_figures.txt
