source flow/config.tcl
set_thread_count $thread_count
file mkdir $final_dir

# one corner a session: with two loaded, the fast view would take the slow clock-to-output
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $eco_dir/mps.odb
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $eco_dir/mps.spef
write_timing_model -library_name mps_$corner -cell_name mps $final_dir/mps_$corner.lib
