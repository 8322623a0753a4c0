# stage folders
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/mps"}]
set synth_dir $build_dir/synth
set floorplan_dir $build_dir/floorplan
set pdn_dir $build_dir/pdn
set scan_dir $build_dir/scan
set place_dir $build_dir/place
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
foreach master $macro_masters { lappend slow_libs $platform_dir/lib/NLDM/$master.lib }
set func_sdc constraints/mps_func.sdc

# floorplan
set core_utilization 0.62
set aspect_ratio 4.0
set core_margin 1.08
set site asap7sc7p5t
set site_width 0.054
set macro_y_grid 2.16
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set core_macro_span {35 75}
set staging_west 125
set staging_channel 8.0
set staging_east_margin 2.0
set staging_back_gap 1.0
set segment_pattern *segment*
set record_pattern *record*
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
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
