source flow/config.tcl
source flow/domains.tcl
source flow/chains.tcl
set_thread_count $thread_count
set base_dir $::env(ECO_BASE)
file mkdir $eco_dir

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $base_dir/eco/mps.odb
set ::clock_tree_built 1
source flow/modes.tcl
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
source $eco_dir/cones.tcl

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
set before [cell_state]
set fill_masters [lmap name $filler_cells { string map {* ""} $name }]
foreach name [dict keys $before] {
  if {[lindex [dict get $before $name] 0] in $fill_masters} { dict unset before $name }
}

remove_fillers
global_route -start_incremental

# registers of the patched netlist, as scan flops of the same threshold and drive
proc scan_master {master} {
  global scan_twins db
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master -> cell flavour] || ![dict exists $scan_twins $cell]} {
    error "no scan twin for $master"
  }
  return [$db findMaster [dict get $scan_twins $cell]$flavour]
}
# Names keep the database's escaped brackets, as the netlist's registers have them: a bare [5] would read
# as a bus bit in the DEF and part the flop from its nets' parasitics.
set new_flops {}
foreach entry $new_registers {
  lassign $entry name master data peers
  set inst [odb::dbInst_create $block [scan_master $master] [string map {[ \\[ ] \\]} $name]]
  set output [odb::dbNet_create $block "eco1_qn_[llength $new_flops]"]
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_enable
  lappend new_flops $inst
}

# nets that the cones read: their own, or the database's at a register, port or macro pin
proc reference_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    cone {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    register - macro {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no instance $name in the database" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "$name has no pin $pin" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_pin_net_[incr ::pin_nets]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "no port $name" }
      return [$bterm getNet]
    }
  }
  error "unknown reference $reference"
}

set cone_insts {}
foreach entry $cone_cells {
  lassign $entry name master synthesized connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $connections { [$inst findITerm $pin] connect [reference_net $reference] }
  lappend cone_insts $inst
}
foreach inst $new_flops entry $new_registers {
  [$inst findITerm D] connect [reference_net [lindex $entry 2]]
}

# changed registers take their new data cone; gates left without loads are swept
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 1 } }
  return 0
}
proc is_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register $inst]} { return 0 }
  return [expr {![string match ICG* [$master getName]]}]
}
set removed {}
proc sweep {net} {
  global removed
  if {$net eq "NULL" || [has_loads $net]} return
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![is_gate $inst]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { sweep $input }
}
foreach entry $changed_registers {
  lassign $entry name reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no register $name in the database" }
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [reference_net $reference]
  sweep $old
}
puts "eco1 cone cells [llength $cone_insts], new registers [llength $new_flops], changed registers [llength $changed_registers], swept [llength $removed]"
foreach line $removed { puts "eco1 removed $line" }

