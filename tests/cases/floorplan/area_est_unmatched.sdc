# Deliberately wrong constraints: the flow's checks must fail on them, since
# the port and the pins named below do not exist and no output has a delay.
create_clock -name clk -period 9.6 [get_ports clk]
set_input_delay 3.84 -clock clk [get_ports tone_sample*]
set_false_path -to [get_pins u_missing*/D]
