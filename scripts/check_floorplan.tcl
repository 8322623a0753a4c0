# usage: CHECK_DEF=file CHECK_STAGE=floorplan|place|eco openroad -exit scripts/check_floorplan.tcl
source flow/config.tcl
source flow/domains.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place eco}} { puts "FAIL CHECK_STAGE '$stage' is none of floorplan, place, eco"; exit 1 }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc report {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}
proc box_um {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }
}

# utilization of cells, taps and macros over the core
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
set taps 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100 * ($used - $taps) / $core_area}]
if {$stage eq "floorplan" && [info exists utilization_limit]} {
  report utilization [expr {$utilization <= $utilization_limit}] \
    [format "%.1f%% of %.0f um2 without taps in the fixed outline, at most %.0f%%" $utilization $core_area $utilization_limit]
} elseif {$stage eq "floorplan"} {
  report utilization [expr {abs($utilization - 100 * $core_utilization) <= 1.0}] \
    [format "%.1f%% of %.0f um2 without taps, planned %.0f%%" $utilization $core_area [expr {100 * $core_utilization}]]
} else {
  report utilization [expr {$utilization <= 85.0}] [format "%.1f%% of %.0f um2 without taps after scan and repair" $utilization $core_area]
}
set die [box_um [$block getDieArea]]
report aspect_ratio [expr {abs(($core_x1 - $core_x0) / ($core_y1 - $core_y0) - $aspect_ratio) < 0.2}] \
  [format "%.1f by %.1f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# macros upright, staging banks face to face across their channel
set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
report macro_orientation [expr {[llength $macros] == 19 && ![llength $wrong]}] "[llength $macros] macros [join $wrong {, }]"

# staging macros by name: once the trees are built, every macro clock pin has a net of its own
set staging [lsort -real -index 0 [lmap inst $macros {
  if {![string match u_staging.* [$inst getName]]} continue
  list [lindex [box_um [$inst getBBox]] 0] $inst
}]]
set pairs {}
set faults {}
foreach {west east} $staging {
  lassign [box_um [[lindex $west 1] getBBox]] - - west_x1
  lassign [box_um [[lindex $east 1] getBBox]] east_x0
  set channel [expr {$east_x0 - $west_x1}]
  if {[[lindex $west 1] getOrient] ne "MY" || [[lindex $east 1] getOrient] ne "R0" || abs($channel - $staging_channel) > 1.0} {
    lappend faults [format "%s %s %.1f um" [[lindex $west 1] getName] [[lindex $east 1] getName] $channel]
  }
  lappend pairs [list $west_x1 $east_x0]
}
report staging_pairs [expr {[llength $pairs] == 8 && ![llength $faults]}] "[llength $pairs] pairs [join $faults {, }]"

# no cell inside a macro's halo
set macro_boxes [lmap inst $macros { box_um [$inst getBBox] }]
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x1 > $mx0 - $macro_halo + 0.001 && $x0 < $mx1 + $macro_halo - 0.001 && $y1 > $my0 - $macro_halo + 0.001 && $y0 < $my1 + $macro_halo - 0.001} {
      lappend intruders [$inst getName]
      break
    }
  }
}
report macro_halo [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# pins by edge and prefix, read data and stream data by slice
set edge_of {hfi_* top dlog_* top strm_* bottom csr_* left *_clk left *_rst_n left scan_* left}
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [lindex [$bterm getBPins] 0]
  set shape [lindex [$box getBoxes] 0]
  dict set layers [[$shape getTechLayer] getName] 1
  lassign [box_um $shape] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set edge [expr {$y1 >= [lindex $die 3] - 0.01 ? "top" : $y0 <= [lindex $die 1] + 0.01 ? "bottom" : $x0 <= [lindex $die 0] + 0.01 ? "left" : "right"}]
  set expected ""
  foreach {pattern side} $edge_of {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  if {$edge ne $expected} { lappend misplaced "$name $edge" ; continue }
  if {[regexp {^(hfi_rdata|strm_data)\[(\d+)\]$} $name -> bus bit] && [llength $pairs] == 8} {
    lassign [lindex $pairs [expr {$bit / 64}]] from to
    if {$x < $from - 15.0 || $x > $to + 15.0} { lappend misplaced [format "%s at x %.1f" $name $x] }
  }
}
report pin_sides [expr {![llength $misplaced]}] "[llength [$block getBTerms]] pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# signal layers up to M7, supply straps and pins on M8 and M9
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach layer [dict keys $layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} { lappend high $layer }
}
foreach setting [list $signal_layers $clock_layers] {
  if {[[$tech findLayer [lindex [split $setting -] 1]] getRoutingLevel] > $top_signal} { lappend high "setting $setting" }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { dict set supply_layers [[$shape getTechLayer] getName] 1 }
    }
  }
}
set straps [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
report routing_layers [expr {![llength $high] && $straps}] "pins on [lsort [dict keys $layers]], supply on [lsort [dict keys $supply_layers]], above M7: [expr {[llength $high] ? [join $high {, }] : "none"}]"

# scan chains: count, one domain each, never ending on a synchronizer's first stage. CHECK_STAGE=eco reads a
# layout whose ECO stage has hooked new flops into the scan stage's chains (ECO 1's layout)
if {$stage in {place eco}} {
  proc scan_successor {net} {
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { return [list flop $inst] }
        if {[is_repeater $inst]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    return {}
  }
  set chains 0
  set faults {}
  set stitched 0
  set lengths [dict create]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { lappend faults "scan_in\[$chain\] missing"; continue }
    set next [scan_successor [$bterm getNet]]
    set domains {}
    set last ""
    set length 0
    while {[lindex $next 0] eq "flop" && $length <= 100000} {
      set last [lindex $next 1]
      dict set domains [register_domain $last] 1
      incr length
      set next [scan_successor [[$last findITerm QN] getNet]]
    }
    if {$next ne [list port "scan_out\[$chain\]"]} { lappend faults "chain $chain ends at [list $next]"; continue }
    if {[dict size $domains] != 1} { lappend faults "chain $chain spans [dict keys $domains]" }
    if {$last ne "" && [first_sync_stage $last $asynchronous_inputs]} { lappend faults "chain $chain ends on [$last getName]" }
    incr chains
    incr stitched $length
    dict lappend lengths [lindex [dict keys $domains] 0] $length
  }
  set scan_flops [llength [lsearch -all -glob [lmap inst $cells { [$inst getMaster] getName }] SDFH*]]
  set plain_flops [llength [lsearch -all -glob [lmap inst $cells { [$inst getMaster] getName }] DFF*]]
  report scan_chains [expr {$chains == $scan_chain_count && ![llength $faults] && $stitched == $scan_flops && $plain_flops == 0}] \
    "$chains chains, $stitched of $scan_flops scan flops stitched, $plain_flops plain flops [join $faults {, }]"

  # each domain keeps the chain count of the table, with its chains within one flop of each other as the scan
  # stage stitched them; after an ECO, whose new flops lengthen the chains that they join, only the count
  source $scan_chain_table
  set uneven {}
  foreach domain [lsort -unique $scan_chain_clocks] {
    set domain_lengths [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
    set listed [llength [lsearch -all $scan_chain_clocks $domain]]
    if {[llength $domain_lengths] != $listed} {
      lappend uneven "$domain [llength $domain_lengths] chains of $listed"
    } elseif {$stage eq "place" && [tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 1} {
      lappend uneven "$domain [lsort -integer $domain_lengths]"
    }
  }
  report [expr {$stage eq "place" ? "chain_balance" : "chain_count"}] [expr {![llength $uneven]}] \
    "[join [lmap {domain domain_lengths} $lengths { format "%s %s" $domain [lsort -integer -unique $domain_lengths] }] {, }] [join $uneven {, }]"
}

puts "$failures failed"
exit [expr {$failures > 0}]
