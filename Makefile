SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3

.PHONY: all kit model test early-area_est early-chest cell-list signoff handoff
all: place-area_est place-chest route-chest

# restricted cell views
KIT_VIEWS := build/kit/sg13g2_stdcell.lef build/kit/sg13g2_stdcell_slow_1p08V_125C.lib \
  build/kit/sg13g2_stdcell_typ_1p20V_25C.lib build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib
$(KIT_VIEWS) &: scripts/cells/restrict_kit.tcl
	tclsh scripts/cells/restrict_kit.tcl build/kit
kit: $(KIT_VIEWS)

include tools/synth.mk
include tools/flow.mk
include tools/sim.mk
include tools/checks.mk

# synthesis reads the restricted views
$(SYNTH_STAMPS)/$(SYNTH_AREA_EST_NAME).stamp $(SYNTH_STAMPS)/chest.stamp: $(KIT_VIEWS)

model:
	model/murphi/run.sh

# sign-off of the RTL and bench, with mutants, at both levels
SIGNOFF_CORES ?= 8
function-%: kit
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/$*.function

# constraints against the limits before routing
early-area_est:
	signoff run signoff/area_est.toml --early build/area_est/3_place.def --out build/signoff/area_est.early
early-chest: synth-chest abstract-area_est
	signoff run signoff/chest.toml --early build/chest/synth/synth.v --out build/signoff/chest.early

# the test that continuous integration runs
test: kit
	$(MAKE) --no-print-directory function-area_est
	$(MAKE) --no-print-directory function-chest
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equivalence-area_est EQUIVALENCE_AREA_EST_NETLIST=build/area_est/3_place.v
	$(MAKE) --no-print-directory early-area_est
	$(MAKE) --no-print-directory early-chest
	$(MAKE) --no-print-directory check-cases
	$(MAKE) --no-print-directory cell-list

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

# every level from the RTL to GDS, then the whole sign-off and the project's
# own checks; a failure is reported at the end and the next level still runs
signoff: kit
	@status=0; \
	$(MAKE) --no-print-directory final-area_est || status=1; \
	signoff run signoff/area_est.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory abstract-area_est final-chest || status=1; \
	signoff run signoff/chest.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k --no-print-directory cell-list checks check-flat_timing check-area_est check-chest || status=1; \
	$(MAKE) --no-print-directory check-reset_x \
	  RESET_X_NETLIST="build/chest/final/chest.v build/area_est/final/area_est.v" || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# hand-off views for chip integration, from the final layouts and the last
# sign-off runs (their parasitics); fails when any view is missing
HANDOFF := build/handoff
handoff: cell-list
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/chest $(HANDOFF)/area_est
	cp build/chest/final/chest.gds build/chest/final/chest.def build/chest/final/chest.v \
	  build/chest/final/cell_list.rpt constraints/chest.sdc constraints/chest_shift.sdc $(HANDOFF)/chest/
	cp build/signoff/chest/parasitics/*.spef $(HANDOFF)/chest/
	cp build/area_est/final/area_est.gds build/area_est/final/area_est.v build/area_est/final/cell_list.rpt \
	  build/area_est/abstract/area_est.lef build/area_est/abstract/area_est_slow.lib \
	  build/area_est/abstract/area_est_typ.lib build/area_est/abstract/area_est_fast.lib \
	  constraints/area_est.sdc constraints/area_est_shift.sdc $(HANDOFF)/area_est/
	cp build/signoff/area_est/parasitics/*.spef $(HANDOFF)/area_est/
	tclsh scripts/handoff/east_pin_order.tcl build/chest/final/chest.def $(HANDOFF)/chest/east_pin_order.txt
	cp $(HANDOFF)/chest/east_pin_order.txt doc/east_pin_order.txt
