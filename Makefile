SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3

# the flow closes at the 120 MHz grade; sign-off sets each configuration's own
export GRADE ?= 120

.PHONY: all kit model test early-area_est early-chest cell-list signoff handoff
all: place-area_est place-chest route-chest

# restricted cell views
KIT_VIEWS := build/kit/sg13g2_stdcell.lef build/kit/sg13g2_stdcell_slow_1p08V_125C.lib \
  build/kit/sg13g2_stdcell_typ_1p20V_25C.lib build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib
build/kit/restrict.stamp: FORCE
	@scripts/content_stamp.sh $@ scripts/cells/restrict_kit.tcl
$(KIT_VIEWS) &: build/kit/restrict.stamp
	tclsh scripts/cells/restrict_kit.tcl build/kit
kit: $(KIT_VIEWS)

include tools/synth.mk
include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tools/handoff.mk
include tools/changes.mk

# synthesis reads the restricted views
$(SYNTH_STAMPS)/$(SYNTH_AREA_EST_NAME).stamp $(SYNTH_STAMPS)/chest.stamp $(SYNTH_STAMPS)/chest2a.stamp: $(KIT_VIEWS)

model:
	model/murphi/run.sh


# sign-off of the RTL and bench, with mutants, at both levels
SIGNOFF_CORES ?= 8
function-%: kit
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/$*.function

# surviving mutants proved invisible at their unit's outputs, and a visible
# change that the proof must find; run outside the test target
PROVE_SECONDS ?= 300
.PHONY: prove-mutants
prove-mutants:
	@status=0; \
	scripts/formal/prove_mutant.sh area_pilot tests/cases/mutants/good_wait_inverted.patch equivalent $(PROVE_SECONDS) || status=1; \
	scripts/formal/prove_mutant.sh area_pilot tests/cases/mutants/commit_late.patch different $(PROVE_SECONDS) || status=1; \
	exit $$status

# release 2.2's power changes proved equal to release 2.1's RTL, each at its
# boundary, with the SRAMs by the kit's behaviour; each bad case must differ
RELEASE_2_1 := c9432bd
CHANGE_SECONDS ?= 1800
POWER_PROOFS := tests/cases/power_proofs
prove_change = scripts/formal/prove_change.py --release $(RELEASE_2_1) --release-patch $(POWER_PROOFS)/release_2_1.patch \
  --seconds $(CHANGE_SECONDS) \
  --top $(1)_boundary --gold-boundary $(POWER_PROOFS)/$(1)_2_1.sv --gate-boundary $(POWER_PROOFS)/$(1)_2_2.sv
GRID_READ_RULE := --expose read_request --constrain 'write_request=~(|gold_read_request)'
.PHONY: prove-changes prove-registers prove-grid-read prove-equalizer prove-changes-bad release-2-1-patch
# written from the history: release 2.1's RTL as a patch on this tree's
release-2-1-patch:
	{ echo "Release 2.1's RTL ($(RELEASE_2_1)) as a patch on this tree's, written by make release-2-1-patch."; \
	  git diff -R $(RELEASE_2_1) -- rtl; } > $(POWER_PROOFS)/release_2_1.patch
prove-registers:
	$(call prove_change,registers) --name registers --expect equivalent
prove-grid-read:
	$(call prove_change,grid_read) $(GRID_READ_RULE) --name grid_read --expect equivalent
prove-equalizer:
	$(call prove_change,equalizer) --name equalizer --expect equivalent
prove-changes-bad:
	@status=0; \
	$(call prove_change,registers) --name registers_bad --patch $(POWER_PROOFS)/no_read_last.patch --expect different || status=1; \
	$(call prove_change,grid_read) $(GRID_READ_RULE) --name grid_read_bad --patch $(POWER_PROOFS)/no_first_tone.patch --expect different || status=1; \
	$(call prove_change,equalizer) --name equalizer_bad --patch $(POWER_PROOFS)/output_window_short.patch --expect different || status=1; \
	exit $$status
prove-changes:
	@status=0; for target in prove-registers prove-grid-read prove-equalizer prove-changes-bad; do \
	  start=$$(date +%s); $(MAKE) --no-print-directory $$target || status=1; \
	  echo "$$target: $$(( $$(date +%s) - start )) s"; done; exit $$status

# constraints against the limits of both grades before routing
.PHONY: early-area_est_120 early-chest_120
early-area_est early-area_est_120: early-%:
	signoff run signoff/$*.toml --early build/area_est/3_place.def --out build/signoff/$*.early
