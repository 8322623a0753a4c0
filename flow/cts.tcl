source flow/config.tcl
set_thread_count $thread_count
file mkdir $cts_dir

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $place_dir/mps.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set core_width [expr {$core_x1 - $core_x0}]

# places for tree cells, clear of the macros and their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / $dbu - $macro_halo - 0.5}] [expr {[$box yMin] / $dbu - $macro_halo - 0.5}] \
    [expr {[$box xMax] / $dbu + $macro_halo + 0.5}] [expr {[$box yMax] / $dbu + $macro_halo + 0.5}]]
}
proc blocked {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}
proc free_x {x y} {
  set candidates [list $x]
  foreach box $::keepouts { lappend candidates [lindex $box 0] [lindex $box 2] }
  set best ""
  foreach candidate $candidates {
    if {[blocked $candidate $y] || $candidate < $::core_x0 + 1 || $candidate > $::core_x1 - 1} continue
    if {$best eq "" || abs($candidate - $x) < abs($best - $x)} { set best $candidate }
  }
  return $best
}

proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc center_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

# sinks split at the median of their longer side until each group is small and near
proc bisect {items size span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} { return [list $items] }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 $half-1] $size $span] [bisect [lrange $sorted $half end] $size $span]
}

# one level of buffers, each at the middle of its group; returns the buffers' inputs as sinks for the level above
# A net never takes the name of an instance: the parasitics reader would take its nodes for that instance's pins.
proc buffer_level {prefix master items size span} {
  set inputs {}
  set index 0
  foreach group [bisect $items $size $span] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    if {[blocked $x $y]} { set x [free_x $x $y] }
    set net [odb::dbNet_create $::block ${prefix}_${index}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] ${prefix}_$index]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    foreach item $group { [lindex $item 2] connect $net }
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

proc sink_item {iterm} {
  concat [center [$iterm getInst]] [list $iterm]
}

# Each clock gate is copied for every near group of its registers, so that it drives them directly.
proc split_gate {inst} {
  set gated [[$inst findITerm GCLK] getNet]
  set registers [loads $gated]
  set groups [bisect [lmap register $registers { sink_item $register }] $::gate_group_size $::gate_span]
  set gates {}
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_copy_$index]
      foreach pin {ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
      set net [odb::dbNet_create $::block [$inst getName]_copy_${index}_net]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach item $group { [lindex $item 2] disconnect; [lindex $item 2] connect $net }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    if {[blocked $x $y]} { set x [free_x $x $y] }
    $gate setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $gate setPlacementStatus PLACED
    lappend gates [concat $x $y [list [$gate findITerm CLK]]]
    incr index
  }
  return $gates
}

# sinks off their net, each clock gate split
proc split_gates {sinks} {
  set split {}
  foreach iterm $sinks {
    $iterm disconnect
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend split {*}[lmap item [split_gate $inst] { lindex $item 2 }]
    } else {
      lappend split $iterm
    }
  }
  return $split
}

# a local tree under a tap: leaves over the free registers, and branches over the leaves and the clock gates
# Port registers that a level names, and the clock gates that clock only them, take a branch of their own on the
# tap, which is padded to their interface's offset below.
proc direct_sink {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} { return [dict exists $::direct_registers [$inst getName]] }
  set registers [loads [[$inst findITerm GCLK] getNet]]
  foreach register $registers {
    if {![dict exists $::direct_registers [[$register getInst] getName]]} { return 0 }
  }
  expr {[llength $registers] > 0}
}
proc local_tree {prefix driver sinks} {
  foreach kind {free gates direct_free direct_gates} { set $kind {} }
  foreach iterm $sinks {
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "free"}]
    if {[direct_sink $iterm]} { set kind direct_$kind }
    lappend $kind [sink_item $iterm]
  }
  set leaves [expr {[llength $free] ? [buffer_level ${prefix}_leaf $::leaf_buffer $free $::leaf_size $::leaf_span] : {}}]
  set items [concat $leaves $gates]
  for {set level 0} {[llength $items] > $::tap_fanout} {incr level} {
    set items [buffer_level ${prefix}_branch$level $::branch_buffer $items $::branch_size [expr {($level + 1) * $::branch_span}]]
  }
  set port_items $direct_gates
  if {[llength $direct_free]} {
    lappend port_items {*}[buffer_level ${prefix}_leaf_port $::leaf_buffer $direct_free $::leaf_size $::leaf_span]
  }
  if {[llength $port_items]} {
    set branch [lindex [buffer_level ${prefix}_branch_port $::branch_buffer $port_items [llength $port_items] 1e9] 0]
    lappend ::port_branches [[lindex $branch 2] getInst]
    lappend items $branch
  }
  foreach item $items { [lindex $item 2] connect $driver }
}

