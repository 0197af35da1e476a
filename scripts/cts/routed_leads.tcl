# lead of each early branch on the extracted routes, slow corner alone; run in
# a session of its own, since extraction leaves the router's patches out of
# the database
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LEAD_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEAD_DB).spef
read_spef $::env(LEAD_DB).spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source $::env(PROJECT_ROOT)/scripts/cts/tune_branches.tcl
dict for {driver pins} [early_branches] {
  puts [format "lead %s %.4f" $driver [branch_lead $pins]]
}
