# netlist checks; each prints one PASS or FAIL line and fails on anything but a pass
.PHONY: equivalence equivalence-selftest scan-shift scan-shift-selftest xcheck xcheck-selftest

equivalence:
	@BUILD=$(BUILD) tools/equivalence.sh

scan-shift:
	@BUILD=$(BUILD) tools/gate_simulation.sh scan-shift

xcheck:
	@BUILD=$(BUILD) tools/gate_simulation.sh xcheck

# each self-test must see its check fail on a broken copy of the netlist
equivalence-selftest:
	@BUILD=$(BUILD) tools/equivalence_selftest.sh

scan-shift-selftest:
	@BUILD=$(BUILD) tools/gate_simulation.sh scan-shift-selftest

xcheck-selftest:
	@BUILD=$(BUILD) tools/gate_simulation.sh xcheck-selftest
