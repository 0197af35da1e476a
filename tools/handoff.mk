# hand-off views of the top, written and read back by laypnr

HANDOFF ?= build/handoff
HANDOFF_THREADS := 4
HANDOFF_TOP_DB ?= $(call flow_results,chest)/6_final.odb
HANDOFF_TOP_DEF ?= build/chest/final/chest.def
HANDOFF_TOP_NETLIST ?= build/chest/final/chest.v
HANDOFF_ABSTRACT ?= $(ABSTRACT_DIR)
# CORNER stands for the sign-off corner's name
HANDOFF_TOP_SPEF ?= build/signoff/chest/parasitics/CORNER.spef
HANDOFF_OBS_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
HANDOFF_SUPPLY_LAYER := TopMetal2
HANDOFF_CORNERS := slow typ fast
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C
handoff_libs_slow := $(PNR_SLOW_LIBS)
handoff_libs_typ := $(PNR_TYP_LIBS)
handoff_libs_fast := $(PNR_FAST_LIBS)
handoff_router = $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS)

.PHONY: handoff-top-views check-handoff check-handoff-pins check-handoff-timing check-handoff-bad

# LEF of the top, and its Liberty one corner a session
# $(1) corner
handoff_liberty = LIBERTY_LIBS="$(handoff_libs_$(1)) $(HANDOFF_ABSTRACT)/area_est_$(1).lib" \
  LIBERTY_DB=$(HANDOFF_TOP_DB) LIBERTY_SPEF=$(subst CORNER,$(handoff_corner_$(1)),$(HANDOFF_TOP_SPEF)) \
  LIBERTY_SDC=constraints/chest.sdc LIBERTY_NAME=chest_$(1) LIBERTY_OUT=$(HANDOFF)/chest/chest_$(1).lib \
  $(handoff_router) flow/handoff/liberty.tcl > $(HANDOFF)/logs/liberty_$(1).log 2>&1 \
  && echo "chest/chest_$(1).lib $(HANDOFF_TOP_DB) $(subst CORNER,$(handoff_corner_$(1)),$(HANDOFF_TOP_SPEF))" \
  >> $(HANDOFF)/logs/sources.txt

handoff-top-views:
	mkdir -p $(HANDOFF)/chest $(HANDOFF)/logs
	LEF_DB=$(HANDOFF_TOP_DB) LEF_OUT=$(HANDOFF)/chest/chest.lef LEF_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)" \
	  $(handoff_router) flow/handoff/lef.tcl > $(HANDOFF)/logs/lef.log 2>&1
	@tail -n 1 $(HANDOFF)/logs/lef.log
	echo "chest/chest.lef $(HANDOFF_TOP_DB)" >> $(HANDOFF)/logs/sources.txt
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(corner)) &&) true

# Read-back of the views in $(HANDOFF), or of those given: the LEF against
# the DEF and the netlist, and the Liberty against the full timing of the
# final layout with its parasitics, one corner a session. The timing reads the
# DEF, because the netlist leaves out the antenna diodes that the parasitics
# annotate.
HANDOFF_CHECK ?= build/handoff_check
CHECK_HANDOFF_LEF ?= $(HANDOFF)/chest/chest.lef
CHECK_HANDOFF_DEF ?= $(HANDOFF)/chest/chest.def
CHECK_HANDOFF_NETLIST ?= $(HANDOFF)/chest/chest.v
CHECK_HANDOFF_DESIGN ?= $(CHECK_HANDOFF_DEF)
CHECK_HANDOFF_LIBERTY ?= $(HANDOFF)/chest/chest_CORNER.lib
CHECK_HANDOFF_SPEF ?= $(HANDOFF)/chest/CORNER.spef
CHECK_HANDOFF_PARTITION ?= $(HANDOFF)/area_est
CHECK_HANDOFF_CORNERS ?= $(HANDOFF_CORNERS)
# tolerance of the timing read-back, derived in the integration notes
CHECK_HANDOFF_FLOOR ?= 0.004
CHECK_HANDOFF_RELATIVE ?= 0.002
handoff_lefs = $(PNR_LEFS) $(CHECK_HANDOFF_PARTITION)/area_est.lef

