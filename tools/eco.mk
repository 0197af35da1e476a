# release 1.1 of area_est as an ECO on the routed 1.0 database

ECO_BUILD := build/area_est_eco
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_STAMPS := $(ECO_BUILD)/stamps

# synthesis of the patched sources, with the settings of 1.0
ECO_SYNTH_SOURCES = $(call synth_sources,$(ECO_SOURCE)/rtl/common) $(call synth_sources,$(ECO_SOURCE)/rtl/area_est)

.PHONY: eco-area_est eco-synth-area_est eco-record-area_est

$(SYNTH_STAMPS)/area_est_eco.stamp: FORCE $(KIT_VIEWS)
	@$(call synth_settings,"threads $(SYNTH_THREADS)" "sources $(ECO_SYNTH_SOURCES)",area_est_eco,gatesyn)
	@scripts/content_stamp.sh $@ $(SYNTH_STAMPS)/area_est_eco.settings \
	  tools/synth.tcl tools/synth.mk scripts/cell_count.tcl constraints/area_est.sdc \
	  $(ECO_SYNTH_SOURCES) $(SYNTH_LIBERTY) $(SYNTH_LEF)

$(ECO_SYNTH)/synth.v: $(SYNTH_STAMPS)/area_est_eco.stamp
	@$(call synth_run,area_est,$(ECO_SYNTH),,,$(ECO_SYNTH_SOURCES),constraints/area_est.sdc)

# the copy of the sources exists only after eco-source, so the later steps
# run in a make of their own
eco-synth-area_est: eco-source
	@$(MAKE) --no-print-directory $(ECO_SYNTH)/synth.v

# match of the two netlists: the patch for the routed database
ECO_BASE_RESULTS := $(call flow_results,area_est)
ECO_RESULTS := $(ECO_BUILD)/results/ihp-sg13g2/area_est/eco
ECO_PATCH := $(ECO_BUILD)/patch/patch.tcl
ECO_MATCH_INPUTS = tools/eco.mk scripts/eco/match.tcl build/area_est/synth/synth.v $(ECO_SYNTH)/synth.v build/area_est/6_final.v $(SYNTH_LIBERTY)

$(ECO_STAMPS)/patch.stamp: FORCE $(ECO_SYNTH)/synth.v build/area_est/synth/synth.v $(ECO_BASE_RESULTS)/6_final.odb
	@scripts/content_stamp.sh $@ $(ECO_MATCH_INPUTS)

$(ECO_PATCH): $(ECO_STAMPS)/patch.stamp
	mkdir -p $(@D)
	start=$$(date +%s) && \
	tclsh scripts/eco/match.tcl -liberty "$(SYNTH_LIBERTY)" -old build/area_est/synth/synth.v -new $(ECO_SYNTH)/synth.v \
	  -layout build/area_est/6_final.v -patch $@.new -report $(@D)/match.rpt && \
	echo "match $$(( $$(date +%s) - start )) s" > $(@D)/run_time.txt
	mv $@.new $@

# the edit of the routed database, then the flow's own final report and GDS
# merge on it, as the stage 6_1_fill of the flow variant eco
eco_setting = $(shell sed -n 's/^export $(1) *?*= *//p' flow/common.mk flow/area_est/config.mk | tail -n 1)
ECO_THREADS := 8
ECO_LAYOUT_INPUTS = tools/eco.mk $(ECO_PATCH) flow/eco/eco.tcl flow/eco/edit.tcl flow/parasitics.tcl flow/layers.tcl \
  flow/common.mk flow/area_est/config.mk constraints/area_est.sdc $(ECO_BASE_RESULTS)/6_final.odb \
  $(ECO_BASE_RESULTS)/scan_chains.txt $(PNR_SLOW_LIBS) $(PNR_FAST_LIBS)
eco_flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/area_est/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD) FLOW_VARIANT=eco \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS)

