# ECO 3: a core reset's two repairs, the beat left on offer that freed a page buffer and the stream sequence
# that restarted, in eco3/. The delivered top takes them on ECO 2's routed database in metal only
# (level mps_r2_eco3); the speed grade, which has no spares, takes them as new cells on its own routed
# database (level mps_1250_eco3). Both copies take the same RTL and bench patches.
ECO3 := build/mps_r2_eco3
GRADE3 := build/mps_1250_eco3
ECO3_PATCHES := eco3/rtl.patch eco3/tb.patch

# the copies: ECO 2's patched sources and bench, or the grade's, then ECO 3's patches
define eco3_copy
$(1)/rtl/inputs.sha256: $(2)/rtl/inputs.sha256 $(ECO3_PATCHES) FORCE
	$$(call content_stamp)

$(1)/design.json: $(1)/rtl/inputs.sha256 $(2)/design.json
	rm -rf $(1)/tb $(1)/rtl/*.sv
	cp $(2)/rtl/*.sv $(1)/rtl/
	cp -r $(2)/tb $(1)/
	patch -s -p1 -d $(1) < eco3/rtl.patch
	patch -s -p1 -d $(1) < eco3/tb.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [p.replace(sys.argv[2], sys.argv[3]) for p in d["files"]]; \
	  d["bench"]["files"] = [p.replace(sys.argv[2], sys.argv[3]) for p in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [p.replace(sys.argv[2], sys.argv[3]) for p in d["bench"]["inc"]]; \
	  d["model"] = d["model"].replace(sys.argv[2], sys.argv[3]); \
	  json.dump(d, open(sys.argv[4], "w"), indent=1)' $(2)/design.json $(2)/ $(1)/ $$@

$(RTL:rtl/%=$(1)/rtl/%): $(1)/design.json

# the patched sources synthesized, the reference for equivalence
$(1)/synth/inputs.sha256: $(RTL:rtl/%=$(1)/rtl/%) $(CONSTRAINTS) $(3) tools/synth.tcl FORCE
	$$(call content_stamp,SLOTS=$(SLOTS))

$(1)/synth/mps.v: $(1)/synth/inputs.sha256
	SYNTH_SDC=$(3) $$(call synthesize,$$(@D),$(SLOTS),$(RTL:rtl/%=$(1)/rtl/%))
endef
$(eval $(call eco3_copy,$(ECO3),$(ECO2),))
$(eval $(call eco3_copy,$(GRADE3),$(GRADE),mps_1250/constraints/mps_func.sdc))

# The change list planned on each base level's layout netlist, since the tree and repair cloned clock gates
# and buffered the nets: the release flag's new value mapped onto the spares' functions, the sequence's reset
# and clock enable reconnected through buffers. The spliced netlist must prove equal to ECO 3's synthesis.
$(eval $(call mapping_trial,$(ECO3),eco3/changes.json,$(ECO2)/final/mps.v,$(ECO2)/final/mps.v,$(ECO2)/eco/mps.def))
$(eval $(call mapping_trial,$(GRADE3),eco3/changes.json,$(GRADE)/final/mps.v,$(GRADE)/final/mps.v,$(GRADE)/eco/mps.def))

# The base levels' layout netlists and the grade's routed database come from their own final stages, through
# eco2-final and mps_1250-final, which make runs once a call, so that one make alone builds each folder: the
# grade's database had no rule here, and a second make in a base level's folder would race the first.
ifeq ($(filter $(BUILD),$(ECO2) $(GRADE)),)
$(ECO2)/final/mps.v: eco2-final ;
$(GRADE)/final/mps.v $(GRADE)/eco/mps.odb $(GRADE)/eco/mps.def: mps_1250-final ;
endif

# the ECO stages: spares reconnected on ECO 2's layout; new cells on the grade's, legalized with the rest locked
ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3) DESIGN=$(ECO3)/design.json \
  SCHEDULE_TABLE=$(ECO3)/skew_schedule.rst SIGNOFF_CONFIG=signoff/mps_r2_eco3.toml SIGNOFF_TAG=-mps_r2_eco3
GRADE3_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE3) DESIGN=$(GRADE3)/design.json SETTINGS=$(GRADE_SETTINGS) \
  LEVEL_CONSTRAINTS="$(GRADE_CONSTRAINTS)" SYNTH_SDC=mps_1250/constraints/mps_func.sdc \
  SCHEDULE_TABLE=$(GRADE3)/skew_schedule.rst SIGNOFF_CONFIG=signoff/mps_1250_eco3.toml SIGNOFF_TAG=-mps_1250_eco3

$(ECO3)/eco/inputs.sha256: $(ECO2)/eco/mps.odb $(ECO3)/map/edits.tcl flow/config.tcl flow/eco_spares.tcl flow/scenes.tcl \
  $(CONSTRAINTS) FORCE
	$(call content_stamp)

$(ECO3)/eco/mps.odb: $(ECO3)/eco/inputs.sha256
	ECO_BASE=$(ECO2) ECO_EDITS=$(ECO3)/map/edits.tcl $(call layout_stage_in,$(ECO3),flow/eco_spares.tcl,$(@D)/eco3.log)

$(GRADE3)/eco/inputs.sha256: $(GRADE)/eco/mps.odb $(GRADE3)/map/edits.tcl flow/config.tcl $(GRADE_SETTINGS) flow/eco_spares.tcl \
  flow/scenes.tcl $(CONSTRAINTS) $(GRADE_CONSTRAINTS) FORCE
	$(call content_stamp)

$(GRADE3)/eco/mps.odb: $(GRADE3)/eco/inputs.sha256
	FLOW_SETTINGS=$(GRADE_SETTINGS) ECO_NEW_CELLS=1 ECO_BASE=$(GRADE) ECO_EDITS=$(GRADE3)/map/edits.tcl \
	  $(call layout_stage_in,$(GRADE3),flow/eco_spares.tcl,$(@D)/eco3.log)

$(foreach level,$(ECO3) $(GRADE3),$(eval $(level)/eco/mps.def $(level)/eco/mps.spef $(level)/eco/drc.rpt $(level)/eco/nets.rpt: $(level)/eco/mps.odb))

# ECO 3's bench on ECO 2's RTL, where both new cases must fail
$(ECO3)/unpatched.json: $(ECO3)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = json.load(open(sys.argv[2]))["files"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=1)' $< $(ECO2)/design.json $@

.PHONY: eco3 eco3-final eco3-route eco3-equivalence eco3-equivalence-unpatched eco3-checks eco3-handoff eco3-handoff-check \
  eco3-signoff-function eco3-bench-unpatched eco3-picture eco3-mapping grade3 grade3-final grade3-route grade3-equivalence \
  grade3-equivalence-unpatched grade3-checks grade3-handoff grade3-handoff-check grade3-signoff-function
eco3: $(ECO3)/eco/mps.odb
grade3: $(GRADE3)/eco/mps.odb

eco3-final: eco3
	$(ECO3_MAKE) final

grade3-final: grade3
	$(GRADE3_MAKE) final

eco3-route: eco3
	$(ECO3_MAKE) LEVEL=mps_r2_eco3 check-route

grade3-route: grade3
	$(GRADE3_MAKE) LEVEL=mps_1250_eco3 check-route

# equivalence with ECO 3's synthesis, and its refusal against the synthesis of the level below
eco3-equivalence: eco3 $(ECO3)/synth/mps.v
	@BUILD=$(ECO3) DESIGN=$(ECO3)/design.json SYNTH_NETLIST=$(ECO3)/synth/mps.v CLOCK_GATES=as_enables \
	  tools/equivalence.sh "" build/dv/equivalence-eco3

grade3-equivalence: grade3 $(GRADE3)/synth/mps.v
	@BUILD=$(GRADE3) DESIGN=$(GRADE3)/design.json SYNTH_NETLIST=$(GRADE3)/synth/mps.v CLOCK_GATES=as_enables \
	  tools/equivalence.sh "" build/dv/equivalence-grade3

eco3-equivalence-unpatched: eco3 $(ECO2)/synth/mps.v
	@BUILD=$(ECO3) SYNTH_NETLIST=$(ECO2)/synth/mps.v DESIGN=$(ECO2)/design.json CHECK_NAME=eco3-equivalence-unpatched \
	  tools/equivalence_unpatched.sh build/dv/equivalence-eco3-unpatched

grade3-equivalence-unpatched: grade3
	@BUILD=$(GRADE3) SYNTH_NETLIST=$(GRADE)/synth/mps.v DESIGN=$(GRADE)/design.json CHECK_NAME=grade3-equivalence-unpatched \
	  tools/equivalence_unpatched.sh build/dv/equivalence-grade3-unpatched

# the mapped change spliced into the revision's netlist with ECO 2's, against ECO 3's synthesis
eco3-mapping: $(ECO3)/map/trial.v $(ECO3)/synth/mps.v
	@BUILD=$(ECO3) DESIGN=$(ECO3)/design.json SYNTH_NETLIST=$(ECO3)/synth/mps.v CLOCK_GATES=as_enables \
	  tools/equivalence.sh $(ECO3)/map/trial.v build/dv/equivalence-eco3-mapping; \
	status=$$?; cat $(ECO3)/map/map.rpt; exit $$status

# the floorplan gate judges utilization without fill, so it reads a copy of the ECO layout less its fill cells
define unfilled
python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  head, rest = text.split("\nCOMPONENTS ", 1); count, rest = rest.split(" ;\n", 1); body, tail = rest.split("\nEND COMPONENTS", 1); \
  kept = [line for line in body.split("\n") if not re.match(r"\s*- \S+ FILLER", line)]; \
  number = sum(1 for line in kept if re.match(r"\s*- ", line)); \
  open(sys.argv[2], "w").write(head + "\nCOMPONENTS %d ;\n" % number + "\n".join(kept) + "\nEND COMPONENTS" + tail)' $(1) $(2)
endef

# the project's checks of each layout; port-register arrivals against release 1.2's, chains counted after the ECO
eco3-checks: eco3-final $(GRADE_PORT_REFERENCE)
	@status=0; \
	$(ECO3_MAKE) PORT_REFERENCE="$(GRADE_PORT_REFERENCE)" cell-report clock-report || status=1; \
	for check in eco3-route eco3-equivalence eco3-equivalence-unpatched; do $(MAKE) --no-print-directory $$check || status=1; done; \
	SCAN_REPORT=$(R2)/scan/scan.log $(ECO3_MAKE) scan-shift || status=1; \
	BUILD=$(ECO3) DESIGN=$(ECO3)/design.json tools/gate_simulation.sh xcheck $(ECO3)/final/mps.v build/dv/xcheck-eco3 || status=1; \
	$(call unfilled,$(ECO3)/eco/mps.def,$(ECO3)/eco/unfilled.def) || status=1; \
	CHECK_DEF=$(ECO3)/eco/unfilled.def CHECK_STAGE=eco $(OPENROAD) scripts/check_floorplan.tcl > $(ECO3)/eco/floorplan.log || status=1; \
	grep -h -e '^PASS' -e '^FAIL' $(ECO3)/eco/floorplan.log; \
	$(ECO3_MAKE) spare-report || status=1; \
	exit $$status

grade3-checks: grade3-final $(GRADE_PORT_REFERENCE)
	@status=0; \
	$(GRADE3_MAKE) PORT_REFERENCE="$(GRADE_PORT_REFERENCE)" cell-report clock-report || status=1; \
	for check in grade3-route grade3-equivalence grade3-equivalence-unpatched; do $(MAKE) --no-print-directory $$check || status=1; done; \
	SCAN_REPORT=$(GRADE)/scan/scan.log $(GRADE3_MAKE) scan-shift || status=1; \
	BUILD=$(GRADE3) DESIGN=$(GRADE3)/design.json tools/gate_simulation.sh xcheck $(GRADE3)/final/mps.v build/dv/xcheck-grade3 || status=1; \
	$(call unfilled,$(GRADE3)/eco/mps.def,$(GRADE3)/eco/unfilled.def) || status=1; \
	CHECK_DEF=$(GRADE3)/eco/unfilled.def CHECK_STAGE=eco $(OPENROAD) scripts/check_floorplan.tcl > $(GRADE3)/eco/floorplan.log || status=1; \
	grep -h -e '^PASS' -e '^FAIL' $(GRADE3)/eco/floorplan.log; \
	exit $$status

.PHONY: eco3-signoff-early grade3-signoff-early
eco3-signoff-early: eco3 $(ECO3)/design.json
	$(ECO3_MAKE) EARLY_DEF=$(ECO3)/eco/mps.def signoff-early

grade3-signoff-early: grade3 $(GRADE3)/design.json
	$(GRADE3_MAKE) EARLY_DEF=$(GRADE3)/eco/mps.def signoff-early

eco3-handoff: eco3-final
	$(ECO3_MAKE) handoff

eco3-handoff-check: eco3-handoff
	$(ECO3_MAKE) handoff-check

grade3-handoff: grade3-final
	$(GRADE3_MAKE) handoff

grade3-handoff-check: grade3-handoff
	$(GRADE3_MAKE) handoff-check

eco3-signoff-function: $(ECO3)/design.json
	signoff run signoff/mps_r2_eco3.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco3-function

grade3-signoff-function: $(GRADE3)/design.json
	signoff run signoff/mps_1250_eco3.toml --only lock,design,bench,coverage,mutants --out build/signoff-grade3-function

eco3-bench-unpatched: $(ECO3)/unpatched.json $(ECO2)/design.json
	DESIGN=$< scripts/eco3_bench_unpatched.sh

# the cells that ECO 3 took, on the routed layout, for the run record
eco3-picture: eco3
	python3 scripts/eco_picture.py $(ECO3)/eco/mps.def $(ECO_LEFS) --out runs/eco3_region.png \
	  --new $$(sed -n 's/^eco gate .* takes \(spare_[a-z0-9_]*\) .*/\1/p' $(ECO3)/eco/eco3.log)
