# Layout revision 2 (level mps_r2): release 1.2's function, ECO 1's patched sources, implemented again at the
# block's limits in release 1.2's outline, pins and macros, with spare-cell clusters. ECO 2 (level mps_r2_eco2)
# is made on its routed database in metal only.
R2 := build/mps_r2
R2_SETTINGS := mps_r2/flow.tcl
R2_MAKE = $(MAKE) --no-print-directory BUILD=$(R2) DESIGN=$(ECO1)/design.json SETTINGS=$(R2_SETTINGS) \
  SYNTH_RTL="$(ECO1_RTL)" FLOORPLAN_REFERENCE="$(BASE)/floorplan/mps.def $(ECO1)/eco/mps.def" \
  SCHEDULE_TABLE=$(R2)/skew_schedule.rst SIGNOFF_CONFIG=signoff/mps_r2.toml SIGNOFF_TAG=-mps_r2
ECO2 := build/mps_r2_eco2
ECO2_SOURCES := $(ECO1_SOURCES) eco2/rtl.patch eco2/tb.patch

# the copy: ECO 1's patched sources and bench, then ECO 2's patches
$(ECO2)/rtl/inputs.sha256: $(ECO2_SOURCES) FORCE
	$(call content_stamp)

$(ECO2)/design.json: $(ECO2)/rtl/inputs.sha256 $(ECO1)/design.json
	rm -rf $(ECO2)/tb $(ECO2)/rtl/*.sv
	cp $(ECO1)/rtl/*.sv $(ECO2)/rtl/
	cp -r $(ECO1)/tb $(ECO2)/
	patch -s -p1 -d $(ECO2) < eco2/rtl.patch
	patch -s -p1 -d $(ECO2) < eco2/tb.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [p.replace(sys.argv[2], sys.argv[3]) for p in d["files"]]; \
	  d["bench"]["files"] = [p.replace(sys.argv[2], sys.argv[3]) for p in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [p.replace(sys.argv[2], sys.argv[3]) for p in d["bench"]["inc"]]; \
	  d["model"] = d["model"].replace(sys.argv[2], sys.argv[3]); \
	  json.dump(d, open(sys.argv[4], "w"), indent=1)' $(ECO1)/design.json $(ECO1)/ $(ECO2)/ $@

ECO2_RTL := $(RTL:rtl/%=$(ECO2)/rtl/%)
$(ECO2_RTL): $(ECO2)/design.json

# ECO 2's bench on the RTL of mps_r2, where every case whose outcome at the pins changes must fail
$(ECO2)/unpatched.json: $(ECO2)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = json.load(open(sys.argv[2]))["files"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=1)' $< $(ECO1)/design.json $@

.PHONY: eco2-bench-unpatched eco2-signoff-function
eco2-bench-unpatched: $(ECO2)/unpatched.json $(ECO1)/design.json
	DESIGN=$< scripts/eco2_bench_unpatched.sh

eco2-signoff-function: $(ECO2)/design.json
	signoff run signoff/mps_r2_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco2-function

# Any base target in the revision's folder, such as mps_r2-place or mps_r2-check-route. The floorplan reads
# release 1.1's pins and release 1.2's placement, which sets each cluster's flop domain.
R2_INPUTS ?= $(ECO1)/design.json $(BASE)/floorplan/mps.def $(ECO1)/eco/mps.def
mps_r2-%: $(R2_INPUTS) FORCE
	$(R2_MAKE) $*

# Other levels take the revision's netlist and layout through mps_r2-final, which make runs once a call, so
# that one make alone builds the revision's folder; two at once, under make -j, raced on every stage.
ifneq ($(BUILD),$(R2))
$(R2)/synth/mps.v $(R2)/eco/mps.odb: mps_r2-final ;
endif

# ECO 2's sources synthesized: the reference for equivalence
ifneq ($(BUILD),$(ECO2))
$(ECO2)/synth/inputs.sha256: $(ECO2_RTL) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(call content_stamp,SLOTS=$(SLOTS))

$(ECO2)/synth/mps.v: $(ECO2)/synth/inputs.sha256
	$(call synthesize,$(@D),$(SLOTS),$(ECO2_RTL))
endif

# Mapping trials: a change at the data inputs of the registers that it touches, found on the netlist of mps_r2
# and mapped onto the spares' functions alone; the spliced netlist must prove equal to the changed sources'
# synthesis. ECO 2 is one; a swap of one read-data bit's source is the other, which sizes the clusters too.
# Arguments: folder, change list, the netlist that the plan reads, the netlist that takes the splice, and the
# layout whose places group a change's buffered loads, if any.
ECO_LEFS := $(filter-out %tech_1x_201209.lef,$(KIT_LEFS))
define mapping_trial
$(1)/map/inputs.sha256: $(3) $(4) $(5) $(2) scripts/eco_map.py scripts/eco_cones.py tools/eco_map.tcl FORCE
	$$(call content_stamp)

$(1)/map/anchors.json: $(1)/map/inputs.sha256
	python3 scripts/eco_map.py plan $(3) $(2) --lef $(ECO_LEFS) --liberty $(ECO1_LIBERTY) --out $(1)/map $(if $(5),--def $(5))

$(1)/map/trial.v $(1)/map/edits.tcl $(1)/map/map.rpt &: $(1)/map/anchors.json
	for change in $$$$(python3 -c 'import json, sys; print(" ".join(name for name, anchor in json.load(open(sys.argv[1])).items() if "kind" not in anchor))' $(1)/map/anchors.json); do \
	  $$(call map_change,$(1)/map/$$$$change.mapped.v,$(1)/map/$$$$change.v,eco_$$$$change,$(1)/map/$$$$change.log) || exit 1; \
	done
	python3 scripts/eco_map.py splice $(4) $(1)/map --lef $(ECO_LEFS) \
	  --netlist $(1)/map/trial.v --edits $(1)/map/edits.tcl --report $(1)/map/map.rpt
endef
$(eval $(call mapping_trial,$(ECO2),eco2/changes.json,$(R2)/synth/mps.v,$(R2)/synth/mps.v,))
$(eval $(call mapping_trial,$(R2)/trial,mps_r2/trial.json,$(R2)/synth/mps.v,$(R2)/synth/mps.v,))

# the second trial's sources: ECO 1's, with one read-data bit taken from another register
R2_TRIAL_RTL := $(RTL:rtl/%=$(R2)/trial/rtl/%)
$(R2)/trial/rtl/inputs.sha256: $(ECO1)/rtl/inputs.sha256 mps_r2/trial.patch FORCE
	$(call content_stamp)

$(R2)/trial/design.json: $(R2)/trial/rtl/inputs.sha256 $(ECO1)/design.json
	rm -rf $(R2)/trial/rtl/*.sv
	cp $(ECO1)/rtl/*.sv $(R2)/trial/rtl/
	patch -s -p1 -d $(R2)/trial < mps_r2/trial.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [p.replace(sys.argv[2], sys.argv[3]) for p in d["files"]]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=1)' $(ECO1)/design.json $(ECO1)/ $(R2)/trial/ $@

$(R2_TRIAL_RTL): $(R2)/trial/design.json

$(R2)/trial/synth/inputs.sha256: $(R2_TRIAL_RTL) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(call content_stamp,SLOTS=$(SLOTS))

$(R2)/trial/synth/mps.v: $(R2)/trial/synth/inputs.sha256
	$(call synthesize,$(@D),$(SLOTS),$(R2_TRIAL_RTL))

.PHONY: mapping-trials
mapping-trials: $(ECO2)/map/trial.v $(ECO2)/synth/mps.v $(R2)/trial/map/trial.v $(R2)/trial/synth/mps.v
	@status=0; \
	BUILD=$(ECO2) DESIGN=$(ECO2)/design.json SYNTH_NETLIST=$(ECO2)/synth/mps.v CLOCK_GATES=as_enables \
	  tools/equivalence.sh $(ECO2)/map/trial.v build/dv/equivalence-eco2-mapping || status=1; \
	BUILD=$(R2)/trial DESIGN=$(R2)/trial/design.json SYNTH_NETLIST=$(R2)/trial/synth/mps.v CLOCK_GATES=as_enables \
	  tools/equivalence.sh $(R2)/trial/map/trial.v build/dv/equivalence-read-source-mapping || status=1; \
	cat $(ECO2)/map/map.rpt $(R2)/trial/map/map.rpt; \
	exit $$status

# ECO 2 on a copy of the revision's routed database: spares reconnected, only the touched nets routed
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) DESIGN=$(ECO2)/design.json \
  SCHEDULE_TABLE=$(ECO2)/skew_schedule.rst SIGNOFF_CONFIG=signoff/mps_r2_eco2.toml SIGNOFF_TAG=-mps_r2_eco2

$(ECO2)/eco/inputs.sha256: $(R2)/eco/mps.odb $(ECO2)/map/edits.tcl flow/config.tcl flow/eco_spares.tcl flow/scenes.tcl \
  $(CONSTRAINTS) FORCE
	$(call content_stamp)

$(ECO2)/eco/mps.odb: $(ECO2)/eco/inputs.sha256
	ECO_BASE=$(R2) ECO_EDITS=$(ECO2)/map/edits.tcl $(call layout_stage_in,$(ECO2),flow/eco_spares.tcl,$(@D)/eco2.log)

$(ECO2)/eco/mps.def $(ECO2)/eco/mps.spef $(ECO2)/eco/drc.rpt $(ECO2)/eco/nets.rpt: $(ECO2)/eco/mps.odb


.PHONY: eco2 eco2-final
eco2: $(ECO2)/eco/mps.odb

eco2-final: eco2
	$(ECO2_MAKE) final

# the project's checks of the revision's layout; the port registers' clock arrivals are judged against release 1.2's,
# and the four-state check runs on the final netlist, which holds the spares
.PHONY: mps_r2-checks mps_r2-picture
mps_r2-checks: $(R2_INPUTS) $(GRADE_PORT_REFERENCE)
	@status=0; \
	$(R2_MAKE) PORT_REFERENCE="$(GRADE_PORT_REFERENCE)" cell-report clock-report || status=1; \
	for check in check-floorplan check-route scan-shift equivalence equivalence-selftest spare-report spare-report-selftest; do \
	  $(R2_MAKE) $$check || status=1; \
	done; \
	BUILD=$(R2) DESIGN=$(ECO1)/design.json tools/gate_simulation.sh xcheck $(R2)/final/mps.v build/dv/xcheck-mps_r2 || status=1; \
	exit $$status

mps_r2-picture: $(R2)/eco/mps.def
	CHECK_DEF=$< PICTURE=$(R2)/eco/mps_routed.png $(OPENROAD) scripts/layout_picture.tcl > $(R2)/eco/picture.log
	convert $(R2)/eco/mps_routed.png -resize 1400x -colors 64 runs/mps_r2_routed.png

# checks of ECO 2's layout, made by the base rules in its folder; its chains are the revision's
.PHONY: eco2-route eco2-equivalence eco2-equivalence-unpatched eco2-checks eco2-handoff eco2-handoff-check eco2-picture
eco2-route: eco2
	$(ECO2_MAKE) LEVEL=mps_r2_eco2 check-route

eco2-equivalence: eco2 $(ECO2)/synth/mps.v
	@BUILD=$(ECO2) DESIGN=$(ECO2)/design.json SYNTH_NETLIST=$(ECO2)/synth/mps.v CLOCK_GATES=as_enables \
	  tools/equivalence.sh "" build/dv/equivalence-eco2

# the ECO netlist must fail against the revision's synthesis and RTL
eco2-equivalence-unpatched: eco2
	@BUILD=$(ECO2) SYNTH_NETLIST=$(R2)/synth/mps.v DESIGN=$(ECO1)/design.json CHECK_NAME=eco2-equivalence-unpatched \
	  tools/equivalence_unpatched.sh build/dv/equivalence-eco2-unpatched

eco2-checks: eco2-final $(GRADE_PORT_REFERENCE)
	@status=0; \
	$(ECO2_MAKE) PORT_REFERENCE="$(GRADE_PORT_REFERENCE)" cell-report clock-report || status=1; \
	for check in eco2-route eco2-equivalence eco2-equivalence-unpatched; do $(MAKE) --no-print-directory $$check || status=1; done; \
	SCAN_REPORT=$(R2)/scan/scan.log $(ECO2_MAKE) scan-shift || status=1; \
	BUILD=$(ECO2) DESIGN=$(ECO2)/design.json tools/gate_simulation.sh xcheck $(ECO2)/final/mps.v build/dv/xcheck-eco2 || status=1; \
	$(ECO2_MAKE) spare-report || status=1; \
	exit $$status

.PHONY: eco2-signoff-early
eco2-signoff-early: eco2 $(ECO2)/design.json
	$(ECO2_MAKE) EARLY_DEF=$(ECO2)/eco/mps.def signoff-early

eco2-handoff: eco2-final
	$(ECO2_MAKE) handoff

eco2-handoff-check: eco2-handoff
	$(ECO2_MAKE) handoff-check

# the spares that ECO 2 took, on the routed layout, for the run record
eco2-picture: eco2
	python3 scripts/eco_picture.py $(ECO2)/eco/mps.def $(ECO_LEFS) --out runs/eco2_region.png \
	  --new $$(sed -n 's/^eco gate .* takes \(spare_[a-z0-9_]*\) .*/\1/p' $(ECO2)/eco/eco2.log)
