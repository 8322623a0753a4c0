source flow/config.tcl
set_thread_count $thread_count
file mkdir $route_dir

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $cts_dir/mps.odb
set ::clock_tree_built 1
source flow/modes.tcl
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route: stop here on overflow
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share -warn_on_max_buffer_count
detailed_placement
global_connect
check_placement -verbose

global_route -start_incremental
global_route -end_incremental -congestion_report_file $route_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count $report_paths -digits 1 > $route_dir/global_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $route_dir/global_hold.rpt
write_db $route_dir/global.odb

# detailed route, fill
detailed_route -output_drc $route_dir/drc.rpt -verbose 1

# a further call goes on from the wires of the last
proc violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
for {set call 1} {$call < 3 && [violations $route_dir/drc.rpt] > 0} {incr call} {
  detailed_route -output_drc $route_dir/drc.rpt -verbose 1
}
puts "router violations [violations $route_dir/drc.rpt]"
filler_placement $filler_cells
global_connect
check_placement
write_db $route_dir/mps.odb
write_def $route_dir/mps.def

# extracted timing at both corners
extract_parasitics -for_timing
write_spef $route_dir/mps.spef
report_checks -path_delay max -group_path_count $report_paths -fields {fanout capacitance slew} -digits 1 > $route_dir/setup.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $route_dir/hold.rpt
source tools/near_critical.tcl
report_near_critical $route_dir/near_critical.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $route_dir/electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
