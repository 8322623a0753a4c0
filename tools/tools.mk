# synthesis: output folder, slot count, sources
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# layout stages: script, log; four threads a run
layout_stage = $(call layout_stage_in,$(BUILD),$(1),$(2))
# the same for another build folder: folder, script, log
layout_stage_in = BUILD_DIR=$(1) laypnr -threads 4 -no_splash -exit -log $(3) $(2) > /dev/null

tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# a change mapped onto the spare cells' functions: output, source, module, log
map_change = gatesyn tools/eco_map.tcl $(1) $(2) $(3) > $(4) 2>&1
