# bad input for the reset tree check: every cell after the core reset's
# synchronizer is made ten times slower on late paths, so the tree's
# recovery checks must fail
source constraints/chest2a.sdc
set_timing_derate -late -cell_delay 10.0 \
  [get_fanout -from [get_pins u_reset.u_core_sync.stage2*/Q] -only_cells -flat]
