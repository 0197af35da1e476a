# place and route with laypnr in the stock flow (OpenROAD-flow-scripts)

FLOW_HOME ?= /opt/orfs/flow
LAYPNR := $(shell command -v laypnr)
OPENROAD := $(shell command -v openroad)
PNR_THREADS := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PNR_SRAM_CELL := RM_IHPSG13_1P_1024x64_c2_bm_bist
PNR_KIT_LEF := build/kit/sg13g2_stdcell.lef
PNR_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(PNR_KIT_LEF) $(PNR_SRAM)/lef/$(PNR_SRAM_CELL).lef
PNR_SLOW_LIBS := build/kit/sg13g2_stdcell_slow_1p08V_125C.lib $(PNR_SRAM)/lib/$(PNR_SRAM_CELL)_slow_1p08V_125C.lib
PNR_FAST_LIBS := build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib $(PNR_SRAM)/lib/$(PNR_SRAM_CELL)_fast_1p32V_m55C.lib
PNR_TYP_LIBS := build/kit/sg13g2_stdcell_typ_1p20V_25C.lib $(PNR_SRAM)/lib/$(PNR_SRAM_CELL)_typ_1p20V_25C.lib
ABSTRACT_DIR := build/area_est/abstract
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/area_est.lef $(ABSTRACT_DIR)/area_est_slow.lib $(ABSTRACT_DIR)/area_est_typ.lib $(ABSTRACT_DIR)/area_est_fast.lib

# $(1) level
flow_results = build/$(1)/results/ihp-sg13g2/$(1)/base
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
  -o $(CURDIR)/$(call flow_results,$(1))/1_2_yosys.v -o $(CURDIR)/$(call flow_results,$(1))/1_2_yosys.sdc

