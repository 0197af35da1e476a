# Deliberate bad input for the flat timing check of chest2a: the east outputs
# get 9.0 ns of output delay in place of 4.8 ns, which no comb path can meet,
# so the check must fail on the comb ports.
source constraints/chest2a.sdc
set_output_delay {*}$core_clock -max 9.0 [get_ports comb*]
