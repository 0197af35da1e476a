# testbench runs

BENCH_DIR ?= build/bench
BENCH_RUNS ?= workload order length config edges abandon reset_core reset_apb \
              reset_traffic reset_first reset_min reset_sweep ends_short ends_three ends_frame ends_read \
              disable_commit disable_burst off off_sweep
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 9.6
BENCH_THREADS ?= 2
BENCH_ARGS ?=

# rtl in the order of the design description
BENCH_DESIGN ?= designs/chest.json
BENCH_RTL ?= $(if $(wildcard $(BENCH_DESIGN)),$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_DESIGN)),$(shell \
  find rtl -name '*.sv' | sort))
BENCH_TB = tb/chest_tb.sv

# kit models, compiled as they are
BENCH_KIT_ROOT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT = $(BENCH_KIT_ROOT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
            $(BENCH_KIT_ROOT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_KIT_LIBRARY = $(BENCH_KIT_ROOT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(BENCH_KIT_ROOT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: bench bench-verilator

bench:
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_KIT) $(addprefix -v ,$(BENCH_KIT_LIBRARY)) \
	  $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/files.f
	@rm -f $(BENCH_DIR)/poppy/summary.txt
	@failed=0; for run in $(BENCH_RUNS); do \
	  tools/sim/run.sh poppy $$run $(BENCH_DIR)/poppy/$$run.log $(BENCH_DIR)/poppy/summary.txt \
	    poppy sim -f $(BENCH_DIR)/files.f --top chest_tb --seed $(BENCH_SEED) --timescale 1ns/1ps \
	    --threads 1 --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache \
	    +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) || failed=1; \
	done; \
	awk '{ total += $$3 } END { printf "poppy      all runs       %7.2f s\n", total }' $(BENCH_DIR)/poppy/summary.txt; \
	exit $$failed

bench-verilator:
	@mkdir -p $(BENCH_DIR)/verilator
	@verilator --binary --timing --assert -j $(BENCH_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal \
	  --top-module chest_tb --Mdir $(BENCH_DIR)/verilator/obj $(BENCH_KIT) \
	  $(addprefix -v ,$(BENCH_KIT_LIBRARY)) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep '%Error' $(BENCH_DIR)/verilator/build.log | head -n 20; exit 1; }
	@rm -f $(BENCH_DIR)/verilator/summary.txt
	@failed=0; for run in $(BENCH_RUNS); do \
	  tools/sim/run.sh verilator $$run $(BENCH_DIR)/verilator/$$run.log $(BENCH_DIR)/verilator/summary.txt \
	    $(BENCH_DIR)/verilator/obj/Vchest_tb +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) || failed=1; \
	done; \
	awk '{ total += $$3 } END { printf "verilator  all runs       %7.2f s\n", total }' $(BENCH_DIR)/verilator/summary.txt; \
	exit $$failed

# the bench with the watchers of tb/watch.sv bound into the design, which
# sign-off cannot run; the verilated model ran the twelve runs faster than the
# four-state simulator
WATCH_DIR ?= build/watch
WATCH_THREADS ?= 4
WATCH_TIMEOUT ?= 600
WATCH_TB = $(BENCH_TB) tb/watch.sv
WATCH_BAD_RUN ?= workload

# $(1) folder, $(2) rtl
watch_build = mkdir -p $(1) && poppy verilate --binary --timing --assert -j $(WATCH_THREADS) --timescale 1ns/1ps \
  -DFUNCTIONAL -Wno-fatal --top-module chest_tb --Mdir $(1)/obj $(BENCH_KIT) $(addprefix -v ,$(BENCH_KIT_LIBRARY)) \
  $(2) $(WATCH_TB) > $(1)/build.log 2>&1 && test -x $(1)/obj/Vchest_tb

# A run passes on exit 0 with BENCH PASS, no BENCH FAIL and no watcher error,
# and with the watchers' pass line last, the simulator's "- " lines aside. A
# time-out ends with exit 124 and fails.
# $(1) folder, $(2) run, $(3) log
watch_run = start=$$(date +%s.%N); \
  timeout $(WATCH_TIMEOUT) $(1)/obj/Vchest_tb +test=$(2) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1; status=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
  last=$$(grep -v '^- ' $(3) | tail -n 1); verdict=PASS; \
  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(3) || grep -q -e 'BENCH FAIL' -e 'WATCH ERROR' $(3) \
    || [ "$${last%%:*}" != "WATCH PASS" ]; then verdict=FAIL; fi; \
  printf '%-10s %-14s %7s s  %s\n' watch $(2) $$seconds $$verdict; \
  [ $$verdict = PASS ] || { grep -E '^(ERROR|BENCH FAIL|WATCH)' $(3) | head -n 5; echo "log $(3)"; false; }

.PHONY: bench-watch bench-watch-bad

bench-watch:
	@rm -rf $(WATCH_DIR)/rtl
	@$(call watch_build,$(WATCH_DIR)/rtl,$(BENCH_RTL)) || \
	  { grep '%Error' $(WATCH_DIR)/rtl/build.log | head -n 20; echo "build failed, log $(WATCH_DIR)/rtl/build.log"; exit 1; }
	@start=$$(date +%s); failed=0; for run in $(BENCH_RUNS); do \
	  ( $(call watch_run,$(WATCH_DIR)/rtl,$$run,$(WATCH_DIR)/rtl/$$run.log) ) || failed=1; \
	done; \
	echo "watch      all runs in $$(( $$(date +%s) - start )) s, logs in $(WATCH_DIR)/rtl"; \
	exit $$failed

# A bad input passes only when its run fails with the watcher's own message.
# $(1) patch in tests/cases/watch, $(2) expected message
watch_bad = folder=$(WATCH_DIR)/bad/$(1); rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ && \
  patch -s -p1 -d $$folder < tests/cases/watch/$(1).patch && \
  $(call watch_build,$$folder,$(addprefix $$folder/,$(BENCH_RTL))) || \
  { echo "$(1): no model to run, log $$folder/build.log"; exit 1; }; \
  if ( $(call watch_run,$$folder,$(WATCH_BAD_RUN),$$folder/run.log) ) > /dev/null; then \
    echo "$(1): the watchers passed a bad input, log $$folder/run.log"; exit 1; fi; \
  if ! grep -q -e '$(2)' $$folder/run.log; then \
    tail -n 12 $$folder/run.log; echo "$(1): failed without '$(2)', log $$folder/run.log"; exit 1; fi; \
  echo "$(1): fails as it must: $$(grep -m 1 -e '$(2)' $$folder/run.log)"

bench-watch-bad:
	@start=$$(date +%s); failed=0; \
	( $(call watch_bad,pilot_gate_open,WATCH ERROR: pilot unit gate of area 0 clocked outside its window in cycles .*latest burst: symbol) ) || failed=1; \
	( $(call watch_bad,area0_reset_bypass,WATCH ERROR: .*u_area0.u_reset_sync: output 1 after 0 clock edges) ) || failed=1; \
	( $(call watch_bad,tone_gate_open,WATCH ERROR: tone input gate of area 0 clocked outside its window in cycles .*latest burst: symbol) ) || failed=1; \
	( $(call watch_bad,equalizer_gate_open,WATCH ERROR: equalizer gate of area 0 clocked outside its window in cycles .*latest burst: symbol) ) || failed=1; \
	( $(call watch_bad,crossbar_gate_open,WATCH ERROR: crossbar gate of bank 0 clocked outside its window in cycles .*latest burst: symbol) ) || failed=1; \
	echo "watch      bad inputs in $$(( $$(date +%s) - start )) s, logs in $(WATCH_DIR)/bad"; \
	exit $$failed

# the cases of enables cleared in a commit or a burst against a copy of the
# rtl with the patch of tests/cases/disable, on which the case must fail
DISABLE_DIR ?= build/disable

# $(1) patch, $(2) case
disable_bad = folder=$(DISABLE_DIR)/$(1); rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ && \
  patch -s -p1 -d $$folder < tests/cases/disable/$(1).patch && \
  verilator --binary --timing --assert -j $(BENCH_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal \
    --top-module chest_tb --Mdir $$folder/obj $(BENCH_KIT) $(addprefix -v ,$(BENCH_KIT_LIBRARY)) \
    $(addprefix $$folder/,$(BENCH_RTL)) $(BENCH_TB) > $$folder/build.log 2>&1 || \
  { echo "$(1): no model to run, log $$folder/build.log"; exit 1; }; \
  timeout 300 $$folder/obj/Vchest_tb +test=$(2) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $$folder/run.log 2>&1; \
  if grep -q '^BENCH PASS$$' $$folder/run.log || ! grep -q '^BENCH FAIL' $$folder/run.log; then \
    echo "$(1): $(2) did not fail on a bad input, log $$folder/run.log"; exit 1; fi; \
  echo "$(1): $(2) fails as it must: $$(grep -m 1 '^ERROR' $$folder/run.log)"

.PHONY: bench-disable-bad

bench-disable-bad:
	@start=$$(date +%s); failed=0; \
	( $(call disable_bad,commit_needs_enable,disable_commit) ) || failed=1; \
	( $(call disable_bad,burst_cut_by_enable,disable_burst) ) || failed=1; \
	echo "disable    bad inputs in $$(( $$(date +%s) - start )) s, logs in $(DISABLE_DIR)"; \
	exit $$failed

# The off runs must fail on each wrong version of the flag in
# tests/cases/off_bad, applied to a copy of the RTL.
CASES_BAD_DIR ?= build/cases_bad
.PHONY: cases-bad
cases-bad:
	@failed=0; for patch in $(sort $(wildcard tests/cases/off_bad/*.patch)); do \
	  name=$$(basename $$patch .patch); rm -rf $(CASES_BAD_DIR)/$$name && mkdir -p $(CASES_BAD_DIR)/$$name && \
	  cp -r rtl $(CASES_BAD_DIR)/$$name/ && patch -s -p1 -d $(CASES_BAD_DIR)/$$name < $$patch || { failed=1; continue; }; \
	  if $(MAKE) --no-print-directory -f tools/sim.mk bench BENCH_DIR=$(CASES_BAD_DIR)/$$name/bench BENCH_RUNS="off off_sweep" \
	    BENCH_RTL="$(addprefix $(CASES_BAD_DIR)/$$name/,$(BENCH_RTL))" > $(CASES_BAD_DIR)/$$name/run.log 2>&1; then \
	    echo "$$name: the off runs pass on a wrong flag"; failed=1; \
	  else echo "$$name: fails as it must"; fi; \
	done; exit $$failed

# Each run in the simulator, four-state, with its line in the summary.
# $(1) folder, $(2) bench top, $(3) runs, $(4) sources after the defines
poppy_runs = mkdir -p $(1) && printf '%s\n' +define+FUNCTIONAL $(4) > $(1)/files.f && rm -f $(1)/summary.txt && \
  failed=0; for run in $(3); do \
    tools/sim/run.sh poppy $$run $(1)/$$run.log $(1)/summary.txt \
      poppy sim -f $(1)/files.f --top $(2) --seed $(BENCH_SEED) --timescale 1ns/1ps \
      --threads 1 --build-threads $(BENCH_THREADS) --cache $(1)/cache \
      +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) || failed=1; \
  done; \
  awk '{ total += $$3 } END { printf "poppy      all runs       %7.2f s\n", total }' $(1)/summary.txt; \
  exit $$failed

# the two-area derivative's bench on its RTL, and on a netlist of its top with
# the partition's RTL or netlist
CHEST2A_DIR ?= build/bench_chest2a
CHEST2A_RUNS ?= $(BENCH_RUNS) trail_three trail_one trail_end
CHEST2A_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/chest2a.json)
CHEST2A_TB = tb/chest2a_tb.sv
CHEST2A_KIT = $(BENCH_KIT) $(BENCH_KIT_ROOT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $(addprefix -v ,$(BENCH_KIT_LIBRARY))
CHEST2A_NETLIST ?= build/chest2a/synth/synth.v
CHEST2A_PARTITION ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/area_est.json)

.PHONY: bench-chest2a bench-chest2a-netlist bench-trail bench-trail-bad

bench-chest2a:
	@$(call poppy_runs,$(CHEST2A_DIR)/rtl,chest2a_tb,$(CHEST2A_RUNS),$(CHEST2A_KIT) $(CHEST2A_RTL) $(CHEST2A_TB))

bench-chest2a-netlist:
	@test -f $(CHEST2A_NETLIST) || { echo "no netlist $(CHEST2A_NETLIST)"; exit 1; }
	@$(call poppy_runs,$(CHEST2A_DIR)/netlist,chest2a_tb,$(CHEST2A_RUNS),$(CHEST2A_KIT) $(CHEST2A_PARTITION) \
	  -nospecify $(CHEST2A_NETLIST) $(CHEST2A_TB))

# The cases of an fft_sop in the last two cycles of a replay, on both
# products. chest's locked bench takes a case name from a fixed list, so each
# case is linked in a folder of its own under the name of the plain case run
# length and read from there with +cases.
TRAIL_DIR ?= build/trail
TRAIL_CASES := trail_three trail_one

bench-trail:
	@mkdir -p $(TRAIL_DIR)/chest && rm -f $(TRAIL_DIR)/chest/summary.txt && \
	printf '%s\n' +define+FUNCTIONAL $(BENCH_KIT) $(addprefix -v ,$(BENCH_KIT_LIBRARY)) \
	  $(BENCH_RTL) $(BENCH_TB) > $(TRAIL_DIR)/chest/files.f && \
	failed=0; for case in $(TRAIL_CASES); do \
	  mkdir -p $(TRAIL_DIR)/chest/cases/$$case && ln -sfn $(abspath tests/cases)/$$case $(TRAIL_DIR)/chest/cases/$$case/length && \
	  tools/sim/run.sh poppy $$case $(TRAIL_DIR)/chest/$$case.log $(TRAIL_DIR)/chest/summary.txt \
	    poppy sim -f $(TRAIL_DIR)/chest/files.f --top chest_tb --seed $(BENCH_SEED) --timescale 1ns/1ps \
	    --threads 1 --build-threads $(BENCH_THREADS) --cache $(TRAIL_DIR)/chest/cache \
	    +test=length +cases=$(TRAIL_DIR)/chest/cases/$$case $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) || failed=1; \
	  grep -q "^case $(TRAIL_DIR)/chest/cases/$$case/length: " $(TRAIL_DIR)/chest/$$case.log || \
	    { echo "$$case: chest's bench did not read the case"; failed=1; }; \
	done; echo "chest above, chest2a below"; \
	( $(call poppy_runs,$(TRAIL_DIR)/chest2a,chest2a_tb,$(TRAIL_CASES),$(CHEST2A_KIT) $(CHEST2A_RTL) $(CHEST2A_TB)) ) || failed=1; \
	exit $$failed

# The derivative's runs on a copy of the RTL with a patch of tests/cases/trail:
# the trail cases on a trail of one cycle, trail_end on one of four cycles.
# Each run must fail.
# $(1) patch, $(2) runs
trail_bad = folder=$(TRAIL_DIR)/bad/$(1); rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ && \
  patch -s -p1 -d $$folder < tests/cases/trail/$(1).patch && \
  if ( $(call poppy_runs,$$folder/bench,chest2a_tb,$(2),$(CHEST2A_KIT) \
    $(addprefix $$folder/,$(CHEST2A_RTL)) $(CHEST2A_TB)) ) > $$folder/runs.log 2>&1; then \
    cat $$folder/runs.log; echo "$(1): the runs passed a bad trail"; exit 1; fi; \
  for run in $(2); do \
    if ! grep -q '^BENCH FAIL' $$folder/bench/$$run.log; then \
      echo "$(1): $$run has no BENCH FAIL, log $$folder/bench/$$run.log"; exit 1; fi; \
    echo "$(1): $$run fails as it must: $$(grep -m 1 '^ERROR' $$folder/bench/$$run.log)"; \
  done

bench-trail-bad:
	@failed=0; \
	( $(call trail_bad,trail_from_areas,$(TRAIL_CASES)) ) || failed=1; \
	( $(call trail_bad,trail_long,trail_end) ) || failed=1; \
	exit $$failed
