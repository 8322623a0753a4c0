include tools/tools.mk

BUILD ?= build/mps
SLOTS ?= 64
SHELL := /bin/bash
.DELETE_ON_ERROR:

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*)
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

.PHONY: synth floorplan pdn scan place flow model sim signoff-function signoff-early check-floorplan check-floorplan-selftest picture ci FORCE

synth: $(BUILD)/synth/mps.v
floorplan: $(BUILD)/floorplan/mps.odb
pdn: $(BUILD)/pdn/mps.odb
scan: $(BUILD)/scan/mps.odb
place: $(BUILD)/place/mps.odb
flow: place

# Each stage hangs on a stamp of its inputs' content, which is rewritten only when that content changes,
# so a stage is redone for new content and never for a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha256: $(RTL) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(call content_stamp,SLOTS=$(SLOTS))

$(BUILD)/synth/mps.v: $(BUILD)/synth/inputs.sha256
	$(call synthesize,$(@D),$(SLOTS),$(RTL))

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/mps.v flow/config.tcl flow/floorplan.tcl FORCE
	$(call content_stamp)

$(BUILD)/floorplan/mps.odb: $(BUILD)/floorplan/inputs.sha256
	$(call layout_stage,flow/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/mps.odb flow/config.tcl flow/pdn.tcl FORCE
	$(call content_stamp)

$(BUILD)/pdn/mps.odb: $(BUILD)/pdn/inputs.sha256
	$(call layout_stage,flow/pdn.tcl,$(@D)/pdn.log)

$(BUILD)/scan/inputs.sha256: $(BUILD)/pdn/mps.odb flow/config.tcl flow/domains.tcl flow/scan.tcl constraints/mps_scan_chains.tcl FORCE
	$(call content_stamp)

$(BUILD)/scan/mps.odb: $(BUILD)/scan/inputs.sha256
	$(call layout_stage,flow/scan.tcl,$(@D)/scan.log)

$(BUILD)/place/inputs.sha256: $(BUILD)/scan/mps.odb flow/config.tcl flow/place.tcl $(CONSTRAINTS) FORCE
	$(call content_stamp)

$(BUILD)/place/mps.odb: $(BUILD)/place/inputs.sha256
	$(call layout_stage,flow/place.tcl,$(@D)/place.log)

$(BUILD)/place/mps.def: $(BUILD)/place/mps.odb

model:
	model/run.sh

sim:
	tb/run.sh

signoff-early: $(BUILD)/place/mps.def
	signoff run signoff/mps.toml --early $< --out build/signoff-early

check-floorplan: $(BUILD)/place/mps.def
	@CHECK_DEF=$(BUILD)/pdn/mps.def CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/pdn/check.log; \
	floorplan=$$?; \
	CHECK_DEF=$(BUILD)/place/mps.def CHECK_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/place/check.log; \
	placed=$$?; \
	grep -h -e '^PASS' -e '^FAIL' $(BUILD)/pdn/check.log $(BUILD)/place/check.log; \
	test $$floorplan -eq 0 -a $$placed -eq 0

# the check must refuse a floorplan with a turned macro, a cell in a keep-out and pins on the wrong edge and layer
check-floorplan-selftest:
	@mkdir -p $(BUILD)/selftest
	! CHECK_DEF=tests/cases/floorplan_bad.def CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/selftest/check.log
	@grep -e '^FAIL' $(BUILD)/selftest/check.log
	@for item in macro_orientation macro_halo pin_sides routing_layers; do grep -q "^FAIL $$item" $(BUILD)/selftest/check.log || { echo "not refused: $$item"; exit 1; }; done

picture: $(BUILD)/place/mps.def
	CHECK_DEF=$< PICTURE=$(BUILD)/place/mps_placed.png $(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/place/picture.log
	convert $(BUILD)/place/mps_placed.png -resize 1400x -colors 64 runs/mps_placed.png

signoff-function:
	signoff run signoff/mps.toml --only lock,design,bench

ci:
	scripts/ci.sh