# $(1) LEF
handoff_check_pins = READ_BACK_TOP=chest READ_BACK_LEFS="$(handoff_lefs)" READ_BACK_LEF=$(1) \
  READ_BACK_DEF=$(CHECK_HANDOFF_DEF) READ_BACK_NETLIST=$(CHECK_HANDOFF_NETLIST) \
  READ_BACK_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)" READ_BACK_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) \
  $(handoff_router) scripts/handoff/read_back_pins.tcl

# $(1) corner, $(2) Liberty
handoff_check_timing = mkdir -p $(HANDOFF_CHECK) && READ_BACK_TOP=chest READ_BACK_CORNER=$(1) \
  READ_BACK_LIBS="$(handoff_libs_$(1)) $(CHECK_HANDOFF_PARTITION)/area_est_$(1).lib" READ_BACK_LEFS="$(handoff_lefs)" \
  READ_BACK_LIBERTY=$(2) READ_BACK_NETLIST=$(CHECK_HANDOFF_DESIGN) \
  READ_BACK_SPEF=$(subst CORNER,$(handoff_corner_$(1)),$(CHECK_HANDOFF_SPEF)) READ_BACK_SDC=constraints/chest.sdc \
  READ_BACK_FLOOR=$(CHECK_HANDOFF_FLOOR) READ_BACK_RELATIVE=$(CHECK_HANDOFF_RELATIVE) READ_BACK_WORK=$(HANDOFF_CHECK) \
  $(handoff_router) scripts/handoff/read_back_timing.tcl

# prints the summary and passes on the pass line; $(1) log, $(2) pass line, $(3) command
handoff_check_run = mkdir -p $(HANDOFF_CHECK); { $(3); } > $(1) 2>&1; status=$$?; \
  grep '^FAULT\|^read_back\|^left out\|^[A-Za-z]* corner\|^setup\|^hold\|^clock to\|^[NSEW] \|^supply\|^edge\|signal pins' $(1) | head -n 40; \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = "$(2)" ] || { echo "FAILED with exit $$status, log $(1)"; false; }

check-handoff-pins:
	@$(call handoff_check_run,$(HANDOFF_CHECK)/pins.log,read_back_pins: passed,\
	  $(call handoff_check_pins,$(CHECK_HANDOFF_LEF)))

check-handoff-timing:
	@failed=0; for corner in $(CHECK_HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory check-handoff-corner-$$corner || failed=1; done; exit $$failed

check-handoff-corner-%:
	@$(call handoff_check_run,$(HANDOFF_CHECK)/timing_$*.log,read_back_timing: $* passed,\
	  $(call handoff_check_timing,$*,$(subst CORNER,$*,$(CHECK_HANDOFF_LIBERTY))))

check-handoff:
	@failed=0; \
	$(MAKE) --no-print-directory check-handoff-pins || failed=1; \
	$(MAKE) --no-print-directory check-handoff-timing || failed=1; \
	exit $$failed

# The read-back must fail on views made wrong on purpose from the real ones:
# one east pin moved to the north edge, and one setup arc made 0.25 ns late.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
HANDOFF_BAD_PIN := comb0_data[0]
handoff_bad_pin_pattern := $(subst [,\[,$(subst ],\],$(HANDOFF_BAD_PIN)))
HANDOFF_BAD_ARC := fft_valid

check-handoff-bad:
	@mkdir -p $(HANDOFF_BAD)
	tclsh tests/cases/handoff/make_bad_views.tcl -lef $(CHECK_HANDOFF_LEF) -pin '$(HANDOFF_BAD_PIN)' \
	  -liberty $(subst CORNER,slow,$(CHECK_HANDOFF_LIBERTY)) -arc '$(HANDOFF_BAD_ARC)' -shift 0.25 -out $(HANDOFF_BAD)
	@echo "read-back of the LEF with $(HANDOFF_BAD_PIN) moved"
	@$(call checks_must_fail,$(HANDOFF_BAD)/pins.log,pin $(handoff_bad_pin_pattern) is on the N edge in the LEF and on the E edge in the DEF,\
	  $(call handoff_check_pins,$(HANDOFF_BAD)/chest.lef))
	@echo "read-back of the slow Liberty with the setup of $(HANDOFF_BAD_ARC) shifted"
	@$(call checks_must_fail,$(HANDOFF_BAD)/timing.log,$(HANDOFF_BAD_ARC) setup rise against clk: model .* over the tolerance,\
	  $(call handoff_check_timing,slow,$(HANDOFF_BAD)/chest_slow.lib))