$(ECO_STAMPS)/layout.stamp: FORCE $(ECO_PATCH)
	@mkdir -p $(@D) && $(LAYPNR) -version > $(ECO_STAMPS)/layout.settings
	@scripts/content_stamp.sh $@ $(ECO_STAMPS)/layout.settings $(ECO_LAYOUT_INPUTS)

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/layout.stamp
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/objects $(ECO_BUILD)/final
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	start=$$(date +%s) && \
	ECO_SCRIPTS=flow/eco ECO_DB=$(ECO_BASE_RESULTS)/6_final.odb ECO_PATCH=$(ECO_PATCH) \
	  ECO_CHAINS_IN=$(ECO_BASE_RESULTS)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	  ECO_OUT_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_SDC=constraints/area_est.sdc ECO_REPORTS=$(ECO_BUILD)/reports \
	  ECO_THREADS=$(ECO_THREADS) SLOW_LIB_FILES="$(PNR_SLOW_LIBS)" FAST_LIB_FILES="$(PNR_FAST_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYER_PARASITICS_FILE=flow/parasitics.tcl FASTROUTE_TCL=flow/layers.tcl \
	  MIN_ROUTING_LAYER="$(call eco_setting,MIN_ROUTING_LAYER)" MAX_ROUTING_LAYER="$(call eco_setting,MAX_ROUTING_LAYER)" \
	  ROUTING_ADJUSTMENTS="$(call eco_setting,ROUTING_ADJUSTMENTS)" FILL_CELLS="$(call eco_setting,FILL_CELLS)" \
	  HOLD_SLACK_MARGIN="$(call eco_setting,HOLD_SLACK_MARGIN)" SETUP_SLACK_MARGIN=0 \
	  SCAN_ENABLE="$(call eco_setting,SCAN_ENABLE)" SCAN_SYNC_FIRST_STAGE="$(call eco_setting,SCAN_SYNC_FIRST_STAGE)" \
	  $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) flow/eco/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 || \
	  { tail -n 30 $(ECO_BUILD)/logs/eco.log; echo "eco failed, see $(ECO_BUILD)/logs/eco.log"; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO_BUILD)/reports/run_time.txt
	start=$$(date +%s) && $(eco_flow_make) do-6_report do-gds > $(ECO_BUILD)/logs/final.log 2>&1 || \
	  { tail -n 30 $(ECO_BUILD)/logs/final.log; echo "final report or GDS failed, see $(ECO_BUILD)/logs/final.log"; exit 1; }; \
	echo "final report and GDS $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/reports/run_time.txt

# final views, routed timing one corner a session, and the cell-list report
# of every netlist written
ECO_FINAL := $(ECO_BUILD)/final
ECO_ABSTRACT := $(ECO_BUILD)/abstract
ECO_PICTURE := $(ECO_BUILD)/pictures/eco.png
ECO_NETLISTS = $(ECO_SYNTH)/synth.v $(ECO_FINAL)/area_est.v

# $(1) corner, $(2) libraries
eco_timing = REPORT_CORNER=$(1) REPORT_LIBS="$(2)" REPORT_DB=$(ECO_RESULTS)/6_final.odb \
  REPORT_SPEF=$(ECO_RESULTS)/6_final.spef REPORT_SDC=constraints/area_est.sdc PROJECT_ROOT=$(CURDIR) \
  CTS_EARLY_PINS=$(PNR_SRAM_CELL)/A_CLK \
  $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) flow/report_final.tcl > $(ECO_BUILD)/reports/timing_6_final_$(1).rpt

$(ECO_FINAL)/area_est.v: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/area_est.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/area_est.gds
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/area_est.spef
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_FINAL)/scan_chains.txt
	$(call eco_timing,slow,$(PNR_SLOW_LIBS))
	$(call eco_timing,fast,$(PNR_FAST_LIBS))
	@for corner in slow fast; do sed -n '/corner$$/,/^worst slack min/p' $(ECO_BUILD)/reports/timing_6_final_$$corner.rpt; done
	cp $(ECO_RESULTS)/6_final.v $@

# $(1) corner, $(2) libraries
eco_abstract = ABSTRACT_LIBS="$(2)" ABSTRACT_CORNER=$(1) ABSTRACT_DB=$(ECO_RESULTS)/6_final.odb \
  ABSTRACT_SPEF=$(ECO_RESULTS)/6_final.spef ABSTRACT_SDC=constraints/area_est.sdc \
  ABSTRACT_OUT=$(ECO_ABSTRACT) ABSTRACT_NAME=area_est PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) flow/abstract.tcl > $(ECO_ABSTRACT)/$(1).log

ECO_ABSTRACT_VIEWS := $(ECO_ABSTRACT)/area_est.lef $(ECO_ABSTRACT)/area_est_slow.lib \
  $(ECO_ABSTRACT)/area_est_typ.lib $(ECO_ABSTRACT)/area_est_fast.lib
$(ECO_ABSTRACT_VIEWS) &: $(ECO_RESULTS)/6_final.odb flow/abstract.tcl constraints/area_est.sdc
	mkdir -p $(ECO_ABSTRACT)
	$(call eco_abstract,slow,$(PNR_SLOW_LIBS))
	$(call eco_abstract,fast,$(PNR_FAST_LIBS))
	$(call eco_abstract,typ,$(PNR_TYP_LIBS))

.PHONY: eco-cell-list-area_est eco-check-scan_shift-area_est eco-equivalence-area_est eco-layout-area_est
eco-cell-list-area_est: $(ECO_NETLISTS)
	@status=0; for netlist in $(ECO_NETLISTS); do \
	  tclsh scripts/cells/cell_list.tcl -report $${netlist%.v}.cell_list.rpt $$netlist || status=1; \
	done; cp $(ECO_FINAL)/area_est.cell_list.rpt $(ECO_FINAL)/cell_list.rpt; exit $$status

