source flow/config.tcl
set_thread_count $thread_count
file mkdir $eco_dir
set base_dir $::env(ECO_BASE)

set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
define_corners slow typical fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $typical_libs { read_liberty -corner typical $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $base_dir/eco/mps.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every net the change names, found before any pin moves
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  return $inst
}
set nets [dict create]
set places [dict create]
set references [concat {*}[lmap gate $eco_gates { dict values [lindex $gate 3] }] [lmap point $eco_points { lindex $point 3 }]]
foreach reference $references {
  lassign $reference kind first second
  if {$kind eq "new" || [dict exists $nets $reference]} continue
  set inst [find_inst $first]
  set net [[$inst findITerm $second] getNet]
  if {$net eq "NULL"} { error "pin $second of $first has no net" }
  dict set nets $reference $net
  dict set places $reference [$inst getLocation]
}

# unused spares by function, with their cluster's tie nets
proc spare_function {inst} {
  if {![regexp {^spare_([a-z]+\d+)_([a-z]+)\d+$} [$inst getName] - cluster function]} { return "" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_${cluster}_* [$net getName]]} { return "" }
  }
  return $function
}
set spares [dict create]
foreach inst [$block getInsts] {
  set function [spare_function $inst]
  if {$function ne ""} { dict lappend spares $function $inst }
}

# Each gate goes on the nearest unused spare of its function, measured from the pins it joins, where a new
# net's place is the centre of the pins that take it. A level without spares (ECO_NEW_CELLS) gets new cells
# of the mapped masters there instead, legalized with every old cell locked.
proc center {locations} {
  set x 0.0
  set y 0.0
  foreach location $locations {
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  list [expr {$x / [llength $locations]}] [expr {$y / [llength $locations]}]
}
set point_places [dict create]
foreach point $eco_points {
  lassign $point change inst_name pin reference
  if {[lindex $reference 0] eq "new"} { dict lappend point_places $reference [[find_inst $inst_name] getLocation] }
}
dict for {reference locations} $point_places { dict set places $reference [center $locations] }
set new_cells [expr {[info exists ::env(ECO_NEW_CELLS)] && $::env(ECO_NEW_CELLS) eq "1"}]
if {$new_cells} {
  set fill_masters [lmap name $filler_cells { string map {* ""} $name }]
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} { lappend old_cells $inst }
  }
  remove_fillers
}
set taken [dict create]
foreach gate $eco_gates {
  lassign $gate name function master pins output
  set locations {}
  foreach {pin reference} $pins {
    if {[dict exists $places $reference]} { lappend locations [dict get $places $reference] }
  }
  set target [center $locations]
  if {$new_cells} {
    set best [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $best setLocation [expr {int([lindex $target 0])}] [expr {int([lindex $target 1])}]
    $best setPlacementStatus PLACED
    dict set assigned $name $best
    puts [format "eco gate %s (%s) is a new %s" $name $function $master]
    continue
  }
  set best ""
  foreach inst [expr {[dict exists $spares $function] ? [dict get $spares $function] : {}}] {
    if {[dict exists $taken [$inst getName]]} continue
    set gap [expr {abs([lindex [$inst getLocation] 0] - [lindex $target 0]) + abs([lindex [$inst getLocation] 1] - [lindex $target 1])}]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no unused spare $function for $name" }
  dict set taken [$best getName] $name
  dict set assigned $name $best
  foreach {pin reference} $pins { dict set places $reference [$best getLocation] }
  puts [format "eco gate %s (%s) takes %s %s, %.1f um from the pins it joins" $name $function [$best getName] \
    [[$best getMaster] getName] [expr {$best_gap / double($dbu)}]]
}
if {$new_cells} {
  set locked {}
  foreach inst $old_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  check_placement -verbose
}

# Spares are reconnected: each leaves its tie nets for the change's nets, and the changed pins take the new
# values. Ties and spares are dont_touch, which holds them off repair, so the flag is lifted while they change.
set touched [dict create]
proc net_for {reference} {
  if {[dict exists $::nets $reference]} { return [dict get $::nets $reference] }
  lassign $reference kind name
  set net [odb::dbNet_create $::block $name]
  dict set ::nets $reference $net
  return $net
}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    dict set ::touched [$old getName] $old
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
foreach gate $eco_gates {
  lassign $gate name function master pins output
  set inst [dict get $assigned $name]
  $inst setDoNotTouch 0
  set spare_pins [lmap iterm [$inst getITerms] { if {[$iterm getSigType] ni {POWER GROUND}} { [$iterm getMTerm] getName } else continue }]
  foreach {pin reference} $pins {
    if {$pin ni $spare_pins} { error "[$inst getName] has no pin $pin" }
    reconnect [$inst findITerm $pin] [net_for $reference]
  }
  foreach pin $spare_pins {
    if {![dict exists $pins $pin]} { error "$name leaves pin $pin of [$inst getName] unconnected" }
  }
}
foreach point $eco_points {
  lassign $point change inst_name pin reference
  reconnect [[find_inst $inst_name] findITerm $pin] [net_for $reference]
  puts "eco point $change: $inst_name/$pin"
}

# A gate whose output lost its last load is out of use, unless the plan names it as a repeater that stays
# on its old source's tree.
if {![info exists eco_orphans]} { set eco_orphans {} }
set unused 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} continue
    if {[[$iterm getInst] getName] in $eco_orphans} {
      puts "eco repeater left without a load: [[$iterm getInst] getName]"
      continue
    }
    puts "eco gate out of use: [[$iterm getInst] getName]"
    incr unused
  }
}
if {$unused} { error "$unused gates fall out of use; tie their inputs and list them as spares" }
puts "eco gates out of use: none"
puts [format "eco changes: %d %s, %d pins changed, %d nets touched" \
  [llength $eco_gates] [expr {$new_cells ? "new cells" : "spares connected"}] [llength $eco_points] [dict size $touched]]

