source $::env(PROJECT_ROOT)/flow/chest/east_strip.tcl
source $::env(PROJECT_ROOT)/flow/chest2a/regions.tcl
source $::env(PROJECT_ROOT)/flow/chest2a/boundary_band.tcl
