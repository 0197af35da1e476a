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

.PHONY: handoff-top-views handoff-sdc check-handoff check-handoff-pins check-handoff-timing check-handoff-sdc \
  check-handoff-bad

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
	@tail -n 2 $(HANDOFF)/logs/lef.log
	echo "chest/chest.lef $(HANDOFF_TOP_DB)" >> $(HANDOFF)/logs/sources.txt
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(corner)) &&) true

# Self-contained constraints of each level, speed grade, mode and corner, one
# a session, with the port delays resolved on the final layout as the flow
# resolves them
HANDOFF_PARTITION_DB ?= $(call flow_results,area_est)/6_final.odb
HANDOFF_PARTITION_SPEF ?= $(HANDOFF_PARTITION_PARASITICS)/CORNER.spef
HANDOFF_CONSTRAINTS_chest_func ?= constraints/chest.sdc
HANDOFF_CONSTRAINTS_chest_shift ?= constraints/chest_shift.sdc
HANDOFF_CONSTRAINTS_area_est_func ?= constraints/area_est.sdc
HANDOFF_CONSTRAINTS_area_est_shift ?= constraints/area_est_shift.sdc
HANDOFF_SDC_LEVELS := chest area_est
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_GRADES := 104 120
handoff_sdc_combinations = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
  $(foreach corner,$(1),$(foreach grade,$(HANDOFF_SDC_GRADES),$(level)-$(mode)-$(corner)-$(grade)))))
handoff_db_chest = $(HANDOFF_TOP_DB)
handoff_db_area_est = $(HANDOFF_PARTITION_DB)

# $(1) corner
handoff_spef_chest = $(subst CORNER,$(handoff_corner_$(1)),$(HANDOFF_TOP_SPEF))
handoff_spef_area_est = $(subst CORNER,$(handoff_corner_$(1)),$(HANDOFF_PARTITION_SPEF))
handoff_sdc_libs_chest = $(handoff_libs_$(1)) $(HANDOFF_ABSTRACT)/area_est_$(1).lib
handoff_sdc_libs_area_est = $(handoff_libs_$(1))

# level, mode, corner and grade of a stem such as area_est-shift-fast-120
handoff_level = $(word 1,$(subst -, ,$(1)))
handoff_mode = $(word 2,$(subst -, ,$(1)))
handoff_corner = $(word 3,$(subst -, ,$(1)))
handoff_grade = $(word 4,$(subst -, ,$(1)))

# $(1) level, $(2) mode, $(3) corner, $(4) grade
handoff_sdc_name = $(1)/$(1)_$(4)_$(2)_$(3).sdc
handoff_sdc_inputs = $(HANDOFF_CONSTRAINTS_$(1)_$(2)) $(handoff_db_$(1)) $(call handoff_spef_$(1),$(3)) \
  $(if $(filter chest chest2a,$(1)),$(HANDOFF_ABSTRACT)/area_est_$(3).lib)
handoff_write_sdc = log=$(HANDOFF)/logs/sdc_$(1)_$(4)_$(2)_$(3).log; \
  GRADE=$(4) WRITE_SDC_TOP=$(1) WRITE_SDC_MODE=$(2) WRITE_SDC_CORNER=$(handoff_corner_$(3)) WRITE_SDC_LIBS="$(call handoff_sdc_libs_$(1),$(3))" \
  WRITE_SDC_DB=$(handoff_db_$(1)) WRITE_SDC_SPEF=$(call handoff_spef_$(1),$(3)) \
  WRITE_SDC_CONSTRAINTS=$(HANDOFF_CONSTRAINTS_$(1)_$(2)) WRITE_SDC_OUT=$(HANDOFF)/$(call handoff_sdc_name,$(1),$(2),$(3),$(4)) \
  $(handoff_router) scripts/handoff/write_sdc.tcl > $$log 2>&1 || { tail -n 5 $$log; echo "FAILED, log $$log"; exit 1; }; \
  tail -n 1 $$log; \
  echo "$(call handoff_sdc_name,$(1),$(2),$(3),$(4)) $(strip $(call handoff_sdc_inputs,$(1),$(2),$(3)))" >> $(HANDOFF)/logs/sources.txt

handoff-sdc:
	mkdir -p $(HANDOFF)/chest $(HANDOFF)/area_est $(HANDOFF)/logs
	@for stem in $(call handoff_sdc_combinations,$(HANDOFF_CORNERS)); do \
	  $(MAKE) --no-print-directory handoff-sdc-$$stem || exit 1; done

