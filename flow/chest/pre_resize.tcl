source $::env(PROJECT_ROOT)/flow/chest/release_regions.tcl
source $::env(PROJECT_ROOT)/flow/chest/reset_tree.tcl
