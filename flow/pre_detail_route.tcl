# Plain fill cells go in before the detailed route, which then routes around
# them; decap cells would break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
