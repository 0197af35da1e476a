CHECKS_DIR ?= build/checks
CHECKS_THREADS := 3
CHECKS_TIMEOUT := 900
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
CHECKS_MACROS := $(CHECKS_SRAM) area_est
CHECKS_LIBERTY := build/kit/sg13g2_stdcell_slow_1p08V_125C.lib
CHECKS_LEFS := $(CHECKS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(CHECKS_KIT)/sg13g2_sram/lef/$(CHECKS_SRAM).lef
CHECKS_PARTITION_LEF ?= build/area_est/abstract/area_est.lef
checks_results = build/$(1)/results/ihp-sg13g2/$(1)/base
checks_setting = $(or $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk),$(2)_missing)

# the SRAM's functional model, and the cell models as a library
CHECKS_SIM_KIT := +define+FUNCTIONAL \
  $(CHECKS_KIT)/sg13g2_sram/verilog/$(CHECKS_SRAM).v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECKS_POPPY := timeout $(CHECKS_TIMEOUT) poppy sim --seed 1 --timescale 1ns/1ps --threads 1 \
  --build-threads $(CHECKS_THREADS)

# A run passes on exit 0 when its last line, the simulator's own "- " lines
# aside, is the pass line. A time-out ends with exit 124 and fails.
# $(1) log, $(2) pass line, $(3) command
checks_run = mkdir -p $(dir $(1)); start=$$(date +%s); { $(3); } > $(1) 2>&1; status=$$?; \
  last=$$(grep -v '^- ' $(1) | tail -n 1); \
  if [ $$status -ne 0 ] || [ "$$last" != "$(2)" ]; then \
    grep -E -i '^(error|fatal|%error)|: error|not found|cannot' $(1) | head -n 12; \
    echo "FAILED with exit $$status after $$(( $$(date +%s) - start )) s, log $(1)"; exit 1; fi; \
  echo "$(2) in $$(( $$(date +%s) - start )) s, log $(1)"

# A bad input passes only when the check fails with the expected message.
# $(1) log, $(2) expected message, $(3) command
checks_must_fail = mkdir -p $(dir $(1)); { $(3); } > $(1) 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "the check passed a bad input, log $(1)"; exit 1; fi; \
  if ! grep -q -e '$(2)' $(1); then \
    tail -n 12 $(1); echo "the check failed without '$(2)', log $(1)"; exit 1; fi; \
  echo "fails as it must (exit $$status): $$(grep -m 1 -e '$(2)' $(1))"

.PHONY: checks check-reset_x check-hold_buffers check-scan_shift check-outline check-cases \
  check-flat_timing check-flat_timing-bad

checks: check-reset_x check-hold_buffers check-scan_shift check-outline

# reset X: the RTL, or the netlists given in RESET_X_NETLIST (top first)
RESET_X_NETLIST ?=
RESET_X_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/chest.json)
RESET_X_DIR = $(CHECKS_DIR)/reset_x/$(if $(RESET_X_NETLIST),netlist,rtl)
RESET_X_SOURCES = $(if $(RESET_X_NETLIST),-nospecify $(RESET_X_NETLIST),$(RESET_X_RTL))

check-reset_x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(CHECKS_SIM_KIT) $(RESET_X_SOURCES) tb/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	@$(call checks_run,$(RESET_X_DIR)/run.log,RESET_X PASS,\
	  $(CHECKS_POPPY) -f $(RESET_X_DIR)/files.f --top reset_x_tb --cache $(RESET_X_DIR)/cache)

# Reset-domain crossings of rst_n into the pclk registers of a top
# (scripts/checks/reset_crossing.tcl), in functional mode. The synthesized
# netlists unless others are given; release 2.2's chest netlist, whose bridge
# read the core-reset flag and the request in 77 pclk registers, must fail.
RESET_CROSSING_DIR = $(CHECKS_DIR)/reset_crossing
RESET_CROSSING_NETLIST_chest ?= build/chest/synth/synth.v
RESET_CROSSING_NETLIST_chest2a ?= build/chest2a/synth/synth.v
RESET_CROSSING_LIBERTY_chest = $(FLAT_LIBERTY_slow_1p08V_125C)
RESET_CROSSING_LIBERTY_chest2a = $(CHECKS_CHEST2A_LIBERTY_slow_1p08V_125C)
# the bridge's copy of the core-reset flag and the first stage of its
# acknowledge synchronizer
RESET_CROSSING_SAMPLERS := u_bridge.core_up u_bridge.u_acknowledge_sync.stage1

# $(1) top, $(2) netlist, $(3) report, $(4) samplers
checks_reset_crossing = RESET_CROSSING_LIBERTY="$(RESET_CROSSING_LIBERTY_$(1))" RESET_CROSSING_NETLIST=$(2) \
  RESET_CROSSING_TOP=$(1) RESET_CROSSING_RESET=rst_n RESET_CROSSING_CLOCK=pclk \
  RESET_CROSSING_HOLD="test_mode=0 scan_en=0" RESET_CROSSING_UNREAD="SCD:SCE=0" \
  RESET_CROSSING_SAMPLERS="$(4)" RESET_CROSSING_REPORT=$(3) \
  timeout $(CHECKS_TIMEOUT) laypnr -no_init -no_splash -threads 1 -exit scripts/checks/reset_crossing.tcl

RESET_CROSSING_BAD_NETLIST = $(RELEASE_2_2_DIR)/source/build/chest/synth/synth.v
RESET_CROSSING_BAD_SAMPLERS := u_bridge.u_acknowledge_sync.stage1

# $(1) top; prints the summary and passes on exit 0 with the pass line last
checks_reset_crossing_top = log=$(RESET_CROSSING_DIR)/$(1).log; \
  $(call checks_reset_crossing,$(1),$(RESET_CROSSING_NETLIST_$(1)),$(RESET_CROSSING_DIR)/$(1).rpt,$(RESET_CROSSING_SAMPLERS)) \
  > $$log 2>&1; status=$$?; sed -n '/^reset crossings of/,$$p' $$log; \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "reset_crossing: passed" ] || \
  { echo "FAILED with exit $$status, log $$log"; false; }

.PHONY: check-reset_crossing check-reset_crossing-bad
check-reset_crossing: $(firstword $(RESET_CROSSING_LIBERTY_chest))
	@mkdir -p $(RESET_CROSSING_DIR); failed=0; \
	$(foreach top,chest chest2a,( $(call checks_reset_crossing_top,$(top)) ) || failed=1; echo;) \
	exit $$failed

check-reset_crossing-bad: $(firstword $(RESET_CROSSING_LIBERTY_chest))
	@$(MAKE) --no-print-directory $(RELEASE_2_2_DIR)/stamp
	@$(call checks_must_fail,$(RESET_CROSSING_DIR)/bad.log,77 pclk registers read the reset,\
	  $(call checks_reset_crossing,chest,$(RESET_CROSSING_BAD_NETLIST),$(RESET_CROSSING_DIR)/bad.rpt,$(RESET_CROSSING_BAD_SAMPLERS)))

# reset X of the two-area derivative: its RTL, or the netlists given in
# RESET_X_CHEST2A_NETLIST (top first, then the partition's netlist or RTL)
RESET_X_CHEST2A_NETLIST ?=
RESET_X_CHEST2A_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/chest2a.json)
RESET_X_CHEST2A_DIR = $(CHECKS_DIR)/reset_x_chest2a/$(if $(RESET_X_CHEST2A_NETLIST),netlist,rtl)
RESET_X_CHEST2A_SOURCES = $(if $(RESET_X_CHEST2A_NETLIST),-nospecify $(RESET_X_CHEST2A_NETLIST),$(RESET_X_CHEST2A_RTL))
CHECKS_SIM_KIT_CHEST2A := $(CHECKS_SIM_KIT) $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v

.PHONY: check-reset_x-chest2a check-reset_x-chest2a-bad

