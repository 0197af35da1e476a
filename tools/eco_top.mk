# The top of release 1.1 keeps release 1.0's own layout. Its stage reads the
# released database, writes it as the new top's DEF and netlist, times it
# with the ECO partition's views, one corner a session, and merges the ECO
# partition's GDS with the stock flow's merge step.

ECO_TOP := build/chest_eco
ECO_PARTITION ?= build/area_est_eco
ECO_TOP_DB := $(call flow_results,chest)/6_final.odb
ECO_TOP_RESULTS := $(ECO_TOP)/results/ihp-sg13g2/chest/base
ECO_TOP_LOGS := $(ECO_TOP)/logs/ihp-sg13g2/chest/base

# $(1) corner, $(2) libraries
eco_top_timing = REPORT_CORNER=$(1) REPORT_LIBS="$(2)" REPORT_DB=$(ECO_TOP_DB) \
  REPORT_SPEF=$(call flow_results,chest)/6_final.spef REPORT_SDC=constraints/chest.sdc PROJECT_ROOT=$(CURDIR) \
  CTS_EARLY_PINS=$(PNR_SRAM_CELL)/A_CLK \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/report_final.tcl > $(ECO_TOP)/reports/timing_$(1).rpt

.PHONY: eco-chest
eco-chest: $(ECO_PARTITION)/final/area_est.v $(ECO_PARTITION)/abstract/area_est.lef $(ECO_TOP_DB)
	rm -rf $(ECO_TOP)/results $(ECO_TOP)/objects $(ECO_TOP)/logs $(ECO_TOP)/final $(ECO_TOP)/reports
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS) $(ECO_TOP)/final $(ECO_TOP)/reports
	DB=$(ECO_TOP_DB) DEF=$(ECO_TOP)/final/chest.def VERILOG=$(ECO_TOP)/final/chest.v \
	  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/write_def.tcl > $(ECO_TOP)/logs/write_def.log
	$(call eco_top_timing,slow,$(PNR_SLOW_LIBS) $(ECO_PARTITION)/abstract/area_est_slow.lib)
	$(call eco_top_timing,fast,$(PNR_FAST_LIBS) $(ECO_PARTITION)/abstract/area_est_fast.lib)
	@for corner in slow fast; do sed -n '/corner$$/,/^worst slack min/p' $(ECO_TOP)/reports/timing_$$corner.rpt; done
	cp $(ECO_TOP)/final/chest.def $(ECO_TOP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/chest/config.mk \
	  WORK_HOME=$(abspath $(ECO_TOP)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
	  ADDITIONAL_GDS="$(PNR_SRAM)/gds/$(PNR_SRAM_CELL).gds $(abspath $(ECO_PARTITION))/final/area_est.gds" \
	  ADDITIONAL_LEFS="$(PNR_SRAM)/lef/$(PNR_SRAM_CELL).lef $(abspath $(ECO_PARTITION))/abstract/area_est.lef" \
	  do-gds > $(ECO_TOP)/logs/merge.log 2>&1 || { tail -n 20 $(ECO_TOP)/logs/merge.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final/chest.gds