handoff-sdc-%:
	@$(call handoff_write_sdc,$(call handoff_level,$*),$(call handoff_mode,$*),$(call handoff_corner,$*),$(call handoff_grade,$*))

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

# Constraints: the project's with the flow's procs give each port's setup and
# hold slack, and a fresh session that has never loaded those procs must find
# the same slacks with the hand-off file alone.
CHECK_HANDOFF_SDC ?= $(HANDOFF)/LEVEL/LEVEL_GRADE_MODE_CORNER.sdc
CHECK_HANDOFF_SDC_TOLERANCE ?= 0.0001

# $(1) level, $(2) mode, $(3) corner, $(4) constraints under test, $(5) grade
handoff_check_sdc = mkdir -p $(HANDOFF_CHECK)/sdc && ( export GRADE=$(5) READ_BACK_TOP=$(1) READ_BACK_LABEL=$(1)_$(2)_$(3)_$(5) \
  READ_BACK_LIBS="$(call handoff_sdc_libs_$(1),$(3))" READ_BACK_DB=$(handoff_db_$(1)) \
  READ_BACK_SPEF=$(call handoff_spef_$(1),$(3)) READ_BACK_TABLE=$(HANDOFF_CHECK)/sdc/$(1)_$(5)_$(2)_$(3).slacks \
  READ_BACK_TOLERANCE=$(CHECK_HANDOFF_SDC_TOLERANCE); \
  READ_BACK_ROLE=reference READ_BACK_SDC=$(HANDOFF_CONSTRAINTS_$(1)_$(2)) $(handoff_router) scripts/handoff/read_back_sdc.tcl \
  && READ_BACK_ROLE=handoff READ_BACK_SDC=$(strip $(4)) $(handoff_router) scripts/handoff/read_back_sdc.tcl )
handoff_sdc_under_test = $(subst LEVEL,$(1),$(subst MODE,$(2),$(subst CORNER,$(3),$(subst GRADE,$(4),$(CHECK_HANDOFF_SDC)))))

check-handoff-sdc:
	@failed=0; for stem in $(call handoff_sdc_combinations,$(CHECK_HANDOFF_CORNERS)); do \
	  $(MAKE) --no-print-directory check-handoff-sdc-$$stem || failed=1; done; exit $$failed

check-handoff-sdc-%:
	@$(call handoff_check_run,$(HANDOFF_CHECK)/sdc_$(subst -,_,$*).log,read_back_sdc: $(subst -,_,$*) passed,\
	  $(call handoff_check_sdc,$(call handoff_level,$*),$(call handoff_mode,$*),$(call handoff_corner,$*),\
	  $(call handoff_sdc_under_test,$(call handoff_level,$*),$(call handoff_mode,$*),$(call handoff_corner,$*),$(call handoff_grade,$*)),$(call handoff_grade,$*)))

check-handoff:
	@failed=0; \
	$(MAKE) --no-print-directory check-handoff-pins || failed=1; \
	$(MAKE) --no-print-directory check-handoff-timing || failed=1; \
	$(MAKE) --no-print-directory check-handoff-sdc || failed=1; \
	exit $$failed

# The read-back must fail on views made wrong on purpose from the real ones:
# one east pin moved to the north edge, one setup arc made 0.25 ns late, one
# input delay made 0.25 ns late, and the project's own constraints, which
# need the flow's procs, given as the hand-off file.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
HANDOFF_BAD_PIN := comb0_data[0]
handoff_bad_pin_pattern := $(subst [,\[,$(subst ],\],$(HANDOFF_BAD_PIN)))
HANDOFF_BAD_ARC := fft_valid
HANDOFF_BAD_DELAY := fft_valid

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
	@mkdir -p $(HANDOFF_BAD)/optimistic
	tclsh tests/cases/handoff/make_bad_views.tcl -lef $(CHECK_HANDOFF_LEF) -pin '$(HANDOFF_BAD_PIN)' \
	  -liberty $(subst CORNER,slow,$(CHECK_HANDOFF_LIBERTY)) -arc '$(HANDOFF_BAD_ARC)' -shift -0.25 -out $(HANDOFF_BAD)/optimistic
	@echo "read-back of the slow Liberty with the setup of $(HANDOFF_BAD_ARC) made optimistic"
	@$(call checks_must_fail,$(HANDOFF_BAD)/timing_optimistic.log,$(HANDOFF_BAD_ARC) setup rise against clk: model .* full timing with ideal inputs .* optimistic by .* over the tolerance,\
	  $(call handoff_check_timing,slow,$(HANDOFF_BAD)/optimistic/chest_slow.lib))
	tclsh tests/cases/handoff/shift_port_delay.tcl -sdc $(call handoff_sdc_under_test,chest,func,slow,120) \
	  -port '$(HANDOFF_BAD_DELAY)' -shift 0.25 -out $(HANDOFF_BAD)/chest_func_slow.sdc
	@echo "read-back of the slow functional constraints with the delay of $(HANDOFF_BAD_DELAY) shifted"
	@$(call checks_must_fail,$(HANDOFF_BAD)/sdc.log,$(HANDOFF_BAD_DELAY) setup: slack .* over the tolerance,\
	  $(call handoff_check_sdc,chest,func,slow,$(HANDOFF_BAD)/chest_func_slow.sdc,120))
	@echo "read-back of $(HANDOFF_CONSTRAINTS_chest_func) as the hand-off file"
	@$(call checks_must_fail,$(HANDOFF_BAD)/sdc_project.log,line [0-9]* uses .source.,\
	  $(call handoff_check_sdc,chest,func,slow,$(HANDOFF_CONSTRAINTS_chest_func),120))