check-reset_x-chest2a:
	@mkdir -p $(RESET_X_CHEST2A_DIR)
	@printf '%s\n' $(CHECKS_SIM_KIT_CHEST2A) $(RESET_X_CHEST2A_SOURCES) tb/reset_x_chest2a_tb.sv > $(RESET_X_CHEST2A_DIR)/files.f
	@$(call checks_run,$(RESET_X_CHEST2A_DIR)/run.log,RESET_X PASS,\
	  $(CHECKS_POPPY) -f $(RESET_X_CHEST2A_DIR)/files.f --top reset_x_chest2a_tb --cache $(RESET_X_CHEST2A_DIR)/cache)

# the bridge's response register without its reset must fail
check-reset_x-chest2a-bad:
	@rm -rf $(CHECKS_DIR)/reset_x_chest2a/bad && mkdir -p $(CHECKS_DIR)/reset_x_chest2a/bad
	@cp -r rtl $(CHECKS_DIR)/reset_x_chest2a/bad/ && \
	  patch -s -p1 -d $(CHECKS_DIR)/reset_x_chest2a/bad < tests/cases/reset_x/response_no_reset.patch
	@printf '%s\n' $(CHECKS_SIM_KIT_CHEST2A) $(addprefix $(CHECKS_DIR)/reset_x_chest2a/bad/,$(RESET_X_CHEST2A_RTL)) \
	  tb/reset_x_chest2a_tb.sv > $(CHECKS_DIR)/reset_x_chest2a/bad/files.f
	@$(call checks_must_fail,$(CHECKS_DIR)/reset_x_chest2a/bad/run.log,apb_pready is x,\
	  $(CHECKS_POPPY) -f $(CHECKS_DIR)/reset_x_chest2a/bad/files.f --top reset_x_chest2a_tb \
	  --cache $(CHECKS_DIR)/reset_x_chest2a/bad/cache)

# hold buffers of each level's final netlist
HOLD_NETLIST_AREA_EST ?= $(call checks_results,area_est)/6_final.v
HOLD_NETLIST_CHEST ?= $(call checks_results,chest)/6_final.v
checks_hold = timeout $(CHECKS_TIMEOUT) tclsh scripts/checks/hold_buffers.tcl -netlist $(1) -top $(2) \
  -liberty $(CHECKS_LIBERTY) -macros "$(CHECKS_MACROS)"

check-hold_buffers: $(CHECKS_LIBERTY)
	@mkdir -p $(CHECKS_DIR)/hold_buffers
	@failed=0; \
	$(call checks_hold,$(HOLD_NETLIST_AREA_EST),area_est) > $(CHECKS_DIR)/hold_buffers/area_est.log 2>&1 || failed=1; \
	cat $(CHECKS_DIR)/hold_buffers/area_est.log; \
	$(call checks_hold,$(HOLD_NETLIST_CHEST),chest) > $(CHECKS_DIR)/hold_buffers/chest.log 2>&1 || failed=1; \
	cat $(CHECKS_DIR)/hold_buffers/chest.log; \
	exit $$failed

# scan shift through every chain that the layout lists; the top needs the partition's netlist
SCAN_NETLIST_AREA_EST ?= $(call checks_results,area_est)/6_final.v
SCAN_CHAINS_AREA_EST ?= $(call checks_results,area_est)/scan_chains.txt
SCAN_NETLIST_CHEST ?= $(call checks_results,chest)/6_final.v
SCAN_CHAINS_CHEST ?= $(call checks_results,chest)/scan_chains.txt

# $(1) folder, $(2) netlist, $(3) top, $(4) chain list, $(5) clocks, $(6) inputs held high, $(7) more netlists
checks_scan = mkdir -p $(1) && \
  timeout $(CHECKS_TIMEOUT) tclsh scripts/checks/scan_shift.tcl -netlist $(2) -top $(3) -chains $(4) \
    -clocks "$(5)" -high "$(6)" -bench $(1)/scan_shift_tb.sv > $(1)/chains.log 2>&1; \
  status=$$?; cat $(1)/chains.log; [ $$status -eq 0 ] && \
  printf '%s\n' $(CHECKS_SIM_KIT) -nospecify $(2) $(7) $(1)/scan_shift_tb.sv > $(1)/files.f && \
  $(CHECKS_POPPY) -f $(1)/files.f --top scan_shift_tb --cache $(1)/cache +seed=1

check-scan_shift:
	@failed=0; \
	( $(call checks_run,$(CHECKS_DIR)/scan_shift/area_est.log,SCAN_SHIFT PASS,\
	  $(call checks_scan,$(CHECKS_DIR)/scan_shift/area_est,$(SCAN_NETLIST_AREA_EST),area_est,$(SCAN_CHAINS_AREA_EST),\
	  clk,rst_n scan_en test_mode)) ) || failed=1; \
	( $(call checks_run,$(CHECKS_DIR)/scan_shift/chest.log,SCAN_SHIFT PASS,\
	  $(call checks_scan,$(CHECKS_DIR)/scan_shift/chest,$(SCAN_NETLIST_CHEST),chest,$(SCAN_CHAINS_CHEST),\
	  clk pclk,rst_n presetn scan_en test_mode,$(SCAN_NETLIST_AREA_EST))) ) || failed=1; \
	exit $$failed

# outline of each placed level
OUTLINE_DEF_AREA_EST ?= build/area_est/3_place.def
OUTLINE_DEF_CHEST ?= build/chest/3_place.def
OUTLINE_SYNTH_AREA_EST ?= build/area_est/synth/cell_count.txt
OUTLINE_SYNTH_CHEST ?= build/chest/synth/cell_count.txt

check-outline:
	@mkdir -p $(CHECKS_DIR)/outline
	@failed=0; \
	timeout $(CHECKS_TIMEOUT) tclsh scripts/checks/outline.tcl -def $(OUTLINE_DEF_AREA_EST) -lefs "$(CHECKS_LEFS)" \
	  -utilization 54 -margin 500 -synthesized $(OUTLINE_SYNTH_AREA_EST) -halo "$(call checks_setting,area_est,MACRO_HALO)" \
	  > $(CHECKS_DIR)/outline/area_est.log 2>&1 || failed=1; \
	cat $(CHECKS_DIR)/outline/area_est.log; \
	timeout $(CHECKS_TIMEOUT) tclsh scripts/checks/outline.tcl -def $(OUTLINE_DEF_CHEST) \
	  -lefs "$(CHECKS_LEFS) $(CHECKS_PARTITION_LEF)" -utilization 52 -synthesized $(OUTLINE_SYNTH_CHEST) -halo "$(call checks_setting,chest,MACRO_HALO)" \
	  -ratio 1.6 -partition area_est -channel 30 -corridor "$(call checks_setting,chest,CORRIDOR)" \
	  > $(CHECKS_DIR)/outline/chest.log 2>&1 || failed=1; \
	cat $(CHECKS_DIR)/outline/chest.log; \
	exit $$failed

# spare cells of each level by group and kind, with their ties, from the
# final DEF unless another is given
SPARES_DEF_AREA_EST ?= build/area_est/final/area_est.def
SPARES_DEF_CHEST ?= build/chest/final/chest.def
SPARES_LEF := $(CHECKS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
checks_spares = timeout $(CHECKS_TIMEOUT) tclsh scripts/spares/report.tcl -def $(1) -lefs $(SPARES_LEF)

.PHONY: spares spares-area_est spares-chest
spares: spares-area_est spares-chest
spares-area_est spares-chest: spares-%:
	@mkdir -p build/$*/reports
	@$(call checks_spares,$(SPARES_DEF_$(shell echo $* | tr a-z A-Z))) > build/$*/reports/spares.rpt 2>&1; \
	  status=$$?; cat build/$*/reports/spares.rpt; exit $$status

# flat timing of the top with its partitions, one corner a session: setup at
# slow, hold at both; the sign-off folders by default, or the files given
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_THREADS := 4
FLAT_AREA_EST ?= build/signoff/area_est
FLAT_CHEST ?= build/signoff/chest
FLAT_NETLIST_AREA_EST ?= $(FLAT_AREA_EST)/layout/final.v
FLAT_NETLIST_CHEST ?= $(FLAT_CHEST)/layout/final.v
# CORNER stands for the corner's name
FLAT_SPEF_AREA_EST ?= $(FLAT_AREA_EST)/parasitics/CORNER.spef
FLAT_SPEF_CHEST ?= $(FLAT_CHEST)/parasitics/CORNER.spef
FLAT_SDC ?= constraints/chest.sdc
FLAT_LIBERTY_slow_1p08V_125C := build/kit/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM)_slow_1p08V_125C.lib
FLAT_LIBERTY_fast_1p32V_m40C := build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM)_fast_1p32V_m55C.lib

