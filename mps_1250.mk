# Speed grade 1250 (level mps_1250): release 1.2's function, the released RTL with ECO 1's patch and, where it
# has one, the grade's own patch, implemented again at an 800 ps core clock in release 1.2's outline, pins and
# macros. The base rules of the Makefile build it in its own folder with the grade's constraints and settings.
GRADE := build/mps_1250
GRADE_SETTINGS := mps_1250/flow.tcl
GRADE_CONSTRAINTS := $(wildcard mps_1250/constraints/*)
GRADE_PATCH := $(wildcard mps_1250/rtl.patch)
GRADE_RTL := $(RTL:rtl/%=$(GRADE)/rtl/%)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) DESIGN=$(GRADE)/design.json SETTINGS=$(GRADE_SETTINGS) \
  LEVEL_CONSTRAINTS="$(GRADE_CONSTRAINTS)" SYNTH_SDC=mps_1250/constraints/mps_func.sdc SYNTH_RTL="$(GRADE_RTL)" \
  FLOORPLAN_REFERENCE=$(BASE)/floorplan/mps.def SCHEDULE_TABLE=$(GRADE)/skew_schedule.rst \
  SIGNOFF_CONFIG=signoff/mps_1250.toml SIGNOFF_TAG=-mps_1250

# the copy: ECO 1's patched sources and bench, then the grade's patch; its design description has the copy's
# paths and the grade's periods
$(GRADE)/rtl/inputs.sha256: $(ECO1)/rtl/inputs.sha256 $(GRADE_PATCH) FORCE
	$(call content_stamp)

$(GRADE)/design.json: $(GRADE)/rtl/inputs.sha256 $(ECO1)/design.json
	rm -rf $(GRADE)/tb $(GRADE)/rtl/*.sv
	cp $(ECO1)/rtl/*.sv $(GRADE)/rtl/
	cp -r $(ECO1)/tb $(GRADE)/
	$(if $(GRADE_PATCH),patch -s -p1 -d $(GRADE) < $(GRADE_PATCH))
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [p.replace(sys.argv[2], sys.argv[3]) for p in d["files"]]; \
	  d["bench"]["files"] = [p.replace(sys.argv[2], sys.argv[3]) for p in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [p.replace(sys.argv[2], sys.argv[3]) for p in d["bench"]["inc"]]; \
	  d["model"] = d["model"].replace(sys.argv[2], sys.argv[3]); \
	  periods = {"core_clk": 0.8, "cfg_clk": 1.6}; \
	  [c.update(period_ns=periods[c["port"]], target_ns=periods[c["port"]]) for c in d["clocks"] if c["port"] in periods]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=1)' $(ECO1)/design.json $(ECO1)/ $(GRADE)/ $@

$(GRADE_RTL): $(GRADE)/design.json

# Any base target in the grade's folder, such as mps_1250-place or mps_1250-check-route. CI builds the copy
# and the block's floorplan first and empties GRADE_INPUTS, so that the grade's flow runs beside the block's.
GRADE_INPUTS ?= $(GRADE)/design.json $(BASE)/floorplan/mps.odb
mps_1250-%: $(GRADE_INPUTS) FORCE
	$(GRADE_MAKE) $*

# the project's checks of the grade's layout; the port registers' clock arrivals are judged against release 1.2's
GRADE_PORT_REFERENCE := $(ECO1)/eco/clocks_slow.rpt $(ECO1)/eco/clocks_fast.rpt

$(GRADE_PORT_REFERENCE) &: $(ECO1)/eco/mps.def
	$(ECO1_MAKE) SCHEDULE_TABLE=$(ECO1)/skew_schedule.rst clock-report

.PHONY: mps_1250-checks
mps_1250-checks: $(GRADE_INPUTS) $(GRADE_PORT_REFERENCE)
	@status=0; \
	$(GRADE_MAKE) PORT_REFERENCE="$(GRADE_PORT_REFERENCE)" cell-report clock-report || status=1; \
	for check in check-floorplan check-route scan-shift xcheck equivalence; do $(GRADE_MAKE) $$check || status=1; done; \
	exit $$status

# the grade's routed layout, for the run record
.PHONY: mps_1250-picture
mps_1250-picture: $(GRADE)/eco/mps.def
	CHECK_DEF=$< PICTURE=$(GRADE)/eco/mps_routed.png $(OPENROAD) scripts/layout_picture.tcl > $(GRADE)/eco/picture.log
	convert $(GRADE)/eco/mps_routed.png -resize 1400x -colors 64 runs/mps_1250_routed.png