early-chest early-chest_120: early-%: synth-chest abstract-area_est
	signoff run signoff/$*.toml --early build/chest/synth/synth.v --out build/signoff/$*.early
.PHONY: early-chest2a
early-chest2a: synth-chest2a abstract-area_est
	signoff run signoff/chest2a.toml --early build/chest2a/synth/synth.v --out build/signoff/chest2a.early

# the test that continuous integration runs
test: kit
	$(MAKE) --no-print-directory function-area_est
	$(MAKE) --no-print-directory function-chest
	$(MAKE) --no-print-directory function-chest2a
	$(MAKE) --no-print-directory cases-bad
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory bench-chest2a
	$(MAKE) --no-print-directory synth-chest2a
	$(MAKE) --no-print-directory bench-chest2a-netlist
	$(MAKE) --no-print-directory synth-chest check-reset_crossing check-reset_crossing-bad
	$(MAKE) --no-print-directory bench-trail
	$(MAKE) --no-print-directory bench-trail-bad
	$(MAKE) --no-print-directory check-reset_x-chest2a RESET_X_CHEST2A_NETLIST="$(CHEST2A_NETLIST) $(CHEST2A_PARTITION)"
	$(MAKE) --no-print-directory check-reset_x-chest2a-bad
	$(MAKE) --no-print-directory bench-watch
	$(MAKE) --no-print-directory bench-watch-bad
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equivalence-area_est EQUIVALENCE_AREA_EST_NETLIST=build/area_est/3_place.v
	$(MAKE) --no-print-directory early-area_est early-area_est_120
	$(MAKE) --no-print-directory early-chest early-chest_120
	$(MAKE) --no-print-directory early-chest2a
	$(MAKE) --no-print-directory check-cases
	$(MAKE) --no-print-directory cell-list
	$(MAKE) --no-print-directory prove-changes
	$(MAKE) --no-print-directory equivalence-changes

# the partition's cell area by unit and kind, and what each stage of the
# layout adds, from the synthesized and stage netlists of the build
AREA_BUILD ?= build/area_est
AREA_STAGES := floorplan=2_floorplan placement=3_place clock_tree=4_cts global_route=5_1_grt routing=6_final
.PHONY: area-report
area-report: kit
	@mkdir -p $(AREA_BUILD)/reports
	$(PYTHON_EXE) scripts/area/report.py --liberty build/kit/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	  --synth $(AREA_BUILD)/synth/synth.v --units \
	  $(foreach stage,$(AREA_STAGES),--stage $(firstword $(subst =, ,$(stage)))=$(AREA_BUILD)/$(lastword $(subst =, ,$(stage))).v) \
	  > $(AREA_BUILD)/reports/area.txt
	@cat $(AREA_BUILD)/reports/area.txt

# cell-list reports of every netlist the flow writes, at both levels
CELL_LIST_NETLISTS = $(wildcard build/area_est/synth/synth.v build/area_est/[0-9]_*.v build/area_est/final/area_est.v \
  build/chest/synth/synth.v build/chest/[0-9]_*.v build/chest/final/chest.v)
cell-list: kit
	@test -n "$(CELL_LIST_NETLISTS)" || { echo "cell-list: no netlist to check"; exit 1; }
	@status=0; for netlist in $(CELL_LIST_NETLISTS); do \
	  tclsh scripts/cells/cell_list.tcl -report $${netlist%.v}.cell_list.rpt $$netlist || status=1; \
	done; \
	for level in area_est chest; do \
	  test ! -f build/$$level/final/$$level.v || cp build/$$level/final/$$level.cell_list.rpt build/$$level/final/cell_list.rpt; \
	done; exit $$status

# cell-list reports of every netlist the flow writes of chest2a, whose
# symbol buffer is in the 2048x64 bank; the final netlist must be there
CELL_LIST_CHEST2A_MACRO := RM_IHPSG13_1P_2048x64_c2_bm_bist
CELL_LIST_CHEST2A_NETLISTS = $(wildcard build/chest2a/synth/synth.v build/chest2a/[0-9]_*.v build/chest2a/final/chest2a.v)
cell_list_chest2a = tclsh scripts/cells/cell_list.tcl -macro $(CELL_LIST_CHEST2A_MACRO) -report $(1) $(2)
.PHONY: cell-list-chest2a cell-list-chest2a-bad
cell-list-chest2a: kit
	@test -f build/chest2a/final/chest2a.v || { echo "cell-list-chest2a: no final netlist of chest2a"; exit 1; }
	@status=0; for netlist in $(CELL_LIST_CHEST2A_NETLISTS); do \
	  $(call cell_list_chest2a,$${netlist%.v}.cell_list.rpt,$$netlist) || status=1; \
	done; \
	cp build/chest2a/final/chest2a.cell_list.rpt build/chest2a/final/cell_list.rpt; exit $$status