# the shift mode adds the resets' release (recovery and removal)
FLAT_SHIFT_SDC ?= constraints/chest_shift.sdc
FLAT_SHIFT_RESETS := rst_n presetn

# $(1) corner, $(2) checks, $(3) SDC, $(4) report of the worst paths, $(5) reset ports to time
checks_flat = FLAT_CORNER=$(1) FLAT_CHECKS="$(2)" FLAT_LIBERTY="$(FLAT_LIBERTY_$(1))" FLAT_SDC=$(3) FLAT_RESETS="$(5)" \
  FLAT_PARTITION_NETLIST=$(FLAT_NETLIST_AREA_EST) FLAT_TOP_NETLIST=$(FLAT_NETLIST_CHEST) \
  FLAT_PARTITION_SPEF=$(subst CORNER,$(1),$(FLAT_SPEF_AREA_EST)) FLAT_TOP_SPEF=$(subst CORNER,$(1),$(FLAT_SPEF_CHEST)) \
  FLAT_REPORT=$(4) timeout $(CHECKS_TIMEOUT) laypnr -no_init -no_splash -threads $(FLAT_THREADS) \
  -exit scripts/checks/flat_timing.tcl

# Prints the summary, or the end of the log where there is none, and passes
# on exit 0 with the pass line last. $(1) corner, $(2) checks, $(3) SDC,
# $(4) name of the log and report, $(5) reset ports to time
checks_flat_corner = mkdir -p $(FLAT_DIR); \
  $(call checks_flat,$(1),$(2),$(3),$(FLAT_DIR)/$(4).rpt,$(5)) > $(FLAT_DIR)/$(4).log 2>&1; status=$$?; \
  if grep -q '^flat timing of' $(FLAT_DIR)/$(4).log; then sed -n '/^flat timing of/,$$p' $(FLAT_DIR)/$(4).log; \
  else tail -n 12 $(FLAT_DIR)/$(4).log; fi; \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(FLAT_DIR)/$(4).log)" = "flat_timing: $(1) passed" ] || \
  { echo "FAILED with exit $$status, log $(FLAT_DIR)/$(4).log"; false; }

check-flat_timing: build/kit/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib
	@failed=0; \
	( $(call checks_flat_corner,slow_1p08V_125C,setup hold,$(FLAT_SDC),slow_1p08V_125C) ) || failed=1; \
	echo; \
	( $(call checks_flat_corner,fast_1p32V_m40C,hold,$(FLAT_SDC),fast_1p32V_m40C) ) || failed=1; \
	echo; \
	( $(call checks_flat_corner,slow_1p08V_125C,setup hold,$(FLAT_SHIFT_SDC),shift_slow_1p08V_125C,$(FLAT_SHIFT_RESETS)) ) || failed=1; \
	echo; \
	( $(call checks_flat_corner,fast_1p32V_m40C,hold,$(FLAT_SHIFT_SDC),shift_fast_1p32V_m40C,$(FLAT_SHIFT_RESETS)) ) || failed=1; \
	exit $$failed

# the same design against tests/cases/flat_timing/late_comb.sdc, at the slow
# corner, and in shift mode against tests/cases/flat_timing/early_reset.sdc,
# whose reset is released before the clock edge, at the fast corner
check-flat_timing-bad: build/kit/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib
	@$(call checks_must_fail,$(FLAT_DIR)/bad.log,negative setup slack in comb ports,\
	  $(call checks_flat,slow_1p08V_125C,setup,tests/cases/flat_timing/late_comb.sdc,$(FLAT_DIR)/bad.rpt))
	@$(call checks_must_fail,$(FLAT_DIR)/bad_reset.log,negative hold slack in partition reset,\
	  $(call checks_flat,fast_1p32V_m40C,hold,tests/cases/flat_timing/early_reset.sdc,$(FLAT_DIR)/bad_reset.rpt,$(FLAT_SHIFT_RESETS)))

# clock latency and skew at the port registers, flat like the timing above,
# one corner a session; the same layouts unless other files are given
PORT_CLOCKS_DIR := $(CHECKS_DIR)/port_clocks
PORT_CLOCKS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PORT_CLOCKS_NETLIST_AREA_EST ?= $(FLAT_NETLIST_AREA_EST)
PORT_CLOCKS_NETLIST_CHEST ?= $(FLAT_NETLIST_CHEST)
PORT_CLOCKS_SPEF_AREA_EST ?= $(FLAT_SPEF_AREA_EST)
PORT_CLOCKS_SPEF_CHEST ?= $(FLAT_SPEF_CHEST)
PORT_CLOCKS_LIBERTY_slow_1p08V_125C := $(FLAT_LIBERTY_slow_1p08V_125C)
PORT_CLOCKS_LIBERTY_typ_1p20V_25C := build/kit/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM)_typ_1p20V_25C.lib
PORT_CLOCKS_LIBERTY_fast_1p32V_m40C := $(FLAT_LIBERTY_fast_1p32V_m40C)

# $(1) corner, $(2) top netlist, $(3) table
checks_port_clocks = PORT_CLOCKS_CORNER=$(1) PORT_CLOCKS_CLOCKS="clk pclk" PORT_CLOCKS_LIBERTY="$(PORT_CLOCKS_LIBERTY_$(1))" \
  PORT_CLOCKS_PARTITION_NETLIST=$(PORT_CLOCKS_NETLIST_AREA_EST) PORT_CLOCKS_TOP_NETLIST=$(2) \
  PORT_CLOCKS_PARTITION_SPEF=$(subst CORNER,$(1),$(PORT_CLOCKS_SPEF_AREA_EST)) \
  PORT_CLOCKS_TOP_SPEF=$(subst CORNER,$(1),$(PORT_CLOCKS_SPEF_CHEST)) PORT_CLOCKS_SDC=constraints/chest.sdc \
  PORT_CLOCKS_TABLE=$(3) timeout $(CHECKS_TIMEOUT) laypnr -no_init -no_splash -threads $(FLAT_THREADS) \
  -exit scripts/handoff/port_clocks.tcl

# Prints the table, or the end of the log where there is none, and passes on
# exit 0 with the pass line last. $(1) corner
checks_port_clocks_corner = log=$(PORT_CLOCKS_DIR)/$(1).log; \
  $(call checks_port_clocks,$(1),$(PORT_CLOCKS_NETLIST_CHEST),$(PORT_CLOCKS_DIR)/$(1).txt) > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "port_clocks: $(1) passed" ]; then \
    sed -n '/^clock arrival of/,$$p' $$log; \
  else tail -n 12 $$log; echo "FAILED with exit $$status, log $$log"; false; fi

.PHONY: check-port_clocks check-port_clocks-bad
check-port_clocks: $(foreach corner,$(PORT_CLOCKS_CORNERS),$(firstword $(PORT_CLOCKS_LIBERTY_$(corner))))
	@mkdir -p $(PORT_CLOCKS_DIR)
	@failed=0; \
	$(foreach corner,$(PORT_CLOCKS_CORNERS),( $(call checks_port_clocks_corner,$(corner)) ) || failed=1; echo;) \
	exit $$failed

