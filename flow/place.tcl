source flow/config.tcl
set_thread_count $thread_count
file mkdir $place_dir
read_db $scan_dir/mps.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every port, and one tree for the scan enable that case analysis holds
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
check_placement -verbose

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -fields {fanout capacitance slew} -digits 1 > $place_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $place_dir/hold.rpt
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 > $place_dir/setup_misses.rpt
source tools/near_critical.tcl
report_near_critical $place_dir/near_critical.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/electrical.rpt
report_wns
report_tns
report_wns -min
report_design_area

write_db $place_dir/mps.odb
write_def $place_dir/mps.def