# the pins and outline of both levels against an earlier release's hand-off
# views, and the comparison on a view with one pin moved
PINS_PREVIOUS ?=
.PHONY: compare-pins check-pins-bad
compare-pins:
	@test -n "$(PINS_PREVIOUS)" || { echo "compare-pins: PINS_PREVIOUS names no hand-off folder"; exit 1; }
	@status=0; for view in chest/chest.lef area_est/area_est.lef; do \
	  $(PYTHON_EXE) scripts/handoff/compare_pins.py $(PINS_PREVIOUS)/$$view $(HANDOFF)/$$view || status=1; \
	done; exit $$status

check-pins-bad:
	@mkdir -p build/pins_bad
	@awk '/^  PIN clk$$/ { pin = 1 } pin && /RECT/ && !moved { $$3 = $$3 - 0.42; $$5 = $$5 - 0.42; moved = 1 } { print }' \
	  $(HANDOFF)/area_est/area_est.lef > build/pins_bad/area_est.lef
	@if $(PYTHON_EXE) scripts/handoff/compare_pins.py $(HANDOFF)/area_est/area_est.lef build/pins_bad/area_est.lef \
	  > build/pins_bad/compare.log 2>&1; then echo "check-pins-bad: a moved pin passed"; exit 1; fi
	@grep -q 'pin clk differs' build/pins_bad/compare.log || { cat build/pins_bad/compare.log; exit 1; }
	@echo "check-pins-bad: fails as it must: $$(head -n 1 build/pins_bad/compare.log)"

# output slacks of the hand-off constraints (their read-back tables) against
# sign-off's own timing of the same level, mode and corner
SLACKS_SIGNOFF ?= build/signoff
SLACKS_GRADE ?= 120
SLACKS_RUN_chest ?= $(if $(filter 120,$(SLACKS_GRADE)),chest_120,chest)
SLACKS_RUN_area_est ?= $(if $(filter 120,$(SLACKS_GRADE)),area_est_120,area_est)
.PHONY: compare-slacks
compare-slacks:
	@mkdir -p $(HANDOFF_CHECK)/slacks
	@status=0; for level in $(HANDOFF_SDC_LEVELS); do for mode in $(HANDOFF_SDC_MODES); do for corner in slow fast; do \
	  name=$$(case $$corner in slow) echo $(handoff_corner_slow);; fast) echo $(handoff_corner_fast);; esac); \
	  $(PYTHON_EXE) scripts/handoff/compare_slacks.py $(SLACKS_SIGNOFF)/$$(case $$level in chest) echo $(SLACKS_RUN_chest);; *) echo $(SLACKS_RUN_area_est);; esac)/timing/$$mode/$$name/sta.tsv \
	    $(HANDOFF_CHECK)/sdc/$${level}_$(SLACKS_GRADE)_$${mode}_$${corner}.slacks > $(HANDOFF_CHECK)/slacks/$${level}_$${mode}_$${corner}.txt \
	    || { status=1; tail -n 3 $(HANDOFF_CHECK)/slacks/$${level}_$${mode}_$${corner}.txt; }; \
	  echo "$${level} $${mode} $${corner}: $$(grep '^max:' $(HANDOFF_CHECK)/slacks/$${level}_$${mode}_$${corner}.txt); $$(grep '^min:' $(HANDOFF_CHECK)/slacks/$${level}_$${mode}_$${corner}.txt)"; \
	done; done; done; exit $$status