# the same at the slow corner on a copy of the top's netlist without pclk
# (tests/cases/port_clocks/no_pclk.sed), which must fail
check-port_clocks-bad: $(firstword $(PORT_CLOCKS_LIBERTY_slow_1p08V_125C))
	@mkdir -p $(PORT_CLOCKS_DIR)/bad
	@sed -f tests/cases/port_clocks/no_pclk.sed $(PORT_CLOCKS_NETLIST_CHEST) > $(PORT_CLOCKS_DIR)/bad/chest.v
	@$(call checks_must_fail,$(PORT_CLOCKS_DIR)/bad.log,chest has no clock port pclk,\
	  $(call checks_port_clocks,slow_1p08V_125C,$(PORT_CLOCKS_DIR)/bad/chest.v,$(PORT_CLOCKS_DIR)/bad/table.txt))

# every check on its cases in tests/cases: the good ones pass, the bad ones fail
CHECKS_CASES := $(CHECKS_DIR)/cases
checks_outline_case = tclsh scripts/checks/outline.tcl -def tests/cases/outline/$(1).def \
  -lefs "$(CHECKS_LEFS) tests/cases/outline/case_partition.lef" -utilization 52 -halo "1 0.5" \
  -ratio 1.6 -partition case_partition -channel 30 -corridor "24 30"

check-cases: $(CHECKS_LIBERTY)
	@rm -rf $(CHECKS_CASES) && mkdir -p $(CHECKS_CASES)/reset_x $(CHECKS_CASES)/scan_shift
	@echo "reset_x, tests/cases/reset_x/response_no_reset.patch on a copy of the RTL"
	@cp -r rtl $(CHECKS_CASES)/reset_x/ && patch -s -p1 -d $(CHECKS_CASES)/reset_x < tests/cases/reset_x/response_no_reset.patch
	@printf '%s\n' $(CHECKS_SIM_KIT) $(addprefix $(CHECKS_CASES)/reset_x/,$(RESET_X_RTL)) tb/reset_x_tb.sv \
	  > $(CHECKS_CASES)/reset_x/files.f
	@$(call checks_must_fail,$(CHECKS_CASES)/reset_x/run.log,apb_pready is x,\
	  $(CHECKS_POPPY) -f $(CHECKS_CASES)/reset_x/files.f --top reset_x_tb --cache $(CHECKS_CASES)/reset_x/cache)
	@echo "hold_buffers, tests/cases/hold_buffers/hold_heavy.v"
	@$(call checks_must_fail,$(CHECKS_CASES)/hold_buffers.log,hold_case FAILED,\
	  $(call checks_hold,tests/cases/hold_buffers/hold_heavy.v,hold_case))
	@echo "scan_shift, tests/cases/scan_shift/chains.v"
	@$(call checks_run,$(CHECKS_CASES)/scan_shift/good.log,SCAN_SHIFT PASS,\
	  $(call checks_scan,$(CHECKS_CASES)/scan_shift/good,tests/cases/scan_shift/chains.v,shift_case,\
	  tests/cases/scan_shift/chains.txt,clk,rst_n scan_en test_mode))
	@echo "scan_shift, tests/cases/scan_shift/broken.v"
	@$(call checks_must_fail,$(CHECKS_CASES)/scan_shift/bad.log,chain 1 delivers the pattern after 1 shifts,\
	  $(call checks_scan,$(CHECKS_CASES)/scan_shift/bad,tests/cases/scan_shift/broken.v,shift_case,\
	  tests/cases/scan_shift/chains.txt,clk,rst_n scan_en test_mode))
	@echo "outline, tests/cases/outline/good.def"
	@$(call checks_run,$(CHECKS_CASES)/outline_good.log,outline: good.def passed,$(call checks_outline_case,good))
	@echo "outline, tests/cases/outline/bad.def"
	@$(call checks_must_fail,$(CHECKS_CASES)/outline_bad.log,bad.def FAILED (4),$(call checks_outline_case,bad))
	@echo "outline, tests/cases/outline/blocked.def"
	@$(call checks_must_fail,$(CHECKS_CASES)/outline_blocked.log,utilization  FAIL 56.5,$(call checks_outline_case,blocked))
	@echo "outline, tests/cases/outline/spares.def"
	@$(call checks_must_fail,$(CHECKS_CASES)/outline_spares.log,utilization  FAIL 53.7,\
	  $(call checks_outline_case,spares) -synthesized tests/cases/outline/spares_count.txt)
	@echo "outline, tests/cases/outline/good.def with a margin that it leaves no room for"
	@$(call checks_must_fail,$(CHECKS_CASES)/outline_margin.log,utilization  FAIL,\
	  $(call checks_outline_case,good) -margin 100000)
	@echo "spares, tests/cases/spares/good.def"
	@$(call checks_run,$(CHECKS_CASES)/spares_good.log,spares: good.def passed,$(call checks_spares,tests/cases/spares/good.def))
	@echo "spares, tests/cases/spares/bad.def"
	@$(call checks_must_fail,$(CHECKS_CASES)/spares_bad.log,bad.def FAILED (4),$(call checks_spares,tests/cases/spares/bad.def))
	@echo "spares, tests/cases/spares/used.def"
	@$(call checks_run,$(CHECKS_CASES)/spares_used.log,spares: used.def passed,$(call checks_spares,tests/cases/spares/used.def))
	@grep -q ', 3 spares used$$' $(CHECKS_CASES)/spares_used.log || \
	  { echo "the report does not count the three used spares, log $(CHECKS_CASES)/spares_used.log"; exit 1; }
	@echo "spares, tests/cases/spares/partly.def"
	@$(call checks_must_fail,$(CHECKS_CASES)/spares_partly.log,partly.def FAILED (4),\
	  $(call checks_spares,tests/cases/spares/partly.def))
	@echo "spares, tests/cases/spares/drivers.def"
	@$(call checks_must_fail,$(CHECKS_CASES)/spares_drivers.log,drivers.def FAILED (2),\
	  $(call checks_spares,tests/cases/spares/drivers.def))

# SRAM clock lead, slacks and read placement of each level, one corner a
# session, on the sign-off runs' databases and parasitics. The sign-off
# database is written in an older schema than laypnr reads, so the check runs
# in OpenROAD. The window comes from SRAM_LEAD_MIN, SRAM_LEAD_MAX,
# SRAM_LEAD_SLACK, SRAM_LEAD_DISTANCE, SRAM_LEAD_FANOUT and
# SRAM_LEAD_PLACEMENT where they are set.
SRAM_LEAD_DIR = $(CHECKS_DIR)/sram_lead
SRAM_LEAD_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SRAM_LEAD_AREA_EST ?= build/signoff/area_est_120
SRAM_LEAD_CHEST ?= build/signoff/chest_120
SRAM_LEAD_DB_AREA_EST ?= $(SRAM_LEAD_AREA_EST)/layout/final.odb
SRAM_LEAD_DB_CHEST ?= $(SRAM_LEAD_CHEST)/layout/final.odb
# CORNER stands for the corner's name
SRAM_LEAD_SPEF_AREA_EST ?= $(SRAM_LEAD_AREA_EST)/parasitics/CORNER.spef
SRAM_LEAD_SPEF_CHEST ?= $(SRAM_LEAD_CHEST)/parasitics/CORNER.spef
SRAM_LEAD_SDC_AREA_EST ?= constraints/area_est.sdc
SRAM_LEAD_SDC_CHEST ?= constraints/chest.sdc
SRAM_LEAD_COUNT_AREA_EST := 2
SRAM_LEAD_COUNT_CHEST := 4
# the top reads the partition's timing view of the same corner
SRAM_LEAD_VIEW_slow_1p08V_125C ?= build/area_est/abstract/area_est_slow.lib
SRAM_LEAD_VIEW_fast_1p32V_m40C ?= build/area_est/abstract/area_est_fast.lib
sram_lead_key = $(shell echo $(1) | tr a-z A-Z)

