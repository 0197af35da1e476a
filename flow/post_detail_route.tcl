# early branches again, on the extracted routes
source $::env(PROJECT_ROOT)/scripts/cts/tune_branches.tcl
tune_routed_branches