# the port registers of the interfaces that a level names, each with its interface's offset
set direct_registers {}
set port_branches {}
if {[info exists port_register_offsets]} {
  set data_pins {}
  foreach pin [all_registers -edge_triggered -data_pins] { dict set data_pins [get_full_name $pin] 1 }
  foreach {prefix shift} $port_register_offsets {
    set reached {}
    foreach pin [get_fanout -from [get_ports -filter "direction == input" $prefix*] -endpoints_only -flat] {
      if {[dict exists $data_pins [get_full_name $pin]]} { lappend reached $pin }
    }
    lappend reached {*}[get_fanin -to [get_ports -filter "direction == output" $prefix*] -startpoints_only -flat]
    set count [dict size $direct_registers]
    foreach pin $reached {
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![[$inst getMaster] isBlock]} { dict set direct_registers [$inst getName] $shift }
    }
    puts [format "%s port registers with branches of their own: %d" $prefix [expr {[dict size $direct_registers] - $count}]]
  }
}

# muxes and clock gates on the tree's threshold
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [$inst getName] in [dict values $clock_muxes]} {
    regsub {_ASAP7_75t_\w+$} $master $clock_vt_suffix master
    $inst swapMaster [$db findMaster $master]
  }
}

# trunks: a repeated M6 line from the west edge, with a tap buffer every tap pitch
# Each register and clock gate hangs on the tap of its column; macro clock pins get a branch of their own.
# A level can move a trunk off the middle row, so that the two trunks do not compete for its M6 tracks.
set segments [expr {max(1, round($core_width / $trunk_repeater_pitch))}]
set segment_width [expr {$core_width / $segments}]
set taps [expr {max(1, round($core_width / $tap_pitch))}]
set tap_width [expr {$core_width / $taps}]
set trunk_nets {}
foreach clock $trunk_clocks {
  set trunk_y [expr {$middle_y + ([info exists trunk_offsets] && [dict exists $trunk_offsets $clock] ? [dict get $trunk_offsets $clock] : 0.0)}]
  set mux [$block findInst [dict get $clock_muxes $clock]]
  set source [[$mux findITerm Y] getNet]
  set sinks [split_gates [loads $source]]

  set net $source
  set trunk($clock) {}
  for {set segment 0} {$segment < $segments} {incr segment} {
    set x [expr {$segment == 0 ? [center_x $mux] + 1.0 : $core_x0 + $segment * $segment_width}]
    set out [odb::dbNet_create $block ${clock}_trunk_${segment}_net]
    $out setSigType CLOCK
    add_buffer ${clock}_trunk_$segment $trunk_buffer [free_x $x $trunk_y] $trunk_y $net $out
    lappend trunk($clock) $out
    lappend trunk_nets $out
    set net $out
  }

  for {set tap 0} {$tap < $taps} {incr tap} {
    set x [expr {$core_x0 + ($tap + 0.5) * $tap_width}]
    set feed [lindex $trunk($clock) [expr {min($segments - 1, int(($x - $core_x0) / $segment_width))}]]
    set out [odb::dbNet_create $block ${clock}_tap_${tap}_net]
    $out setSigType CLOCK
    set head($clock,$tap) [add_buffer ${clock}_tap_$tap $tap_buffer [free_x $x $trunk_y] $trunk_y $feed $out]
    set tap_sinks($clock,$tap) {}
  }

  foreach iterm $sinks {
    set inst [$iterm getInst]
    set x [center_x $inst]
    set tap [expr {max(0, min($taps - 1, int(($x - $core_x0) / $tap_width)))}]
    if {[[$inst getMaster] isBlock]} {
      set feed [lindex $trunk($clock) [expr {min($segments - 1, int(($x - $core_x0) / $segment_width))}]]
      set key sram,[llength [array names head $clock,sram,*]]
      set out [odb::dbNet_create $block ${clock}_[string map {, _} $key]_net]
      $out setSigType CLOCK
      lassign [pin_center $iterm] pin_x pin_y
      set head($clock,$key) [add_buffer ${clock}_[string map {, _} $key] $sram_buffer [free_x $pin_x $pin_y] $pin_y $feed $out]
      $iterm connect $out
    } else {
      lappend tap_sinks($clock,$tap) $iterm
    }
  }

  # a tap over a column without sinks of this clock is taken out again
  for {set tap 0} {$tap < $taps} {incr tap} {
    if {[llength $tap_sinks($clock,$tap)]} {
      local_tree ${clock}_$tap [[$head($clock,$tap) findITerm Y] getNet] $tap_sinks($clock,$tap)
    } else {
      set out [[$head($clock,$tap) findITerm Y] getNet]
      odb::dbInst_destroy $head($clock,$tap)
      odb::dbNet_destroy $out
      unset head($clock,$tap)
    }
  }
}