# $(1) level, $(2) corner, $(3) SDC, $(4) report
checks_sram_lead = SRAM_LEAD_CORNER=$(2) SRAM_LEAD_DB=$(SRAM_LEAD_DB_$(call sram_lead_key,$(1))) \
  SRAM_LEAD_SPEF=$(subst CORNER,$(2),$(SRAM_LEAD_SPEF_$(call sram_lead_key,$(1)))) \
  SRAM_LEAD_LIBERTY="$(FLAT_LIBERTY_$(2)) $(if $(filter chest,$(1)),$(SRAM_LEAD_VIEW_$(2)))" \
  SRAM_LEAD_SDC=$(3) SRAM_LEAD_COUNT=$(SRAM_LEAD_COUNT_$(call sram_lead_key,$(1))) SRAM_LEAD_REPORT=$(4) \
  timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit scripts/checks/sram_lead.tcl

# Prints the table, or the end of the log where there is none, and passes on
# exit 0 with the pass line last. $(1) level, $(2) corner
checks_sram_lead_corner = log=$(SRAM_LEAD_DIR)/$(1)_$(2).log; \
  $(call checks_sram_lead,$(1),$(2),$(SRAM_LEAD_SDC_$(call sram_lead_key,$(1))),$(SRAM_LEAD_DIR)/$(1)_$(2).rpt) \
    > $$log 2>&1; status=$$?; \
  if grep -q '^sram clock lead of' $$log; then sed -n '/^sram clock lead of/,$$p' $$log; else tail -n 12 $$log; fi; \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "sram_lead: $(1) $(2) passed" ] || \
  { echo "FAILED with exit $$status, log $$log"; false; }

.PHONY: sram-lead sram-lead-area_est sram-lead-chest sram-lead-bad
sram-lead: sram-lead-area_est sram-lead-chest

sram-lead-area_est sram-lead-chest: sram-lead-%: $(foreach corner,$(SRAM_LEAD_CORNERS),$(firstword $(FLAT_LIBERTY_$(corner))))
	@mkdir -p $(SRAM_LEAD_DIR)
	@failed=0; \
	$(foreach corner,$(SRAM_LEAD_CORNERS),( $(call checks_sram_lead_corner,$*,$(corner)) ) || failed=1; echo;) \
	exit $$failed

# the top at the slow corner with tests/cases/sram_lead/late_bank.sdc, which
# delays bank 2's clock branch, so its lead falls below the window
sram-lead-bad: $(firstword $(FLAT_LIBERTY_slow_1p08V_125C))
	@mkdir -p $(SRAM_LEAD_DIR)
	@$(call checks_must_fail,$(SRAM_LEAD_DIR)/bad.log,u_buffer.u_bank2.u_macro: lead .* outside,\
	  $(call checks_sram_lead,chest,slow_1p08V_125C,tests/cases/sram_lead/late_bank.sdc,$(SRAM_LEAD_DIR)/bad.rpt))

# the same after the clock tree, on the flow's database with its own wire
# estimates, in laypnr
SRAM_LEAD_CTS_DIR = $(CHECKS_DIR)/sram_lead_cts
.PHONY: sram-lead-cts sram-lead-cts-area_est sram-lead-cts-chest
sram-lead-cts: sram-lead-cts-area_est sram-lead-cts-chest

sram-lead-cts-area_est sram-lead-cts-chest: sram-lead-cts-%:
	@mkdir -p $(SRAM_LEAD_CTS_DIR)
	@failed=0; for corner in $(SRAM_LEAD_CORNERS); do \
	  log=$(SRAM_LEAD_CTS_DIR)/$*_$$corner.log; \
	  libs="$(FLAT_LIBERTY_slow_1p08V_125C) $(if $(filter chest,$*),$(SRAM_LEAD_VIEW_slow_1p08V_125C))"; \
	  [ $$corner = slow_1p08V_125C ] || libs="$(FLAT_LIBERTY_fast_1p32V_m40C) $(if $(filter chest,$*),$(SRAM_LEAD_VIEW_fast_1p32V_m40C))"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEAD_CORNER=$$corner SRAM_LEAD_DB=$(call flow_results,$*)/4_cts.odb \
	    SRAM_LEAD_SPEF=placement SRAM_LEAD_LIBERTY="$$libs" SRAM_LEAD_SDC=constraints/$*.sdc \
	    SRAM_LEAD_COUNT=$(SRAM_LEAD_COUNT_$(call sram_lead_key,$*)) SRAM_LEAD_REPORT=$(SRAM_LEAD_CTS_DIR)/$*_$$corner.rpt \
	    timeout $(CHECKS_TIMEOUT) laypnr -no_init -no_splash -threads 4 -exit scripts/checks/sram_lead.tcl > $$log 2>&1; \
	  status=$$?; sed -n '/^sram clock lead of/,$$p' $$log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "sram_lead: $* $$corner passed" ] || \
	    { echo "FAILED with exit $$status, log $$log"; failed=1; }; \
	done; exit $$failed

# derivative chest2a, at 104 MHz alone, on the files below unless others are given
CHECKS_CHEST2A_GRADE := 104
CHECKS_CHEST2A_DIR = $(CHECKS_DIR)/chest2a
CHECKS_CHEST2A_SRAM := RM_IHPSG13_1P_2048x64_c2_bm_bist
CHECKS_CHEST2A_MACROS := $(CHECKS_MACROS) $(CHECKS_CHEST2A_SRAM)
CHECKS_CHEST2A_SRAM_LIBERTY := $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_CHEST2A_SRAM)
CHECKS_CHEST2A_SIM_KIT := $(CHECKS_SIM_KIT) $(CHECKS_KIT)/sg13g2_sram/verilog/$(CHECKS_CHEST2A_SRAM).v
CHECKS_CHEST2A_RESULTS ?= $(call checks_results,chest2a)
CHECKS_CHEST2A_FINAL ?= build/chest2a/final
CHECKS_CHEST2A_SIGNOFF ?= build/signoff/chest2a
CHECKS_CHEST2A_PARTITION_SIGNOFF ?= build/signoff/area_est
CHECKS_CHEST2A_LIBERTY_slow_1p08V_125C := $(FLAT_LIBERTY_slow_1p08V_125C) $(CHECKS_CHEST2A_SRAM_LIBERTY)_slow_1p08V_125C.lib
CHECKS_CHEST2A_LIBERTY_typ_1p20V_25C := $(PORT_CLOCKS_LIBERTY_typ_1p20V_25C) $(CHECKS_CHEST2A_SRAM_LIBERTY)_typ_1p20V_25C.lib
CHECKS_CHEST2A_LIBERTY_fast_1p32V_m40C := $(FLAT_LIBERTY_fast_1p32V_m40C) $(CHECKS_CHEST2A_SRAM_LIBERTY)_fast_1p32V_m55C.lib
CHECKS_CHEST2A_VIEW_slow_1p08V_125C := build/area_est/abstract/area_est_slow.lib
CHECKS_CHEST2A_VIEW_typ_1p20V_25C := build/area_est/abstract/area_est_typ.lib
CHECKS_CHEST2A_VIEW_fast_1p32V_m40C := build/area_est/abstract/area_est_fast.lib
CHECKS_CHEST2A_CONFIG ?= flow/chest2a/config.mk
chest2a_setting = $(or $(shell sed -n 's/^export $(1) *= *//p' $(CHECKS_CHEST2A_CONFIG) 2>/dev/null),$(1)_missing)

.PHONY: checks-chest2a checks-chest2a-bad check-hold_buffers-chest2a check-hold_buffers-chest2a-bad \
  check-scan_shift-chest2a check-scan_shift-chest2a-bad check-outline-chest2a check-outline-chest2a-bad \
  spares-chest2a check-spares-chest2a-bad check-flat_timing-chest2a check-flat_timing-chest2a-bad \
  check-port_clocks-chest2a check-port_clocks-chest2a-bad sram-lead-chest2a sram-lead-cts-chest2a sram-lead-chest2a-bad \
  check-usage-chest2a-bad check-reset_tree-chest2a check-reset_tree-chest2a-bad

# the checks on the routed layout and its sign-off run, and their bad cases
checks-chest2a: check-hold_buffers-chest2a check-scan_shift-chest2a check-outline-chest2a spares-chest2a \
  check-flat_timing-chest2a check-port_clocks-chest2a sram-lead-chest2a
