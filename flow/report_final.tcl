# routed timing of one corner on the flow's extraction, with the design rules
# and, at the slow corner, the macros' clock arrivals; one corner a session,
# as sign-off times them
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

puts "$::env(REPORT_CORNER) corner"
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "worst slew and capacitance"
report_check_types -max_slew -max_capacitance

if {$::env(REPORT_CORNER) eq "slow"} {
  source $::env(PROJECT_ROOT)/scripts/cts/arrivals.tcl
  set block [ord::get_db_block]
  set entries {}
  foreach pair $::env(CTS_EARLY_PINS) {
    lassign [split $pair /] master_name pin_name
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend entries [list [$inst getName] $pin_name]
      }
    }
  }
  puts "clock arrivals"
  report_macro_arrivals $entries
}
