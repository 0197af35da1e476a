# Timing view of one corner and the abstract of a placed block. Each corner
# runs in a session of its own: with several loaded, the fast view takes the
# slow clock-to-output.
foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)

# set_driving_cell names the slow library, which the other corners lack
set input [open $::env(ABSTRACT_SDC)]
set output [open $::env(ABSTRACT_OUT)/constraints.sdc w]
foreach line [split [read $input] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output
source $::env(PLATFORM_DIR)/setRC.tcl

# a routed block is timed on the flow's extraction, with its tree built
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_OUT)/constraints.sdc
} else {
  read_sdc $::env(ABSTRACT_OUT)/constraints.sdc
  estimate_parasitics -placement
}

# the view carries no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_OUT)/$::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_CORNER) eq "slow"} {
  set lef $::env(ABSTRACT_OUT)/$::env(ABSTRACT_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  source [file join [file dirname [info script]] gate_areas.tcl]
  puts "abstract: [spread_gate_areas $lef] pins with a gate area on every layer"
}
