# placed timing at the slow corner, worst paths of each group
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "slow corner"
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
