# release 1.3: metal-only change of the routed top on release 1.2's spare cells

ECO_BUILD := build/chest_eco
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_FINAL := $(ECO_BUILD)/final
ECO_RESULTS := $(ECO_BUILD)/results/ihp-sg13g2/chest/eco
ECO_BASE := $(call flow_results,chest)
ECO_THREADS := 8

# synthesis of the patched sources, with release 1.2's settings
ECO_SYNTH_SOURCES = $(call synth_sources,$(ECO_SOURCE)/rtl/common) $(call synth_sources,$(ECO_SOURCE)/rtl/chest) \
  $(ECO_SOURCE)/rtl/area_est/area_est.sv

$(SYNTH_STAMPS)/chest_eco.stamp: FORCE $(KIT_VIEWS)
	@$(call synth_settings,"threads $(SYNTH_THREADS)" "sources $(ECO_SYNTH_SOURCES)",chest_eco,gatesyn)
	@scripts/content_stamp.sh $@ $(SYNTH_STAMPS)/chest_eco.settings \
	  tools/synth.tcl tools/synth.mk scripts/cell_count.tcl constraints/chest.sdc \
	  $(ECO_SYNTH_SOURCES) $(SYNTH_LIBERTY) $(SYNTH_LEF)

$(ECO_SYNTH)/synth.v: $(SYNTH_STAMPS)/chest_eco.stamp
	@$(call synth_run,chest,$(ECO_SYNTH),,area_est,$(ECO_SYNTH_SOURCES),constraints/chest.sdc)

# the change on release 1.2's routed database: the edit, the route of the
# touched nets and the splice, then the stock flow's final report and GDS
# merge as the stage 6_1_fill of the flow variant eco
eco_setting = $(shell sed -n 's/^export $(1) *?*= *//p' flow/common.mk flow/chest/config.mk | tail -n 1)
ECO_LEFS := $(PNR_LEFS) $(ABSTRACT_DIR)/area_est.lef
ECO_LAYERS := Metal2-Metal5
ECO_ROUNDS := 4
ECO_LAYOUT_INPUTS = tools/eco.mk flow/eco/release_1_3.tcl flow/eco/metal.tcl flow/eco/route.tcl flow/eco/splice.tcl \
  flow/layers.tcl flow/common.mk flow/chest/config.mk $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc \
  $(ECO_BASE)/scan_chains.txt $(ECO_LEFS)
eco_router = $(LAYPNR) -exit -no_init -threads $(ECO_THREADS)
eco_flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/chest/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD) FLOW_VARIANT=eco \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS)

