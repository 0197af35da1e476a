include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = area_est
export SYNTH_NETLIST_FILES ?= $(BUILD)/area_est/synth/synth.v
export SDC_FILE ?= $(ROOT)/constraints/area_est.sdc
export FLOW_SDC = $(SDC_FILE)
export SCAN_CHAINS_FILE = $(BUILD)/area_est/scan_chains.txt

# floorplan from scripts/floorplan/outline.py: 210 rows hold the two banks
# and the 121 um channel between them, and the width puts the synthesized
# cells at 54.8% of the rows beside and between the banks, which leaves the
# top's corridor 12 um more than 54% would
export DIE_AREA = 0 0 1508.16 801.36
export CORE_AREA = 1.92 3.78 1506.24 797.58
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/area_est/macros.tcl
export MACRO_HALO = 10 4
export POST_MACRO_PLACE_TCL = $(ROOT)/flow/macro_channels.tcl
export PRE_IO_PLACEMENT_TCL = $(ROOT)/flow/area_est/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PDN_TCL = $(ROOT)/flow/area_est/pdn.tcl

# scan, four chains on the core clock
export SCAN_CHAINS = clk clk clk clk
export SCAN_PORT_OFFSET = 0

# placement
export SPARE_GROUPS = $(ROOT)/flow/area_est/spares.tcl
export PLACE_DENSITY = 0.68
# read-data registers beside the banks' pins through the global placement
export PRE_GLOBAL_PLACE_TCL = $(ROOT)/flow/area_est/pre_global_place.tcl
export PRE_RESIZE_TCL = $(ROOT)/flow/area_est/pre_resize.tcl

# routing; crowding Metal2 slows detailed routing, and Metal3 and Metal5 at
# 0.5 and 0.15 left 45 tracks of overflow where the bank channel opens east
export MAX_ROUTING_LAYER = Metal5
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.1
