# words: name value pairs from tools/synth.mk
set arg [dict create {*}$argv]
set out [dict get $arg out]
set_thread_count [dict get $arg threads]

# libraries and technology
read_liberty [dict get $arg liberty]
read_lef [dict get $arg lef]

# sources
set options [list -top [dict get $arg top]]
foreach parameter [dict get $arg parameters] {
  lappend options -parameter $parameter
}
foreach module [dict get $arg blackboxes] {
  lappend options -blackbox $module
}
read_rtl {*}$options [dict get $arg sources]

# registers as written, for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir [dict get $arg sdc_dir] [dict get $arg sdc]

# Paths are built against a late derate 5% above the constraints' own, as
# margin for what placement and routing lose.
set_timing_derate -late -cell_delay 1.10

# keep every instantiated clock gate, also one that is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages -effort [dict get $arg effort]

report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 3 > $out/paths.rpt
report_check_types > $out/design_rules.rpt
report_cell_usage -flat > $out/cell_usage.rpt
write_netlist $out/synth.v
