# core period of the speed grade
source [file join [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : "."}] constraints/grade.tcl]

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
# functional mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# design rules
set_max_fanout 8 [current_design]

# port drivers and loads (10 fF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# west tone link
set fft_inputs [get_ports {fft_valid fft_sop fft_data[*] fft_symbol[*] fft_subframe[*] fft_mbsfn}]
set_input_delay {*}$core_clock -max 3.8 $fft_inputs
set_input_delay {*}$core_clock -min 0.0 $fft_inputs
set_output_delay {*}$core_clock -max 3.8 [get_ports fft_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports fft_ready]

# east combined outputs
set_output_delay {*}$core_clock -max 4.8 [get_ports comb*]
set_output_delay {*}$core_clock -min 0.0 [get_ports comb*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan chains, 40% of the period; chains 0 to 10 are on clk and chain 11 on pclk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 11} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_clock -max 8.0 [get_ports {scan_in[11]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb_clock -max 8.0 [get_ports {scan_out[11]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[11]}]

# resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0.0 [get_ports presetn]
# Both resets are asynchronous and reach only reset synchronizers, the core
# reset flag on the APB side among them, so each is bounded to one core period
# instead of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# their removal is not checked, since the synchronizers resolve it
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
set request_sync [get_pins *u_bridge*u_request_sync*stage1*/D]
set acknowledge_sync [get_pins *u_bridge*u_acknowledge_sync*stage1*/D]
set apb_hold [get_pins {*u_bridge*hold_address*/CLK *u_bridge*hold_write*/CLK *u_bridge*hold_wdata*/CLK}]
set core_hold [get_pins *u_bridge*hold_rdata*/CLK]

# The bridge's request is a level that stays high until the acknowledge comes
# back, and its synchronizer gives it two core edges to resolve, so the
# crossing is bounded to one functional core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
# no hold check into the request synchronizer, whose first stage may resolve late
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# the acknowledge crosses back the same way, into the pclk synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# no hold check into the acknowledge synchronizer, whose first stage may resolve late
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Address, direction and write data load with the request and stay unchanged
# until the handshake is idle again. Bounded like the request, they settle at
# least one core edge before the synchronized request uses them.
set_max_delay $core_period -ignore_clock_latency -from $apb_hold -to [get_clocks clk]
# no hold check on the APB hold registers, which never change while sampled
set_false_path -hold -from $apb_hold -to [get_clocks clk]

# Read data loads with the acknowledge and stays until the next access. Bounded
# like the acknowledge, it settles before the synchronized acknowledge loads it.
set_max_delay $core_period -ignore_clock_latency -from $core_hold -to [get_clocks pclk]
# no hold check on the read data hold register, which never changes while sampled
set_false_path -hold -from $core_hold -to [get_clocks pclk]
