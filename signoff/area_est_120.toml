include = "signoff/area_est_120.limits.toml"
design = "designs/area_est.json"

[files]
synth = "build/area_est/synth/synth.v"
def = "build/area_est/final/area_est.def"
gds = "build/area_est/final/area_est.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

# Placed cell area with the 20 spare groups of release 2.1: release 2.0's
# 424,778 um2 and the 1,300 um2 by which layouts of one netlist differ, so
# that the spares are paid for in placed area and not in repair
[[goal]]
figure = "cell_area_um2"
max = 426078

# workload power at least 15% below release 2.1's 7.232 mW at 8.333 ns
# (specification, section Workload power)
[[goal]]
figure = "power_mw"
max = 6.146

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/area_est.sdc"]
vars = { GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/area_est_shift.sdc"]
vars = { GRADE = "120" }

# partition budgets from the specification, section Timing budgets
[[timing.port]]
name = "comb_*"
modes = ["func"]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 3.33]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.33]
output_ns = [0.0, 3.33]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift at 25 MHz, 40% of the period at each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the partition's own two-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide for every row, and no area register has writable bits above bit 9"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location after the first global placement"

# the restricted cell views that synthesis, the flow and the hand-off read,
# in place of the flow platform's earlier Liberty revision
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"

# the workload at the grade's core period
[power]
workload = "test=workload +period_ns=8.333"
