# Release 2.2's change to the area registers by the equivalence checker, from
# reset with the registers free: release 2.1's boundary
# (tests/cases/power_proofs/registers_2_1.sv on the release's RTL) as the
# reference, this tree's synthesized as the netlist. The grid read and the
# equalizer stay with make prove-changes (tools/README.rst).
CHANGES_SECONDS ?= 1800
CHANGES_REGISTERS := area_est/area_registers.sv common/clock_gate.sv
.PHONY: equivalence-changes
equivalence-changes: kit
	@status=0; \
	tools/changes.sh registers registers equivalent - $(CHANGES_SECONDS) $(CHANGES_REGISTERS) || status=1; \
	tools/changes.sh registers_bad registers different tests/cases/power_proofs/no_read_last.patch $(CHANGES_SECONDS) \
	  $(CHANGES_REGISTERS) || status=1; \
	exit $$status
