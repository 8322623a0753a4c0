source flow/config.tcl
set_thread_count $thread_count
file mkdir $eco_dir

# the kit's typical views lie beside the slow ones; the register files have one view for all
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
define_corners slow typical fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $typical_libs { read_liberty -corner typical $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $route_dir/mps.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# both modes at three corners on the router's extraction
set extraction $route_dir/mps.spef
source flow/scenes.tcl
report_scenes before

# repair only where a scene misses setup, hold with its margin, or a limit
set needed [expr {[tcl::mathop::+ {*}[electrical]] > 0}]
foreach scene $scenes {
  lassign [dict get $slacks before $scene] setup hold
  if {$setup < 0 || $hold < $hold_margin} { set needed 1 }
}

# cells with their master, place and signal nets
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $state
}

set block [ord::get_db_block]
if {$needed} {
  remove_fillers
  set before [cell_state]
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap -skip_last_gasp -skip_cell_moves
  # Hold repair pads only the ends that miss the margin. Without -hold_missed_only it padded ends that met
  # it too, 1,210 buffers for four ends on the routed layout.
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_share -warn_on_max_buffer_count

  # Unchanged cells are locked while the new and resized ones are legalized, so that only those move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  check_placement -verbose
}

# each change, with the endpoint that an added buffer serves
proc served_endpoint {inst} {
  set check [expr {[string match hold* [$inst getName]] ? "hold" : "setup"}]
  set delay [expr {$check eq "hold" ? "min" : "max"}]
  set output ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$inst getName]/[[$iterm getMTerm] getName] } }
  set worst ""
  set endpoint "no timed path"
  foreach end [find_timing_paths -path_delay $delay -through [get_pins $output] -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint "$check at [get_full_name [get_property $end endpoint]]"
    }
  }
  return $endpoint
}
set counts {resized 0 added 0 removed 0 moved 0}
set touched {}
if {$needed} {
  set after [cell_state]
  dict for {name state} $before {
    if {[dict exists $after $name]} continue
    puts "eco removed $name [lindex $state 0]"
    dict incr counts removed
    foreach {pin net} [lindex $state 2] { dict set touched $net 1 }
  }
  dict for {name state} $after {
    lassign $state master location pins
    if {![dict exists $before $name]} {
      puts "eco added $name $master, [served_endpoint [$block findInst $name]]"
      dict incr counts added
    } else {
      lassign [dict get $before $name] old_master old_location old_pins
      if {$master ne $old_master} {
        puts "eco resized $name $old_master -> $master"
        dict incr counts resized
      } elseif {$location ne $old_location} {
        puts "eco moved $name $master"
        dict incr counts moved
      } elseif {$pins eq $old_pins} {
        continue
      }
      foreach {pin net} $old_pins { dict set touched $net 1 }
    }
    foreach {pin net} $pins { dict set touched $net 1 }
  }
}
puts [format "eco changes: %d resized, %d added, %d removed, %d moved" {*}[dict values $counts]]

# changed nets routed again, from the global routes of the edits
proc violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
set changes [tcl::mathop::+ {*}[dict values $counts]]
if {$changes} {
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "eco nets touched: [dict size $touched], $rerouted of them with wires taken off"
  global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
  detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
  for {set call 1} {$call < 3 && [violations $eco_dir/drc.rpt] > 0} {incr call} {
    detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
  }
} else {
  file copy -force $route_dir/drc.rpt $eco_dir/drc.rpt
  puts "eco nets touched: 0"
}
puts "router violations [violations $eco_dir/drc.rpt]"
if {$needed} {
  filler_placement $filler_cells
  global_connect
  check_placement
}
write_db $eco_dir/mps.odb
write_def $eco_dir/mps.def

# extracted timing after the changes
extract_parasitics -for_timing
write_spef $eco_dir/mps.spef
report_scenes after
report_checks -path_delay max -group_path_count $report_paths -fields {fanout capacitance slew} -digits 1 > $eco_dir/setup.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $eco_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
report_tns
report_design_area
