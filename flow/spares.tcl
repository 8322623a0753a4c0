# spare-cell clusters, placed and fixed before global placement
# Sourced by the floorplan script where a level's settings give spare_reach and the cluster contents.
source flow/domains.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# macro keep-outs with their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
set south_top [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }]]
set core_macro_x0 [expr {$core_margin + [lindex $core_macro_span 0]}]
set core_macro_x1 [expr {$core_margin + [lindex $core_macro_span 1]}]

# row points, every few sites along each row and at its ends
set row_points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x $x0} {$x < $x1} {set x [expr {$x + $spare_sample_step}]} { lappend row_points [list $x $y] }
  lappend row_points [list $x1 $y]
}

proc distance {point site} {
  expr {abs([lindex $point 0] - [lindex $site 0]) + abs([lindex $point 1] - [lindex $site 1])}
}
proc uncovered {points sites reach} {
  set left {}
  foreach point $points {
    set covered 0
    foreach site $sites {
      if {[distance $point $site] <= $reach} { set covered 1; break }
    }
    if {!$covered} { lappend left $point }
  }
  return $left
}

# The grid is planned for the reach less the cluster's own extent, so that any cell of a cluster serves.
set planned_reach [expr {$spare_reach - $spare_extent}]

# one small cluster at mid-length in each staging channel
set sites {}
set names {}
set staging_middle_y [expr {($south_top + $north_bottom) / 2.0}]
set channel 0
foreach center $channel_centers {
  lappend sites [list $center $staging_middle_y]
  lappend names c$channel
  incr channel
}
set channel_sites $sites

# one row at mid-depth in each band
# A band cluster reaches the rows at the band's far edge, and the ends of the staging channels beyond its near
# edge that the channel clusters miss, over the reach less that depth on either side, which sets the pitch.
set channel_ends [uncovered $row_points $channel_sites $planned_reach]
foreach {band y0 y1} [list s $core_y0 $south_top n $north_bottom $core_y1] {
  set middle [expr {($y0 + $y1) / 2.0}]
  set depth [expr {($y1 - $y0) / 2.0}]
  foreach point $channel_ends {
    lassign $point x y
    if {abs($y - $middle) >= $planned_reach} continue
    foreach center $channel_centers {
      if {abs($x - $center) <= $staging_channel / 2.0} { set depth [expr {max($depth, abs($y - $middle))}] }
    }
  }
  set pitch [expr {2.0 * ($planned_reach - $depth)}]
  set count [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [list [expr {$core_x0 + ($index + 0.5) * ($core_x1 - $core_x0) / $count}] $middle]
    lappend names [format %s%02d $band $index]
  }
  puts [format "band %s: y %.1f to %.1f um, reaching %.1f um deep, %d clusters at a pitch of %.1f um" \
    $band $y0 $y1 $depth $count [expr {($core_x1 - $core_x0) / $count}]]
}

# further clusters where row points are still out of reach: the west region, the rows beside the descriptor
# queue, which is shorter than its neighbours, and the match array
# Each goes on the uncovered row point, held out of the edge zones, that brings the most points within reach.
set left [uncovered $row_points $sites $planned_reach]
set counters {w 0 q 0 m 0}
set skip 0
while {[llength $left]} {
  set best ""
  set best_count 0
  set stride [expr {[llength $left] > 400 ? 4 : 1}]
  foreach point [lmap point $left { if {[incr skip] % $stride} continue; set point }] {
    lassign $point x y
    set candidate [list [expr {max($x, $core_x0 + $spare_edge_zone)}] \
      [expr {min(max($y, $core_y0 + $spare_edge_zone), $core_y1 - $spare_edge_zone)}]]
    set count 0
    foreach point $left { if {[distance $point $candidate] <= $planned_reach} { incr count } }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} { error "[llength $left] row points lie out of every cluster's reach, such as [lindex $left 0]" }
  set region [expr {[lindex $best 0] < $core_macro_x0 ? "w" : [lindex $best 0] < $core_macro_x1 ? "q" : "m"}]
  lappend sites $best
  puts [format "  cluster at %.1f %.1f brings %d points within reach" {*}$best $best_count]
  lappend names $region[dict get $counters $region]
  dict incr counters $region
  set left [uncovered $left [list $best] $planned_reach]
}
# a later cluster can make an earlier one unneeded
set index [llength $sites]
while {[incr index -1] >= 0} {
  if {![regexp {^[wqm]\d+$} [lindex $names $index]]} continue
  set site [lindex $sites $index]
  set others [lreplace $sites $index $index]
  set near [lmap point $row_points { if {[distance $point $site] <= $planned_reach} { set point } else continue }]
  if {[llength [uncovered $near $others $planned_reach]] == 0} {
    puts "  cluster [lindex $names $index] is not needed"
    dict incr counters [string index [lindex $names $index] 0] -1
    set sites $others
    set names [lreplace $names $index $index]
  }
}
puts [format "spare clusters: %d, of which %d west, %d beside the descriptor queue and %d in the match array" \
  [llength $sites] {*}[dict values $counters]]

