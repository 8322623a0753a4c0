source flow/config.tcl
set_thread_count $thread_count
file mkdir $final_dir

foreach lib $slow_libs { read_liberty $lib }
read_db $eco_dir/mps.odb
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $eco_dir/mps.spef

# hand-off views: netlist without fill, abstract, constraints and parasitics
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $final_dir/mps.v
write_abstract_lef -bloat_occupied_layers $final_dir/mps.lef
write_sdc -map_hpins $final_dir/mps.sdc
file copy -force $eco_dir/mps.spef $final_dir/mps.spef