# the final netlist with one cell that the list removes must fail
cell-list-chest2a-bad: kit
	@mkdir -p build/chest2a/cell_list_bad
	@sed -f tests/cases/offlist/chest2a_offlist.sed build/chest2a/final/chest2a.v > build/chest2a/cell_list_bad/chest2a.v
	@$(call checks_must_fail,build/chest2a/cell_list_bad/check.log,FAIL.* 1 off-list,\
	  $(call cell_list_chest2a,build/chest2a/cell_list_bad/chest2a.cell_list.rpt,build/chest2a/cell_list_bad/chest2a.v))

# every level from the RTL to GDS, the sign-off run of each layout of the
# four-area product at both speed grades and of the derivative chest2a at
# 104 MHz, then the project's own checks on the final layouts, and the
# hand-off views of both tops with their read-back; a failure is reported at
# the end and the next step still runs. SIGNOFF_FLAGS passes --record or
# --release to every sign-off run.
# Sign-off runs go side by side, each with its own log, which is printed
# when all have ended.
SIGNOFF_GRADE_CORES ?= 6
# $(1) configurations, $(2) cores of each run
signoff_grades = pids=""; for config in $(1); do \
	  signoff run signoff/$$config.toml -j $(or $(2),$(SIGNOFF_GRADE_CORES)) $(SIGNOFF_FLAGS) > build/signoff/$$config.log 2>&1 & \
	  pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1); do cat build/signoff/$$config.log; done

# $(1) targets, each made by a make of its own without parallel jobs, since
# the stock flow's rules are not safe under them
make_side_by_side = pids=""; for target in $(1); do \
	  $(MAKE) --no-print-directory $$target > build/signoff/$$target.log 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for target in $(1); do cat build/signoff/$$target.log; done

# The two tops are laid out side by side, and their three sign-off runs go
# side by side on five cores each.
signoff: kit
	@mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory final-area_est || status=1; \
	$(call signoff_grades,area_est area_est_120); \
	$(MAKE) --no-print-directory abstract-area_est || status=1; \
	$(call make_side_by_side,final-chest final-chest2a); \
	$(MAKE) -k --no-print-directory usage-chest reset-chest sram-lead-cts \
	  usage-chest2a check-usage-chest2a-bad check-reset_tree-chest2a check-reset_tree-chest2a-bad sram-lead-cts-chest2a || status=1; \
	$(call signoff_grades,chest chest_120 chest2a,5); \
	$(MAKE) -k --no-print-directory cell-list checks spares check-flat_timing check-flat_timing-bad check-port_clocks check-area_est check-chest \
	  check-floorplan-bad-chest sram-lead sram-lead-bad check-reset_crossing-bad || status=1; \
	$(MAKE) --no-print-directory check-reset_crossing RESET_CROSSING_NETLIST_chest=build/chest/final/chest.v \
	  RESET_CROSSING_NETLIST_chest2a=build/chest2a/final/chest2a.v || status=1; \
	$(MAKE) --no-print-directory check-flat_timing GRADE=104 CHECKS_DIR=build/checks/grade_104 || status=1; \
	$(MAKE) --no-print-directory check-reset_x \
	  RESET_X_NETLIST="build/chest/final/chest.v build/area_est/final/area_est.v" || status=1; \
	$(MAKE) -k --no-print-directory cell-list-chest2a cell-list-chest2a-bad checks-chest2a checks-chest2a-bad || status=1; \
	$(MAKE) --no-print-directory check-reset_x-chest2a \
	  RESET_X_CHEST2A_NETLIST="build/chest2a/final/chest2a.v build/area_est/final/area_est.v" || status=1; \
	$(MAKE) --no-print-directory check-reset_x-chest2a-bad || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) -k --no-print-directory check-handoff check-handoff-bad check-pins-bad \
	  check-handoff-chest2a check-handoff-chest2a-bad || status=1; \
	$(MAKE) --no-print-directory compare-pins PINS_PREVIOUS=$(PINS_1_3) || status=1; \
	exit $$status