# domain of each cluster's flops: most registers within reach in the reference placement
set reference_places [dict create]
set stream [open $spare_domain_reference]
set text [read $stream]
close $stream
if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text - section]} { error "no COMPONENTS section in $spare_domain_reference" }
foreach {- name x y} [regexp -all -inline -line {^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $section] {
  dict set reference_places $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
unset text section
set placed_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || ![dict exists $reference_places [$inst getName]]} continue
  lappend placed_registers [list [register_domain $inst] {*}[dict get $reference_places [$inst getName]]]
}
puts "registers found in the reference placement: [llength $placed_registers]"
proc cluster_domain {site} {
  set counts [dict create]
  set nearest ""
  set nearest_distance inf
  foreach entry $::placed_registers {
    lassign $entry domain x y
    set gap [distance [list $x $y] $site]
    if {$gap <= $::spare_reach} { dict incr counts $domain }
    if {$gap < $nearest_distance} { set nearest $domain; set nearest_distance $gap }
  }
  if {[dict size $counts] == 0} { return $nearest }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

# rows by their lower edge, with the objects already on them
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_step [expr {round($site_width * $dbu)}]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
}

# free place of a row nearest to x, on the site grid within one row segment; "" where none
proc fits {y x width x0 x1} {
  if {$x < $x0 || $x + $width > $x1} { return 0 }
  foreach box [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}] {
    lassign $box bx0 bx1
    if {$x < $bx1 && $x + $width > $bx0} { return 0 }
  }
  return 1
}
proc free_place {y x width} {
  if {![dict exists $::row_spans $y]} { return "" }
  set best ""
  foreach span [dict get $::row_spans $y] {
    lassign $span x0 x1 orient
    set candidates [list $x $x0 [expr {$x1 - $width}]]
    foreach box [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}] {
      lappend candidates [lindex $box 1] [expr {[lindex $box 0] - $width}]
    }
    foreach candidate $candidates {
      set candidate [expr {$x0 + round(double($candidate - $x0) / $::site_step) * $::site_step}]
      foreach shift [list 0 $::site_step -$::site_step] {
        set place [expr {$candidate + $shift}]
        if {![fits $y $place $width $x0 $x1]} continue
        if {$best eq "" || abs($place - $x) < abs([lindex $best 0] - $x)} { set best [list $place $orient] }
      }
    }
  }
  return $best
}

# cells of a cluster in rows of at most spare_row_width, centred on the site, nearest rows first
proc place_cluster {name site content} {
  global block dbu row_height taken
  set db [ord::get_db]
  lassign $site x y
  set cells {}
  foreach {function master count} $content {
    for {set index 0} {$index < $count} {incr index} { lappend cells [list $function $master] }
  }
  set lines {}
  set line {}
  set width 0.0
  foreach cell $cells {
    set cell_width [expr {[[$db findMaster [lindex $cell 1]] getWidth] / double($dbu)}]
    if {$width + $cell_width > $::spare_row_width && [llength $line]} {
      lappend lines [list $width $line]
      set line {}
      set width 0.0
    }
    lappend line $cell
    set width [expr {$width + $cell_width}]
  }
  lappend lines [list $width $line]

  set base [expr {round($y * $dbu / $row_height - 0.5) * $row_height}]
  set order {0 1 -1 2 -2 3 -3 4 -4}
  set step 0
  set counts [dict create]
  set placed {}
  foreach entry $lines {
    lassign $entry width line
    set start [expr {round(($x - $width / 2.0) * $dbu)}]
    while 1 {
      if {$step >= [llength $order]} { error "no room for spare cluster $name near $x $y" }
      set row_y [expr {$base + [lindex $order $step] * $row_height}]
      incr step
      set line_width [expr {round($width * $dbu)}]
      set place [free_place $row_y $start $line_width]
      if {$place ne "" && abs([lindex $place 0] - $start) < 2 * $line_width} break
    }
    lassign $place cursor orient
    foreach cell $line {
      lassign $cell function master
      set count [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
      dict incr counts $function
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$function$count]
      set width [[$inst getMaster] getWidth]
      set place [free_place $row_y $cursor $width]
      if {$place eq ""} { error "no room for [$inst getName] in row [expr {$row_y / double($dbu)}]" }
      set cursor [lindex $place 0]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $cursor [expr {$cursor + $width}]]
      set cursor [expr {$cursor + $width}]
      lappend placed $inst
    }
  }
  return $placed
}

# ties, inputs and clocks
# Every input goes to the cluster's tie-low cell, and each flop's clock pin to its domain's clock before the
# tree, so that it becomes a sink of that tree. Scan stitching takes the flops like any other.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set spare_count 0
set spare_area 0.0
foreach name $names site $sites {
  set content [expr {[string match c* $name] ? $spare_small_cluster : $spare_cluster}]
  set domain [cluster_domain $site]
  set clock [[[$block findInst [dict get $clock_muxes $domain]] findITerm Y] getNet]
  set high [odb::dbNet_create $block spare_${name}_high]
  set low [odb::dbNet_create $block spare_${name}_low]
  set cells [place_cluster $name $site $content]
  foreach inst $cells {
    set master [$inst getMaster]
    switch -glob [$master getName] {
      TIEHI* { [$inst findITerm H] connect $high }
      TIELO* { [$inst findITerm L] connect $low }
      SDF* {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock
        [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_q]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
      }
    }
    if {![string match SDF* [$master getName]]} { $inst setDoNotTouch 1 }
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  set box [[lindex $cells 0] getBBox]
  puts [format "cluster %-4s at %6.1f %5.1f um, %2d cells, flops on %s" $name {*}$site [llength $cells] $domain]
}
puts [format "spares: %d cells, %.1f um2" $spare_count $spare_area]