# Views of chest2a at 104 MHz alone: LEF, Liberty one corner a session and
# the constraints of both modes at each corner, from its final layout and
# sign-off run
HANDOFF_CHEST2A_GRADE := 104
HANDOFF_CHEST2A_DB ?= $(call flow_results,chest2a)/6_final.odb
HANDOFF_CHEST2A_SPEF ?= build/signoff/chest2a/parasitics/CORNER.spef
HANDOFF_CHEST2A_SRAM := RM_IHPSG13_1P_2048x64_c2_bm_bist
handoff_libs_chest2a_slow := $(PNR_SLOW_LIBS) $(PNR_SRAM)/lib/$(HANDOFF_CHEST2A_SRAM)_slow_1p08V_125C.lib
handoff_libs_chest2a_typ := $(PNR_TYP_LIBS) $(PNR_SRAM)/lib/$(HANDOFF_CHEST2A_SRAM)_typ_1p20V_25C.lib
handoff_libs_chest2a_fast := $(PNR_FAST_LIBS) $(PNR_SRAM)/lib/$(HANDOFF_CHEST2A_SRAM)_fast_1p32V_m55C.lib
HANDOFF_CONSTRAINTS_chest2a_func ?= constraints/chest2a.sdc
HANDOFF_CONSTRAINTS_chest2a_shift ?= constraints/chest2a_shift.sdc
handoff_db_chest2a = $(HANDOFF_CHEST2A_DB)
handoff_spef_chest2a = $(subst CORNER,$(handoff_corner_$(1)),$(HANDOFF_CHEST2A_SPEF))
handoff_sdc_libs_chest2a = $(handoff_libs_chest2a_$(1)) $(HANDOFF_ABSTRACT)/area_est_$(1).lib
handoff_chest2a_sdc_stems = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(1),chest2a-$(mode)-$(corner)-$(HANDOFF_CHEST2A_GRADE)))

# $(1) corner
handoff_liberty_chest2a = GRADE=$(HANDOFF_CHEST2A_GRADE) LIBERTY_LIBS="$(call handoff_sdc_libs_chest2a,$(1))" \
  LIBERTY_DB=$(HANDOFF_CHEST2A_DB) LIBERTY_SPEF=$(call handoff_spef_chest2a,$(1)) \
  LIBERTY_SDC=constraints/chest2a.sdc LIBERTY_NAME=chest2a_$(1) LIBERTY_OUT=$(HANDOFF)/chest2a/chest2a_$(1).lib \
  $(handoff_router) flow/handoff/liberty.tcl > $(HANDOFF)/logs/liberty_chest2a_$(1).log 2>&1 \
  && echo "chest2a/chest2a_$(1).lib $(HANDOFF_CHEST2A_DB) $(call handoff_spef_chest2a,$(1))" >> $(HANDOFF)/logs/sources.txt

.PHONY: handoff-chest2a-views check-handoff-chest2a check-handoff-chest2a-pins check-handoff-chest2a-timing \
  check-handoff-chest2a-sdc check-handoff-chest2a-gds check-handoff-chest2a-ports check-handoff-chest2a-bad
handoff-chest2a-views:
	mkdir -p $(HANDOFF)/chest2a $(HANDOFF)/logs
	LEF_DB=$(HANDOFF_CHEST2A_DB) LEF_OUT=$(HANDOFF)/chest2a/chest2a.lef LEF_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)" \
	  $(handoff_router) flow/handoff/lef.tcl > $(HANDOFF)/logs/lef_chest2a.log 2>&1
	@tail -n 2 $(HANDOFF)/logs/lef_chest2a.log
	echo "chest2a/chest2a.lef $(HANDOFF_CHEST2A_DB)" >> $(HANDOFF)/logs/sources.txt
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty_chest2a,$(corner)) &&) true
	@for stem in $(call handoff_chest2a_sdc_stems,$(HANDOFF_CORNERS)); do \
	  $(MAKE) --no-print-directory handoff-sdc-$$stem || exit 1; done

# Read-back of chest2a's views as of chest's, with the 2048x64's views, and
# of its GDS and its pins against the derivative's port table
CHECK_HANDOFF_CHEST2A ?= $(HANDOFF)/chest2a
handoff_lefs_chest2a = $(PNR_LEFS) $(PNR_SRAM)/lef/$(HANDOFF_CHEST2A_SRAM).lef $(CHECK_HANDOFF_PARTITION)/area_est.lef