# the project's scan shift simulation through every chain of the ECO layout
eco-check-scan_shift-area_est: $(ECO_FINAL)/area_est.v
	@$(call checks_run,$(ECO_BUILD)/checks/scan_shift.log,SCAN_SHIFT PASS,\
	  $(call checks_scan,$(ECO_BUILD)/checks/scan_shift,$(ECO_FINAL)/area_est.v,area_est,$(ECO_FINAL)/scan_chains.txt,\
	  clk,rst_n scan_en test_mode))

eco-layout-area_est: $(ECO_FINAL)/area_est.v $(ECO_ABSTRACT_VIEWS) $(ECO_PICTURE)
	$(MAKE) --no-print-directory eco-cell-list-area_est

# The final netlist of the ECO is proved equal to the patched RTL, with the
# hints of the patched synthesis, since the patch rests partly on matching
# nets by simulated values.
ECO_EQCHECK_WORK := $(SYNTH_WORK)/eqcheck/area_est_eco
$(ECO_EQCHECK_WORK)/passed: $(ECO_FINAL)/area_est.v $(ECO_SYNTH)/synth.v $(wildcard tools/eqcheck/area_est_*.yaml)
	@$(call eqcheck_run,area_est,$(ECO_EQCHECK_WORK),$(ECO_FINAL)/area_est.v,,$(ECO_SYNTH_SOURCES),$(ECO_SYNTH)/stages)

eco-equivalence-area_est: $(ECO_EQCHECK_WORK)/passed

# figures of the run for the record: the change, the routed timing of each
# corner, the route's checks and the run times
ECO_RECORD := $(ECO_BUILD)/eco_record.txt
eco_slack = $$(sed -n 's/^worst slack $(2) //p' $(ECO_BUILD)/reports/timing_6_final_$(1).rpt)

eco-record-area_est: $(ECO_FINAL)/area_est.v
	@{ echo "ECO of area_est on the routed release 1.0 database, patches: $(ECO_PATCHES)"; echo; \
	  sed -n '3,16p' $(ECO_BUILD)/patch/match.rpt; echo; \
	  sed -n '1,7p' $(ECO_BUILD)/reports/eco_figures.txt; echo; \
	  echo "setup slack slow (ns)        $(call eco_slack,slow,max)"; \
	  echo "hold slack slow (ns)         $(call eco_slack,slow,min)"; \
	  echo "setup slack fast (ns)        $(call eco_slack,fast,max)"; \
	  echo "hold slack fast (ns)         $(call eco_slack,fast,min)"; \
	  echo "route violations             $$(grep 'Number of violations' $(ECO_BUILD)/logs/eco.log | tail -n 1 | sed 's/.*= *\([0-9]*\).*/\1/')"; \
	  echo "antenna nets, pins           $$(grep 'ANT-0002' $(ECO_BUILD)/logs/eco.log | tail -n 1 | sed 's/.*Found \([0-9]*\).*/\1/'),\
	 $$(grep 'ANT-0001' $(ECO_BUILD)/logs/eco.log | tail -n 1 | sed 's/.*Found \([0-9]*\).*/\1/')"; \
	  grep -h 'registers of every clock' $(ECO_BUILD)/reports/timing_6_final_slow.rpt; echo; \
	  echo "run times"; echo "synthesis $$(cat $(ECO_SYNTH)/run_time.txt)"; \
	  cat $(ECO_BUILD)/patch/run_time.txt $(ECO_BUILD)/reports/run_time.txt; \
	  } > $(ECO_RECORD)
	@cat $(ECO_RECORD)

# everything of the ECO; the copy of the sources exists only after
# eco-source, so the rest runs in a make of its own
eco-area_est: eco-source
	@$(MAKE) --no-print-directory eco-layout-area_est
	@$(MAKE) --no-print-directory eco-check-scan_shift-area_est
	@$(MAKE) --no-print-directory eco-equivalence-area_est
	@$(MAKE) --no-print-directory eco-record-area_est

# picture of the ECO partition: added cells and the places of removed ones
$(ECO_PICTURE): $(ECO_FINAL)/area_est.v flow/eco/picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco/picture.py build/area_est/final/area_est.def $(ECO_FINAL)/area_est.def \
	  $(ECO_BUILD)/reports/eco_added_cells.txt $(ECO_BUILD)/reports/eco_removed_cells.txt $@ $(PNR_LEFS)

# the held-cell check of the edit must fail on a database with a held cell moved
ECO_BAD := $(ECO_BUILD)/bad
.PHONY: check-eco-bad
check-eco-bad: $(ECO_BASE_RESULTS)/6_final.odb
	@$(call checks_must_fail,$(ECO_BAD)/held_moved.log,FLW-0973.*1 held cells moved,\
	  ECO_SCRIPTS=flow/eco ECO_DB=$(ECO_BASE_RESULTS)/6_final.odb ECO_MOVED_CELL=_18510_ FILL_CELLS="$(call eco_setting,FILL_CELLS)" \
	  $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) tests/cases/eco/held_moved.tcl)