$(ECO_STAMPS)/layout.stamp: FORCE $(ECO_BASE)/6_final.odb
	@mkdir -p $(@D) && { $(LAYPNR) -version; echo "$(ECO_LAYERS) $(ECO_ROUNDS) $(ECO_THREADS)"; } > $(ECO_STAMPS)/layout.settings
	@scripts/content_stamp.sh $@ $(ECO_STAMPS)/layout.settings $(ECO_LAYOUT_INPUTS)

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/layout.stamp
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/objects $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	start=$$(date +%s) && \
	ECO_PATCH=flow/eco/release_1_3.tcl ECO_DB=$(ECO_BASE)/6_final.odb ECO_OUT_DB=$(ECO_RESULTS)/eco_edit.odb \
	  ECO_CHAINS_IN=$(ECO_BASE)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	  ECO_REPORTS=$(ECO_BUILD)/reports SCAN_ENABLE="$(call eco_setting,SCAN_ENABLE)" \
	  $(eco_router) flow/eco/metal.tcl > $(ECO_BUILD)/logs/edit.log 2>&1 || \
	  { tail -n 20 $(ECO_BUILD)/logs/edit.log; echo "eco edit failed, see $(ECO_BUILD)/logs/edit.log"; exit 1; }; \
	ECO_DB=$(ECO_RESULTS)/eco_edit.odb ECO_NETS=$(ECO_BUILD)/reports/eco_nets.txt ECO_LAYERS=$(ECO_LAYERS) \
	  ECO_ROUNDS=$(ECO_ROUNDS) ECO_THREADS=$(ECO_THREADS) ECO_REPORTS=$(ECO_BUILD)/reports \
	  ECO_ROUTED_DEF=$(ECO_RESULTS)/eco_routed.def ECO_RELEASED=$(ECO_BUILD)/reports/eco_released.txt \
	  FASTROUTE_TCL=flow/layers.tcl MIN_ROUTING_LAYER="$(call eco_setting,MIN_ROUTING_LAYER)" \
	  MAX_ROUTING_LAYER="$(call eco_setting,MAX_ROUTING_LAYER)" ROUTING_ADJUSTMENTS="$(call eco_setting,ROUTING_ADJUSTMENTS)" \
	  CORRIDOR_ADJUSTMENTS="$(call eco_setting,CORRIDOR_ADJUSTMENTS)" CORRIDOR="$(call eco_setting,CORRIDOR)" \
	  $(eco_router) flow/eco/route.tcl > $(ECO_BUILD)/logs/route.log 2>&1 || \
	  { tail -n 20 $(ECO_BUILD)/logs/route.log; echo "eco route failed, see $(ECO_BUILD)/logs/route.log"; exit 1; }; \
	ECO_LEFS="$(ECO_LEFS)" ECO_EDITED_DEF=$(ECO_RESULTS)/eco_edit.def ECO_ROUTED_DEF=$(ECO_RESULTS)/eco_routed.def \
	  ECO_SPLICED_DEF=$(ECO_RESULTS)/eco_spliced.def ECO_NETS=$(ECO_BUILD)/reports/eco_nets.txt \
	  ECO_RELEASED=$(ECO_BUILD)/reports/eco_released.txt ECO_REPORTS=$(ECO_BUILD)/reports \
	  ECO_OUT_DB=$(ECO_RESULTS)/6_1_fill.odb \
	  $(eco_router) flow/eco/splice.tcl > $(ECO_BUILD)/logs/splice.log 2>&1 || \
	  { tail -n 20 $(ECO_BUILD)/logs/splice.log; echo "eco splice failed, see $(ECO_BUILD)/logs/splice.log"; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO_BUILD)/reports/run_time.txt
	grep -h 'FLW-\|violations\|faults' $(ECO_BUILD)/logs/edit.log $(ECO_BUILD)/logs/route.log $(ECO_BUILD)/logs/splice.log
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	start=$$(date +%s) && $(eco_flow_make) do-6_report do-gds > $(ECO_BUILD)/logs/final.log 2>&1 || \
	  { tail -n 30 $(ECO_BUILD)/logs/final.log; echo "final report or GDS failed, see $(ECO_BUILD)/logs/final.log"; exit 1; }; \
	echo "final report and GDS $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/reports/run_time.txt

# final views, routed timing one corner a session, and the picture
# $(1) corner, $(2) libraries
eco_timing = REPORT_CORNER=$(1) REPORT_LIBS="$(2)" REPORT_DB=$(ECO_RESULTS)/6_final.odb \
  REPORT_SPEF=$(ECO_RESULTS)/6_final.spef REPORT_SDC=constraints/chest.sdc PROJECT_ROOT=$(CURDIR) \
  CTS_EARLY_PINS=$(PNR_SRAM_CELL)/A_CLK \
  $(eco_router) flow/report_final.tcl > $(ECO_BUILD)/reports/timing_6_final_$(1).rpt

$(ECO_FINAL)/chest.v: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_FINAL)
	DB=$(ECO_RESULTS)/6_final.odb DEF=$(ECO_FINAL)/chest.def VERILOG=$@.new \
	  $(eco_router) flow/write_def.tcl > $(ECO_BUILD)/logs/write_def.log
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/chest.gds
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_FINAL)/scan_chains.txt
	$(call eco_timing,slow,$(PNR_SLOW_LIBS) $(ABSTRACT_DIR)/area_est_slow.lib)
	$(call eco_timing,fast,$(PNR_FAST_LIBS) $(ABSTRACT_DIR)/area_est_fast.lib)
	@for corner in slow fast; do sed -n '/corner$$/,/^worst slack min/p' $(ECO_BUILD)/reports/timing_6_final_$$corner.rpt; done
	mv $@.new $@

# pictures of the strip and of the grid_south group, with the change's nets
# and the spare cells highlighted
ECO_PICTURE := $(ECO_BUILD)/pictures/eco_strip.png
eco_picture = QT_QPA_PLATFORM=offscreen LEFS="$(ECO_LEFS)" DEF=$(ECO_FINAL)/chest.def NETS=$(ECO_BUILD)/reports/eco_nets.txt \
  PICTURE=$(1) RESOLUTION=$(2) AREA="$(3)" \
  $(OPENROAD) -no_splash -gui -threads $(ECO_THREADS) -exit flow/eco/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1

$(ECO_PICTURE): $(ECO_FINAL)/chest.v flow/eco/picture.tcl
	mkdir -p $(@D)
	$(call eco_picture,$@,1.0,330 0 450 3303.72)
	$(call eco_picture,$(@D)/eco_grid_south.png,0.08,345 395 415 445)