checks-chest2a-bad: check-hold_buffers-chest2a-bad check-scan_shift-chest2a-bad check-outline-chest2a-bad \
  check-spares-chest2a-bad check-flat_timing-chest2a-bad check-port_clocks-chest2a-bad sram-lead-chest2a-bad \
  check-usage-chest2a-bad check-reset_tree-chest2a-bad

# hold buffers of the final netlist; every buffer named as hold repair names
# its own must fail
HOLD_NETLIST_CHEST2A ?= $(CHECKS_CHEST2A_RESULTS)/6_final.v
checks_hold_chest2a = timeout $(CHECKS_TIMEOUT) tclsh scripts/checks/hold_buffers.tcl -netlist $(1) -top chest2a \
  -liberty $(CHECKS_LIBERTY) -macros "$(CHECKS_CHEST2A_MACROS)"

check-hold_buffers-chest2a: $(CHECKS_LIBERTY)
	@mkdir -p $(CHECKS_CHEST2A_DIR)/hold_buffers
	@$(call checks_hold_chest2a,$(HOLD_NETLIST_CHEST2A)) > $(CHECKS_CHEST2A_DIR)/hold_buffers/chest2a.log 2>&1; \
	  status=$$?; cat $(CHECKS_CHEST2A_DIR)/hold_buffers/chest2a.log; exit $$status

check-hold_buffers-chest2a-bad: $(CHECKS_LIBERTY)
	@mkdir -p $(CHECKS_CHEST2A_DIR)/hold_buffers
	@awk -f tests/cases/hold_buffers/every_buffer.awk $(HOLD_NETLIST_CHEST2A) > $(CHECKS_CHEST2A_DIR)/hold_buffers/every_buffer.v
	@$(call checks_must_fail,$(CHECKS_CHEST2A_DIR)/hold_buffers/bad.log,chest2a FAILED,\
	  $(call checks_hold_chest2a,$(CHECKS_CHEST2A_DIR)/hold_buffers/every_buffer.v))

# scan shift through all twelve chains, the partitions' eight through their
# own lists; chains of u_area1 start at index 4
SCAN_NETLIST_CHEST2A ?= $(CHECKS_CHEST2A_RESULTS)/6_final.v
SCAN_CHAINS_CHEST2A ?= $(CHECKS_CHEST2A_RESULTS)/scan_chains.txt
SCAN_PARTITIONS_CHEST2A = u_area0 $(SCAN_CHAINS_AREA_EST) 0 u_area1 $(SCAN_CHAINS_AREA_EST) 4

# $(1) folder, $(2) chain list
checks_scan_chest2a = mkdir -p $(1) && \
  timeout $(CHECKS_TIMEOUT) tclsh scripts/checks/scan_shift.tcl -netlist $(SCAN_NETLIST_CHEST2A) -top chest2a -chains $(2) \
    -clocks "clk pclk" -high "rst_n presetn scan_en test_mode" -bench $(1)/scan_shift_tb.sv \
    -partition_chains "$(SCAN_PARTITIONS_CHEST2A)" > $(1)/chains.log 2>&1; \
  status=$$?; cat $(1)/chains.log; [ $$status -eq 0 ] && \
  printf '%s\n' $(CHECKS_CHEST2A_SIM_KIT) -nospecify $(SCAN_NETLIST_CHEST2A) $(SCAN_NETLIST_AREA_EST) $(1)/scan_shift_tb.sv > $(1)/files.f && \
  $(CHECKS_POPPY) -f $(1)/files.f --top scan_shift_tb --cache $(1)/cache +seed=1

check-scan_shift-chest2a:
	@$(call checks_run,$(CHECKS_CHEST2A_DIR)/scan_shift/chest2a.log,SCAN_SHIFT PASS,\
	  $(call checks_scan_chest2a,$(CHECKS_CHEST2A_DIR)/scan_shift/chest2a,$(SCAN_CHAINS_CHEST2A)))

# the top's first two chains with their scan outputs swapped in the list
check-scan_shift-chest2a-bad:
	@mkdir -p $(CHECKS_CHEST2A_DIR)/scan_shift/bad
	@awk -f tests/cases/scan_shift/swap_outputs.awk $(SCAN_CHAINS_CHEST2A) > $(CHECKS_CHEST2A_DIR)/scan_shift/bad/chains.txt
	@$(call checks_must_fail,$(CHECKS_CHEST2A_DIR)/scan_shift/bad.log,never delivers the pattern,\
	  $(call checks_scan_chest2a,$(CHECKS_CHEST2A_DIR)/scan_shift/bad,$(CHECKS_CHEST2A_DIR)/scan_shift/bad/chains.txt))

# outline of the placed top: 52% within one point with the spares, the one
# channel and the corridor; the derivative has no ratio
OUTLINE_DEF_CHEST2A ?= build/chest2a/3_place.def
OUTLINE_SYNTH_CHEST2A ?= build/chest2a/synth/cell_count.txt
OUTLINE_LEFS_CHEST2A = $(CHECKS_LEFS) $(CHECKS_KIT)/sg13g2_sram/lef/$(CHECKS_CHEST2A_SRAM).lef $(CHECKS_PARTITION_LEF)

# $(1) corridor
checks_outline_chest2a = timeout $(CHECKS_TIMEOUT) tclsh scripts/checks/outline.tcl -def $(OUTLINE_DEF_CHEST2A) \
  -lefs "$(OUTLINE_LEFS_CHEST2A)" -utilization 52 -synthesized $(OUTLINE_SYNTH_CHEST2A) \
  -halo "$(call chest2a_setting,MACRO_HALO)" -partition area_est -channel 30 -corridor "$(1)"

check-outline-chest2a:
	@mkdir -p $(CHECKS_CHEST2A_DIR)/outline
	@$(call checks_outline_chest2a,$(call chest2a_setting,CORRIDOR)) > $(CHECKS_CHEST2A_DIR)/outline/chest2a.log 2>&1; \
	  status=$$?; cat $(CHECKS_CHEST2A_DIR)/outline/chest2a.log; exit $$status

# the corridor moved 60 um west, over the cell strip
check-outline-chest2a-bad:
	@$(call checks_must_fail,$(CHECKS_CHEST2A_DIR)/outline/bad.log,corridor *FAIL,\
	  $(call checks_outline_chest2a,$$(echo $(call chest2a_setting,CORRIDOR) | awk '{ print ($$1 - 60) " " ($$2 - 60) }')))

# Spare cells of the final layout, about 1% of the top's placed cells, taken
# as 0.5 to 1.5% since the specification's groups come to 1.4% of the cells
# it expects.
SPARES_DEF_CHEST2A ?= $(CHECKS_CHEST2A_FINAL)/chest2a.def
SPARES_SHARE := 0.5 1.5
spares-chest2a:
	@mkdir -p build/chest2a/reports
	@$(call checks_spares,$(SPARES_DEF_CHEST2A)) -share "$(SPARES_SHARE)" > build/chest2a/reports/spares.rpt 2>&1; \
	  status=$$?; cat build/chest2a/reports/spares.rpt; exit $$status

# the small case of tests/cases/spares, whose seven spares are most of its cells
check-spares-chest2a-bad:
	@$(call checks_must_fail,$(CHECKS_CHEST2A_DIR)/spares_bad.log,outside $(word 1,$(SPARES_SHARE)) to $(word 2,$(SPARES_SHARE)) %,\
	  $(call checks_spares,tests/cases/spares/good.def) -share "$(SPARES_SHARE)")

# flat timing of chest2a with its two partitions, from the 104 MHz sign-off runs
FLAT_NETLIST_CHEST2A ?= $(CHECKS_CHEST2A_SIGNOFF)/layout/final.v
FLAT_SPEF_CHEST2A ?= $(CHECKS_CHEST2A_SIGNOFF)/parasitics/CORNER.spef
FLAT_NETLIST_CHEST2A_PARTITION ?= $(CHECKS_CHEST2A_PARTITION_SIGNOFF)/layout/final.v
FLAT_SPEF_CHEST2A_PARTITION ?= $(CHECKS_CHEST2A_PARTITION_SIGNOFF)/parasitics/CORNER.spef

