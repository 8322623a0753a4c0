# ECO 1 on the routed database of release 1.1: the patched sources in a copy, their synthesis, the ECO
# stage and the checks of its layout. rtl/ and tb/ stay as released.
ECO1 := build/mps_eco1
BASE := build/mps
ECO1_RTL := $(RTL:rtl/%=$(ECO1)/rtl/%)
ECO1_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh) eco/rtl.patch eco/tb.patch design.json
ECO1_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz)))
# the new flops, by their names in the database
ECO1_FLOPS := u_csr.drained_event$$_DFF_P_ u_csr.event_acknowledge\[5\]$$_DFF_P_ u_csr.event_held\[5\]$$_DFF_P_ \
  u_csr.event_taken\[5\]$$_DFF_P_ u_csr.events\[5\]$$_DFF_P_ u_csr.idle$$_DFF_P_ u_csr.irq_enable\[5\]$$_DFFE_PP_ u_csr.pages_in_block$$_DFF_P_
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) DESIGN=$(ECO1)/design.json

.PHONY: eco1 eco1-picture eco1-route eco1-equivalence eco1-bench-unpatched eco1-final eco1-handoff eco1-handoff-check eco1-checks eco1-signoff-function eco1-equivalence-unpatched

# The copy's stamp lies beside the patched sources, so that the clock report can trace the layout to a commit.
$(ECO1)/rtl/inputs.sha256: $(ECO1_SOURCES) FORCE
	$(call content_stamp)

# the copy, patched, and its design description with the copy's paths
$(ECO1)/design.json: $(ECO1)/rtl/inputs.sha256
	rm -rf $(ECO1)/tb $(ECO1)/rtl/*.sv
	cp rtl/*.sv $(ECO1)/rtl/
	cp -r tb $(ECO1)/
	patch -s -p1 -d $(ECO1) < eco/rtl.patch
	patch -s -p1 -d $(ECO1) < eco/tb.patch
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  copy = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	  d["files"] = [copy(p) for p in d["files"]]; d["bench"]["files"] = [copy(p) for p in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [copy(p) for p in d["bench"]["inc"]]; d["model"] = copy(d["model"]); \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=1)' $(ECO1)

$(ECO1_RTL): $(ECO1)/design.json

$(ECO1)/synth/inputs.sha256: $(ECO1_RTL) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(call content_stamp,SLOTS=$(SLOTS))

$(ECO1)/synth/mps.v: $(ECO1)/synth/inputs.sha256
	$(call synthesize,$(@D),$(SLOTS),$(ECO1_RTL))

# the cones of the changed registers, then the stage on a copy of the routed release database
$(ECO1)/eco/inputs.sha256: $(BASE)/eco/mps.odb $(BASE)/eco/mps.spef $(BASE)/synth/mps.v $(ECO1)/synth/mps.v \
  scripts/eco_cones.py flow/config.tcl flow/domains.tcl flow/chains.tcl flow/modes.tcl flow/eco1.tcl $(CONSTRAINTS) FORCE
	$(call content_stamp)

$(ECO1)/eco/mps.odb: $(ECO1)/eco/inputs.sha256
	python3 scripts/eco_cones.py $(BASE)/synth/mps.v $(ECO1)/synth/mps.v --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) \
	  --liberty $(ECO1_LIBERTY) --edits $(@D)/cones.tcl --report $(@D)/cones.rpt --rename $(@D)/clock_gates.txt
	ECO_BASE=$(BASE) $(call layout_stage_in,$(ECO1),flow/eco1.tcl,$(@D)/eco1.log)

$(ECO1)/eco/mps.def $(ECO1)/eco/mps.spef $(ECO1)/eco/drc.rpt $(ECO1)/eco/chains.rpt $(ECO1)/eco/unfilled.def: $(ECO1)/eco/mps.odb

eco1: $(ECO1)/eco/mps.odb

# views, GDS and checks of the ECO layout, made by the base rules in the ECO's folder
eco1-final: eco1
	$(ECO1_MAKE) final

eco1-handoff: eco1-final
	$(ECO1_MAKE) handoff

eco1-handoff-check: eco1-handoff
	$(ECO1_MAKE) handoff-check

# the route gate and equivalence need only the ECO stage, and serve CI too
eco1-route: eco1
	$(ECO1_MAKE) LEVEL=mps_eco1 check-route

eco1-equivalence: eco1
	@BUILD=$(ECO1) DESIGN=$(ECO1)/design.json SYNTH_NETLIST=$(ECO1)/synth/mps.v CLOCK_GATES=as_enables \
	  tools/equivalence.sh "" build/dv/equivalence-eco1

eco1-checks: eco1-final
	@status=0; \
	$(ECO1_MAKE) SCHEDULE_TABLE=$(ECO1)/skew_schedule.rst cell-report clock-report || status=1; \
	for check in eco1-route eco1-equivalence eco1-equivalence-unpatched; do $(MAKE) --no-print-directory $$check || status=1; done; \
	SCAN_REPORT=$(ECO1)/eco/chains.rpt $(ECO1_MAKE) scan-shift || status=1; \
	BUILD=$(ECO1) DESIGN=$(ECO1)/design.json tools/gate_simulation.sh xcheck $(ECO1)/final/mps.v build/dv/xcheck-eco1 || status=1; \
	CHECK_DEF=$(ECO1)/eco/unfilled.def CHECK_STAGE=eco $(OPENROAD) scripts/check_floorplan.tcl > $(ECO1)/eco/floorplan.log || status=1; \
	grep -h -e '^PASS' -e '^FAIL' $(ECO1)/eco/floorplan.log; \
	exit $$status

# the ECO netlist must fail against the released RTL
eco1-equivalence-unpatched: eco1
	@BUILD=$(ECO1) SYNTH_NETLIST=$(BASE)/synth/mps.v tools/equivalence_unpatched.sh build/dv/equivalence-eco1-unpatched

.PHONY: eco1-signoff-early
eco1-signoff-early: eco1 $(ECO1)/design.json
	$(ECO1_MAKE) EARLY_DEF=$(ECO1)/eco/mps.def SIGNOFF_CONFIG=signoff/mps_eco1.toml SIGNOFF_TAG=-mps_eco1 signoff-early

eco1-signoff-function: $(ECO1)/design.json
	signoff run signoff/mps_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco1-function

# the patched bench on the released RTL, where every new case must fail
$(ECO1)/unpatched.json: $(ECO1)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = json.load(open("design.json"))["files"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $< $@

eco1-bench-unpatched: $(ECO1)/unpatched.json
	DESIGN=$< scripts/eco1_bench_unpatched.sh

# the ECO's cells on the routed layout, for the run record
eco1-picture: eco1
	python3 scripts/eco_picture.py $(ECO1)/eco/mps.def $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) --out runs/eco1_region.png \
	  --new 'eco1_*' $(foreach flop,$(ECO1_FLOPS),'$(flop)')
