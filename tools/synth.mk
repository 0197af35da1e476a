SYNTH_THREADS := 6
SYNTH_WORK := build/synth_work
SYNTH_STAMPS := $(SYNTH_WORK)/stamps

# cell and macro views, slow corner, macros last
SYNTH_KIT := build/kit
SYNTH_PDK_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
SYNTH_LIBERTY := $(SYNTH_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SYNTH_PDK_VIEWS)/sg13g2_sram/lib/$(SYNTH_SRAM)_slow_1p08V_125C.lib
SYNTH_LEF := $(SYNTH_PDK_VIEWS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(SYNTH_KIT)/sg13g2_stdcell.lef \
  $(SYNTH_PDK_VIEWS)/sg13g2_sram/lef/$(SYNTH_SRAM).lef
# the derivative's symbol buffer
SYNTH_SRAM_2048 := RM_IHPSG13_1P_2048x64_c2_bm_bist
SYNTH_CHEST2A_LIBERTY := $(SYNTH_LIBERTY) $(SYNTH_PDK_VIEWS)/sg13g2_sram/lib/$(SYNTH_SRAM_2048)_slow_1p08V_125C.lib
SYNTH_CHEST2A_LEF := $(SYNTH_LEF) $(SYNTH_PDK_VIEWS)/sg13g2_sram/lef/$(SYNTH_SRAM_2048).lef

# The constraints source the sign-off helper from its own folder.
SYNTH_SDC_DIR := /opt/signoff

# sources, packages first
synth_sources = $(sort $(wildcard $(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
SYNTH_COMMON_SOURCES := $(call synth_sources,rtl/common)
SYNTH_AREA_EST_SOURCES := $(SYNTH_COMMON_SOURCES) $(call synth_sources,rtl/area_est)
SYNTH_CHEST_SOURCES := $(SYNTH_COMMON_SOURCES) $(call synth_sources,rtl/chest) rtl/area_est/area_est.sv
SYNTH_CHEST2A_SOURCES := $(SYNTH_COMMON_SOURCES) $(call synth_sources,rtl/chest) $(call synth_sources,rtl/chest2a) rtl/area_est/area_est.sv

# EST_BITS overrides the RTL default of area_est. Such a study never replaces
# the partition's netlist, so its results go to a scratch folder.
EST_BITS ?=
SYNTH_AREA_EST_NAME := area_est$(if $(EST_BITS),_est_bits_$(EST_BITS))
SYNTH_AREA_EST_DIR := $(if $(EST_BITS),$(SYNTH_WORK)/$(SYNTH_AREA_EST_NAME),build/area_est/synth)
SYNTH_AREA_EST_PARAMETERS := $(if $(EST_BITS),EST_BITS=$(EST_BITS))
SYNTH_CHEST_DIR := build/chest/synth
SYNTH_CHEST2A_DIR := build/chest2a/synth

# netlist that equivalence-area_est proves against the RTL
EQUIVALENCE_AREA_EST_NETLIST ?= $(SYNTH_AREA_EST_DIR)/synth.v
EQCHECK_AREA_EST_WORK := $(SYNTH_WORK)/eqcheck/$(SYNTH_AREA_EST_NAME)

# netlist that equivalence-chest proves against the RTL, with area_est as a box
EQUIVALENCE_CHEST_NETLIST ?= $(SYNTH_CHEST_DIR)/synth.v
EQCHECK_CHEST_WORK := $(SYNTH_WORK)/eqcheck/chest

# libraries as a job file's list, by resolved paths
synth_comma := ,
synth_space := $(subst ,, )
EQCHECK_LIBERTY = $(subst $(synth_space),$(synth_comma) ,$(foreach library,$(SYNTH_LIBERTY),'$(realpath $(library))'))

.PHONY: synth-area_est synth-chest synth-chest2a equivalence-area_est equivalence-chest FORCE
FORCE:

synth-area_est: $(SYNTH_AREA_EST_DIR)/synth.v
synth-chest: $(SYNTH_CHEST_DIR)/synth.v
synth-chest2a: $(SYNTH_CHEST2A_DIR)/synth.v
equivalence-area_est: $(EQCHECK_AREA_EST_WORK)/passed
equivalence-chest: $(EQCHECK_CHEST_WORK)/passed

# Synthesis maps against the 104 MHz constraints at both grades, and the
# 120 MHz grade is closed in placement and repair.
SYNTH_GRADE := 104

# Mapping effort. The partition is mapped at the longest search (max), which
# keeps the best of its own, high and medium builds by the estimate; it takes
# under a minute and gives 1.7% less area than medium, which the spare groups
# of release 2.1 need under the partition's utilization limit. The top keeps
# medium, so that its netlist stays release 2.0's.
SYNTH_AREA_EST_EFFORT ?= max
SYNTH_CHEST_EFFORT := medium
SYNTH_CHEST2A_EFFORT := medium

# content stamps
# The settings file holds what is not in a file (tool versions and make
# variables), so that a change of them also redoes the stage.
# $(1) settings, $(2) stage, $(3) tools
synth_settings = mkdir -p $(SYNTH_STAMPS) && \
  { $(foreach tool,$(3),$(tool) --version;) printf '%s\n' $(1); } > $(SYNTH_STAMPS)/$(2).settings

$(SYNTH_STAMPS)/$(SYNTH_AREA_EST_NAME).stamp: FORCE
	@$(call synth_settings,"parameters $(SYNTH_AREA_EST_PARAMETERS)" "threads $(SYNTH_THREADS)" "grade $(SYNTH_GRADE)" "effort $(SYNTH_AREA_EST_EFFORT)",$(SYNTH_AREA_EST_NAME),gatesyn)
	@scripts/content_stamp.sh $@ $(SYNTH_STAMPS)/$(SYNTH_AREA_EST_NAME).settings \
	  tools/synth.tcl tools/synth.mk scripts/cell_count.tcl constraints/area_est.sdc constraints/grade.tcl \
	  $(SYNTH_AREA_EST_SOURCES) $(SYNTH_LIBERTY) $(SYNTH_LEF)

$(SYNTH_STAMPS)/chest.stamp: FORCE
	@$(call synth_settings,"threads $(SYNTH_THREADS)" "grade $(SYNTH_GRADE)" "effort $(SYNTH_CHEST_EFFORT)",chest,gatesyn)
	@scripts/content_stamp.sh $@ $(SYNTH_STAMPS)/chest.settings \
	  tools/synth.tcl tools/synth.mk scripts/cell_count.tcl constraints/chest.sdc constraints/grade.tcl \
	  $(SYNTH_CHEST_SOURCES) $(SYNTH_LIBERTY) $(SYNTH_LEF)

$(SYNTH_STAMPS)/chest2a.stamp: FORCE
	@$(call synth_settings,"threads $(SYNTH_THREADS)" "grade $(SYNTH_GRADE)" "effort $(SYNTH_CHEST2A_EFFORT)",chest2a,gatesyn)
	@scripts/content_stamp.sh $@ $(SYNTH_STAMPS)/chest2a.settings \
	  tools/synth.tcl tools/synth.mk scripts/cell_count.tcl constraints/chest2a.sdc constraints/grade.tcl \
	  $(SYNTH_CHEST2A_SOURCES) $(SYNTH_CHEST2A_LIBERTY) $(SYNTH_CHEST2A_LEF)

$(SYNTH_STAMPS)/eqcheck_$(SYNTH_AREA_EST_NAME).stamp: FORCE $(SYNTH_AREA_EST_DIR)/synth.v $(EQUIVALENCE_AREA_EST_NETLIST)
	@$(call synth_settings,"parameters $(SYNTH_AREA_EST_PARAMETERS)" "threads $(SYNTH_THREADS)",eqcheck_$(SYNTH_AREA_EST_NAME),gatesyn eqcheck)
	@scripts/content_stamp.sh $@ $(SYNTH_STAMPS)/eqcheck_$(SYNTH_AREA_EST_NAME).settings \
	  tools/synth.mk $(wildcard tools/eqcheck/area_est_*.yaml) tools/eqcheck/remove_ports.tcl \
	  $(EQUIVALENCE_AREA_EST_NETLIST) $(SYNTH_AREA_EST_DIR)/stages/ladder.txt \
	  $(SYNTH_AREA_EST_SOURCES) $(SYNTH_LIBERTY)

$(SYNTH_STAMPS)/eqcheck_chest.stamp: FORCE $(SYNTH_CHEST_DIR)/synth.v $(EQUIVALENCE_CHEST_NETLIST)
	@$(call synth_settings,"threads $(SYNTH_THREADS)",eqcheck_chest,gatesyn eqcheck)
	@scripts/content_stamp.sh $@ $(SYNTH_STAMPS)/eqcheck_chest.settings \
	  tools/synth.mk $(wildcard tools/eqcheck/chest_*.yaml) tools/eqcheck/remove_ports.tcl \
	  $(EQUIVALENCE_CHEST_NETLIST) $(SYNTH_CHEST_DIR)/stages/ladder.txt \
	  $(SYNTH_CHEST_SOURCES) $(SYNTH_LIBERTY)

# Two make calls on the same build folder take turns on a lock of the folder.
synth_lock = mkdir -p $(SYNTH_WORK)/locks && exec 9> $(SYNTH_WORK)/locks/$(subst /,_,$(1)).lock && flock 9

# synthesis
# run: gatesyn with tools/synth.tcl, then the cell count
# $(1) top, $(2) output folder, $(3) parameters, $(4) black boxes, $(5) sources, $(6) constraints, $(7) effort,
# $(8) libraries and $(9) LEF files where not the common ones
synth_run = $(call synth_lock,$(2)) && rm -rf $(2)/stages $(2)/synth.v && mkdir -p $(2) && start=$$(date +%s) && \
  if ! GRADE=$(SYNTH_GRADE) gatesyn tools/synth.tcl out $(2) threads $(SYNTH_THREADS) effort $(7) top $(1) parameters "$(3)" \
    blackboxes "$(4)" liberty "$(or $(8),$(SYNTH_LIBERTY))" lef "$(or $(9),$(SYNTH_LEF))" sources "$(5)" \
    sdc $(6) sdc_dir $(SYNTH_SDC_DIR) 2> $(2)/synth.log; then \
    tail -n 20 $(2)/synth.log; echo "synthesis of $(1) failed, see $(2)/synth.log"; exit 1; fi && \
  echo "$$(( $$(date +%s) - start )) s" > $(2)/run_time.txt && \
  tclsh scripts/cell_count.tcl $(foreach library,$(or $(8),$(SYNTH_LIBERTY)),-liberty $(library)) \
    $(foreach module,$(4),-blackbox $(module)) -top $(1) -o $(2)/cell_count.txt $(2)/synth.v && \
  grep -h 'FLOW-040' $(2)/synth.log && cat $(2)/cell_count.txt

$(SYNTH_AREA_EST_DIR)/synth.v: $(SYNTH_STAMPS)/$(SYNTH_AREA_EST_NAME).stamp
	@$(call synth_run,area_est,$(SYNTH_AREA_EST_DIR),$(SYNTH_AREA_EST_PARAMETERS),,$(SYNTH_AREA_EST_SOURCES),constraints/area_est.sdc,$(SYNTH_AREA_EST_EFFORT))

# The partition is hardened, so the top instantiates it as a black box.
$(SYNTH_CHEST_DIR)/synth.v: $(SYNTH_STAMPS)/chest.stamp
	@$(call synth_run,chest,$(SYNTH_CHEST_DIR),,area_est,$(SYNTH_CHEST_SOURCES),constraints/chest.sdc,$(SYNTH_CHEST_EFFORT))

$(SYNTH_CHEST2A_DIR)/synth.v: $(SYNTH_STAMPS)/chest2a.stamp
	@$(call synth_run,chest2a,$(SYNTH_CHEST2A_DIR),,area_est,$(SYNTH_CHEST2A_SOURCES),constraints/chest2a.sdc,$(SYNTH_CHEST2A_EFFORT),$(SYNTH_CHEST2A_LIBERTY),$(SYNTH_CHEST2A_LEF))

# equivalence
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the resolved folder with its inputs in in/. The scan outputs
# are left out of both designs, since the chains exist only in the layout.
# Each job of tools/eqcheck/TOP_*.yaml must pass.
# $(1) top, $(2) work folder, $(3) netlist, $(4) parameters, $(5) sources, $(6) stages, $(7) black boxes
eqcheck_run = $(if $(wildcard tools/eqcheck/$(1)_*.yaml),,echo "no eqcheck job for $(1)" && exit 1 &&) \
  $(call synth_lock,$(2)) && work=$$(realpath -m $(2)) && rm -rf $$work && mkdir -p $$work/in && \
  if ! gatesyn ref --top $(1) $(foreach library,$(SYNTH_LIBERTY),--lib $(library)) \
    $(foreach parameter,$(4),-G $(parameter)) $(foreach module,$(7),--blackbox $(module)) \
    --remove-port scan_out --threads $(SYNTH_THREADS) \
    --findings $$work/in/ref.findings -o $$work/in/ref.v $(5) 2> $$work/ref.log; then \
    cat $$work/ref.log; exit 1; fi && \
  tclsh tools/eqcheck/remove_ports.tcl $(3) $$work/in/net.v $(1) scan_out && \
  cp -r $(6) $$work/in/stages && \
  for job in $(patsubst tools/eqcheck/$(1)_%.yaml,%,$(wildcard tools/eqcheck/$(1)_*.yaml)); do \
    sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
      tools/eqcheck/$(1)_$$job.yaml > $$work/$$job.yaml && \
    start=$$(date +%s) && \
    if (cd $$work && eqcheck --config $$job.yaml > $$job.out 2>&1); then status=0; else status=$$?; fi && \
    echo "$$job $$(( $$(date +%s) - start )) s" >> $$work/run_time.txt && \
    echo "$$job: $$(grep -h 'Verdict' $$work/$$job.out | sed 's/.*Verdict: //')" && \
    if [ $$status -ne 0 ]; then echo "eqcheck job $$job on $(3) ended with $$status, see $$work"; exit 1; fi || exit 1; \
  done && touch $$work/passed

$(EQCHECK_AREA_EST_WORK)/passed: $(SYNTH_STAMPS)/eqcheck_$(SYNTH_AREA_EST_NAME).stamp
	@$(call eqcheck_run,area_est,$(EQCHECK_AREA_EST_WORK),$(EQUIVALENCE_AREA_EST_NETLIST),$(SYNTH_AREA_EST_PARAMETERS),$(SYNTH_AREA_EST_SOURCES),$(SYNTH_AREA_EST_DIR)/stages)

$(EQCHECK_CHEST_WORK)/passed: $(SYNTH_STAMPS)/eqcheck_chest.stamp
	@$(call eqcheck_run,chest,$(EQCHECK_CHEST_WORK),$(EQUIVALENCE_CHEST_NETLIST),,$(SYNTH_CHEST_SOURCES),$(SYNTH_CHEST_DIR)/stages,area_est)
