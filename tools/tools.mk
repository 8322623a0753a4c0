# synthesis: output folder, slot count, sources
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# layout stages: script, log; four threads a run
layout_stage = BUILD_DIR=$(BUILD) laypnr -threads 4 -no_splash -exit -log $(2) $(1) > /dev/null

tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