# $(1) LEF
handoff_check_pins_chest2a = READ_BACK_TOP=chest2a READ_BACK_LEFS="$(handoff_lefs_chest2a)" READ_BACK_LEF=$(1) \
  READ_BACK_DEF=$(CHECK_HANDOFF_CHEST2A)/chest2a.def READ_BACK_NETLIST=$(CHECK_HANDOFF_CHEST2A)/chest2a.v \
  READ_BACK_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)" READ_BACK_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) \
  $(handoff_router) scripts/handoff/read_back_pins.tcl

# $(1) corner, $(2) Liberty
handoff_check_timing_chest2a = mkdir -p $(HANDOFF_CHECK)/chest2a && GRADE=$(HANDOFF_CHEST2A_GRADE) READ_BACK_TOP=chest2a \
  READ_BACK_CORNER=$(1) READ_BACK_LIBS="$(handoff_libs_chest2a_$(1)) $(CHECK_HANDOFF_PARTITION)/area_est_$(1).lib" \
  READ_BACK_LEFS="$(handoff_lefs_chest2a)" READ_BACK_LIBERTY=$(2) READ_BACK_NETLIST=$(CHECK_HANDOFF_CHEST2A)/chest2a.def \
  READ_BACK_SPEF=$(CHECK_HANDOFF_CHEST2A)/$(handoff_corner_$(1)).spef READ_BACK_SDC=constraints/chest2a.sdc \
  READ_BACK_FLOOR=$(CHECK_HANDOFF_FLOOR) READ_BACK_RELATIVE=$(CHECK_HANDOFF_RELATIVE) READ_BACK_WORK=$(HANDOFF_CHECK)/chest2a \
  $(handoff_router) scripts/handoff/read_back_timing.tcl

# $(1) GDS
handoff_check_gds_chest2a = $(PYTHON_EXE) scripts/handoff/read_back_gds.py $(1) $(CHECK_HANDOFF_CHEST2A)/chest2a.def chest2a \
  area_est=2 $(HANDOFF_CHEST2A_SRAM)=2 area_est/$(PNR_SRAM_CELL)=2

# $(1) LEF
handoff_check_ports_chest2a = $(PYTHON_EXE) scripts/handoff/port_table.py $(PINS_1_3)/chest/chest.lef $(1)

check-handoff-chest2a-pins:
	@mkdir -p $(HANDOFF_CHECK)/chest2a
	@$(call handoff_check_run,$(HANDOFF_CHECK)/chest2a/pins.log,read_back_pins: passed,\
	  $(call handoff_check_pins_chest2a,$(CHECK_HANDOFF_CHEST2A)/chest2a.lef))

