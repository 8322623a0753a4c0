# views for chip integration, from the final layout
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_COPIES := mps.gds mps.lef mps.v mps.spef $(HANDOFF_CORNERS:%=mps_%.lib)
HANDOFF_WRITTEN := mps_physical.v mps_func.sdc mps_shift.sdc mps_scan_chains.txt mps_scan_order.txt
HANDOFF_SCHEDULE := mps_clocks_slow.rpt mps_clocks_fast.rpt
HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_WRITTEN) $(HANDOFF_SCHEDULE)

made_mps.gds := make final: scripts/def_to_gds.py, the final DEF with the cell layouts merged
made_mps.lef := make final: flow/final.tcl, write_abstract_lef -bloat_occupied_layers
made_mps.v := make final: flow/final.tcl, write_verilog without fill and taps
made_mps.spef := make final: flow/final.tcl, copy of the final extraction
$(foreach corner,$(HANDOFF_CORNERS),$(eval made_mps_$(corner).lib := make final: flow/view.tcl with VIEW_CORNER=$(corner)))
made_mps_physical.v := make handoff: flow/handoff.tcl, write_verilog -include_pwr_gnd
made_mps_func.sdc := make handoff: flow/handoff.tcl, write_sdc -mode func
made_mps_shift.sdc := make handoff: flow/handoff.tcl, write_sdc -mode shift
made_mps_scan_chains.txt := make handoff: flow/handoff.tcl, chains traced from scan_in to scan_out
made_mps_scan_order.txt := make handoff: flow/handoff.tcl, chains traced from scan_in to scan_out
made_mps_clocks_slow.rpt := make clock-report: scripts/clock_report.tcl with CHECK_CORNER=slow
made_mps_clocks_fast.rpt := make clock-report: scripts/clock_report.tcl with CHECK_CORNER=fast

.PHONY: handoff handoff-check handoff-check-selftest

handoff: $(HANDOFF)/MANIFEST

$(addprefix $(HANDOFF)/,$(HANDOFF_COPIES)): $(HANDOFF)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/inputs.sha256: $(BUILD)/eco/mps.odb $(BUILD)/eco/mps.spef flow/config.tcl flow/domains.tcl flow/chains.tcl flow/scenes.tcl flow/handoff.tcl $(CONSTRAINTS) FORCE
	$(call content_stamp)

$(addprefix $(HANDOFF)/,$(HANDOFF_WRITTEN)) &: $(HANDOFF)/inputs.sha256
	$(call layout_stage,flow/handoff.tcl,$(HANDOFF)/handoff.log)

# The schedule is copied from the last clock report, which must have measured the final layout.
$(HANDOFF)/mps_clocks_%.rpt: $(BUILD)/eco/clocks_%.rpt $(BUILD)/eco/mps.def
	@measured=$$(awk '$$1 == "layout" { print $$5 }' $<); \
	test "$$measured" = "$$(sha256sum < $(BUILD)/eco/mps.def | cut -d' ' -f1)" || \
	  { echo "$< is not of the final layout: run make clock-report"; exit 1; }
	cp $< $@

$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@{ echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain --untracked-files=no); \
	  if [ -z "$$changed" ]; then echo "tree clean"; else echo "tree with uncommitted changes:"; echo "$$changed" | sed 's/^/ /'; fi; \
	  echo; \
	  $(foreach file,$(HANDOFF_FILES),printf '%s %12d  %-22s %s\n' \
	    $$(sha256sum < $(HANDOFF)/$(file) | cut -d' ' -f1) $$(stat -c %s $(HANDOFF)/$(file)) $(file) '$(made_$(file))';) \
	} > $@
	@cat $@

# The chip's reads: the abstract and the three views under a top, then each mode's constraints on the final
# netlist. A warning or an error in either session fails the check.
define handoff_read
	status=0; \
	CHECK_PART=$(1) $(3) $(call layout_stage,scripts/handoff_check.tcl,$(2)) || status=1; \
	grep -h -e '^PASS' -e '^FAIL' $(2); \
	messages=$$(grep -c -E '^\[(WARNING|ERROR)|^(Warning|Error)' $(2)); \
	if [ "$$messages" -gt 0 ]; then echo "FAIL messages $(1): $$messages warnings or errors in $(2)"; status=1; \
	else echo "PASS messages $(1): none in $(2)"; fi; \
	exit $$status
endef

handoff-check: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF)/check
	python3 scripts/handoff_top.py $(HANDOFF)/mps.v $(HANDOFF)/check/mps_top.v
	@views=0; constraints=0; \
	( $(call handoff_read,views,$(HANDOFF)/check/views.log) ) || views=1; \
	( $(call handoff_read,constraints,$(HANDOFF)/check/constraints.log) ) || constraints=1; \
	test $$views -eq 0 -a $$constraints -eq 0

# the check must refuse an abstract with a renamed pin and constraints that name a missing port and pin
handoff-check-selftest: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF)/selftest
	python3 scripts/handoff_top.py $(HANDOFF)/mps.v $(HANDOFF)/selftest/mps_top.v
	sed 's/\bstrm_last\b/strm_lost/' $(HANDOFF)/mps.lef > $(HANDOFF)/selftest/mps.lef
	cat $(HANDOFF)/mps_func.sdc tests/cases/handoff_bad.sdc > $(HANDOFF)/selftest/mps_func.sdc
	cp $(HANDOFF)/mps_shift.sdc $(HANDOFF)/selftest/mps_shift.sdc
	! ( $(call handoff_read,views,$(HANDOFF)/selftest/views.log,CHECK_LEF=$(HANDOFF)/selftest/mps.lef CHECK_TOP=$(HANDOFF)/selftest/mps_top.v) ) \
	  > $(HANDOFF)/selftest/views.out
	! ( $(call handoff_read,constraints,$(HANDOFF)/selftest/constraints.log,CHECK_SDC_DIR=$(HANDOFF)/selftest) ) \
	  > $(HANDOFF)/selftest/constraints.out
	@cat $(HANDOFF)/selftest/views.out $(HANDOFF)/selftest/constraints.out | grep '^FAIL'
	@for item in 'pins slow' 'pins fast' 'messages views' 'messages constraints'; do \
	  grep -q "^FAIL $$item" $(HANDOFF)/selftest/views.out $(HANDOFF)/selftest/constraints.out || { echo "not refused: $$item"; exit 1; }; done