# The stock flow does not track the hooks. A hook whose content changed
# removes the database of its stage, and the flow redoes that stage and the
# ones after. The checksums are kept in build/LEVEL/stamps/.
# $(1) level, $(2) stage:file pairs
flow_restart = mkdir -p build/$(1)/stamps; for pair in $(2); do \
  stage=$${pair%%:*}; file=$${pair\#*:}; database=$(call flow_results,$(1))/$$stage.odb; \
  stamp=build/$(1)/stamps/$$stage.$$(echo $$file | tr / _).sha256; sum=$$(sha256sum $$file | cut -d' ' -f1); \
  if [ -f $$database ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
    echo "$$file changed, $(1) restarts at $$stage"; rm -f $$database; fi; \
  echo $$sum > $$stamp; done

FLOW_SHARED := 1_synth:flow/common.mk 1_synth:flow/parasitics.tcl 2_1_floorplan:flow/tracks.tcl 2_1_floorplan:flow/layers.tcl \
  2_1_floorplan:scripts/scan/swap.tcl 2_2_floorplan_macro:flow/macro_channels.tcl \
  3_1_place_gp_skip_io:scripts/scan/stitch.tcl 3_1_place_gp_skip_io:scripts/spares/place.tcl 4_1_cts:scripts/cts/detach_macro_clocks.tcl \
  4_1_cts:scripts/cts/early_branch.tcl 4_1_cts:scripts/cts/tune_branches.tcl 4_1_cts:scripts/cts/arrivals.tcl 4_1_cts:flow/post_cts.tcl \
  5_1_grt:flow/pre_global_route.tcl 5_1_grt:flow/layers.tcl 5_2_route:flow/pre_detail_route.tcl \
  5_2_route:flow/post_detail_route.tcl 5_2_route:scripts/cts/routed_leads.tcl \
  3_3_place_gp:flow/read_registers.tcl 3_4_place_resized:flow/read_registers.tcl
FLOW_AREA_EST := $(FLOW_SHARED) 1_synth:flow/area_est/config.mk \
  2_2_floorplan_macro:flow/area_est/macros.tcl 2_4_floorplan_pdn:flow/area_est/pdn.tcl \
  3_1_place_gp_skip_io:flow/area_est/spares.tcl 3_2_place_iop:flow/area_est/pins.tcl \
  3_2_place_iop:flow/area_est/pin_places.tcl 3_3_place_gp:flow/area_est/pre_global_place.tcl \
  3_4_place_resized:flow/area_est/pre_resize.tcl
FLOW_CHEST := $(FLOW_SHARED) 1_synth:flow/chest/config.mk \
  2_2_floorplan_macro:flow/chest/macros.tcl 2_4_floorplan_pdn:flow/chest/pdn.tcl \
  3_1_place_gp_skip_io:flow/chest/spares.tcl 3_2_place_iop:flow/chest/pins.tcl 3_2_place_iop:flow/chest/pin_places.tcl \
  3_3_place_gp:flow/chest/east_strip.tcl 3_3_place_gp:flow/chest/pre_global_place.tcl \
  3_3_place_gp:flow/chest/regions.tcl 3_4_place_resized:flow/chest/reset_tree.tcl \
  3_4_place_resized:flow/chest/pre_resize.tcl 3_4_place_resized:flow/chest/reset_release.tcl 3_4_place_resized:scripts/scan/stitch.tcl 3_4_place_resized:flow/chest/data_flow.tcl 3_4_place_resized:flow/chest/release_regions.tcl \
  5_1_grt:flow/chest/antenna_guard.tcl 5_2_route:flow/chest/post_detail_route.tcl \
  5_2_route:flow/chest/extract_routed.tcl

# a netlist, constraints or views of new content restart the level from
# synthesis
# $(1) level, $(2) netlist, $(3) constraints, $(4) views
define flow_inputs
build/$(1)/stamps/inputs.stamp: FORCE $(2) $(3) $(4)
	@mkdir -p $$(@D) && echo "GRADE $$(GRADE)" > $$(@D)/grade.txt
	@scripts/content_stamp.sh $$@ $(2) $(3) constraints/grade.tcl $$(@D)/grade.txt $(4)

$(call flow_results,$(1))/1_2_yosys.v: build/$(1)/stamps/inputs.stamp
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.odb $$(@D)/1_synth.sdc
	cp $(2) $$@
	cp $(3) $$(@D)/1_2_yosys.sdc
endef
$(eval $(call flow_inputs,area_est,build/area_est/synth/synth.v,constraints/area_est.sdc,$(PNR_KIT_LEF)))
$(eval $(call flow_inputs,chest,build/chest/synth/synth.v,constraints/chest.sdc,$(PNR_KIT_LEF) $(ABSTRACT_VIEWS)))

# a stage's database as DEF, beside the level's results
# $(1) level, $(2) stage
flow_def = DB=$(call flow_results,$(1))/$(2).odb DEF=build/$(1)/$(2).def VERILOG=build/$(1)/$(2).v \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/write_def.tcl > build/$(1)/logs/write_def_$(2).log

# $(1) level, $(2) stage, $(3) extra LEF files
flow_picture = mkdir -p build/$(1)/pictures && QT_QPA_PLATFORM=offscreen LEFS="$(PNR_LEFS) $(3)" \
  DEF=build/$(1)/$(2).def PICTURE=build/$(1)/pictures/$(2).png RESOLUTION=$(if $(filter chest chest2a,$(1)),2.5,1.0) \
  $(OPENROAD) -no_splash -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl > build/$(1)/logs/picture_$(2).log 2>&1

# $(1) level, $(2) DEF, $(3) extra LEF files, $(4) settings
flow_check = CHECK_DEF=$(2) CHECK_LEFS="$(PNR_LEFS) $(3)" CHECK_CONFIG=$(4) \
  $(OPENROAD) -no_splash -no_init -threads $(PNR_THREADS) -exit scripts/floorplan_check.tcl 2>&1 \
  | grep -v '^\[INFO ODB\|^read\|^$$'

# $(1) level, $(2) libraries, $(3) stage
flow_timing = REPORT_LIBS="$(2)" REPORT_DB=$(call flow_results,$(1))/$(3).odb \
  REPORT_SDC=$(call flow_results,$(1))/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/report_timing.tcl > build/$(1)/reports/timing_$(3).rpt

# routed timing, one corner a session, with the clock arrivals of the SRAMs
# that take early branches; $(1) level, $(2) corner, $(3) libraries, $(4) the
# SRAM cell where it is not the 1024x64
flow_final_timing = REPORT_CORNER=$(2) REPORT_LIBS="$(3)" REPORT_DB=$(call flow_results,$(1))/6_final.odb \
  REPORT_SPEF=$(call flow_results,$(1))/6_final.spef REPORT_SDC=constraints/$(1).sdc PROJECT_ROOT=$(CURDIR) \
  CTS_EARLY_PINS=$(or $(4),$(PNR_SRAM_CELL))/A_CLK \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/report_final.tcl > build/$(1)/reports/timing_6_final_$(2).rpt

# clock tree to GDS: the stages' DEF and netlists, the final views under
# build/LEVEL/final/ (the netlist with the antenna diodes, which the
# extraction holds), the routed timing and the pictures
# $(1) level, $(2) stage:file pairs, $(3) extra LEF files, $(4) slow, $(5) fast libraries,
# $(6) the SRAM cell where it is not the 1024x64
define flow_finish
cts-$(1): $(call flow_results,$(1))/1_2_yosys.v
	@$$(call flow_restart,$(1),$(2))
	$$(call flow_make,$(1)) cts
	$$(call flow_def,$(1),4_cts)

grt-$(1): $(call flow_results,$(1))/1_2_yosys.v
	@$$(call flow_restart,$(1),$(2))
	$$(call flow_make,$(1)) grt
	$$(call flow_def,$(1),5_1_grt)

final-$(1): $(call flow_results,$(1))/1_2_yosys.v
	@$$(call flow_restart,$(1),$(2))
	$$(call flow_make,$(1)) finish
	$$(call flow_def,$(1),2_floorplan)
	$$(call flow_def,$(1),3_place)
	$$(call flow_def,$(1),4_cts)
	$$(call flow_def,$(1),5_1_grt)
	$$(call flow_def,$(1),5_route)
	$$(call flow_def,$(1),6_final)
	mkdir -p build/$(1)/final
	cp $(call flow_results,$(1))/6_final.def build/$(1)/final/$(1).def
	cp $(call flow_results,$(1))/6_final.gds build/$(1)/final/$(1).gds
	cp build/$(1)/6_final.v build/$(1)/final/$(1).v
	$$(call flow_final_timing,$(1),slow,$(4),$(6))
	$$(call flow_final_timing,$(1),fast,$(5),$(6))
	@for corner in slow fast; do sed -n '/corner$$$$/,/^worst slack min/p' build/$(1)/reports/timing_6_final_$$$$corner.rpt; done
	@sed -n '/^registers/,$$$$p' build/$(1)/reports/timing_6_final_slow.rpt
	cp build/$(1)/final/$(1).def build/$(1)/6_final.def
	$$(call flow_picture,$(1),6_final,$(3))

$(call flow_results,$(1))/6_final.odb: $(call flow_results,$(1))/1_2_yosys.v
	$(MAKE) --no-print-directory final-$(1)
endef
$(eval $(call flow_finish,area_est,$(FLOW_AREA_EST),,$(PNR_SLOW_LIBS),$(PNR_FAST_LIBS)))
$(eval $(call flow_finish,chest,$(FLOW_CHEST),$(ABSTRACT_DIR)/area_est.lef,\
  $(PNR_SLOW_LIBS) $(ABSTRACT_DIR)/area_est_slow.lib,$(PNR_FAST_LIBS) $(ABSTRACT_DIR)/area_est_fast.lib))

.PHONY: check-flow-bad cts-area_est grt-area_est final-area_est cts-chest grt-chest final-chest floorplan-area_est gp-area_est place-area_est abstract-area_est check-area_est ci-checks-area_est \
  floorplan-chest place-chest route-chest check-chest ci-flow check-floorplan-bad

# partition
floorplan-area_est: $(call flow_results,area_est)/1_2_yosys.v
	@$(call flow_restart,area_est,$(FLOW_AREA_EST))
	$(call flow_make,area_est) floorplan
	$(call flow_def,area_est,2_floorplan)
	$(call flow_picture,area_est,2_floorplan)

gp-area_est: $(call flow_results,area_est)/1_2_yosys.v
	@$(call flow_restart,area_est,$(FLOW_AREA_EST))
	$(call flow_make,area_est) 3_3_place_gp
	$(call flow_def,area_est,3_3_place_gp)

place-area_est: $(call flow_results,area_est)/1_2_yosys.v
	@$(call flow_restart,area_est,$(FLOW_AREA_EST))
	$(call flow_make,area_est) place
	$(call flow_def,area_est,2_floorplan)
	$(call flow_def,area_est,3_3_place_gp)
	$(call flow_def,area_est,3_place)
	$(call flow_timing,area_est,$(PNR_SLOW_LIBS),3_place)
	@grep -A3 '^slow corner' build/area_est/reports/timing_3_place.rpt
	$(call flow_picture,area_est,2_floorplan)
	$(call flow_picture,area_est,3_place)
	$(call flow_check,area_est,build/area_est/3_place.def,,flow/area_est/config.mk)

$(call flow_results,area_est)/3_place.odb: $(call flow_results,area_est)/1_2_yosys.v
	$(MAKE) --no-print-directory place-area_est

# worst setup slack into each unit of the partition, placed (ideal clocks,
# placement parasitics) and routed (extracted), slow corner
unit_slack = REPORT_LIBS="$(PNR_SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) scripts/area/unit_slack.tcl
.PHONY: unit-slack
unit-slack:
	@mkdir -p build/area_est/reports
	REPORT_DB=$(call flow_results,area_est)/3_place.odb REPORT_SDC=$(call flow_results,area_est)/3_place.sdc \
	  $(unit_slack) > build/area_est/reports/unit_slack_3_place.rpt
	REPORT_DB=$(call flow_results,area_est)/6_final.odb REPORT_SPEF=$(call flow_results,area_est)/6_final.spef \
	  REPORT_SDC=constraints/area_est.sdc $(unit_slack) > build/area_est/reports/unit_slack_6_final.rpt
	@for stage in 3_place 6_final; do echo $$stage; sed -n '/^unit /,$$p' build/area_est/reports/unit_slack_$$stage.rpt; done

check-area_est:
	$(call flow_check,area_est,build/area_est/3_place.def,,flow/area_est/config.mk)

# timing views and abstract of the routed partition, one corner a session
# $(1) corner, $(2) libraries
flow_abstract = ABSTRACT_LIBS="$(2)" ABSTRACT_CORNER=$(1) ABSTRACT_DB=$(call flow_results,area_est)/6_final.odb \
  ABSTRACT_SPEF=$(call flow_results,area_est)/6_final.spef ABSTRACT_SDC=constraints/area_est.sdc \
  ABSTRACT_OUT=$(ABSTRACT_DIR) ABSTRACT_NAME=area_est PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/abstract.tcl > $(ABSTRACT_DIR)/$(1).log

$(ABSTRACT_VIEWS) &: $(call flow_results,area_est)/6_final.odb flow/abstract.tcl flow/gate_areas.tcl constraints/area_est.sdc
	mkdir -p $(ABSTRACT_DIR)
	$(call flow_abstract,slow,$(PNR_SLOW_LIBS))
	$(call flow_abstract,fast,$(PNR_FAST_LIBS))
	$(call flow_abstract,typ,$(PNR_TYP_LIBS))

abstract-area_est: $(ABSTRACT_VIEWS)

# top
floorplan-chest: $(call flow_results,chest)/1_2_yosys.v
	@$(call flow_restart,chest,$(FLOW_CHEST))
	$(call flow_make,chest) floorplan
	$(call flow_def,chest,2_floorplan)
	$(call flow_picture,chest,2_floorplan,$(ABSTRACT_DIR)/area_est.lef)

place-chest: $(call flow_results,chest)/1_2_yosys.v
	@$(call flow_restart,chest,$(FLOW_CHEST))
	$(call flow_make,chest) place
	$(call flow_def,chest,2_floorplan)
	$(call flow_def,chest,3_3_place_gp)
	$(call flow_def,chest,3_place)
	$(call flow_timing,chest,$(PNR_SLOW_LIBS) $(ABSTRACT_DIR)/area_est_slow.lib,3_place)
	@grep -A3 '^slow corner' build/chest/reports/timing_3_place.rpt
	$(call flow_picture,chest,2_floorplan,$(ABSTRACT_DIR)/area_est.lef)
	$(call flow_picture,chest,3_place,$(ABSTRACT_DIR)/area_est.lef)
	$(call flow_check,chest,build/chest/3_place.def,$(ABSTRACT_DIR)/area_est.lef,flow/chest/config.mk)

$(call flow_results,chest)/3_place.odb: $(call flow_results,chest)/1_2_yosys.v
	$(MAKE) --no-print-directory place-chest

check-chest:
	$(call flow_check,chest,build/chest/3_place.def,$(ABSTRACT_DIR)/area_est.lef,flow/chest/config.mk)

# one global route of the placed top, for the corridor's congestion
route-chest: $(call flow_results,chest)/3_place.odb
	mkdir -p build/chest/route build/chest/pictures
	rm -f build/chest/route/congestion.rpt
	ROUTE_LIBS="$(PNR_SLOW_LIBS) $(ABSTRACT_DIR)/area_est_slow.lib" ROUTE_DB=$< \
	  ROUTE_SDC=$(call flow_results,chest)/3_place.sdc ROUTE_OUT=build/chest/route PLATFORM_DIR=$(PLATFORM_DIR) \
	  FASTROUTE_TCL=flow/layers.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  ROUTING_ADJUSTMENTS="$$(sed -n 's/^export ROUTING_ADJUSTMENTS = //p' flow/chest/config.mk)" \
	  CORRIDOR_ADJUSTMENTS="$$(sed -n 's/^export CORRIDOR_ADJUSTMENTS = //p' flow/chest/config.mk)" \
	  CORRIDOR="$$(sed -n 's/^export CORRIDOR = //p' flow/chest/config.mk)" \
	  MACRO_HALO="$$(sed -n 's/^export MACRO_HALO = //p' flow/chest/config.mk)" SRAM_CELL=$(PNR_SRAM_CELL) \
	  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/global_route.tcl > build/chest/route/route.log
	@sed -n '/Final congestion report/,/^Total/p' build/chest/route/route.log | tee build/chest/route/overflow.rpt
	$(PYTHON_EXE) flow/congestion_picture.py build/chest/route/route.guide build/chest/route/congestion.rpt \
	  build/chest/3_place.def build/chest/pictures/congestion.png $(PNR_LEFS) $(ABSTRACT_DIR)/area_est.lef

# continuous integration: the partition through placement, which after global
# placement takes seconds and gives a legal layout to check
ci-checks-area_est:
	CHECK_LIBS="$(PNR_SLOW_LIBS)" CHECK_DB=$(call flow_results,area_est)/3_place.odb CHECK_SDC=constraints/area_est.sdc \
	  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/ci_checks.tcl 2>&1 | grep -v '^read\|generated-by\|ORD-0030'

ci-flow: synth-area_est
	$(MAKE) --no-print-directory place-area_est
	$(MAKE) --no-print-directory ci-checks-area_est
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-macros-bad
	$(MAKE) --no-print-directory check-usage-bad
	$(MAKE) --no-print-directory check-flow-bad

# the floorplan check must fail on settings that break the targets
check-floorplan-bad:
	@if $(call flow_check,area_est,build/area_est/3_place.def,,tests/cases/floorplan/area_est_bad.mk) \
	  > build/area_est/logs/floorplan_check_bad.log; then \
	  cat build/area_est/logs/floorplan_check_bad.log; echo "floorplan check passed bad settings"; exit 1; fi
	@grep -q '^layers *FAIL' build/area_est/logs/floorplan_check_bad.log && \
	  grep -q '^keep_out *FAIL' build/area_est/logs/floorplan_check_bad.log && \
	  echo "floorplan check fails on tests/cases/floorplan/area_est_bad.mk, as it must"

# the flow's checks must fail on constraints that match nothing
check-flow-bad:
	@if CHECK_LIBS="$(PNR_SLOW_LIBS)" CHECK_DB=$(call flow_results,area_est)/3_place.odb \
	  CHECK_SDC=tests/cases/floorplan/area_est_unmatched.sdc \
	  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/ci_checks.tcl > build/area_est/logs/ci_checks_bad.log 2>&1; then \
	  cat build/area_est/logs/ci_checks_bad.log; echo "flow checks passed bad constraints"; exit 1; fi
	@grep -q '^constraints *FAIL' build/area_est/logs/ci_checks_bad.log && \
	  grep -q '^endpoints *FAIL' build/area_est/logs/ci_checks_bad.log && \
	  echo "flow checks fail on tests/cases/floorplan/area_est_unmatched.sdc, as they must"

# corridor and strip use at each cut, and the congestion picture, from the
# flow's global route of the top; every layer of the strip and the corridor,
# and TopMetal1 over the banks, must stay within the sizing rule's 80%
USAGE_LIMIT := 80
usage_bank_east = $$(awk -v halo="$$(sed -n 's/^export MACRO_HALO = \([0-9.]*\).*/\1/p' flow/chest/config.mk)" \
  'BEGIN { print 4.8 + 336.46 + halo }')
.PHONY: usage-chest check-usage-bad check-floorplan-bad-chest
usage-chest:
	@$(PYTHON_EXE) scripts/floorplan/corridor_usage.py $(call flow_results,chest)/route.guide build/chest/5_1_grt.def area_est \
	  $(usage_bank_east) $$(sed -n 's/^export CORRIDOR = //p' flow/chest/config.mk) $(USAGE_LIMIT) \
	  > build/chest/reports/corridor_usage.rpt; status=$$?; cat build/chest/reports/corridor_usage.rpt; exit $$status
	@sed -n '/Final congestion report/,/^Total/p' build/chest/logs/ihp-sg13g2/chest/base/5_1_grt.log | tee build/chest/reports/overflow.rpt
	mkdir -p build/chest/pictures
	$(PYTHON_EXE) flow/congestion_picture.py $(call flow_results,chest)/route.guide \
	  build/chest/reports/ihp-sg13g2/chest/base/congestion.rpt build/chest/5_1_grt.def \
	  build/chest/pictures/congestion_5_1_grt.png $(PNR_LEFS) $(ABSTRACT_DIR)/area_est.lef

# the top's macro script must stop when a partition or bank lies outside the
# core rows: here the core is 13 um shorter than the partition column
MACROS_BAD := build/macros_bad
MACROS_BAD_RESULTS := $(MACROS_BAD)/results/ihp-sg13g2/chest/base
.PHONY: check-macros-bad
check-macros-bad: $(call flow_results,chest)/1_2_yosys.v
	@rm -rf $(MACROS_BAD) && mkdir -p $(MACROS_BAD_RESULTS)
	@cp $(call flow_results,chest)/1_2_yosys.v $(call flow_results,chest)/1_2_yosys.sdc $(MACROS_BAD_RESULTS)/
	@$(call checks_must_fail,$(MACROS_BAD)/floorplan.log,outside the core rows\|outside of the core,\
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/chest/config.mk \
	  WORK_HOME=$(CURDIR)/$(MACROS_BAD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
	  DIE_AREA="0 0 2064.82 3290" CORE_AREA="4.8 3.78 2059.68 3286.22" \
	  -o $(CURDIR)/$(MACROS_BAD_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(MACROS_BAD_RESULTS)/1_2_yosys.sdc floorplan)

# the use report must fail on a route guide that fills the corridor
check-usage-bad:
	@$(PYTHON_EXE) tests/cases/corridor_usage/make_case.py build/usage_bad
	@$(call checks_must_fail,build/usage_bad/usage.log,worst corridor use on Metal4 100%.*FAIL,\
	  $(PYTHON_EXE) scripts/floorplan/corridor_usage.py build/usage_bad/crowded.guide build/usage_bad/case.def \
	  case_partition 10 20 30 $(USAGE_LIMIT))

# the top's floorplan check must fail with its corridor moved over the strip
check-floorplan-bad-chest:
	@$(call checks_must_fail,build/chest/logs/floorplan_check_bad.log,corridor_rows  FAIL,\
	  $(call flow_check,chest,build/chest/3_place.def,$(ABSTRACT_DIR)/area_est.lef,tests/cases/floorplan/chest_bad.mk))

# the core reset's tree and its recovery and removal slack on the routed top,
# one corner a session
RESET_SYNC := u_reset.u_core_sync.stage2*
reset_report = REPORT_CORNER=$(1) REPORT_LIBS="$(2)" REPORT_DB=$(call flow_results,chest)/6_final.odb \
  REPORT_SPEF=$(call flow_results,chest)/6_final.spef REPORT_SDC=constraints/chest.sdc PROJECT_ROOT=$(CURDIR) \
  REPORT_RESET_SYNC='$(RESET_SYNC)' REPORT_PARTITION=area_est \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/reset_report.tcl > build/chest/reports/reset_tree_$(1).rpt 2>&1 \
  || { tail -n 5 build/chest/reports/reset_tree_$(1).rpt; exit 1; }
.PHONY: reset-chest
reset-chest:
	@mkdir -p build/chest/reports
	@$(call reset_report,slow,$(PNR_SLOW_LIBS) $(ABSTRACT_DIR)/area_est_slow.lib)
	@$(call reset_report,fast,$(PNR_FAST_LIBS) $(ABSTRACT_DIR)/area_est_fast.lib)
	@sed -n '/^core reset/,/^partition reset/p' build/chest/reports/reset_tree_slow.rpt
	@for corner in slow fast; do echo "$$corner corner"; \
	  grep -m 2 -A 6 'group asynchronous' build/chest/reports/reset_tree_$$corner.rpt | grep 'RESET_B\|rst_n' | head -n 1; \
	  grep -A 6 'min_delay/hold group asynchronous' build/chest/reports/reset_tree_$$corner.rpt | grep 'RESET_B\|rst_n' | head -n 1; done

# two-area top, at 104 MHz alone, with the 2048x64 banks
CHEST2A_SRAM_CELL := RM_IHPSG13_1P_2048x64_c2_bm_bist
CHEST2A_LEFS := $(PNR_SRAM)/lef/$(CHEST2A_SRAM_CELL).lef $(ABSTRACT_DIR)/area_est.lef
CHEST2A_SLOW_LIBS := build/kit/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PNR_SRAM)/lib/$(CHEST2A_SRAM_CELL)_slow_1p08V_125C.lib $(ABSTRACT_DIR)/area_est_slow.lib
CHEST2A_FAST_LIBS := build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PNR_SRAM)/lib/$(CHEST2A_SRAM_CELL)_fast_1p32V_m55C.lib $(ABSTRACT_DIR)/area_est_fast.lib
FLOW_CHEST2A := $(FLOW_SHARED) 1_synth:flow/chest2a/config.mk \
  2_2_floorplan_macro:flow/chest2a/macros.tcl 2_4_floorplan_pdn:flow/chest/pdn.tcl \
  3_1_place_gp_skip_io:flow/chest2a/spares.tcl 3_2_place_iop:flow/chest2a/pins.tcl \
  3_3_place_gp:flow/chest/east_strip.tcl 3_3_place_gp:flow/chest2a/pre_global_place.tcl \
  3_3_place_gp:flow/chest2a/regions.tcl 3_3_place_gp:flow/chest2a/boundary_band.tcl 3_3_place_gp:flow/chest/release_regions.tcl \
  3_4_place_resized:flow/chest/reset_tree.tcl 3_4_place_resized:flow/chest2a/pre_resize.tcl \
  3_4_place_resized:flow/chest/reset_release.tcl 3_4_place_resized:scripts/scan/stitch.tcl \
  3_4_place_resized:flow/chest2a/data_flow.tcl 5_1_grt:flow/chest/antenna_guard.tcl \
  5_2_route:flow/chest/post_detail_route.tcl 5_2_route:flow/chest/extract_routed.tcl
CHEST2A_TARGETS := floorplan-chest2a place-chest2a check-chest2a route-chest2a usage-chest2a cts-chest2a \
  grt-chest2a final-chest2a reset-chest2a build/chest2a/stamps/inputs.stamp \
  $(call flow_results,chest2a)/1_2_yosys.v $(call flow_results,chest2a)/3_place.odb $(call flow_results,chest2a)/6_final.odb
$(CHEST2A_TARGETS): private override GRADE := 104
.PHONY: floorplan-chest2a place-chest2a check-chest2a route-chest2a usage-chest2a cts-chest2a grt-chest2a \
  final-chest2a reset-chest2a

$(eval $(call flow_inputs,chest2a,build/chest2a/synth/synth.v,constraints/chest2a.sdc,$(PNR_KIT_LEF) $(ABSTRACT_VIEWS)))
$(eval $(call flow_finish,chest2a,$(FLOW_CHEST2A),$(CHEST2A_LEFS),$(CHEST2A_SLOW_LIBS),$(CHEST2A_FAST_LIBS),$(CHEST2A_SRAM_CELL)))

floorplan-chest2a: $(call flow_results,chest2a)/1_2_yosys.v
	@$(call flow_restart,chest2a,$(FLOW_CHEST2A))
	$(call flow_make,chest2a) floorplan
	$(call flow_def,chest2a,2_floorplan)
	$(call flow_picture,chest2a,2_floorplan,$(CHEST2A_LEFS))

place-chest2a: $(call flow_results,chest2a)/1_2_yosys.v
	@$(call flow_restart,chest2a,$(FLOW_CHEST2A))
	$(call flow_make,chest2a) place
	$(call flow_def,chest2a,2_floorplan)
	$(call flow_def,chest2a,3_3_place_gp)
	$(call flow_def,chest2a,3_place)
	$(call flow_timing,chest2a,$(CHEST2A_SLOW_LIBS),3_place)
	@grep -A3 '^slow corner' build/chest2a/reports/timing_3_place.rpt
	$(call flow_picture,chest2a,2_floorplan,$(CHEST2A_LEFS))
	$(call flow_picture,chest2a,3_place,$(CHEST2A_LEFS))
	$(call flow_check,chest2a,build/chest2a/3_place.def,$(CHEST2A_LEFS),flow/chest2a/config.mk)

$(call flow_results,chest2a)/3_place.odb: $(call flow_results,chest2a)/1_2_yosys.v
	$(MAKE) --no-print-directory place-chest2a

check-chest2a:
	$(call flow_check,chest2a,build/chest2a/3_place.def,$(CHEST2A_LEFS),flow/chest2a/config.mk)

# one global route of the placed top, for the corridor's congestion
route-chest2a: $(call flow_results,chest2a)/3_place.odb
	mkdir -p build/chest2a/route build/chest2a/pictures
	rm -f build/chest2a/route/congestion.rpt
	ROUTE_LIBS="$(CHEST2A_SLOW_LIBS)" ROUTE_DB=$< \
	  ROUTE_SDC=$(call flow_results,chest2a)/3_place.sdc ROUTE_OUT=build/chest2a/route PLATFORM_DIR=$(PLATFORM_DIR) \
	  FASTROUTE_TCL=flow/layers.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  ROUTING_ADJUSTMENTS="$$(sed -n 's/^export ROUTING_ADJUSTMENTS = //p' flow/chest2a/config.mk)" \
	  CORRIDOR_ADJUSTMENTS="$$(sed -n 's/^export CORRIDOR_ADJUSTMENTS = //p' flow/chest2a/config.mk)" \
	  CORRIDOR="$$(sed -n 's/^export CORRIDOR = //p' flow/chest2a/config.mk)" \
	  MACRO_HALO="$$(sed -n 's/^export MACRO_HALO = //p' flow/chest2a/config.mk)" SRAM_CELL=$(CHEST2A_SRAM_CELL) \
	  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/global_route.tcl > build/chest2a/route/route.log
	@sed -n '/Final congestion report/,/^Total/p' build/chest2a/route/route.log | tee build/chest2a/route/overflow.rpt
	$(PYTHON_EXE) scripts/floorplan/corridor_usage.py build/chest2a/route/route.guide build/chest2a/3_place.def area_est \
	  $(chest2a_bank_east) $$(sed -n 's/^export CORRIDOR = //p' flow/chest2a/config.mk) $(USAGE_LIMIT) 2 \
	  > build/chest2a/route/corridor_usage.rpt; status=$$?; cat build/chest2a/route/corridor_usage.rpt; \
	  $(PYTHON_EXE) flow/congestion_picture.py build/chest2a/route/route.guide build/chest2a/route/congestion.rpt \
	  build/chest2a/3_place.def build/chest2a/pictures/congestion.png $(PNR_LEFS) $(CHEST2A_LEFS); exit $$status

# corridor and strip use at the row boundary from the flow's global route
chest2a_bank_east = $$(awk -v halo="$$(sed -n 's/^export MACRO_HALO = \([0-9.]*\).*/\1/p' flow/chest2a/config.mk)" \
  'BEGIN { print 4.8 + 626.7 + halo }')
usage-chest2a:
	@mkdir -p build/chest2a/reports build/chest2a/pictures
	@$(PYTHON_EXE) scripts/floorplan/corridor_usage.py $(call flow_results,chest2a)/route.guide build/chest2a/5_1_grt.def area_est \
	  $(chest2a_bank_east) $$(sed -n 's/^export CORRIDOR = //p' flow/chest2a/config.mk) $(USAGE_LIMIT) 2 \
	  > build/chest2a/reports/corridor_usage.rpt; status=$$?; cat build/chest2a/reports/corridor_usage.rpt; exit $$status
	@sed -n '/Final congestion report/,/^Total/p' build/chest2a/logs/ihp-sg13g2/chest2a/base/5_1_grt.log | tee build/chest2a/reports/overflow.rpt
	$(PYTHON_EXE) flow/congestion_picture.py $(call flow_results,chest2a)/route.guide \
	  build/chest2a/reports/ihp-sg13g2/chest2a/base/congestion.rpt build/chest2a/5_1_grt.def \
	  build/chest2a/pictures/congestion_5_1_grt.png $(PNR_LEFS) $(CHEST2A_LEFS)

# the core reset's tree and its recovery and removal slack on the routed top
reset_report_chest2a = REPORT_CORNER=$(1) REPORT_LIBS="$(2)" REPORT_DB=$(call flow_results,chest2a)/6_final.odb \
  REPORT_SPEF=$(call flow_results,chest2a)/6_final.spef REPORT_SDC=constraints/chest2a.sdc PROJECT_ROOT=$(CURDIR) \
  REPORT_RESET_SYNC='$(RESET_SYNC)' REPORT_PARTITION=area_est \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/reset_report.tcl > build/chest2a/reports/reset_tree_$(1).rpt 2>&1 \
  || { tail -n 5 build/chest2a/reports/reset_tree_$(1).rpt; exit 1; }
reset-chest2a:
	@mkdir -p build/chest2a/reports
	@$(call reset_report_chest2a,slow,$(CHEST2A_SLOW_LIBS))
	@$(call reset_report_chest2a,fast,$(CHEST2A_FAST_LIBS))
	@sed -n '/^core reset/,/^partition reset/p' build/chest2a/reports/reset_tree_slow.rpt
	@for corner in slow fast; do echo "$$corner corner"; \
	  grep -m 2 -A 6 'group asynchronous' build/chest2a/reports/reset_tree_$$corner.rpt | grep 'RESET_B\|rst_n' | head -n 1; \
	  grep -A 6 'min_delay/hold group asynchronous' build/chest2a/reports/reset_tree_$$corner.rpt | grep 'RESET_B\|rst_n' | head -n 1; done

# routed timing of the scan shift mode, one corner a session
shift_timing_chest2a = REPORT_CORNER=$(1) REPORT_LIBS="$(2)" REPORT_DB=$(call flow_results,chest2a)/6_final.odb \
  REPORT_SPEF=$(call flow_results,chest2a)/6_final.spef REPORT_SDC=constraints/chest2a_shift.sdc PROJECT_ROOT=$(CURDIR) \
  CTS_EARLY_PINS=$(CHEST2A_SRAM_CELL)/A_CLK \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/report_final.tcl > build/chest2a/reports/timing_6_final_shift_$(1).rpt
.PHONY: shift-chest2a
shift-chest2a: private override GRADE := 104
shift-chest2a:
	@mkdir -p build/chest2a/reports
	@$(call shift_timing_chest2a,slow,$(CHEST2A_SLOW_LIBS))
	@$(call shift_timing_chest2a,fast,$(CHEST2A_FAST_LIBS))
	@for corner in slow fast; do sed -n '/corner$$/,/^worst slack min/p' build/chest2a/reports/timing_6_final_shift_$$corner.rpt; done

# the two-area top's floorplan check must fail with its corridor moved over the strip
.PHONY: check-floorplan-bad-chest2a
check-floorplan-bad-chest2a:
	@$(call checks_must_fail,build/chest2a/logs/floorplan_check_bad.log,corridor_rows  FAIL,\
	  $(call flow_check,chest2a,build/chest2a/3_place.def,$(CHEST2A_LEFS),tests/cases/floorplan/chest2a_bad.mk))