# $(1) corner, $(2) checks, $(3) SDC, $(4) report, $(5) reset ports to time
checks_flat_chest2a = GRADE=$(CHECKS_CHEST2A_GRADE) FLAT_TOP=chest2a FLAT_CORNER=$(1) FLAT_CHECKS="$(2)" \
  FLAT_LIBERTY="$(CHECKS_CHEST2A_LIBERTY_$(1))" FLAT_SDC=$(3) FLAT_RESETS="$(5)" \
  FLAT_PARTITION_NETLIST=$(FLAT_NETLIST_CHEST2A_PARTITION) FLAT_TOP_NETLIST=$(FLAT_NETLIST_CHEST2A) \
  FLAT_PARTITION_SPEF=$(subst CORNER,$(1),$(FLAT_SPEF_CHEST2A_PARTITION)) FLAT_TOP_SPEF=$(subst CORNER,$(1),$(FLAT_SPEF_CHEST2A)) \
  FLAT_REPORT=$(4) timeout $(CHECKS_TIMEOUT) laypnr -no_init -no_splash -threads $(FLAT_THREADS) \
  -exit scripts/checks/flat_timing.tcl

# $(1) corner, $(2) checks, $(3) SDC, $(4) name of the log and report, $(5) reset ports to time
checks_flat_chest2a_corner = mkdir -p $(CHECKS_CHEST2A_DIR)/flat; log=$(CHECKS_CHEST2A_DIR)/flat/$(4).log; \
  $(call checks_flat_chest2a,$(1),$(2),$(3),$(CHECKS_CHEST2A_DIR)/flat/$(4).rpt,$(5)) > $$log 2>&1; status=$$?; \
  if grep -q '^flat timing of' $$log; then sed -n '/^flat timing of/,$$p' $$log; else tail -n 12 $$log; fi; \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "flat_timing: $(1) passed" ] || \
  { echo "FAILED with exit $$status, log $$log"; false; }

check-flat_timing-chest2a: $(firstword $(CHECKS_CHEST2A_LIBERTY_slow_1p08V_125C)) $(firstword $(CHECKS_CHEST2A_LIBERTY_fast_1p32V_m40C))
	@failed=0; \
	( $(call checks_flat_chest2a_corner,slow_1p08V_125C,setup hold,constraints/chest2a.sdc,slow_1p08V_125C) ) || failed=1; \
	echo; \
	( $(call checks_flat_chest2a_corner,fast_1p32V_m40C,hold,constraints/chest2a.sdc,fast_1p32V_m40C) ) || failed=1; \
	echo; \
	( $(call checks_flat_chest2a_corner,slow_1p08V_125C,setup hold,constraints/chest2a_shift.sdc,shift_slow_1p08V_125C,$(FLAT_SHIFT_RESETS)) ) || failed=1; \
	echo; \
	( $(call checks_flat_chest2a_corner,fast_1p32V_m40C,hold,constraints/chest2a_shift.sdc,shift_fast_1p32V_m40C,$(FLAT_SHIFT_RESETS)) ) || failed=1; \
	exit $$failed

check-flat_timing-chest2a-bad: $(firstword $(CHECKS_CHEST2A_LIBERTY_slow_1p08V_125C))
	@$(call checks_must_fail,$(CHECKS_CHEST2A_DIR)/flat/bad.log,negative setup slack in comb ports,\
	  $(call checks_flat_chest2a,slow_1p08V_125C,setup,tests/cases/flat_timing/late_comb_chest2a.sdc,$(CHECKS_CHEST2A_DIR)/flat/bad.rpt))

# clock latency and skew at the port registers, flat, one corner a session
# $(1) corner, $(2) top netlist, $(3) table
checks_port_clocks_chest2a = GRADE=$(CHECKS_CHEST2A_GRADE) PORT_CLOCKS_TOP=chest2a PORT_CLOCKS_CORNER=$(1) \
  PORT_CLOCKS_CLOCKS="clk pclk" PORT_CLOCKS_LIBERTY="$(CHECKS_CHEST2A_LIBERTY_$(1))" \
  PORT_CLOCKS_PARTITION_NETLIST=$(FLAT_NETLIST_CHEST2A_PARTITION) PORT_CLOCKS_TOP_NETLIST=$(2) \
  PORT_CLOCKS_PARTITION_SPEF=$(subst CORNER,$(1),$(FLAT_SPEF_CHEST2A_PARTITION)) \
  PORT_CLOCKS_TOP_SPEF=$(subst CORNER,$(1),$(FLAT_SPEF_CHEST2A)) PORT_CLOCKS_SDC=constraints/chest2a.sdc \
  PORT_CLOCKS_TABLE=$(3) timeout $(CHECKS_TIMEOUT) laypnr -no_init -no_splash -threads $(FLAT_THREADS) \
  -exit scripts/handoff/port_clocks.tcl

# $(1) corner
checks_port_clocks_chest2a_corner = log=$(CHECKS_CHEST2A_DIR)/port_clocks/$(1).log; \
  $(call checks_port_clocks_chest2a,$(1),$(FLAT_NETLIST_CHEST2A),$(CHECKS_CHEST2A_DIR)/port_clocks/$(1).txt) > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "port_clocks: $(1) passed" ]; then \
    sed -n '/^clock arrival of/,$$p' $$log; \
  else tail -n 12 $$log; echo "FAILED with exit $$status, log $$log"; false; fi

check-port_clocks-chest2a: $(foreach corner,$(PORT_CLOCKS_CORNERS),$(firstword $(CHECKS_CHEST2A_LIBERTY_$(corner))))
	@mkdir -p $(CHECKS_CHEST2A_DIR)/port_clocks
	@failed=0; \
	$(foreach corner,$(PORT_CLOCKS_CORNERS),( $(call checks_port_clocks_chest2a_corner,$(corner)) ) || failed=1; echo;) \
	exit $$failed

check-port_clocks-chest2a-bad: $(firstword $(CHECKS_CHEST2A_LIBERTY_slow_1p08V_125C))
	@mkdir -p $(CHECKS_CHEST2A_DIR)/port_clocks/bad
	@sed -f tests/cases/port_clocks/no_pclk_chest2a.sed $(FLAT_NETLIST_CHEST2A) > $(CHECKS_CHEST2A_DIR)/port_clocks/bad/chest2a.v
	@$(call checks_must_fail,$(CHECKS_CHEST2A_DIR)/port_clocks/bad.log,chest2a has no clock port pclk,\
	  $(call checks_port_clocks_chest2a,slow_1p08V_125C,$(CHECKS_CHEST2A_DIR)/port_clocks/bad/chest2a.v,$(CHECKS_CHEST2A_DIR)/port_clocks/bad/table.txt))

# SRAM clock lead with a window for each SRAM kind; the 2048x64's output comes
# about 1.6 ns later after its clock, so its lead is 1.0 to 1.5 ns (Hyrax-CHEST
# specification, section SRAM clock lead)
SRAM_LEAD_WINDOWS_CHEST2A := $(CHECKS_SRAM) 0.75 1.25 $(CHECKS_CHEST2A_SRAM) 1.0 1.5
SRAM_LEAD_DB_CHEST2A ?= $(CHECKS_CHEST2A_SIGNOFF)/layout/final.odb
SRAM_LEAD_SPEF_CHEST2A ?= $(CHECKS_CHEST2A_SIGNOFF)/parasitics/CORNER.spef

