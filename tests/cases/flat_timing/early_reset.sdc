# Deliberate bad input for the flat timing check in shift mode: rst_n is
# released 5 ns before the shift clock's edge at the registers, so removal
# fails in the partitions too, and the check must fail on the partition reset
# group.
source constraints/chest_shift.sdc
set_input_delay {*}$core_clock -min -5.0 [get_ports rst_n]
