# usage: gatesyn tools/synth.tcl OUT_DIR SLOTS SOURCE..
lassign $argv out_dir slots
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 4

# slow corner, regular threshold first
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_lib $flow_home/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $kit_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $kit_lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $kit_lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $kit_lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# register files are black boxes, read last for the time unit
read_liberty [list $kit_lib/fakeregfile_128x64.lib $kit_lib/fakeregfile_64x64.lib]

# DFFHQx4 has no scan twin, and scan flops are swapped in by the layout
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# registers as written, for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top mps -parameter SLOTS=$slots $sources
set_clock_gating -cells ICGx1_ASAP7_75t_R
# a speed grade names its own constraints in SYNTH_SDC, which read the block's common part in constraints/
set sdc [expr {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne "" ? $::env(SYNTH_SDC) : "constraints/mps_func.sdc"}]
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

synthesize
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/mps.v