check-handoff-chest2a-timing:
	@failed=0; for corner in $(CHECK_HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory check-handoff-chest2a-corner-$$corner || failed=1; done; exit $$failed

check-handoff-chest2a-corner-%:
	@mkdir -p $(HANDOFF_CHECK)/chest2a
	@$(call handoff_check_run,$(HANDOFF_CHECK)/chest2a/timing_$*.log,read_back_timing: $* passed,\
	  $(call handoff_check_timing_chest2a,$*,$(CHECK_HANDOFF_CHEST2A)/chest2a_$*.lib))

check-handoff-chest2a-sdc:
	@failed=0; for stem in $(call handoff_chest2a_sdc_stems,$(CHECK_HANDOFF_CORNERS)); do \
	  $(MAKE) --no-print-directory check-handoff-sdc-$$stem || failed=1; done; exit $$failed

check-handoff-chest2a-gds:
	@mkdir -p $(HANDOFF_CHECK)/chest2a
	@$(call checks_run,$(HANDOFF_CHECK)/chest2a/gds.log,read_back_gds: passed,\
	  $(call handoff_check_gds_chest2a,$(CHECK_HANDOFF_CHEST2A)/chest2a.gds))
	@grep '^read_back_gds' $(HANDOFF_CHECK)/chest2a/gds.log

check-handoff-chest2a-ports:
	@mkdir -p $(HANDOFF_CHECK)/chest2a
	@$(call checks_run,$(HANDOFF_CHECK)/chest2a/ports.log,port_table: passed,\
	  $(call handoff_check_ports_chest2a,$(CHECK_HANDOFF_CHEST2A)/chest2a.lef))
	@cat $(HANDOFF_CHECK)/chest2a/ports.log

check-handoff-chest2a:
	@failed=0; \
	$(MAKE) --no-print-directory check-handoff-chest2a-pins || failed=1; \
	$(MAKE) --no-print-directory check-handoff-chest2a-timing || failed=1; \
	$(MAKE) --no-print-directory check-handoff-chest2a-sdc || failed=1; \
	$(MAKE) --no-print-directory check-handoff-chest2a-gds || failed=1; \
	$(MAKE) --no-print-directory check-handoff-chest2a-ports || failed=1; \
	exit $$failed

# The same bad views as chest's, made from chest2a's, and a GDS whose
# partition keeps its outline alone
HANDOFF_BAD_CHEST2A := $(HANDOFF_BAD)/chest2a
HANDOFF_BAD_PIN_CHEST2A := comb1_data[0]
handoff_bad_pin_chest2a_pattern := $(subst [,\[,$(subst ],\],$(HANDOFF_BAD_PIN_CHEST2A)))

check-handoff-chest2a-bad:
	@mkdir -p $(HANDOFF_BAD_CHEST2A)
	tclsh tests/cases/handoff/make_bad_views.tcl -lef $(CHECK_HANDOFF_CHEST2A)/chest2a.lef -pin '$(HANDOFF_BAD_PIN_CHEST2A)' \
	  -liberty $(CHECK_HANDOFF_CHEST2A)/chest2a_slow.lib -arc '$(HANDOFF_BAD_ARC)' -shift 0.25 -out $(HANDOFF_BAD_CHEST2A) -name chest2a
	@echo "read-back of chest2a's LEF with $(HANDOFF_BAD_PIN_CHEST2A) moved"
	@$(call checks_must_fail,$(HANDOFF_BAD_CHEST2A)/pins.log,pin $(handoff_bad_pin_chest2a_pattern) is on the N edge in the LEF and on the E edge in the DEF,\
	  $(call handoff_check_pins_chest2a,$(HANDOFF_BAD_CHEST2A)/chest2a.lef))
	@echo "port table of chest2a's LEF with $(HANDOFF_BAD_PIN_CHEST2A) moved"
	@$(call checks_must_fail,$(HANDOFF_BAD_CHEST2A)/ports.log,pin $(handoff_bad_pin_chest2a_pattern) is OUTPUT on the N edge,\
	  $(call handoff_check_ports_chest2a,$(HANDOFF_BAD_CHEST2A)/chest2a.lef))
	@echo "read-back of chest2a's slow Liberty with the setup of $(HANDOFF_BAD_ARC) shifted"
	@$(call checks_must_fail,$(HANDOFF_BAD_CHEST2A)/timing.log,$(HANDOFF_BAD_ARC) setup rise against clk: model .* over the tolerance,\
	  $(call handoff_check_timing_chest2a,slow,$(HANDOFF_BAD_CHEST2A)/chest2a_slow.lib))
	tclsh tests/cases/handoff/shift_port_delay.tcl -sdc $(call handoff_sdc_under_test,chest2a,func,slow,$(HANDOFF_CHEST2A_GRADE)) \
	  -port '$(HANDOFF_BAD_DELAY)' -shift 0.25 -out $(HANDOFF_BAD_CHEST2A)/chest2a_func_slow.sdc
	@echo "read-back of chest2a's slow functional constraints with the delay of $(HANDOFF_BAD_DELAY) shifted"
	@$(call checks_must_fail,$(HANDOFF_BAD_CHEST2A)/sdc.log,$(HANDOFF_BAD_DELAY) setup: slack .* over the tolerance,\
	  $(call handoff_check_sdc,chest2a,func,slow,$(HANDOFF_BAD_CHEST2A)/chest2a_func_slow.sdc,$(HANDOFF_CHEST2A_GRADE)))
	$(PYTHON_EXE) tests/cases/handoff/abstract_partition.py $(CHECK_HANDOFF_CHEST2A)/chest2a.gds area_est \
	  $(HANDOFF_BAD_CHEST2A)/chest2a.gds
	@echo "read-back of chest2a's GDS with the partition's outline alone"
	@$(call checks_must_fail,$(HANDOFF_BAD_CHEST2A)/gds.log,area_est holds no standard cell,\
	  $(call handoff_check_gds_chest2a,$(HANDOFF_BAD_CHEST2A)/chest2a.gds))