# release 1.3's pins and outlines, to which each later release is compared
PINS_1_3 := runs/views_1_3

# Hand-off views for chip integration, from the final layouts, the partition's
# abstract and the last sign-off runs (their parasitics), with the cell-list
# report of every netlist that the flow writes and a manifest of sources and
# checksums. Fails when any view is missing. Each source can be given, so
# that the views can be made from a copy of the layouts.
HANDOFF_TOP_GDS ?= build/chest/final/chest.gds
HANDOFF_PARTITION_GDS ?= build/area_est/final/area_est.gds
HANDOFF_PARTITION_NETLIST ?= build/area_est/final/area_est.v
HANDOFF_PARTITION_DEF ?= build/area_est/final/area_est.def
HANDOFF_TOP_PARASITICS ?= build/signoff/chest/parasitics
HANDOFF_PARTITION_PARASITICS ?= build/signoff/area_est/parasitics
HANDOFF_PIN_ORDER ?= doc/east_pin_order.txt
# The stages whose netlists final-LEVEL writes (tools/flow.mk), hold repair
# at 4_cts and 5_1_grt and the repair on the extracted routes in 5_route
# included; 3_3_place_gp is written only by the placement targets.
HANDOFF_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_route
HANDOFF_NETLISTS_area_est ?= build/area_est/synth/synth.v $(HANDOFF_STAGES:%=build/area_est/%.v) $(HANDOFF_PARTITION_NETLIST)
HANDOFF_NETLISTS_chest ?= build/chest/synth/synth.v $(HANDOFF_STAGES:%=build/chest/%.v) $(HANDOFF_TOP_NETLIST)
HANDOFF_CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# $(1) path under $(HANDOFF), $(2) source
handoff_copy = cp $(2) $(HANDOFF)/$(1) && echo "$(1) $(2)" >> $(HANDOFF)/logs/sources.txt

# $(1) level, $(2) netlist; the final netlist's report keeps the name cell_list.rpt
handoff_cell_list = report=$(HANDOFF)/$(1)/$(if $(filter $(2),$(HANDOFF_TOP_NETLIST) $(HANDOFF_PARTITION_NETLIST)),cell_list.rpt,cell_list_$(notdir $(basename $(2))).rpt); \
  tclsh scripts/cells/cell_list.tcl -report $$report $(2) && echo "$${report\#$(HANDOFF)/} $(2)" >> $(HANDOFF)/logs/sources.txt

handoff: kit
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/chest $(HANDOFF)/area_est $(HANDOFF)/logs
	$(call handoff_copy,chest/chest.gds,$(HANDOFF_TOP_GDS))
	$(call handoff_copy,chest/chest.def,$(HANDOFF_TOP_DEF))
	$(call handoff_copy,chest/chest.v,$(HANDOFF_TOP_NETLIST))
	$(call handoff_copy,area_est/area_est.gds,$(HANDOFF_PARTITION_GDS))
	$(call handoff_copy,area_est/area_est.v,$(HANDOFF_PARTITION_NETLIST))
	$(MAKE) --no-print-directory spares SPARES_DEF_AREA_EST=$(HANDOFF_PARTITION_DEF) SPARES_DEF_CHEST=$(HANDOFF_TOP_DEF)
	$(call handoff_copy,area_est/spares.rpt,build/area_est/reports/spares.rpt)
	$(call handoff_copy,chest/spares.rpt,build/chest/reports/spares.rpt)
	$(MAKE) --no-print-directory handoff-sdc
	$(foreach view,area_est.lef area_est_slow.lib area_est_typ.lib area_est_fast.lib,\
	  $(call handoff_copy,area_est/$(view),$(HANDOFF_ABSTRACT)/$(view)) &&) true
	$(foreach corner,$(HANDOFF_CORNER_NAMES),\
	  $(call handoff_copy,chest/$(corner).spef,$(HANDOFF_TOP_PARASITICS)/$(corner).spef) &&) true
	$(foreach corner,$(HANDOFF_CORNER_NAMES),\
	  $(call handoff_copy,area_est/$(corner).spef,$(HANDOFF_PARTITION_PARASITICS)/$(corner).spef) &&) true
	@status=0; \
	$(foreach netlist,$(HANDOFF_NETLISTS_area_est),{ $(call handoff_cell_list,area_est,$(netlist)); } || status=1; ) \
	$(foreach netlist,$(HANDOFF_NETLISTS_chest),{ $(call handoff_cell_list,chest,$(netlist)); } || status=1; ) \
	exit $$status
	tclsh scripts/handoff/east_pin_order.tcl $(HANDOFF_TOP_DEF) $(HANDOFF)/chest/east_pin_order.txt
	echo "chest/east_pin_order.txt $(HANDOFF_TOP_DEF)" >> $(HANDOFF)/logs/sources.txt
	cp $(HANDOFF)/chest/east_pin_order.txt $(HANDOFF_PIN_ORDER)
	$(MAKE) --no-print-directory handoff-top-views
	status=0; $(MAKE) --no-print-directory handoff-chest2a || status=1; \
	tclsh scripts/handoff/manifest.tcl $(HANDOFF) $(HANDOFF)/logs/sources.txt \
	  "$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ' dirty')" || status=1; \
	exit $$status

