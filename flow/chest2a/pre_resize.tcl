source $::env(PROJECT_ROOT)/flow/chest/release_regions.tcl
# each cell into the row that its data flow asks for, clear of the row
# boundaries (data_flow.tcl), and the scan chains again by the new locations
source $::env(PROJECT_ROOT)/flow/chest2a/data_flow.tcl
data_flow_assign
source $::env(PROJECT_ROOT)/scripts/scan/stitch.tcl
source $::env(PROJECT_ROOT)/flow/chest/reset_tree.tcl
source $::env(PROJECT_ROOT)/flow/chest/reset_release.tcl
