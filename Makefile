include tools/tools.mk
include tools/checks.mk

BUILD ?= build/mps
# the slot count is the RTL's; set SLOTS only for a sizing run
SLOTS ?= $(shell sed -n 's/^ *parameter int SLOTS = \([0-9]*\)$$/\1/p' rtl/mps.sv)
SHELL := /bin/bash
.DELETE_ON_ERROR:

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Another level (a speed grade) gives its own sources, constraints, synthesis constraints, flow settings and
# reference floorplan; for the block all are empty or the block's own.
SYNTH_RTL ?= $(RTL)
LEVEL_CONSTRAINTS ?=
SETTINGS ?=
FLOORPLAN_REFERENCE ?=
export SYNTH_SDC ?=
export FLOW_SETTINGS := $(SETTINGS)
CONSTRAINTS := $(wildcard constraints/*) $(LEVEL_CONSTRAINTS)
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: all synth floorplan pdn scan place cts route eco final flow model sim signoff-function signoff-early signoff-routed check-floorplan check-floorplan-selftest check-chains-selftest spare-report spare-report-selftest check-route check-route-selftest signoff signoff-record clock-report cell-report report-selftest picture picture-routed start-states ci FORCE
.DEFAULT_GOAL := all

all: final
synth: $(BUILD)/synth/mps.v
floorplan: $(BUILD)/floorplan/mps.odb
pdn: $(BUILD)/pdn/mps.odb
scan: $(BUILD)/scan/mps.odb
place: $(BUILD)/place/mps.odb
cts: $(BUILD)/cts/mps.odb
route: $(BUILD)/route/mps.odb
eco: $(BUILD)/eco/mps.odb
final: $(BUILD)/final/mps.gds $(BUILD)/final/mps.v $(BUILD)/final/mps_slow.lib $(BUILD)/final/mps_fast.lib
flow: eco

# Each stage hangs on a stamp of its inputs' content, which is rewritten only when that content changes,
# so a stage is redone for new content and never for a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# the ECOs' folders take their layouts from their ECO stages, and only the later rules below
ifeq ($(filter $(BUILD),build/mps_eco1 build/mps_r2_eco2 build/mps_r2_eco3 build/mps_1250_eco3),)
$(BUILD)/synth/inputs.sha256: $(SYNTH_RTL) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(call content_stamp,SLOTS=$(SLOTS))

$(BUILD)/synth/mps.v: $(BUILD)/synth/inputs.sha256
	$(call synthesize,$(@D),$(SLOTS),$(SYNTH_RTL))

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/mps.v flow/config.tcl $(SETTINGS) flow/floorplan.tcl flow/spares.tcl flow/domains.tcl $(FLOORPLAN_REFERENCE) FORCE
	$(call content_stamp)

$(BUILD)/floorplan/mps.odb: $(BUILD)/floorplan/inputs.sha256
	$(call layout_stage,flow/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/floorplan/mps.def: $(BUILD)/floorplan/mps.odb

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/mps.odb flow/config.tcl $(SETTINGS) flow/pdn.tcl FORCE
	$(call content_stamp)

$(BUILD)/pdn/mps.odb: $(BUILD)/pdn/inputs.sha256
	$(call layout_stage,flow/pdn.tcl,$(@D)/pdn.log)

$(BUILD)/scan/inputs.sha256: $(BUILD)/pdn/mps.odb flow/config.tcl $(SETTINGS) flow/domains.tcl flow/scan.tcl constraints/mps_scan_chains.tcl FORCE
	$(call content_stamp)

$(BUILD)/scan/mps.odb: $(BUILD)/scan/inputs.sha256
	$(call layout_stage,flow/scan.tcl,$(@D)/scan.log)

$(BUILD)/place/inputs.sha256: $(BUILD)/scan/mps.odb flow/config.tcl $(SETTINGS) flow/place.tcl tools/near_critical.tcl $(CONSTRAINTS) FORCE
	$(call content_stamp)

$(BUILD)/place/mps.odb: $(BUILD)/place/inputs.sha256
	$(call layout_stage,flow/place.tcl,$(@D)/place.log)

$(BUILD)/place/mps.def: $(BUILD)/place/mps.odb

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/mps.odb flow/config.tcl $(SETTINGS) flow/cts.tcl tools/near_critical.tcl $(CONSTRAINTS) FORCE
	$(call content_stamp)

$(BUILD)/cts/mps.odb: $(BUILD)/cts/inputs.sha256
	$(call layout_stage,flow/cts.tcl,$(@D)/cts.log)

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/mps.odb flow/config.tcl $(SETTINGS) flow/route.tcl tools/near_critical.tcl $(CONSTRAINTS) FORCE
	$(call content_stamp)

$(BUILD)/route/mps.odb: $(BUILD)/route/inputs.sha256
	$(call layout_stage,flow/route.tcl,$(@D)/route.log)

$(BUILD)/route/mps.def $(BUILD)/route/mps.spef: $(BUILD)/route/mps.odb

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/mps.odb $(BUILD)/route/mps.spef flow/config.tcl $(SETTINGS) flow/eco.tcl flow/scenes.tcl $(CONSTRAINTS) FORCE
	$(call content_stamp)

$(BUILD)/eco/mps.odb: $(BUILD)/eco/inputs.sha256
	$(call layout_stage,flow/eco.tcl,$(@D)/eco.log)

$(BUILD)/eco/mps.def $(BUILD)/eco/mps.spef $(BUILD)/eco/drc.rpt: $(BUILD)/eco/mps.odb
endif

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/mps.odb $(BUILD)/eco/mps.spef flow/config.tcl $(SETTINGS) flow/final.tcl flow/view.tcl $(CONSTRAINTS) FORCE
	$(call content_stamp)

# the extraction is copied with its date, so the stage's outputs are dated after their inputs' stamp
$(BUILD)/final/mps.v $(BUILD)/final/mps.lef $(BUILD)/final/mps.sdc $(BUILD)/final/mps.spef &: $(BUILD)/final/inputs.sha256
	$(call layout_stage,flow/final.tcl,$(BUILD)/final/final.log)
	touch $(BUILD)/final/mps.v $(BUILD)/final/mps.lef $(BUILD)/final/mps.sdc $(BUILD)/final/mps.spef

# each corner's timing view in a session of its own
$(BUILD)/final/mps_%.lib: $(BUILD)/final/inputs.sha256
	VIEW_CORNER=$* $(call layout_stage,flow/view.tcl,$(BUILD)/final/view_$*.log)

# the register files have no layout and stay black boxes
$(BUILD)/final/gds.sha256: $(BUILD)/eco/mps.def scripts/def_to_gds.py FORCE
	$(call content_stamp)

$(BUILD)/final/mps.gds: $(BUILD)/final/gds.sha256
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def_to_gds.py -rd in_def=$(BUILD)/eco/mps.def -rd out=$@ -rd top=mps \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd allow_empty='fakeregfile_.*' \
	  > $(BUILD)/final/gds.log

model:
	model/run.sh

# the level's sign-off configuration, and a tag that keeps each level's runs apart
SIGNOFF_CONFIG ?= signoff/mps.toml
SIGNOFF_TAG ?=
LEVEL ?= $(basename $(notdir $(SIGNOFF_CONFIG)))

sim:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench$(SIGNOFF_TAG)

# an ECO level, which has no placement stage of its own, gives its ECO layout
EARLY_DEF ?= $(BUILD)/place/mps.def
signoff-early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff-early$(SIGNOFF_TAG)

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

# the chain check must refuse a placed layout with one flop moved from one chain into another of its domain,
# and, after an ECO, a layout that has lost a chain
check-chains-selftest: $(BUILD)/place/mps.def
	@mkdir -p $(BUILD)/selftest
	CHECK_DEF=$< SPOILED_DEF=$(BUILD)/selftest/chains_bad.def $(OPENROAD) tests/cases/chain_spoil.tcl > $(BUILD)/selftest/chain_spoil.log
	! CHECK_DEF=$(BUILD)/selftest/chains_bad.def CHECK_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/selftest/chains.log
	@grep -e '^FAIL' $(BUILD)/selftest/chains.log
	@grep -q '^FAIL chain_balance' $(BUILD)/selftest/chains.log || { echo "not refused: chain_balance"; exit 1; }
	@# after an ECO only each domain's chain count is judged: a layout whose scan_in[1] is renamed loses a chain
	sed -e 's/- scan_in\[1\] + NET/- scan_in_spoiled + NET/' -e 's/( PIN scan_in\[1\] )/( PIN scan_in_spoiled )/' $< \
	  > $(BUILD)/selftest/chain_lost.def
	! CHECK_DEF=$(BUILD)/selftest/chain_lost.def CHECK_STAGE=eco $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/selftest/chain_lost.log
	@grep -e '^FAIL' $(BUILD)/selftest/chain_lost.log
	@grep -q '^FAIL chain_count .*chains of' $(BUILD)/selftest/chain_lost.log || { echo "not refused: chain_count"; exit 1; }

# the routed layout is read in the layout tool, whose database OpenROAD cannot read
check-route: $(BUILD)/eco/mps.odb $(BUILD)/eco/mps.spef
	@CHECK_DB=$(BUILD)/eco/mps.odb CHECK_SPEF=$(BUILD)/eco/mps.spef CHECK_DRC=$(BUILD)/eco/drc.rpt CHECK_LEVEL=$(LEVEL) \
	  $(call layout_stage,scripts/check_route.tcl,$(BUILD)/eco/check.log); \
	status=$$?; \
	grep -h -e '^PASS' -e '^FAIL' $(BUILD)/eco/check.log; \
	exit $$status

# the check must refuse a routed copy with a macro off grid, a net without wires, a cell off its wires and ground and
# no M7 ground straps or vias, constraints that name a missing port and leave an output free, a faster core clock without
# a pending key, and a router violation
check-route-selftest: $(BUILD)/route/mps.odb $(BUILD)/route/mps.spef
	@mkdir -p $(BUILD)/selftest
	CHECK_SPOIL=$(BUILD)/selftest/route_bad.odb $(call layout_stage,scripts/check_route.tcl,$(BUILD)/selftest/route_spoil.log)
	sed -e 's/-period 851 /-period 600 /' -e '/dlog_ready/d' -e '$$a set_false_path -to [get_ports no_such_port]' \
	  constraints/mps_func.sdc > $(BUILD)/selftest/route_bad.sdc
	{ grep -v ':slack:' signoff/pending; echo '$(LEVEL):slack:output_setup/func/SS  faster core clock'; \
	  echo 'other_level:slack:setup/func/SS  a row of another level'; } > $(BUILD)/selftest/route_pending
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' > $(BUILD)/selftest/route_drc.rpt
	! CHECK_DB=$(BUILD)/selftest/route_bad.odb CHECK_SDC=$(BUILD)/selftest/route_bad.sdc CHECK_PENDING=$(BUILD)/selftest/route_pending CHECK_LEVEL=$(LEVEL) \
	  CHECK_DRC=$(BUILD)/selftest/route_drc.rpt $(call layout_stage,scripts/check_route.tcl,$(BUILD)/selftest/route_check.log)
	@grep -e '^FAIL' $(BUILD)/selftest/route_check.log
	@for item in macros supply_pins power_grid 'signal_nets .* 1 unrouted' 'signal_nets .*[1-9] open' router_drc constraints \
	  unconstrained_endpoints 'slack setup/func/SS'; do \
	  grep -q "^FAIL $$item" $(BUILD)/selftest/route_check.log || { echo "not refused: $$item"; exit 1; }; done
	@grep -q '^PASS slack output_setup/func/SS .*waived' $(BUILD)/selftest/route_check.log || { echo "not waived: output_setup/func/SS"; exit 1; }

SCHEDULE_TABLE ?= doc/skew_schedule.rst

# own measures of the routed layout: clock insertion, skew and schedule at each corner; utilization, threshold mix, hold buffers
# The two corners are judged together and written as the schedule table of the specification, which is committed.
# PORT_REFERENCE names another layout's per-corner reports (clocks_slow.rpt clocks_fast.rpt), whose mean arrivals
# at each interface's port registers this layout's must then meet within 10 ps at both corners.
PORT_REFERENCE ?=
clock-report: $(BUILD)/eco/mps.def $(BUILD)/eco/mps.spef
	@status=0; for corner in slow fast; do \
	  CHECK_DEF=$(BUILD)/eco/mps.def CHECK_SPEF=$(BUILD)/eco/mps.spef CHECK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl \
	    > $(BUILD)/eco/clocks_$$corner.rpt || status=1; \
	done; \
	CHECK_REPORT="$(BUILD)/eco/clocks_slow.rpt $(BUILD)/eco/clocks_fast.rpt" CHECK_TABLE=$(SCHEDULE_TABLE) \
	  CHECK_PORT_REFERENCE="$(PORT_REFERENCE)" $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/eco/clocks.rpt || status=1; \
	grep -h -e '^PASS' -e '^FAIL' $(BUILD)/eco/clocks.rpt; exit $$status

cell-report: $(BUILD)/eco/mps.def
	@CHECK_DEF=$< $(OPENROAD) scripts/cell_report.tcl > $(BUILD)/eco/cells.rpt; status=$$?; \
	grep -h -e '^PASS' -e '^FAIL' $(BUILD)/eco/cells.rpt; exit $$status

# both reports must refuse their bad cases
report-selftest:
	@mkdir -p $(BUILD)/selftest
	! CHECK_REPORT=tests/cases/clock_report_bad.rpt CHECK_PORT_REFERENCE=tests/cases/clock_report_reference.rpt \
	  $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/selftest/clock_report.log
	! CHECK_DEF=tests/cases/cells_bad.def $(OPENROAD) scripts/cell_report.tcl > $(BUILD)/selftest/cell_report.log
	@for item in 'insertion slow  core_clk' 'skew      slow  net_clk' 'members   slow  core_sram_clk' 'schedule slow net_sram_clk: missing' \
	  'ports     slow  hfi_' 'ports slow dlog_: missing' 'ports     fast  csr_'; do \
	  grep -q "^FAIL $$item" $(BUILD)/selftest/clock_report.log || { echo "not refused: $$item"; exit 1; }; done
	@for item in utilization slvt_share hold_buffers; do \
	  grep -q "^FAIL $$item" $(BUILD)/selftest/cell_report.log || { echo "not refused: $$item"; exit 1; }; done
	@grep -h '^FAIL' $(BUILD)/selftest/clock_report.log $(BUILD)/selftest/cell_report.log

# spare cells on a layout that has them: count, area, reach, domains and chains
spare-report: $(BUILD)/eco/mps.def
	@CHECK_DEF=$< $(OPENROAD) scripts/spare_report.tcl > $(BUILD)/eco/spares.rpt; status=$$?; \
	grep -h -e '^PASS' -e '^FAIL' $(BUILD)/eco/spares.rpt; exit $$status

# the report must refuse the placed layout less one cluster, which it passes whole
spare-report-selftest: $(BUILD)/place/mps.def
	@mkdir -p $(BUILD)/selftest
	CHECK_DEF=$< $(OPENROAD) scripts/spare_report.tcl > $(BUILD)/selftest/spares_good.rpt || true
	@grep -q '^PASS reach' $(BUILD)/selftest/spares_good.rpt || { echo "the placed layout misses the reach already"; exit 1; }
	CHECK_DEF=$< SPOILED_DEF=$(BUILD)/selftest/spares_bad.def $(OPENROAD) tests/cases/spare_spoil.tcl > $(BUILD)/selftest/spare_spoil.log
	! CHECK_DEF=$(BUILD)/selftest/spares_bad.def $(OPENROAD) scripts/spare_report.tcl > $(BUILD)/selftest/spares_bad.rpt
	@grep -h '^FAIL' $(BUILD)/selftest/spares_bad.rpt
	@grep -q '^FAIL reach' $(BUILD)/selftest/spares_bad.rpt || { echo "not refused: reach with a cluster taken out"; exit 1; }

signoff-routed: $(BUILD)/eco/mps.def
	signoff run $(SIGNOFF_CONFIG) -j 4 --only slack,electrical,clocks --out build/signoff-pd$(SIGNOFF_TAG)

picture-routed: $(BUILD)/eco/mps.def
	CHECK_DEF=$< PICTURE=$(BUILD)/eco/mps_routed.png $(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/eco/picture.log
	convert $(BUILD)/eco/mps_routed.png -resize 1400x -colors 64 runs/mps_routed.png

picture: $(BUILD)/place/mps.def
	CHECK_DEF=$< PICTURE=$(BUILD)/place/mps_placed.png $(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/place/picture.log
	convert $(BUILD)/place/mps_placed.png -resize 1400x -colors 64 runs/mps_placed.png

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function$(SIGNOFF_TAG)

# every bench test from all ones and from random start states, with every assertion on
start-states:
	@BUILD=$(BUILD) tools/start_states.sh

ci:
	scripts/ci.sh

include handoff.mk
include eco1.mk
include mps_1250.mk
include r2.mk
include eco3.mk

# The whole sign-off: the seven levels from a clean build to GDS, then the command on each level with the
# project's own checks after it, one after another (a level's hand-off copies the clock report that its
# checks write), in four lanes side by side at three cores a run. Five runs at once took more
# than the machine's 47 GB and four took 38 GB, so a lane holds up to two levels. The runs compare their figures with runs/signoff.csv;
# SIGNOFF_BARS=--release applies the release bars too. signoff-record renews the figures, one level after
# another, since every run rewrites the file.
SIGNOFF_BARS ?=
SIGNOFF_LEVELS := mps mps_eco1 mps_1250 mps_r2 mps_r2_eco2 mps_r2_eco3 mps_1250_eco3
SIGNOFF_LANES := mps,mps_r2_eco2 mps_eco1,mps_r2 mps_1250,mps_1250_eco3 mps_r2_eco3
lane_checks_mps := cell-report clock-report scan-shift xcheck equivalence check-floorplan check-route start-states
lane_checks_mps_eco1 := eco1-checks eco1-bench-unpatched
lane_checks_mps_1250 := mps_1250-checks
lane_checks_mps_r2 := mps_r2-checks mps_r2-handoff-check mapping-trials
lane_checks_mps_r2_eco2 := eco2-checks eco2-bench-unpatched eco2-handoff-check
lane_checks_mps_r2_eco3 := eco3-checks eco3-bench-unpatched eco3-handoff-check
lane_checks_mps_1250_eco3 := grade3-checks grade3-handoff-check

# what several lanes read is made before they start
SIGNOFF_SHARED = $(GRADE_PORT_REFERENCE) $(ECO1)/unpatched.json $(ECO2)/unpatched.json $(ECO2)/synth/mps.v \
  $(ECO2)/map/trial.v $(R2)/trial/synth/mps.v $(R2)/trial/map/trial.v $(ECO3)/unpatched.json $(ECO3)/synth/mps.v \
  $(GRADE3)/design.json $(GRADE3)/synth/mps.v

signoff: all eco1-final mps_1250-final mps_r2-final eco2-final eco3-final grade3-final $(SIGNOFF_SHARED)
	@mkdir -p build/signoff
	@$(foreach level,$(SIGNOFF_LEVELS),printf '%s\n' '{ signoff run signoff/$(level).toml -j 3 $(SIGNOFF_BARS) --out build/signoff/$(level); \
	  status=$$?; for check in $(lane_checks_$(level)); do $(MAKE) $$check || status=1; done; \
	  echo $$status > build/signoff/level-$(level).status; } \
	  > build/signoff/level-$(level).log 2>&1' > build/signoff/level-$(level).sh;)
	@for lane in $(SIGNOFF_LANES); do \
	  ( for level in $${lane//,/ }; do bash build/signoff/level-$$level.sh; done ) & \
	done; wait
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  grep -h -e '^SIGNOFF' -e '^PASS ' -e '^FAIL ' build/signoff/level-$$level.log; \
	  [ "$$(cat build/signoff/level-$$level.status)" = 0 ] || { echo "level $$level failed"; status=1; }; \
	done; exit $$status

signoff-record: all eco1-final mps_1250-final mps_r2-final eco2-final eco3-final grade3-final
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --record --out build/signoff/$$level || exit 1; \
	done