# chest2a's views beside chest's, from its final layout and its sign-off
# run at 104 MHz
HANDOFF_CHEST2A_GDS ?= build/chest2a/final/chest2a.gds
HANDOFF_CHEST2A_DEF ?= build/chest2a/final/chest2a.def
HANDOFF_CHEST2A_NETLIST ?= build/chest2a/final/chest2a.v
HANDOFF_CHEST2A_PARASITICS ?= build/signoff/chest2a/parasitics
HANDOFF_CHEST2A_PIN_ORDER ?= doc/east_pin_order_chest2a.txt
HANDOFF_NETLISTS_chest2a ?= build/chest2a/synth/synth.v $(HANDOFF_STAGES:%=build/chest2a/%.v) $(HANDOFF_CHEST2A_NETLIST)

# $(1) netlist; the final netlist's report keeps the name cell_list.rpt
handoff_cell_list_chest2a = report=$(HANDOFF)/chest2a/$(if $(filter $(1),$(HANDOFF_CHEST2A_NETLIST)),cell_list.rpt,cell_list_$(notdir $(basename $(1))).rpt); \
  $(call cell_list_chest2a,$$report,$(1)) && echo "$${report\#$(HANDOFF)/} $(1)" >> $(HANDOFF)/logs/sources.txt

.PHONY: handoff-chest2a
handoff-chest2a: kit
	mkdir -p $(HANDOFF)/chest2a $(HANDOFF)/logs
	$(call handoff_copy,chest2a/chest2a.gds,$(HANDOFF_CHEST2A_GDS))
	$(call handoff_copy,chest2a/chest2a.def,$(HANDOFF_CHEST2A_DEF))
	$(call handoff_copy,chest2a/chest2a.v,$(HANDOFF_CHEST2A_NETLIST))
	$(call checks_spares,$(HANDOFF_CHEST2A_DEF)) > $(HANDOFF)/chest2a/spares.rpt
	echo "chest2a/spares.rpt $(HANDOFF_CHEST2A_DEF)" >> $(HANDOFF)/logs/sources.txt
	$(foreach corner,$(HANDOFF_CORNER_NAMES),\
	  $(call handoff_copy,chest2a/$(corner).spef,$(HANDOFF_CHEST2A_PARASITICS)/$(corner).spef) &&) true
	@status=0; \
	$(foreach netlist,$(HANDOFF_NETLISTS_chest2a),{ $(call handoff_cell_list_chest2a,$(netlist)); } || status=1; ) \
	exit $$status
	tclsh scripts/handoff/east_pin_order.tcl $(HANDOFF_CHEST2A_DEF) $(HANDOFF)/chest2a/east_pin_order.txt
	echo "chest2a/east_pin_order.txt $(HANDOFF_CHEST2A_DEF)" >> $(HANDOFF)/logs/sources.txt
	cp $(HANDOFF)/chest2a/east_pin_order.txt $(HANDOFF_CHEST2A_PIN_ORDER)
	$(MAKE) --no-print-directory handoff-chest2a-views

# workload power of one sign-off configuration by group and by unit, with the
# SRAM accesses; a top configuration reads its partition's run beside it
POWER_CONFIG ?= area_est
POWER_LEVEL = $(patsubst %_120,%,$(POWER_CONFIG))
POWER_SIGNOFF ?= build/signoff/$(POWER_CONFIG)
POWER_NETLIST ?= build/$(POWER_LEVEL)/final/$(POWER_LEVEL).v
# chest2a's partition is signed off at 104 MHz alone, in area_est's run
POWER_PARTITION_RUN = $(if $(filter chest2a,$(POWER_LEVEL)),area_est,$(subst chest,area_est,$(POWER_CONFIG)))
POWER_PARTITION_REPORT ?= $(if $(filter chest chest2a,$(POWER_LEVEL)),$(dir $(patsubst %/,%,$(POWER_SIGNOFF)))$(POWER_PARTITION_RUN)/report.json)
POWER_DIR ?= build/power
power_report = $(PYTHON_EXE) scripts/power/report.py --signoff $(1) --netlist $(POWER_NETLIST) \
  --liberty build/kit/sg13g2_stdcell_typ_1p20V_25C.lib $(if $(POWER_PARTITION_REPORT),--partition-report $(POWER_PARTITION_REPORT))

