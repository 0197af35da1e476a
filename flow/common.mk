ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build

export PLATFORM = ihp-sg13g2

# restricted cell views and the SRAM
KIT := $(BUILD)/kit
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_CELL = RM_IHPSG13_1P_1024x64_c2_bm_bist

# the kit's technology LEF, not the stock platform's copy, whose TopMetal1
# pitch of 2.28 um is below the layer's width and spacing
export TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT)/sg13g2_stdcell.lef
export ADDITIONAL_LEFS += $(SRAM)/lef/$(SRAM_CELL).lef
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS ?= slow fast
export ADDITIONAL_GDS = $(SRAM)/gds/$(SRAM_CELL).gds

# cells removed from the approved list
export DONT_USE_CELLS += \
  sg13g2_a22oi_1 sg13g2_a221oi_1 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
  sg13g2_a21o_1 sg13g2_a21oi_1 sg13g2_and2_1 sg13g2_and3_1 sg13g2_and4_1 \
  sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nand2b_1 sg13g2_nor2_1 sg13g2_nor2b_1 \
  sg13g2_nor3_1 sg13g2_nor4_1 sg13g2_or2_1 sg13g2_or3_1 sg13g2_or4_1

# decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# wire estimates
export LAYER_PARASITICS_FILE = $(ROOT)/flow/parasitics.tcl

# tracks on the cell grid and routing layers
export MAKE_TRACKS = $(ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(ROOT)/flow/layers.tcl
export MIN_ROUTING_LAYER = Metal2

# scan
export POST_FLOORPLAN_TCL = $(ROOT)/scripts/scan/swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/scripts/scan/stitch.tcl
export SCAN_ENABLE = scan_en
export SCAN_SYNC_FIRST_STAGE = *stage1*

# spare cells, fixed before the first global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/scripts/spares/place.tcl

# placement; timing-driven global placement stays off with scan on this kit
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# repair; hold into the SRAMs needs the margin
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# clock tree; the library's fanout limit of 8 holds on the tree too, so the
# leaf clusters keep to it, and CTS_ARGS repeats the settings it replaces.
# The tree builder buffers long clock wires itself: a buffer distance of
# 160 um made the partition's tree 18 levels and 2.2 ns deep, against 7 and
# 1.2 ns without one. Without a skew limit it spends skew on timing, which
# the port registers cannot take.
export PROJECT_ROOT = $(ROOT)
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.15
export PRE_CTS_TCL = $(ROOT)/scripts/cts/detach_macro_clocks.tcl
export POST_CTS_TCL = $(ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SRAMs are clocked ahead of their registers by a branch of their own. The
# lead counts from the macro's late arrival to its registers' early mean
# arrival at the slow corner, and must lie within 0.75 to 1.25 ns. The tuning
# takes the early arrival from the late one by the derates' ratio, which reads
# 0.03 to 0.10 ns more lead than the timer's own early arrival, so it aims at
# 0.95 ns with a tolerance of 0.05 ns.
export CTS_EARLY_PINS = $(SRAM_CELL)/A_CLK
export CTS_MACRO_LEAD = 0.95
export CTS_EARLY_ROOT = clk
export CTS_BRANCH_BUFFER = sg13g2_buf_8
export CTS_BRANCH_REACH = 300

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(ROOT)/flow/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(ROOT)/flow/post_detail_route.tcl
