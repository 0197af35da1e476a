# testbench runs

BENCH_DIR ?= build/bench
BENCH_RUNS ?= workload order length config edges abandon reset_core reset_apb \
              reset_traffic reset_first reset_min reset_sweep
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
