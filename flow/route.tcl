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

# clock nets ahead of the signal nets
# A level can name clock nets that the router must keep on their planned tracks. Once repair has placed its
# last cell, they are routed alone, then stand as special wiring, which neither router moves, while the signal
# nets are routed again from the start.
set block [ord::get_db_block]
set prerouted {}
if {[info exists prerouted_clock_nets]} {
  regexp {M(\d+)-M(\d+)} $trunk_layers -> low high
  set spaced_layers {}
  for {set level $low} {$level <= $high} {incr level} { lappend spaced_layers M$level }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[llength [lmap pattern $prerouted_clock_nets { if {[string match $pattern $name]} { set pattern } else continue }]]} {
      lappend prerouted $net
    } else {
      lappend held $net
      $net setSpecial
    }
  }
  puts "clock nets routed first: [llength $prerouted]"
  global_route -congestion_report_file $route_dir/congestion_clock.rpt
  detailed_route -output_drc $route_dir/drc_clock.rpt -verbose 1
  foreach net $held { $net clearSpecial }
  set file [open $route_dir/clock_nets.rpt w]
  foreach net $prerouted {
    puts $file [format "planned %s %.3f" [$net getName] [expr {[[$net getWire] getLength] / double([$block getDefUnits])}]]
  }
  close $file

  foreach net $prerouted {
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        set layer [$shape getTechLayer]
        odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE

        # The trunk's double spacing binds only its own wires, and signal wires at the least spacing added a
        # third to its capacitance, so its special wiring is one spacing wider on each long side.
        if {[$layer getName] in $spaced_layers} {
          set gap [$layer getSpacing]
          if {[$shape xMax] - [$shape xMin] > [$shape yMax] - [$shape yMin]} {
            odb::dbSBox_create $special $layer [$shape xMin] [$shape yMax] [$shape xMax] [expr {[$shape yMax] + $gap}] NONE
            odb::dbSBox_create $special $layer [$shape xMin] [expr {[$shape yMin] - $gap}] [$shape xMax] [$shape yMin] NONE
          } else {
            odb::dbSBox_create $special $layer [$shape xMax] [$shape yMin] [expr {[$shape xMax] + $gap}] [$shape yMax] NONE
            odb::dbSBox_create $special $layer [expr {[$shape xMin] - $gap}] [$shape yMin] [$shape xMin] [$shape yMax] NONE
          }
        }
      }
    }
    # the router would read the held wire twice, as its own and as special wiring
    set held_wire($net) [$net getWire]
    $held_wire($net) detach
    $net setSpecial
  }
}

if {[llength $prerouted]} {
  global_route -congestion_report_file $route_dir/congestion_repaired.rpt
} else {
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $route_dir/congestion_repaired.rpt
}
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count $report_paths -digits 1 > $route_dir/global_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $route_dir/global_hold.rpt
write_db $route_dir/global.odb

# detailed route, fill
detailed_route -output_drc $route_dir/drc.rpt -verbose 1

# Held clock nets are plain nets again before the router's last word, since their widened special wiring breaks
# the width rules on its own.
foreach net $prerouted {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $held_wire($net) attach $net
  $net clearSpecial
}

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