.PHONY: eco-chest eco-layout-chest eco-synth-chest eco-cell-list-chest eco-check-scan_shift-chest \
  eco-equivalence-chest eco-record-chest
eco-layout-chest: $(ECO_FINAL)/chest.v $(ECO_PICTURE)

# the copy of the sources exists only after eco-source, so the later steps
# run in a make of their own
eco-synth-chest: eco-source
	@$(MAKE) --no-print-directory $(ECO_SYNTH)/synth.v

ECO_NETLISTS = $(ECO_SYNTH)/synth.v $(ECO_FINAL)/chest.v
eco-cell-list-chest: $(ECO_NETLISTS)
	@status=0; for netlist in $(ECO_NETLISTS); do \
	  tclsh scripts/cells/cell_list.tcl -report $${netlist%.v}.cell_list.rpt $$netlist || status=1; \
	done; cp $(ECO_FINAL)/chest.cell_list.rpt $(ECO_FINAL)/cell_list.rpt; exit $$status

# scan shift through every chain of the changed layout
eco-check-scan_shift-chest: $(ECO_FINAL)/chest.v
	@$(call checks_run,$(ECO_BUILD)/checks/scan_shift.log,SCAN_SHIFT PASS,\
	  $(call checks_scan,$(ECO_BUILD)/checks/scan_shift,$(ECO_FINAL)/chest.v,chest,$(ECO_FINAL)/scan_chains.txt,\
	  clk pclk,rst_n presetn scan_en test_mode,build/area_est/final/area_est.v))

# the changed netlist against the patched RTL
ECO_EQCHECK_WORK := $(SYNTH_WORK)/eqcheck/chest_eco
$(ECO_EQCHECK_WORK)/passed: $(ECO_FINAL)/chest.v $(ECO_SYNTH)/synth.v $(wildcard tools/eqcheck/chest_*.yaml)
	@$(call eqcheck_run,chest,$(ECO_EQCHECK_WORK),$(ECO_FINAL)/chest.v,,$(ECO_SYNTH_SOURCES),$(ECO_SYNTH)/stages,area_est)

eco-equivalence-chest: $(ECO_EQCHECK_WORK)/passed

# figures of the change for the record
ECO_RECORD := $(ECO_BUILD)/eco_record.txt
eco_slack = $$(sed -n 's/^worst slack $(2) //p' $(ECO_BUILD)/reports/timing_6_final_$(1).rpt)

eco-record-chest: $(ECO_FINAL)/chest.v
	@{ echo "metal-only change of chest on release 1.2's routed database, patch flow/eco/release_1_3.tcl"; echo; \
	  echo "spare cells used             $$(wc -l < $(ECO_BUILD)/reports/eco_spares_used.txt)"; \
	  echo "nets touched                 $$(wc -l < $(ECO_BUILD)/reports/eco_nets.txt)"; \
	  echo "nets routed around them      $$(wc -l < $(ECO_BUILD)/reports/eco_released.txt)"; \
	  echo "setup slack slow (ns)        $(call eco_slack,slow,max)"; \
	  echo "hold slack slow (ns)         $(call eco_slack,slow,min)"; \
	  echo "setup slack fast (ns)        $(call eco_slack,fast,max)"; \
	  echo "hold slack fast (ns)         $(call eco_slack,fast,min)"; \
	  grep -h 'FLW-099[15]\|FLW-0997\|FLW-100[46]\|check_wiring\|Number of violations' \
	    $(ECO_BUILD)/logs/edit.log $(ECO_BUILD)/logs/route.log $(ECO_BUILD)/logs/splice.log; \
	  echo; echo "shapes of the spliced wires by layer"; cat $(ECO_BUILD)/reports/eco_layers.txt; \
	  echo; echo "run times"; echo "synthesis $$(cat $(ECO_SYNTH)/run_time.txt)"; cat $(ECO_BUILD)/reports/run_time.txt; \
	  } > $(ECO_RECORD)
	@cat $(ECO_RECORD)

# everything of the change; the copy of the sources exists only after
# eco-source, so the rest runs in a make of its own
eco-chest: eco-source
	@$(MAKE) --no-print-directory $(ECO_SYNTH)/synth.v eco-layout-chest
	@$(MAKE) --no-print-directory eco-cell-list-chest
	@$(MAKE) --no-print-directory eco-check-scan_shift-chest
	@$(MAKE) --no-print-directory eco-equivalence-chest
	@$(MAKE) --no-print-directory eco-record-chest

