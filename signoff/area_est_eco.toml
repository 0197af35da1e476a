include = "signoff/area_est.limits.toml"
design = "designs/area_est_eco.json"

[files]
synth = "build/area_est_eco/synth/synth.v"
def = "build/area_est_eco/final/area_est.def"
gds = "build/area_est_eco/final/area_est.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/area_est.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/area_est_shift.sdc"]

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
output_ns = [0.0, 3.84]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.84]
output_ns = [0.0, 3.84]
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

# Release 1.1 on release 1.0's routed layout. The except list holds the
# registers that the new end control replaces, the new registers (the clock
# tree's only new sinks) and the gates and buffers that the patch leaves
# with no load. It is generated from the ECO's reports by
# scripts/eco/frozen_except.tcl (make eco-except).
[frozen]
start = "build/area_est/final/area_est.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ended-burst change of release 1.1 replaces 14 registers of the pilot unit's end control by 16 new ones, and the gates and buffers that fed only the replaced logic are removed; every other cell keeps its place and the clock tree keeps its buffers"
except = [
  "u_pilot.closing_cut$_DFFE_PP0P_", "u_pilot.closing_good$_DFFE_PP0P_",
  "u_pilot.closing_subframe[0]$_DFFE_PP0P_", "u_pilot.closing_subframe[1]$_DFFE_PP0P_",
  "u_pilot.closing_subframe[2]$_DFFE_PP0P_", "u_pilot.closing_subframe[3]$_DFFE_PP0P_",
  "u_pilot.closing_ten$_DFFE_PP0P_", "u_pilot.end_first$_DFFE_PP0P_",
  "u_pilot.end_pending$_DFFE_PP0P_", "u_pilot.frame_waiting$_DFFE_PP0P_",
  "u_pilot.snapshot_due$_DFF_PP0_", "u_pilot.ten_step[0]$_DFF_PP0_",
  "u_pilot.ten_step[1]$_DFF_PP0_", "u_pilot.ten_step[2]$_DFF_PP0_",
  "u_pilot.commit_step[3]$_DFF_PP0_", "u_pilot.ended$_DFFE_PP0P_",
  "u_pilot.good_pending$_DFFE_PP0P_", "u_pilot.good_snapshot$_DFFE_PP0P_",
  "u_pilot.good_wait[0]$_DFFE_PP0P_", "u_pilot.good_wait[1]$_DFFE_PP0P_",
  "u_pilot.good_wait[2]$_DFFE_PP0P_", "u_pilot.good_wait[3]$_DFFE_PP0P_",
  "u_pilot.later_count[0]$_DFFE_PP0P_", "u_pilot.later_count[1]$_DFFE_PP0P_",
  "u_pilot.later_count[2]$_DFFE_PP0P_", "u_pilot.later_count[3]$_DFFE_PP0P_",
  "u_pilot.later_subframe[0]$_DFFE_PP0P_", "u_pilot.later_subframe[1]$_DFFE_PP0P_",
  "u_pilot.later_subframe[2]$_DFFE_PP0P_", "u_pilot.later_subframe[3]$_DFFE_PP0P_",
  "_18376_", "_18382_", "_18383_", "_18390_", "_18391_", "_18394_", "_18395_", "_18396_", "_18397_",
  "_18398_", "_18399_", "_18400_", "_18401_", "_18402_", "_18403_", "_18404_", "_18429_", "_18430_",
  "_18633_", "_18634_", "_18635_", "_18662_", "_18663_", "_18664_", "_18674_", "_18675_", "_18676_",
  "_18678_", "_18755_", "_18756_", "_18757_", "_18758_", "_18789_", "_18790_", "_18791_", "_18792_",
  "_18796_", "_18797_", "_18798_", "_18800_", "_18801_", "_18802_", "_18803_", "_18805_", "_18806_",
  "_18809_", "_18810_", "_18811_", "_18812_", "_18813_", "_18815_", "_18816_", "_18817_", "_18818_",
  "_18819_", "_18821_", "_18822_", "_18823_", "_18824_", "_18825_", "_18826_", "_18827_", "_18833_",
  "_18834_", "_18835_", "_18837_", "_18839_", "_18843_", "_18848_", "_18850_", "_18851_", "_18852_",
  "_18853_", "_18854_", "_18855_", "_18856_", "_18857_", "_18858_", "_18859_", "_18861_", "_18862_",
  "_18865_", "_18866_", "_18867_", "_18868_", "_18870_", "_18871_", "_18875_", "_18876_", "_18877_",
  "_18878_", "_18879_", "_18880_", "_18881_", "_18882_", "_18883_", "_18884_", "_18885_", "_18886_",
  "_18952_", "_18954_", "_18977_", "_18993_", "_18996_", "_19006_", "_19032_", "_19058_", "_19060_",
  "_19061_", "_19088_", "_19091_", "_19094_", "_19144_", "_19172_", "_19173_", "_19177_", "_19192_",
  "_19195_", "_19196_", "_19200_", "_19201_", "_19206_", "_19207_", "_19211_", "_19213_", "_19270_",
  "_19271_", "_19275_", "_19276_", "_19330_", "_19331_", "_19334_", "_19335_", "_19341_", "_19368_",
  "_19369_", "_19371_", "_19372_", "_19378_", "_19384_", "_19385_", "_19389_", "_19390_", "_19402_",
  "_19432_", "_19433_", "_19437_", "_19438_", "_19439_", "_19440_", "_19447_", "_19448_", "_19449_",
  "_19516_", "_19518_", "_19519_", "_19520_", "_19521_", "_19522_", "_19523_", "_19524_", "_19529_",
  "_19552_", "_19567_", "_19856_", "_23363_", "_23364_", "_23396_", "_23432_", "_23932_", "_36116_",
  "_36126_", "_36170_", "_36171_", "_36172_", "_36173_", "_36174_", "_36175_", "_36176_", "_36177_",
  "_36178_", "_36180_", "_36181_", "_36182_", "_36183_", "_36186_", "_36187_", "_36188_", "_36216_",
  "fanout4222", "fanout4226", "fanout4228", "fanout4252", "fanout4253", "fanout4372", "fanout4373",
  "fanout4388", "fanout4873", "fanout4874", "fanout4875", "fanout4876", "fanout4877",
  "rebuffer2956", "rebuffer2957", "rebuffer2958", "rebuffer2959", "rebuffer2960", "rebuffer2961",
  "rebuffer2962", "rebuffer2963", "rebuffer4402", "rebuffer4403", "rebuffer4404", "rebuffer4405",
  "rebuffer4406", "rebuffer4407", "rebuffer4408", "rebuffer4409", "rebuffer4410", "rebuffer4411",
  "rebuffer4412", "rebuffer4413", "rebuffer4414", "rebuffer4415", "rebuffer4416", "rebuffer4417",
  "rebuffer4421", "rebuffer4422", "rebuffer4423", "rebuffer4424", "rebuffer4425", "rebuffer4426",
  "rebuffer4427", "rebuffer4428", "rebuffer4429", "rebuffer4430", "rebuffer4431", "rebuffer4432",
  "rebuffer4433", "rebuffer4434", "rebuffer4435", "rebuffer4436", "rebuffer4437", "rebuffer4438",
  "rebuffer4439", "rebuffer4440", "rebuffer4441", "rebuffer4442", "rebuffer4443", "rebuffer4444"
]

# The ECO's own targets, from its size bound (specification, section Release
# 1.1 engineering change): a change of more than about 2% of the partition's
# 21,298 synthesized cells is no ECO, so at most 425 cells come and 425 go,
# and each changed cell moves at most three signal nets on average. Kept
# cells are held, so none is resized or moved.
[[goal]]
figure = "cells_added"
max = 425

[[goal]]
figure = "cells_removed"
max = 425

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2550