# every other net stands as special wiring, which neither router moves, while the touched ones are routed
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  lappend held [list $net $wire]
}
puts "nets held: [llength $held]"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

proc violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
global_route -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
for {set call 1} {$call < 3 && [violations $eco_dir/drc.rpt] > 0} {incr call} {
  detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
}

# A violation against a held net cannot be mended while that net stands still, so such a neighbour loses
# its wires and is routed again with the touched nets.
proc violating_nets {report} {
  set file [open $report]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
  close $file
  lmap name $names { string range $name 4 end }
}
for {set round 1} {$round < 3 && [violations $eco_dir/drc.rpt] > 0} {incr round} {
  set released 0
  foreach name [violating_nets $eco_dir/drc.rpt] {
    set index [lsearch -exact -index 0 [lmap entry $held { list [[lindex $entry 0] getName] }] $name]
    if {$index < 0} continue
    lassign [lindex $held $index] net wire
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $wire attach $net
    $net clearSpecial
    odb::dbWire_destroy [$net getWire]
    set held [lreplace $held $index $index]
    dict set touched $name $net
    incr released
    puts "eco neighbour released: $name"
  }
  if {!$released} break
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -congestion_report_file $eco_dir/congestion.rpt
  detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
}
puts "router violations [violations $eco_dir/drc.rpt]"

# the held nets take their own wires back
foreach entry $held {
  lassign $entry net wire
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $wire attach $net
  $net clearSpecial
}
foreach {reference net} $nets {
  if {[lindex $reference 0] eq "new"} { $net setSigType SIGNAL }
}
if {$new_cells} {
  filler_placement $filler_cells
  global_connect
  check_placement
}
write_db $eco_dir/mps.odb
write_def $eco_dir/mps.def

# extracted timing, and each new net's length and delay at the slow corner
extract_parasitics -for_timing
write_spef $eco_dir/mps.spef
set extraction $eco_dir/mps.spef
source flow/scenes.tcl
report_scenes after

set file [open $eco_dir/nets.rpt w]
puts $file [format "%-24s %9s %9s %s" net "length um" "delay ps" "driver and loads"]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set pins [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / double($dbu)}]
  set delay ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach end [find_timing_paths -path_delay max -through $load -scenes slow -group_path_count 1] {
      set arrivals [lmap point [get_property $end points] { get_property $point arrival }]
      set names [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
      set index [lsearch -exact $names [get_full_name $load]]
      if {$index > 0} { lappend delay [format %.1f [expr {[lindex $arrivals $index] - [lindex $arrivals $index-1]}]] }
    }
  }
  puts $file [format "%-24s %9.2f %9s %s" $name $length [expr {$delay eq "" ? "-" : [join $delay /]}] [join $pins " "]]
}
close $file
report_checks -path_delay max -through [get_pins [lmap gate $eco_gates { expr {"[[dict get $assigned [lindex $gate 0]] getName]/[lindex $gate 4]"} }]] \
  -scenes slow -group_path_count 4 -digits 1 > $eco_dir/setup.rpt
report_checks -path_delay min -through [get_pins [lmap gate $eco_gates { expr {"[[dict get $assigned [lindex $gate 0]] getName]/[lindex $gate 4]"} }]] \
  -scenes fast -group_path_count 4 -digits 1 > $eco_dir/hold.rpt
