# usage: gatesyn tools/eco_map.tcl OUT.v SOURCE.v TOP
# A change mapped onto the spare cells' functions alone: x1 and x2 cells of the base threshold.
lassign $argv out source top
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_lib $flow_home/platforms/asap7/lib/NLDM
read_liberty [list $kit_lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $kit_lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $kit_lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $kit_lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]
set_dont_use [get_lib_cells *]
unset_dont_use {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
  BUFx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R}
read_rtl -top $top $source
synthesize -goal area
report_cell_usage
write_netlist $out
