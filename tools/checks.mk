# netlist checks; each prints one PASS or FAIL line and fails on anything but a pass
.PHONY: equivalence equivalence-selftest scan-shift scan-shift-selftest xcheck xcheck-selftest

# each level's work in a folder of its own, so that levels can be checked side by side
equivalence:
	@BUILD=$(BUILD) tools/equivalence.sh "" build/dv/equivalence-$(notdir $(BUILD))

scan-shift:
	@BUILD=$(BUILD) tools/gate_simulation.sh scan-shift "" build/dv/scan-shift-$(notdir $(BUILD))

xcheck:
	@BUILD=$(BUILD) tools/gate_simulation.sh xcheck "" build/dv/xcheck-$(notdir $(BUILD))

# each self-test must see its check fail on a broken copy of the netlist
equivalence-selftest:
	@BUILD=$(BUILD) tools/equivalence_selftest.sh

scan-shift-selftest:
	@BUILD=$(BUILD) tools/gate_simulation.sh scan-shift-selftest

xcheck-selftest:
	@BUILD=$(BUILD) tools/gate_simulation.sh xcheck-selftest