# $(1) tool, $(2) corner, $(3) database, $(4) parasitics, $(5) SDC, $(6) report
checks_sram_lead_chest2a = GRADE=$(CHECKS_CHEST2A_GRADE) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEAD_CORNER=$(2) SRAM_LEAD_DB=$(3) \
  SRAM_LEAD_SPEF=$(4) SRAM_LEAD_LIBERTY="$(CHECKS_CHEST2A_LIBERTY_$(2)) $(CHECKS_CHEST2A_VIEW_$(2))" SRAM_LEAD_SDC=$(5) \
  SRAM_LEAD_COUNT=2 SRAM_LEAD_WINDOWS="$(SRAM_LEAD_WINDOWS_CHEST2A)" SRAM_LEAD_REPORT=$(6) \
  timeout $(CHECKS_TIMEOUT) $(1) -no_init -no_splash -threads 4 -exit scripts/checks/sram_lead.tcl

# $(1) tool, $(2) folder, $(3) database, $(4) parasitics with CORNER, $(5) corner
checks_sram_lead_chest2a_corner = log=$(2)/chest2a_$(5).log; \
  $(call checks_sram_lead_chest2a,$(1),$(5),$(3),$(subst CORNER,$(5),$(4)),constraints/chest2a.sdc,$(2)/chest2a_$(5).rpt) \
    > $$log 2>&1; status=$$?; \
  if grep -q '^sram clock lead of' $$log; then sed -n '/^sram clock lead of/,$$p' $$log; else tail -n 12 $$log; fi; \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "sram_lead: chest2a $(5) passed" ] || \
    { echo "FAILED with exit $$status, log $$log"; false; }

# $(1) tool, $(2) folder, $(3) database, $(4) parasitics with CORNER
checks_sram_lead_chest2a_corners = mkdir -p $(2); failed=0; \
  $(foreach corner,$(SRAM_LEAD_CORNERS),( $(call checks_sram_lead_chest2a_corner,$(1),$(2),$(3),$(4),$(corner)) ) || failed=1; echo;) \
  exit $$failed

# after routing, on the sign-off run's database and extraction, in OpenROAD
sram-lead-chest2a: $(firstword $(CHECKS_CHEST2A_LIBERTY_slow_1p08V_125C)) $(firstword $(CHECKS_CHEST2A_LIBERTY_fast_1p32V_m40C))
	@$(call checks_sram_lead_chest2a_corners,openroad,$(CHECKS_CHEST2A_DIR)/sram_lead,$(SRAM_LEAD_DB_CHEST2A),$(SRAM_LEAD_SPEF_CHEST2A))

# after the tree, on the flow's database with its own wire estimates, in laypnr
sram-lead-cts-chest2a: $(firstword $(CHECKS_CHEST2A_LIBERTY_slow_1p08V_125C)) $(firstword $(CHECKS_CHEST2A_LIBERTY_fast_1p32V_m40C))
	@$(call checks_sram_lead_chest2a_corners,laypnr,$(CHECKS_CHEST2A_DIR)/sram_lead_cts,$(CHECKS_CHEST2A_RESULTS)/4_cts.odb,placement)

# bank 1's early branch derated late by tests/cases/sram_lead/late_bank_chest2a.sdc
SRAM_LEAD_BAD_SPEF_CHEST2A = $(subst CORNER,slow_1p08V_125C,$(SRAM_LEAD_SPEF_CHEST2A))
sram-lead-chest2a-bad: $(firstword $(CHECKS_CHEST2A_LIBERTY_slow_1p08V_125C))
	@mkdir -p $(CHECKS_CHEST2A_DIR)/sram_lead
	@$(call checks_must_fail,$(CHECKS_CHEST2A_DIR)/sram_lead/bad.log,u_buffer.u_bank1.u_macro: lead .* outside,\
	  $(call checks_sram_lead_chest2a,openroad,slow_1p08V_125C,$(SRAM_LEAD_DB_CHEST2A),$(SRAM_LEAD_BAD_SPEF_CHEST2A),tests/cases/sram_lead/late_bank_chest2a.sdc,$(CHECKS_CHEST2A_DIR)/sram_lead/bad.rpt))

# corridor use at the one row boundary (usage-chest2a in tools/flow.mk) on a
# generated guide of two partitions that fills the corridor
check-usage-chest2a-bad:
	@$(PYTHON_EXE) tests/cases/corridor_usage/make_case.py $(CHECKS_CHEST2A_DIR)/usage_bad 2
	@$(call checks_must_fail,$(CHECKS_CHEST2A_DIR)/usage_bad/usage.log,worst corridor use on Metal4 100%.*FAIL,\
	  $(PYTHON_EXE) scripts/floorplan/corridor_usage.py $(CHECKS_CHEST2A_DIR)/usage_bad/crowded.guide $(CHECKS_CHEST2A_DIR)/usage_bad/case.def \
	  case_partition 10 20 30 $(USAGE_LIMIT) 2)

# The core reset's tree on the routed top, one corner a session: it must
# reach both partitions, and no recovery or removal check may fail.
RESET_TREE_DB_CHEST2A ?= $(CHECKS_CHEST2A_RESULTS)/6_final.odb
RESET_TREE_SPEF_CHEST2A ?= $(CHECKS_CHEST2A_RESULTS)/6_final.spef

# $(1) corner, $(2) SDC, $(3) report
checks_reset_tree_chest2a = GRADE=$(CHECKS_CHEST2A_GRADE) REPORT_CORNER=$(1) \
  REPORT_LIBS="$(CHECKS_CHEST2A_LIBERTY_$(1)) $(CHECKS_CHEST2A_VIEW_$(1))" REPORT_DB=$(RESET_TREE_DB_CHEST2A) \
  REPORT_SPEF=$(RESET_TREE_SPEF_CHEST2A) REPORT_SDC=$(2) PROJECT_ROOT=$(CURDIR) REPORT_RESET_SYNC='$(RESET_SYNC)' \
  REPORT_PARTITION=area_est timeout $(CHECKS_TIMEOUT) laypnr -exit -no_init -threads 4 flow/reset_report.tcl > $(3) 2>&1; \
  status=$$?; sed -n '/^core reset/,/^partition reset/p' $(3); \
  if [ $$status -ne 0 ]; then tail -n 5 $(3); echo "reset_tree: $(1) FAILED with exit $$status, log $(3)"; exit 1; fi; \
  for instance in u_area0 u_area1; do grep -q "^partition reset pins:.*$$instance [0-9]" $(3) || \
    { echo "reset_tree: $(1) FAILED, the core reset does not reach $$instance"; exit 1; }; done; \
  if grep -q VIOLATED $(3); then grep VIOLATED $(3) | head -n 5; echo "reset_tree: $(1) FAILED, recovery or removal violated"; exit 1; fi; \
  echo "reset_tree: $(1) passed"

check-reset_tree-chest2a: $(firstword $(CHECKS_CHEST2A_LIBERTY_slow_1p08V_125C)) $(firstword $(CHECKS_CHEST2A_LIBERTY_fast_1p32V_m40C))
	@mkdir -p $(CHECKS_CHEST2A_DIR)/reset_tree
	@failed=0; \
	( $(call checks_reset_tree_chest2a,slow_1p08V_125C,constraints/chest2a.sdc,$(CHECKS_CHEST2A_DIR)/reset_tree/slow_1p08V_125C.rpt) ) || failed=1; \
	( $(call checks_reset_tree_chest2a,fast_1p32V_m40C,constraints/chest2a.sdc,$(CHECKS_CHEST2A_DIR)/reset_tree/fast_1p32V_m40C.rpt) ) || failed=1; \
	exit $$failed

# the core reset's tree made ten times slower by tests/cases/reset_tree/slow_reset_chest2a.sdc
check-reset_tree-chest2a-bad: $(firstword $(CHECKS_CHEST2A_LIBERTY_slow_1p08V_125C))
	@mkdir -p $(CHECKS_CHEST2A_DIR)/reset_tree
	@$(call checks_must_fail,$(CHECKS_CHEST2A_DIR)/reset_tree/bad.log,recovery or removal violated,\
	  ( $(call checks_reset_tree_chest2a,slow_1p08V_125C,tests/cases/reset_tree/slow_reset_chest2a.sdc,$(CHECKS_CHEST2A_DIR)/reset_tree/bad.rpt) ))
