include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = chest2a
export SYNTH_NETLIST_FILES ?= $(BUILD)/chest2a/synth/synth.v
export SDC_FILE ?= $(ROOT)/constraints/chest2a.sdc
export FLOW_SDC = $(SDC_FILE)
export SCAN_CHAINS_FILE = $(BUILD)/chest2a/scan_chains.txt

# the symbol buffer's banks; the partition's own grid banks come with its GDS
export SRAM_CELL = RM_IHPSG13_1P_2048x64_c2_bm_bist
export ADDITIONAL_GDS += $(SRAM)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds

# hardened partition, from its routed database; its GDS is merged into the top's
ABSTRACT := $(BUILD)/area_est/abstract
export ADDITIONAL_LEFS += $(ABSTRACT)/area_est.lef
export ADDITIONAL_GDS += $(BUILD)/area_est/final/area_est.gds
export SLOW_LIB_FILES += $(ABSTRACT)/area_est_slow.lib
export FAST_LIB_FILES += $(ABSTRACT)/area_est_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export PARTITION_CELL = area_est

# floorplan from scripts/floorplan/outline_two_area.py, west to east: bank
# column (626.70 um), halo (15 um), cell strip (90.30 um), corridor
# (52.80 um), partitions (1,508.16 um) and east strip (15.36 um); the column
# sets the height
export DIE_AREA = 0 0 2317.92 1640.52
export CORE_AREA = 4.8 3.78 2313.12 1636.74
export CORRIDOR = 736.80 789.60
export PARTITION_CHANNEL = 30
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/chest2a/macros.tcl
export MACRO_HALO = 15 4
export POST_MACRO_PLACE_TCL = $(ROOT)/flow/macro_channels.tcl
export PRE_IO_PLACEMENT_TCL = $(ROOT)/flow/chest2a/pins.tcl
export IO_PLACER_H = Metal5
export IO_PLACER_V = Metal2 Metal4
export PDN_TCL = $(ROOT)/flow/chest/pdn.tcl

# west pins in partition row 0 from this far below the row boundary to this
# far, north pins from this x
export WEST_PINS_ROW = 0
export WEST_PINS_LOW = 80
export WEST_PINS_HIGH = 700
export NORTH_PINS_WEST = 670.08

# scan: three chains on the core clock and one on the APB clock; the
# partitions' chains pass through on scan_in and scan_out 0 to 7
export SCAN_CHAINS = clk clk clk pclk
export SCAN_PORT_OFFSET = 8

# placement
export SPARE_GROUPS = $(ROOT)/flow/chest2a/spares.tcl
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(ROOT)/flow/chest2a/pre_global_place.tcl

# each bank's read-data registers in a band of this width beside its pins
export BANK_DATA_SIDE = 20

# core reset tree, built before repair
export PRE_RESIZE_TCL = $(ROOT)/flow/chest2a/pre_resize.tcl
export RESET_TREE_SYNC = u_reset.u_core_sync.stage2*
export RESET_TREE_ROOT = sg13g2_buf_16
export RESET_TREE_TAP = sg13g2_buf_8
export RESET_TREE_MID = sg13g2_buf_4
export RESET_TREE_LEAF = sg13g2_buf_2
# the release of rst_n reaches the core synchronizer through three buffers
# (reset_release.tcl), for its removal margin in shift mode at the fast corner
export RESET_RELEASE_SYNC = u_reset.u_core_sync.stage*
export RESET_RELEASE_DELAY = sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1

# The partitions' clock pins are balanced by the tree builder against the
# insertion delay in their timing views; the banks take early branches.
export CTS_EARLY_PINS = $(SRAM_CELL)/A_CLK
export CTS_BRANCH_BUFFER = sg13g2_buf_16
export CTS_BRANCH_SPAN = 700
# The 2048x64's clock to output is up to 9.58 ns at the slow corner, so its
# lead must lie within 1.0 to 1.5 ns (specification, section Bank read and
# clock lead). The tuning's estimate reads up to 0.15 ns more than the timer, so it
# aims at the window's middle. With the clock pin next to the row boundary
# both branches reach 1.1 to 1.25 ns without a delay buffer; with the pin
# beside bank 0, bank 1's branch was too slow and led by 0.98 ns.
export CTS_MACRO_LEAD = 1.25

# partition pins get antenna diodes before the route
export PRE_ROUTE_LEVEL_TCL = $(ROOT)/flow/chest/antenna_guard.tcl

# Repairs keep a fifth of each slew and capacitance limit in hand, after
# placement, at global route and once more on the extracted routes.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_DETAIL_ROUTE_TCL = $(ROOT)/flow/chest/post_detail_route.tcl
export ROUTED_HOLD_MARGIN = 0.05

# routing; Metal2 is held back by 15% for the cells' pins. Metal4 west of
# the partitions keeps the common 10%: chest's further 15% there left 15
# overflowing Metal4 edges in the strip, while the corridor carries the
# crossing nets at under half of its tracks.
export MAX_ROUTING_LAYER = TopMetal1
export ROUTING_ADJUSTMENTS = Metal2 0.15 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1
# after global placement each cell goes to the row that its data flow asks
# for (data_flow.tcl), each row filled to at most 80% of the strip, and every
# cell at least 40 um from the row boundary
export DATA_FLOW_PASSES = 10
export DATA_FLOW_FILL = 0.8
export DATA_FLOW_SKIP_PINS = SCD SCE
export DATA_FLOW_MAX_PINS = 40
export DATA_FLOW_DEPTH = 1.0
export DATA_FLOW_MARGIN = 40
# the intake and the replay control stay in partition row 0 with the west pins
export DATA_FLOW_ROWS = u_intake.* 0 u_replay.* 0
