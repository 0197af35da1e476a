SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3

.PHONY: all kit model test
all: place-area_est place-chest route-chest

# restricted cell views
KIT_VIEWS := build/kit/sg13g2_stdcell.lef build/kit/sg13g2_stdcell_slow_1p08V_125C.lib \
  build/kit/sg13g2_stdcell_typ_1p20V_25C.lib build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib
$(KIT_VIEWS) &: scripts/cells/restrict_kit.tcl
	tclsh scripts/cells/restrict_kit.tcl build/kit
kit: $(KIT_VIEWS)

include tools/synth.mk
include tools/flow.mk

# synthesis reads the restricted views
$(SYNTH_STAMPS)/$(SYNTH_AREA_EST_NAME).stamp $(SYNTH_STAMPS)/chest.stamp: $(KIT_VIEWS)

model:
	model/murphi/run.sh

test:
	@echo "no tests yet"
