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

# tracks on the cell grid and routing layers
export MAKE_TRACKS = $(ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(ROOT)/flow/layers.tcl
export MIN_ROUTING_LAYER = Metal2

# scan
export POST_FLOORPLAN_TCL = $(ROOT)/scripts/scan/swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/scripts/scan/stitch.tcl
export SCAN_ENABLE = scan_en
export SCAN_SYNC_FIRST_STAGE = *stage1*

# placement; timing-driven global placement stays off with scan on this kit
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# repair; hold into the SRAMs needs the margin
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
