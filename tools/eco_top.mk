# the top of release 1.1: release 1.0's own layout, with the partition of the
# ECO merged into its GDS by the stock flow's merge step

ECO_TOP := build/chest_eco
ECO_PARTITION ?= build/area_est_eco
ECO_TOP_RESULTS := $(ECO_TOP)/results/ihp-sg13g2/chest/base
ECO_TOP_LOGS := $(ECO_TOP)/logs/ihp-sg13g2/chest/base

.PHONY: eco-chest
eco-chest: $(ECO_PARTITION)/final/area_est.gds $(ECO_PARTITION)/abstract/area_est.lef build/chest/final/chest.def
	rm -rf $(ECO_TOP)/results $(ECO_TOP)/objects $(ECO_TOP)/logs $(ECO_TOP)/final
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS) $(ECO_TOP)/final
	cp build/chest/final/chest.def $(ECO_TOP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/chest/config.mk \
	  WORK_HOME=$(abspath $(ECO_TOP)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
	  ADDITIONAL_GDS="$(PNR_SRAM)/gds/$(PNR_SRAM_CELL).gds $(abspath $(ECO_PARTITION))/final/area_est.gds" \
	  ADDITIONAL_LEFS="$(PNR_SRAM)/lef/$(PNR_SRAM_CELL).lef $(abspath $(ECO_PARTITION))/abstract/area_est.lef" \
	  do-gds > $(ECO_TOP)/merge.log 2>&1 || { tail -n 20 $(ECO_TOP)/merge.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final/chest.gds
	cp build/chest/final/chest.def $(ECO_TOP)/final/chest.def
	cp build/chest/final/chest.v $(ECO_TOP)/final/chest.v
