include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = area_est
export SYNTH_NETLIST_FILES ?= $(BUILD)/area_est/synth/synth.v
export SDC_FILE ?= $(ROOT)/constraints/area_est.sdc
export FLOW_SDC = $(SDC_FILE)
export SCAN_CHAINS_FILE = $(BUILD)/area_est/scan_chains.txt

# floorplan: 207 rows hold the two banks and a 110 um channel; the width puts
# the synthesized 355,900 um2 of cells at 54% of the rows beside the banks
export DIE_AREA = 0 0 1545.12 790
export CORE_AREA = 1.92 3.78 1543.2 786.24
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
export PLACE_DENSITY = 0.68

# routing; crowding Metal2 slows detailed routing, and Metal3 and Metal5 at
# 0.5 and 0.15 left 45 tracks of overflow where the bank channel opens east
export MAX_ROUTING_LAYER = Metal5
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.1
