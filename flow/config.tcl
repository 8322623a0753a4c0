# stage folders
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/mps"}]
set synth_dir $build_dir/synth
set floorplan_dir $build_dir/floorplan
set pdn_dir $build_dir/pdn
set scan_dir $build_dir/scan
set place_dir $build_dir/place
set cts_dir $build_dir/cts
set route_dir $build_dir/route
set eco_dir $build_dir/eco
set final_dir $build_dir/final
set handoff_dir $build_dir/handoff
set thread_count 4

# kit views
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { expr {"$platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"} }]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { expr {"$platform_dir/lef/$master.lef"} }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
# the register files have a typical view only, which serves every corner
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}
set func_sdc constraints/mps_func.sdc
set shift_sdc constraints/mps_shift.sdc

# floorplan
set core_utilization 0.62
set aspect_ratio 4.0
set core_margin 1.08
set site asap7sc7p5t
set site_width 0.054
set macro_y_grid 2.16
set macro_halo 2.0
# pin edge of a register file by orientation: grid and remainder from the die origin, um
set pin_edge_grid {MY {0.144 0.080} R0 {0.144 0.120}}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set core_macro_channel 4.0
set west_band_share [expr {35.0 / 85.0}]
set staging_channel 8.0
set staging_east_margin 2.0
set staging_back_gap 1.0
set segment_pattern *segment*
set record_pattern *record*
# Pins stay off M6 and M7: the global router's wire estimate gives nets of pins on those layers
# at the die edge a capacitance of microfarads, and repair then buffers the whole die.
set horizontal_pin_layers {M4}
set vertical_pin_layers {M5}
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set power_net VDD
set ground_net VSS

# scan
set scan_chain_count 16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set asynchronous_inputs {core_rst_n cfg_rst_n iommu_rst_n net_rst_n}
set scan_chain_table constraints/mps_scan_chains.tcl
set scan_row_band 5.4

# placement
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set report_paths 20
set near_critical 100

# clock tree
# The tree, its clock gates and the muxes are super-low threshold: at 0.63 V a regular-threshold
# tree misses the insertion budget by about 100 ps.
set clock_vt_suffix _ASAP7_75t_SL
set clock_muxes {core_clk u_core_clock_mux.u_cell cfg_clk u_cfg_clock_mux.u_cell iommu_clk u_iommu_clock_mux.u_cell net_clk u_net_clock_mux.u_cell}
set trunk_clocks {core_clk net_clk}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_layer M6
# M6 is the only horizontal layer of the three, so it carries the trunk; the stubs to taps and pads
# go up and down on M5 and M7. Held to M6 alone they took detours worth 40 ps.
set trunk_layers M5-M7
set trunk_repeater_pitch 110.0
set tap_buffer BUFx16f_ASAP7_75t_SL
set tap_pitch 36.0
set pad_buffer BUFx4_ASAP7_75t_SL
set macro_pad_step 25.0
set tap_fanout 12
set sram_buffer BUFx12f_ASAP7_75t_SL
set tap_sizes {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set sram_sizes {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
set branch_buffer BUFx16f_ASAP7_75t_SL
set branch_size 16
set branch_span 40.0
set leaf_buffer BUFx12f_ASAP7_75t_SL
set leaf_size 24
set leaf_span 20.0
set gate_group_size 8
set leaf_window 8.0
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL}
set gate_span 12.0
# scheduled groups: their clock and planned offset from its registers' mean arrival, ps
set clock_groups {core_sram_clk {core_clk -70.0} net_sram_clk {net_clk -70.0}}
# Placement estimates read the registers' local trees about 9 ps later than the routed and extracted
# layout does, against the macro branches, so the branches aim that much earlier.
set macro_offset_allowance -9.0
set hold_margin 10
set hold_buffer_share 7.0


# routing
# Fill goes in after the router, so it holds no decap cell, which could break spacing to the wires.
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]

# A level other than the block (a speed grade) gives its own settings in a file that make names.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
