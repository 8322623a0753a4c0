# run as a layout stage on a copy of the build folder (BUILD_DIR), then make eco on that copy
# spoiled copy of the routed layout: hold buffers ahead of the narrowest fast-corner hold ends removed,
# 30 cells of the worst slow-corner setup paths moved to the regular threshold, then routed and extracted again
source flow/config.tcl
set_thread_count $thread_count
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $route_dir/mps.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $route_dir/mps.spef
read_sdc $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

remove_fillers
global_route -start_incremental

# 40 hold buffers, from the ends with the least fast hold slack that have them
set removed {}
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  if {[llength $removed] >= 40} break
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set out [driver $net]
    if {$out eq ""} break
    set inst [$out getInst]
    if {![string match hold* [$inst getName]] || [$inst getName] in $removed} break
    set in [[$inst findITerm A] getNet]
    puts "spoil: remove [$inst getName] [[$inst getMaster] getName] ahead of $name, slack [format %.1f [get_property $end slack]]"
    lappend removed [$inst getName]
    set net $in
  }
}
set merged {}
foreach name $removed {
  set inst [$block findInst $name]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$out getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
  odb::dbInst_destroy $inst
  foreach iterm $loads { $iterm disconnect; $iterm connect $in }
  foreach bterm [$out getBTerms] { $bterm disconnect; $bterm connect $in }
  odb::dbNet_destroy $out
  lappend merged [$in getName]
}
puts "spoil: [llength $removed] hold buffers removed"

# worst setup paths onto the regular threshold, same footprint
set swapped 0
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$swapped >= 30} break
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> stem]} continue
    if {[string match *DFF* $master] || [string match ICG* $master]} continue
    $inst swapMaster [$db findMaster ${stem}_ASAP7_75t_R]
    puts "spoil: [$inst getName] $master -> ${stem}_ASAP7_75t_R"
    incr swapped
  }
}
puts "spoil: $swapped cells moved to the regular threshold"

# routed again
foreach name $merged {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $route_dir/drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement
write_db $route_dir/mps.odb
write_def $route_dir/mps.def
extract_parasitics -for_timing
write_spef $route_dir/mps.spef
