include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = chest
export SYNTH_NETLIST_FILES ?= $(BUILD)/chest/synth/synth.v
export SDC_FILE ?= $(ROOT)/constraints/chest.sdc

# hardened partition, placed for now
ABSTRACT := $(BUILD)/area_est/abstract
export ADDITIONAL_LEFS += $(ABSTRACT)/area_est.lef
export SLOW_LIB_FILES += $(ABSTRACT)/area_est_slow.lib
export FAST_LIB_FILES += $(ABSTRACT)/area_est_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export PARTITION_CELL = area_est

# floorplan, west to east: bank column (336 um), cell strip (163 um), corridor
# (130 um), partitions (1,399 um) and east strip (17 um); 1:1.6
export DIE_AREA = 0 0 2070 3312
export CORE_AREA = 4.8 3.78 2064.96 3307.5
export CORRIDOR = 518.96 648.96
export PARTITION_CHANNEL = 30
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/chest/macros.tcl
export MACRO_HALO = 15 4
export POST_MACRO_PLACE_TCL = $(ROOT)/flow/macro_channels.tcl
export PRE_IO_PLACEMENT_TCL = $(ROOT)/flow/chest/pins.tcl
export IO_PLACER_H = Metal5
export IO_PLACER_V = Metal2 Metal4
export PDN_TCL = $(ROOT)/flow/chest/pdn.tcl

# scan: three chains on the core clock and one on the APB clock; the
# partitions' chains pass through on scan_in and scan_out 0 to 15
export SCAN_CHAINS = clk clk clk pclk
export SCAN_PORT_OFFSET = 16

# placement
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(ROOT)/flow/chest/east_strip.tcl

# routing; cells fill only the strips, so the corridor keeps most of its tracks
export MAX_ROUTING_LAYER = TopMetal1
export ROUTING_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1