.PHONY: power-report power-report-bad
power-report: kit
	@mkdir -p $(POWER_DIR)
	$(call power_report,$(POWER_SIGNOFF)) > $(POWER_DIR)/$(POWER_CONFIG).txt
	@cat $(POWER_DIR)/$(POWER_CONFIG).txt

# the same run with its instances.tsv cut short must fail
POWER_BAD_CUT = tests/cases/power_report/$(if $(filter chest2a,$(POWER_LEVEL)),truncated_chest2a.sed,truncated.sed)
power-report-bad: kit
	@rm -rf $(POWER_DIR)/bad && mkdir -p $(POWER_DIR)/bad/power $(POWER_DIR)/bad/activity
	@ln -s $(abspath $(POWER_SIGNOFF))/report.json $(POWER_DIR)/bad/report.json
	@ln -s $(abspath $(POWER_SIGNOFF))/activity/activity.tcl $(POWER_DIR)/bad/activity/activity.tcl
	@for file in $(abspath $(POWER_SIGNOFF))/power/power.tcl $(abspath $(POWER_SIGNOFF))/power/macro*.lib; do \
	  ln -s $$file $(POWER_DIR)/bad/power/; done
	@sed -f $(POWER_BAD_CUT) $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DIR)/bad/power/instances.tsv
	@$(call checks_must_fail,$(POWER_DIR)/bad.log,instances.tsv and .* differ: [0-9]* instances missing,\
	  $(call power_report,$(POWER_DIR)/bad))

# chest's synthesized netlist against release 2.2's, cell for cell with
# instance and net names; release 2.2's is built from its release commit by
# its own scripts, in a folder of its own. Release 3.1 changes the bridge, so
# this holds at release 3.0 (2c9ad2d) and is no longer in test or signoff;
# release 2.2's netlist still serves check-reset_crossing-bad.
RELEASE_2_2 := 889936a
RELEASE_2_2_DIR := build/release_2_2
NETLIST_COMPARE_DIR := build/checks/compare_netlist
.PHONY: compare-netlist-chest compare-netlist-chest-bad
$(RELEASE_2_2_DIR)/stamp:
	rm -rf $(RELEASE_2_2_DIR) && mkdir -p $(RELEASE_2_2_DIR)/source
	git archive $(RELEASE_2_2) | tar -x -C $(RELEASE_2_2_DIR)/source
	$(MAKE) --no-print-directory -C $(RELEASE_2_2_DIR)/source synth-chest > $(RELEASE_2_2_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(RELEASE_2_2_DIR)/synth.log; exit 1; }
	git rev-parse $(RELEASE_2_2) > $@

compare-netlist-chest: $(RELEASE_2_2_DIR)/stamp synth-chest
	@mkdir -p $(NETLIST_COMPARE_DIR)
	$(PYTHON_EXE) scripts/checks/compare_netlists.py $(RELEASE_2_2_DIR)/source/build/chest/synth/synth.v \
	  build/chest/synth/synth.v | tee $(NETLIST_COMPARE_DIR)/chest.rpt

# a renamed bank and one moved reset pin must each fail
compare-netlist-chest-bad: $(RELEASE_2_2_DIR)/stamp
	@mkdir -p $(NETLIST_COMPARE_DIR)
	@for case in renamed_bank moved_pin; do \
	  sed -f tests/cases/compare_netlist/$$case.sed $(RELEASE_2_2_DIR)/source/build/chest/synth/synth.v \
	    > $(NETLIST_COMPARE_DIR)/$$case.v || exit 1; \
	  $(call checks_must_fail,$(NETLIST_COMPARE_DIR)/$$case.log,compare_netlists: FAILED,\
	    $(PYTHON_EXE) scripts/checks/compare_netlists.py $(RELEASE_2_2_DIR)/source/build/chest/synth/synth.v \
	    $(NETLIST_COMPARE_DIR)/$$case.v); \
	done
