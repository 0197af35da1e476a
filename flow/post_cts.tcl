# macros on their early branches
source $::env(PROJECT_ROOT)/scripts/cts/early_branch.tcl
detailed_placement
estimate_parasitics -placement

# Port budgets follow the built tree: the constraints are read again with the
# tree flagged, which propagates the clocks and takes port delays from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_macro_arrivals $::cts_early_pins
report_worst_slack -max
report_worst_slack -min
report_tns