# the project's own checks on the changed layout, each in the change's folder
ECO_CHECKS := $(ECO_BUILD)/checks
eco_reset_report = REPORT_CORNER=$(1) REPORT_LIBS="$(2)" REPORT_DB=$(ECO_RESULTS)/6_final.odb \
  REPORT_SPEF=$(ECO_RESULTS)/6_final.spef REPORT_SDC=constraints/chest.sdc PROJECT_ROOT=$(CURDIR) \
  REPORT_RESET_SYNC='$(RESET_SYNC)' REPORT_PARTITION=area_est \
  $(eco_router) flow/reset_report.tcl > $(ECO_BUILD)/reports/reset_tree_$(1).rpt 2>&1 \
  || { tail -n 5 $(ECO_BUILD)/reports/reset_tree_$(1).rpt; exit 1; }

.PHONY: eco-checks eco-spares-chest eco-reset-chest
eco-spares-chest:
	@$(call checks_spares,$(ECO_FINAL)/chest.def) > $(ECO_BUILD)/reports/spares.rpt 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/reports/spares.rpt; exit $$status

eco-reset-chest:
	@$(call eco_reset_report,slow,$(PNR_SLOW_LIBS) $(ABSTRACT_DIR)/area_est_slow.lib)
	@$(call eco_reset_report,fast,$(PNR_FAST_LIBS) $(ABSTRACT_DIR)/area_est_fast.lib)
	@sed -n '/^core reset/,/^partition reset/p' $(ECO_BUILD)/reports/reset_tree_slow.rpt
	@for corner in slow fast; do echo "$$corner corner"; \
	  grep -m 2 -A 6 'group asynchronous' $(ECO_BUILD)/reports/reset_tree_$$corner.rpt | grep 'RESET_B\|rst_n' | head -n 1; \
	  grep -A 6 'min_delay/hold group asynchronous' $(ECO_BUILD)/reports/reset_tree_$$corner.rpt | grep 'RESET_B\|rst_n' | head -n 1; done

# after the change's sign-off run, whose parasitics the flat timing reads
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-check-scan_shift-chest || status=1; \
	$(MAKE) --no-print-directory eco-spares-chest || status=1; \
	$(MAKE) --no-print-directory eco-reset-chest || status=1; \
	$(MAKE) -k --no-print-directory check-hold_buffers check-outline check-flat_timing check-port_clocks CHECKS_DIR=$(ECO_CHECKS) \
	  HOLD_NETLIST_CHEST=$(ECO_FINAL)/chest.v OUTLINE_DEF_CHEST=$(ECO_FINAL)/chest.def \
	  OUTLINE_SYNTH_CHEST=$(ECO_SYNTH)/cell_count.txt FLAT_CHEST=build/signoff/chest_eco || status=1; \
	$(MAKE) --no-print-directory check-reset_x CHECKS_DIR=$(ECO_CHECKS) \
	  RESET_X_NETLIST="$(ECO_FINAL)/chest.v build/area_est/final/area_est.v" || status=1; \
	exit $$status

# The off runs must fail on each wrong version of the flag in
# tests/cases/off_bad, applied to a copy of the patched RTL.
ECO_BAD := $(ECO_BUILD)/off_bad
.PHONY: eco-cases-bad
eco-cases-bad: eco-source
	@failed=0; for patch in $(sort $(wildcard $(ECO_SOURCE)/tests/cases/off_bad/*.patch)); do \
	  name=$$(basename $$patch .patch); rm -rf $(ECO_BAD)/$$name && mkdir -p $(ECO_BAD)/$$name && \
	  cp -r $(ECO_SOURCE)/rtl $(ECO_BAD)/$$name/ && patch -s -p1 -d $(ECO_BAD)/$$name < $$patch || { failed=1; continue; }; \
	  rtl=$$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2] + "/", "") for f in json.load(open(sys.argv[1]))["files"]))' \
	    designs/chest_eco.json $(ECO_SOURCE)); \
	  if $(MAKE) --no-print-directory -f tools/sim.mk bench BENCH_DIR=$(ECO_BAD)/$$name/bench BENCH_RUNS="off off_sweep" \
	    BENCH_RTL="$$(for file in $$rtl; do printf '%s ' $(ECO_BAD)/$$name/$$file; done)" \
	    BENCH_TB=$(ECO_SOURCE)/tb/chest_tb.sv BENCH_ARGS=+cases=$(ECO_SOURCE)/tests/cases > $(ECO_BAD)/$$name/run.log 2>&1; then \
	    echo "$$name: the off runs pass on a wrong flag"; failed=1; \
	  else echo "$$name: fails as it must"; fi; \
	done; exit $$failed
