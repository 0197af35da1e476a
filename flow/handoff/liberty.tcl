# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output.
foreach library $::env(LIBERTY_LIBS) {
  read_liberty $library
}
read_db $::env(LIBERTY_DB)
read_spef $::env(LIBERTY_SPEF)

# set_driving_cell names the slow library, which the other corners lack, and
# would count the clock port's driver into every arc
set input [open $::env(LIBERTY_SDC)]
set constraints $::env(LIBERTY_OUT).sdc
set output [open $constraints w]
foreach line [split [read $input] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output

set ::clock_tree_built 1
read_sdc $constraints
file delete $constraints

# the view carries no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBERTY_NAME) $::env(LIBERTY_OUT)