# the other clocks: one root buffer at the mux and a local tree
foreach {clock mux_name} $clock_muxes {
  if {$clock in $trunk_clocks} continue
  set mux [$block findInst $mux_name]
  set source [[$mux findITerm Y] getNet]
  set sinks [split_gates [loads $source]]
  lassign [center $mux] x y
  set out [odb::dbNet_create $block ${clock}_root_net]
  $out setSigType CLOCK
  set head($clock,root) [add_buffer ${clock}_root $tap_buffer [expr {$x + 1.0}] $y $source $out]
  local_tree ${clock}_root $out $sinks
}
global_connect

# M6 takes only the widths of its table (0.032, then 0.16 and up), so the trunk keeps the least width and
# the double spacing. At 0.16 um a segment held 62 fF, and the far taps saw 46 ps edges.
create_ndr -name clock_trunk -spacing [list $trunk_layer *2]
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
set_net_routing -layers $trunk_layers [get_nets [lmap net $trunk_nets { $net getName }]]
unset_clock_latency [get_pins {*/wclk */rclk}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register clock pins behind a net, through the tree's buffers and the clock gates
proc register_pins {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend found {*}[register_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend found {*}[register_pins [[$inst findITerm Y] getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
proc arrival_range {pins} {
  set times [lmap pin $pins { get_property [sta::find_pin $pin] arrival_max_rise }]
  format "%.1f to %.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property [sta::find_pin $pin] arrival_max_rise]}] }
  expr {$total / [llength $pins]}
}

# pads between the trunk and a tap until its mean arrival is within half a pad of the target
set pad_index 0
proc pad {clock key pins target {share 0.5}} {
  set arrival [mean_arrival $pins]
  set step 20.0
  set count 0
  while {$target - $arrival > $step * $share} {
    set first $::head($clock,$key)
    set feed [[$first findITerm A] getNet]
    set name [string map {, _} ${clock}_pad_${key}_[incr ::pad_index]]
    set out [odb::dbNet_create $::block ${name}_net]
    $out setSigType CLOCK
    lassign [$first getLocation] x y
    [$first findITerm A] disconnect
    [$first findITerm A] connect $out
    set ::head($clock,$key) [add_buffer $name $::pad_buffer [expr {$x / $::dbu}] [expr {$y / $::dbu}] $feed $out]
    set before $arrival
    set arrival [mean_arrival $pins]
    set step [expr {max(5.0, $arrival - $before)}]
    incr count
  }
  return $count
}

# the pad next to the trunk taken out again
proc unpad {clock key} {
  set first $::head($clock,$key)
  set feed [[$first findITerm A] getNet]
  set out [[$first findITerm Y] getNet]
  set next [[lindex [loads $out] 0] getInst]
  odb::dbInst_destroy $first
  odb::dbNet_destroy $out
  [$next findITerm A] connect $feed
  set ::head($clock,$key) $next
}

# then the size of the tap's own buffer that comes nearest
proc trim {clock key pins target sizes} {
  set drive $::drive($clock,$key)
  set arrival [mean_arrival $pins]
  set best [list [expr {abs($target - $arrival)}] [[$drive getMaster] getName] $arrival]
  foreach size $sizes {
    $drive swapMaster [$::db findMaster $size]
    set trial [mean_arrival $pins]
    if {abs($target - $trial) < [lindex $best 0]} { set best [list [expr {abs($target - $trial)}] $size $trial] }
  }
  $drive swapMaster [$::db findMaster [lindex $best 1]]
  lrange $best 1 2
}

proc legalize {} {
  detailed_placement
  estimate_parasitics -placement
}

# Tree cells are legalized before each measure, since they stand at their sinks' middle until then.
foreach key [array names head] { set drive($key) $head($key) }
legalize

# western taps padded to the latest
# A level can stop its taps a whole pad short of the target, so that the tap's size adds the rest. The default
# half pad can overshoot by nearly half a pad on a lightly loaded tap, which extraction makes later still.
foreach clock $trunk_clocks {
  set share($clock) [expr {[info exists tap_pad_shares] && [dict exists $tap_pad_shares $clock] ? [dict get $tap_pad_shares $clock] : 0.5}]
  set latest($clock) 0.0
  for {set tap 0} {$tap < $taps} {incr tap} {
    if {![info exists head($clock,$tap)]} {
      set pins($clock,$tap) {}
      continue
    }
    set pins($clock,$tap) [register_pins [[$head($clock,$tap) findITerm Y] getNet]]
    if {[llength $pins($clock,$tap)]} { set latest($clock) [expr {max($latest($clock), [mean_arrival $pins($clock,$tap)])}] }
  }
  for {set tap 0} {$tap < $taps} {incr tap} {
    if {[llength $pins($clock,$tap)]} { set pads($clock,$tap) [pad $clock $tap $pins($clock,$tap) $latest($clock) $share($clock)] }
  }
}
legalize
foreach clock $trunk_clocks {
  set registers($clock) {}
  for {set tap 0} {$tap < $taps} {incr tap} {
    if {![llength $pins($clock,$tap)]} continue
    lassign [trim $clock $tap $pins($clock,$tap) $latest($clock) $tap_sizes] size arrival
    puts [format "%s tap %d: %d registers, %d pads, %s, mean arrival %.1f ps, %s" $clock $tap [llength $pins($clock,$tap)] $pads($clock,$tap) $size $arrival [arrival_range $pins($clock,$tap)]]
    lappend registers($clock) {*}$pins($clock,$tap)
  }
  set register_mean($clock) [mean_arrival $registers($clock)]
}

# each port branch to its offset from its clock's registers, by pads and then its own size
if {[llength $port_branches]} {
  foreach branch $port_branches {
    regexp {^(.*_clk)_} [$branch getName] - clock
    set key port,[$branch getName]
    set head($clock,$key) $branch
    set drive($clock,$key) $branch
    set port_pins [register_pins [[$branch findITerm Y] getNet]]
    set port_offset($branch) [dict get $direct_registers [lindex [split [lindex $port_pins 0] /] 0]]
    set pads($clock,$key) [pad $clock $key $port_pins [expr {$register_mean($clock) + $port_offset($branch)}]]
  }
  legalize
  foreach branch $port_branches {
    regexp {^(.*_clk)_} [$branch getName] - clock
    set key port,[$branch getName]
    set port_pins [register_pins [[$branch findITerm Y] getNet]]
    lassign [trim $clock $key $port_pins [expr {$register_mean($clock) + $port_offset($branch)}] $tap_sizes] size arrival
    puts [format "%s: %d port registers, %d pads, %s, offset %.1f ps as estimated" [$branch getName] [llength $port_pins] \
      $pads($clock,$key) $size [expr {$arrival - $register_mean($clock)}]]
  }
  legalize
}

# Leaves and clock gates whose registers stand far from their clock's mean, or from their port branch's
# offset from it, take the size that brings them nearest; the rest keep theirs.
proc driver_of {pin} {
  set net [[[$::block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] end]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}
foreach clock $trunk_clocks {
  set mean [mean_arrival $registers($clock)]
  array unset driven
  foreach pin $registers($clock) { lappend driven([driver_of $pin]) $pin }
  set trimmed 0
  foreach driver [array names driven] {
    set arrival [mean_arrival $driven($driver)]
    set register [lindex [split [lindex $driven($driver) 0] /] 0]
    set goal [expr {$mean + ([dict exists $direct_registers $register] ? [dict get $direct_registers $register] : 0.0)}]
    if {abs($arrival - $goal) <= $leaf_window} continue
    set family [expr {[string match ICG* [[$driver getMaster] getName]] ? $gate_sizes : $leaf_sizes}]
    set best [list [expr {abs($arrival - $goal)}] [[$driver getMaster] getName]]
    foreach size $family {
      $driver swapMaster [$db findMaster $size]
      set trial [mean_arrival $driven($driver)]
      if {abs($trial - $goal) < [lindex $best 0]} { set best [list [expr {abs($trial - $goal)}] $size] }
    }
    $driver swapMaster [$db findMaster [lindex $best 1]]
    incr trimmed
  }
  puts [format "%s: %d of %d leaves and gates sized to the mean" $clock $trimmed [array size driven]]
}
legalize

# each macro clock pin to its offset from the registers' mean
# A pad takes load off the trunk and moves the mean, so the pads are counted again until they stand.
# Sizes can delay a pin more than they can speed it, so the pads leave it a little early.
foreach clock $trunk_clocks {
  set allowance [expr {[info exists macro_offset_allowances] && [dict exists $macro_offset_allowances $clock] ? [dict get $macro_offset_allowances $clock] : $macro_offset_allowance}]
  set offset($clock) [expr {[lindex [dict values [dict filter $clock_groups script {group plan} { expr {[lindex $plan 0] eq $clock} }]] 0 1] + $allowance}]
  foreach key [array names head $clock,sram,*] {
    set key [join [lrange [split $key ,] 1 end] ,]
    set branch_pins($clock,$key) [register_pins [[$head($clock,$key) findITerm Y] getNet]]
    set pads($clock,$key) 0
  }
}
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach clock $trunk_clocks {
    set target($clock) [expr {[mean_arrival $registers($clock)] + $offset($clock)}]
    foreach key [array names branch_pins $clock,*] {
      set key [join [lrange [split $key ,] 1 end] ,]
      set added [pad $clock $key $branch_pins($clock,$key) $target($clock) 0.6]
      incr pads($clock,$key) $added
      set removed 0
      while {$pads($clock,$key) > 0 && [mean_arrival $branch_pins($clock,$key)] - $target($clock) > $macro_pad_step * 0.2} {
        unpad $clock $key
        incr pads($clock,$key) -1
        incr removed
      }
      incr moved [expr {$added + $removed}]
    }
  }
  legalize
  if {!$moved} break
}
foreach clock $trunk_clocks {
  set register_mean($clock) [mean_arrival $registers($clock)]
  set target($clock) [expr {$register_mean($clock) + $offset($clock)}]
  foreach key [lsort -dictionary [array names branch_pins $clock,*]] {
    set key [join [lrange [split $key ,] 1 end] ,]
    lassign [trim $clock $key $branch_pins($clock,$key) $target($clock) $sram_sizes] size arrival
    puts [format "%s %s: %d pads, %s, offset %.1f ps as estimated" $clock [lindex $branch_pins($clock,$key) 0] $pads($clock,$key) $size [expr {$arrival - $register_mean($clock)}]]
  }
}

# the short trees padded to core_clk's registers
# cfg_clk is timed with core_clk, and in shift mode scan_clk reaches every domain through its own tree,
# so paths between domains would otherwise start 240 ps early and need hold buffers.
# A level can aim a short tree at an offset from them, to keep another layout's arrival at its port registers.
set short_clocks {cfg_clk iommu_clk}
foreach clock $short_clocks {
  set root_target($clock) [expr {$register_mean(core_clk) + ([info exists root_offsets] && [dict exists $root_offsets $clock] ? [dict get $root_offsets $clock] : 0.0)}]
  set pins($clock,root) [register_pins [[$head($clock,root) findITerm Y] getNet]]
  set pads($clock,root) [pad $clock root $pins($clock,root) $root_target($clock)]
}
legalize
foreach clock $short_clocks {
  lassign [trim $clock root $pins($clock,root) $root_target($clock) $tap_sizes] size arrival
  puts [format "%s root: %d registers, %d pads, %s, mean arrival %.1f ps against %.1f ps" $clock [llength $pins($clock,root)] $pads($clock,root) $size $arrival $root_target($clock)]
}

foreach inst [$block getInsts] {
  if {[regexp {_(trunk|tap|sram|pad|branch|leaf|root)_} [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
detailed_placement
global_connect

# timing with the tree: port budgets from the registers' mean arrival
set ::clock_tree_built 1
source flow/modes.tcl
estimate_parasitics -placement

# The copies of the clock gates load the scan enable's tree. Its case analysis hides that tree's
# slew from repair, so it is lifted for the repair.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# Timing repair would size that tree down again, since it sees only a constant there.
proc hold_repeaters {net} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      hold_repeaters [[$inst findITerm Y] getNet]
    }
  }
}
hold_repeaters [[$block findBTerm $scan_enable_port] getNet]
report_clock_latency -digits 1 > $cts_dir/latency_before_repair.rpt

repair_timing -setup -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share -warn_on_max_buffer_count
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1 > $cts_dir/latency.rpt
report_clock_skew -digits 1 > $cts_dir/skew.rpt
report_checks -path_delay max -group_path_count $report_paths -fields {fanout capacitance slew} -digits 1 > $cts_dir/setup.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $cts_dir/hold.rpt
source tools/near_critical.tcl
report_near_critical $cts_dir/near_critical.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $cts_dir/electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $cts_dir/mps.odb
write_def $cts_dir/mps.def
