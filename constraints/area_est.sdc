# core period of the speed grade
source [file join [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : "."}] constraints/grade.tcl]

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# the flow sets clock_tree_built and reads this file again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode, scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode, reset synchronizer in use
set_case_analysis 0 [get_ports test_mode]

# design rules
set_max_fanout 8 [current_design]

# port drivers and loads (10 fF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# tone, replay and register bus inputs, 40% of the period for the top's side
set west_inputs [get_ports {tone_* replay_* reg_sel reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs

# register read data, 40% of the period for the top's side
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports {reg_rdata[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {reg_rdata[*]}]

# Combined outputs get the top's 4.8 ns port budget plus its buffer and wire
# to the east edge (about 0.3 ns), not the 40% of the other boundary paths.
set_output_delay {*}$core_clock -max 5.1 [get_ports comb_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports comb_*]

# scan chains
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# reset
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
# The reset input is asynchronous and only reaches the reset synchronizer, so
# it is bounded to one core period instead of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# its removal is not checked, since the synchronizer resolves it
set_false_path -hold -from [get_ports rst_n]