# first places: each new cell at the mean of what it connects to, the old cells held
proc location_of {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}
set movable [concat $cone_insts $new_flops]
set place [dict create]
foreach inst $movable { dict set place [$inst getName] "" }
proc net_points {net skip} {
  global place
  set points {}
  if {[llength [$net getITerms]] > 32} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$name eq $skip} continue
    if {[dict exists $place $name]} {
      set point [dict get $place $name]
      if {$point ne ""} { lappend points $point }
    } else {
      lappend points [location_of $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $movable {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {$net eq $scan_enable} continue
      lappend points {*}[net_points $net [$inst getName]]
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points { lassign $point px py; incr x $px; incr y $py }
    dict set place [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $movable {
  set point [dict get $place [$inst getName]]
  if {$point eq ""} { error "no place for [$inst getName]" }
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# clocks: the nearest leaf of the tree that clocks the registers beside which the new flop stands in the patched netlist
proc distance {a b} {
  lassign [location_of $a] ax ay
  lassign [location_of $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
foreach inst $new_flops entry $new_registers {
  set best ""
  foreach peer [lindex $entry 3] {
    set peer_inst [$block findInst $peer]
    if {$peer_inst eq "NULL"} { error "no register $peer in the database" }
    set net [[$peer_inst findITerm CLK] getNet]
    set driver [driver_iterm $net]
    set source [expr {$driver eq "" ? $peer_inst : [$driver getInst]}]
    set gap [distance $inst $source]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net [$source getName]] }
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  puts "eco1 clock [$inst getName] from [lindex $best 2] on [[lindex $best 1] getName], [format %.1f [expr {[lindex $best 0] / 1000.0}]] um away"
}

# scan: each new flop between two adjacent flops of a chain of its own domain, never after a synchronizer's first stage
proc chain_driver {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver [driver_iterm $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_register $inst]} { return $inst }
    if {![is_repeater $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set taken {}
foreach inst $new_flops {
  set domain [register_domain $inst]
  set best ""
  foreach member [$block getInsts] {
    if {![string match SDFH* [[$member getMaster] getName]] || $member in $new_flops || [$member getName] in $taken} continue
    if {[register_domain $member] ne $domain} continue
    set gap [distance $inst $member]
    if {$best ne "" && $gap >= [lindex $best 0]} continue
    set previous [chain_driver [[$member findITerm SI] getNet]]
    if {$previous eq "" || [register_domain $previous] ne $domain || [first_sync_stage $previous $asynchronous_inputs]} continue
    set best [list $gap $member $previous]
  }
  if {$best eq ""} { error "no place in a $domain chain for [$inst getName]" }
  lassign $best gap member previous
  set link [[$member findITerm SI] getNet]
  [$member findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$member findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend taken [$member getName]
  puts "eco1 scan [$inst getName] ($domain) between [$previous getName] and [$member getName]"
}

# legal sites for the new cells, every old cell locked
proc legalize {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize
write_db $eco_dir/cones.odb

# repair on placement estimates for the new nets and the release's extraction for the rest, both modes, SS and FF
estimate_parasitics -placement
read_spef $base_dir/eco/mps.spef
foreach name [dict keys $before] { set_dont_touch [get_cells $name] }
proc worst_slack {scene delay} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc report_modes {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    puts [format "eco1 %s %-10s setup %8.1f ps  hold %6.1f ps" $label $scene [worst_slack $scene max] [worst_slack $scene min]]
  }
}
report_modes placed

# The cone cells come from synthesis at its smallest sizes, and the tree over the 96 slots into IDLE spans
# the slot tracker: placed so, it missed setup at SS by 223 ps, and repair alone gave none of it back.
# Every new cone cell takes the strongest super-low-threshold cell of its function, before repair.
proc strongest {master} {
  global db clock_vt_suffix
  if {![regexp {^(\w+?)x(\w+?)_ASAP7_75t_\w+$} $master -> function drive]} { return "" }
  set best ""
  foreach size {1 2 3 4 5 6} {
    set candidate [$db findMaster ${function}x${size}$clock_vt_suffix]
    if {$candidate ne "NULL"} { set best $candidate }
  }
  return $best
}
foreach inst $cone_insts {
  set master [strongest [[$inst getMaster] getName]]
  if {$master ne ""} { $inst swapMaster $master }
}
report_modes sized
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_share -warn_on_max_buffer_count
report_modes repaired
legalize
global_connect
check_placement -verbose

# what changed, and the nets whose wires come off
set after [cell_state]
set counts {added 0 removed 0 resized 0 moved 0}
set touched {}
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  dict incr counts removed
  foreach {pin net} [lindex $state 2] { dict set touched $net 1 }
}
dict for {name state} $after {
  lassign $state master location pins
  if {![dict exists $before $name]} {
    dict incr counts added
    puts "eco1 added $name $master"
  } else {
    lassign [dict get $before $name] old_master old_location old_pins
    if {$master ne $old_master} {
      dict incr counts resized
      puts "eco1 resized $name $old_master -> $master"
    } elseif {$location ne $old_location} {
      dict incr counts moved
      puts "eco1 moved $name $master"
    } elseif {$pins eq $old_pins} {
      continue
    }
    foreach {pin net} $old_pins { dict set touched $net 1 }
  }
  foreach {pin net} $pins { dict set touched $net 1 }
}
puts [format "eco1 changes: %d added, %d removed, %d resized, %d moved" {*}[dict values $counts]]
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco1 nets touched [dict size $touched], $rerouted of them with wires taken off"

# reroute, fill last
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
proc violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
for {set call 1} {$call < 3 && [violations $eco_dir/drc.rpt] > 0} {incr call} {
  detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
}
puts "router violations [violations $eco_dir/drc.rpt]"
write_def $eco_dir/unfilled.def
filler_placement $filler_cells
global_connect
check_placement
write_db $eco_dir/mps.odb
write_def $eco_dir/mps.def

# chains as stitched now, in the scan stage's report form
source $scan_chain_table
set chain_report [open $eco_dir/chains.rpt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  while 1 {
    set found [chain_loads $net]
    if {[llength $found] != 1} { error "scan chain $chain has [llength $found] next stages after $flops flops" }
    lassign [lindex $found 0] kind stage
    if {$kind eq "port"} break
    incr flops
    set net [[$stage findITerm QN] getNet]
  }
  puts $chain_report [format "chain %2d %-10s %5d flops" $chain [lindex $scan_chain_clocks $chain] $flops]
}
close $chain_report

# extracted timing after the change
extract_parasitics -for_timing
write_spef $eco_dir/mps.spef
read_spef $eco_dir/mps.spef
report_modes routed
report_checks -path_delay max -group_path_count $report_paths -fields {fanout capacitance slew} -digits 1 > $eco_dir/setup.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $eco_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
report_tns
report_design_area
