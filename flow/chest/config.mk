include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = chest
export SYNTH_NETLIST_FILES ?= $(BUILD)/chest/synth/synth.v
export SDC_FILE ?= $(ROOT)/constraints/chest.sdc
export FLOW_SDC = $(SDC_FILE)
export SCAN_CHAINS_FILE = $(BUILD)/chest/scan_chains.txt

# hardened partition, from its routed database; its GDS is merged into the top's
ABSTRACT := $(BUILD)/area_est/abstract
export ADDITIONAL_LEFS += $(ABSTRACT)/area_est.lef
export ADDITIONAL_GDS += $(BUILD)/area_est/final/area_est.gds
export SLOW_LIB_FILES += $(ABSTRACT)/area_est_slow.lib
export FAST_LIB_FILES += $(ABSTRACT)/area_est_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export PARTITION_CELL = area_est

# floorplan from scripts/floorplan/outline.py, west to east: bank column
# (336 um), cell strip (69 um), corridor (111 um), partitions (1,508 um) and
# east strip (15 um); the column sets the height, 1:1.6 the width
export DIE_AREA = 0 0 2064.82 3303.72
export CORE_AREA = 4.8 3.78 2059.68 3299.94
export CORRIDOR = 424.96 536.16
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
export SPARE_GROUPS = $(ROOT)/flow/chest/spares.tcl
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(ROOT)/flow/chest/pre_global_place.tcl

# regions of the strip for the global placement, filled to 50% by their own
# cells; the replay and crossbar regions raised the crossings of the middle
# boundary from about 560 to 855, so only the intake's is used
export STRIP_SIDE = 25
export REGION_DENSITY = 0.5
export STRIP_REGIONS = intake
# each bank's read-data registers in a band of this width beside its pins
export BANK_DATA_SIDE = 20

# core reset tree, built before repair
export PRE_RESIZE_TCL = $(ROOT)/flow/chest/pre_resize.tcl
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
# the banks lie up to 1,800 um from the clock port: their branches take the
# stronger repeater every 700 um, so that bank 3, the farthest, keeps its lead
# over the register tree, which the rows by data flow made faster (its lead
# after the tree was 0.645 ns with sg13g2_buf_8 every 400 um, 0.729 ns with
# sg13g2_buf_16, 0.420 ns every 250 um and 0.833 ns every 700 um)
export CTS_BRANCH_BUFFER = sg13g2_buf_16
export CTS_BRANCH_SPAN = 700

# Hold keeps the common margin. The banks' early branches are tuned again
# after routing, which can take hold from the intake's short write-data paths
# into bank 1, and the repair on the extracted routes below restores it. A
# margin of 0.15 ns here buffered every port and scan path that sign-off
# passes by less than that.

# partition pins get antenna diodes before the route
export PRE_ROUTE_LEVEL_TCL = $(ROOT)/flow/chest/antenna_guard.tcl

# Repairs keep a fifth of each slew and capacitance limit in hand, after
# placement, at global route and once more on the extracted routes.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_DETAIL_ROUTE_TCL = $(ROOT)/flow/chest/post_detail_route.tcl
# The banks' early branches are tuned again on the routed clock, which moves
# their clock pins and can take hold from the intake's write data into bank
# 1 at the slow corner (0.04 ns short once); hold is repaired once more
# after that, on the extracted routes, at both corners (post_detail_route.tcl).
export ROUTED_HOLD_MARGIN = 0.05

# routing; Metal2 is held back by 15% for the cells' pins. The router fills
# Metal4 up to its capacity first and leaves Metal2 room, so Metal4 west of
# the partitions (strip and corridor) is set at 0.9 x 0.85 of its tracks.
# Metal2 over the strip keeps the common 15%: a further 18% there pushed the
# long vertical runs into the corridor, whose Metal4 then carried 81% of its
# tracks at the upper boundary, while the strip's Metal2 stayed near 60%.
export MAX_ROUTING_LAYER = TopMetal1
export ROUTING_ADJUSTMENTS = Metal2 0.15 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1
export CORRIDOR_ADJUSTMENTS = Metal4 0.15
# after global placement each cell goes to the row that its data flow asks
# for (data_flow.tcl): the area registers to their partition's row, every
# other cell to the row where its nets cross the fewest row boundaries, each
# row filled to at most 80% of the strip, and every cell at least 40 um from
# a boundary; the scan pins are left out of the count, since the chains
# are stitched again after the moves
export DATA_FLOW_PASSES = 10
export DATA_FLOW_FILL = 0.8
export DATA_FLOW_SKIP_PINS = SCD SCE
export DATA_FLOW_MAX_PINS = 40
export DATA_FLOW_MARGIN = 40
export DATA_FLOW_DEPTH = 1.0
