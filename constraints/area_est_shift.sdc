# core period of the speed grade
source [file join [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : "."}] constraints/grade.tcl]

# core clock at the scan shift rate
create_clock -name clk -period 40.0 [get_ports clk]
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

# shift mode, every flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode, the reset synchronizer is bypassed
set_case_analysis 1 [get_ports test_mode]

# design rules
set_max_fanout 8 [current_design]

# port drivers and loads (10 fF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# scan chains, 40% of the shift period for the top's side
set_input_delay {*}$core_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# functional ports, held to the same share of the shift period
set functional_inputs [get_ports {tone_* replay_* reg_sel reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_clock -max 16.0 $functional_inputs
set_input_delay {*}$core_clock -min 0.0 $functional_inputs
set functional_outputs [get_ports {reg_rdata[*] comb_*}]
set_output_delay {*}$core_clock -max 16.0 $functional_outputs
set_output_delay {*}$core_clock -min 0.0 $functional_outputs

# reset
# With the synchronizer bypassed, the reset reaches every flip-flop as an input
# of the 40 ns shift clock, with the same budget as the other shift inputs, and
# its release is checked for recovery and removal against that clock. The
# functional crossing bound does not apply, because no synchronizer is in the
# path.
set_input_delay {*}$core_clock -max 16.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
