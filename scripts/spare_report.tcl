# usage: CHECK_DEF=file [SPARE_REACH=um] openroad -no_splash -exit scripts/spare_report.tcl
source flow/config.tcl
source flow/domains.tcl
source flow/chains.tcl
source $scan_chain_table
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }

set failures 0
proc report {name passed detail} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}
# A check with many faults prints them a line each and names only the first few on its FAIL line, because
# the tool's output channel garbles a single write of more than about 4 kB.
proc report_faults {name faults passed_detail} {
  if {[llength $faults] > 4} {
    foreach fault $faults { puts "  $fault" }
  }
  set shown [join [lrange $faults 0 3] "; "]
  if {[llength $faults] > 4} { append shown "; and [expr {[llength $faults] - 4}] more" }
  report $name [expr {[llength $faults] == 0}] [expr {[llength $faults] ? "[llength $faults]: $shown" : $passed_detail}]
}
proc finish {} {
  global failures
  puts "$failures failed"
  exit [expr {$failures > 0}]
}

if {![info exists ::env(CHECK_DEF)]} {
  report def 0 "CHECK_DEF is not set"
  finish
}
if {[catch { read_def $::env(CHECK_DEF) } message]} {
  report def 0 "cannot read $::env(CHECK_DEF): $message"
  finish
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 20.0}]
if {![string is double -strict $reach]} {
  report reach 0 "SPARE_REACH is not a number: $reach"
  finish
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc signal_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# first driver behind a net, past buffers and inverters
proc source_behind {net} {
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} { return [list port $port] }
    set driver [driver_iterm $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [list inst [$inst getName]] }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# A flop's SE, SI and CLK belong to scan and the clock tree, so only its D tells whether it is still a spare.
# A tie cell is one while it drives its own cluster's tie net.
proc is_spare {inst cluster function} {
  set ties [list spare_${cluster}_high spare_${cluster}_low]
  foreach iterm [signal_pins $inst] {
    set pin [[$iterm getMTerm] getName]
    if {$function in {tiehi tielo}} {
      set level [expr {$function eq "tiehi" ? "high" : "low"}]
      if {[$iterm isOutputSignal] && [net_name $iterm] ne "spare_${cluster}_$level"} { return 0 }
    } elseif {$function eq "flop"} {
      if {$pin eq "D" && [net_name $iterm] ni $ties} { return 0 }
    } elseif {[$iterm isInputSignal] && [net_name $iterm] ni $ties} {
      return 0
    }
  }
  return 1
}

# spares among the standard cells
set function_cells {
  nand NAND2x1 nor NOR2x1 xor XOR2x2 inv {INVx1 INVx2} buf BUFx2 aoi AOI22x1 oai OAI22x1
  flop SDFHx1 tiehi TIEHIx1 tielo TIELOx1
}
set cell_count 0
set cell_area 0.0
set misnamed {}
set spares [dict create]
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $master_name] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]

  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([a-z]+[0-9]+)_([a-z]+)[0-9]+$} $name -> cluster function]} {
    lappend misnamed "$name: no cluster and function in the name"
  } elseif {![dict exists $function_cells $function]} {
    lappend misnamed "$name: unknown function $function"
  } elseif {![regexp {^(\w+)_ASAP7_75t_R$} $master_name -> cell] || $cell ni [dict get $function_cells $function]} {
    lappend misnamed "$name: $master_name is not a $function spare"
  } elseif {[is_spare $inst $cluster $function]} {
    dict lappend spares $cluster [list $inst $function $area]
  } else {
    lappend used [list $inst $cluster $function $area]
  }
}

set spare_count 0
set spare_area 0.0
dict for {cluster members} $spares {
  incr spare_count [llength $members]
  foreach member $members { set spare_area [expr {$spare_area + [lindex $member 2]}] }
}
set clusters [lsort -dictionary [dict keys $spares]]
report spares [expr {$spare_count > 0}] [expr {$spare_count ? [format "%d spares in %d clusters, %.2f um2, %d used" \
  $spare_count [llength $clusters] $spare_area [llength $used]] : "none found, [llength $used] used"}]
report_faults names $misnamed "every spare_ cell is a known function on its own master"
if {$spare_count == 0} finish

# by function
puts ""
puts [format "%-8s %-22s %6s %9s" function cells count "area um2"]
foreach function [dict keys $function_cells] {
  set count 0
  set area 0.0
  set masters {}
  foreach member [concat {*}[dict values $spares]] {
    lassign $member inst kind member_area
    if {$kind ne $function} continue
    incr count
    set area [expr {$area + $member_area}]
    dict set masters [[$inst getMaster] getName] 1
  }
  set names [lmap master [lsort [dict keys $masters]] { regsub {_ASAP7_75t_R$} $master {} }]
  puts [format "%-8s %-22s %6d %9.2f" $function [join $names ,] $count $area]
}
puts [format "%-8s %-22s %6d %9.2f" total "" $spare_count $spare_area]

# by cluster, each at the centre of its spares' bounding box
puts ""
puts [format "%-8s %8s %8s %9s  %s" cluster "x um" "y um" "area um2" cells]
set centres {}
foreach cluster $clusters {
  lassign {Inf Inf -Inf -Inf} low_x low_y high_x high_y
  set area 0.0
  set counts [dict create]
  foreach member [dict get $spares $cluster] {
    lassign $member inst function member_area
    set bbox [$inst getBBox]
    set low_x [expr {min($low_x, [$bbox xMin])}]
    set low_y [expr {min($low_y, [$bbox yMin])}]
    set high_x [expr {max($high_x, [$bbox xMax])}]
    set high_y [expr {max($high_y, [$bbox yMax])}]
    set area [expr {$area + $member_area}]
    dict incr counts $function
  }
  set x [expr {($low_x + $high_x) / 2.0 / $dbu}]
  set y [expr {($low_y + $high_y) / 2.0 / $dbu}]
  lappend centres $cluster $x $y
  set cells [lmap function [dict keys $function_cells] {
    if {![dict exists $counts $function]} continue
    format "%d %s" [dict get $counts $function] $function
  }]
  puts [format "%-8s %8.2f %8.2f %9.2f  %s" $cluster $x $y $area [join $cells ", "]]
}
puts ""

# own tie cells
# Every cluster needs a tie cell, and one of each level its spares are tied to.
set untied {}
foreach cluster $clusters {
  set drivers {}
  set tied {}
  foreach member [dict get $spares $cluster] {
    lassign $member inst function
    switch $function {
      tiehi { lappend drivers high }
      tielo { lappend drivers low }
      default {
        foreach iterm [signal_pins $inst] {
          if {[$iterm isInputSignal] && [regexp "^spare_${cluster}_(high|low)\$" [net_name $iterm] -> level]} { lappend tied $level }
        }
      }
    }
  }
  if {[llength $drivers] == 0} {
    lappend untied "$cluster has no tie cells"
    continue
  }
  foreach level [lsort -unique $tied] {
    if {$level ni $drivers} { lappend untied "$cluster has no tie $level cell" }
  }
}
report_faults ties $untied "every cluster has its own tie cells"

# share of the standard cells
set function_count [expr {$cell_count - $spare_count}]
set function_area [expr {$cell_area - $spare_area}]
puts ""
puts [format "%-16s %6s %9s %7s" "standard cells" count "area um2" share]
puts [format "%-16s %6d %9.1f %6.2f%%" function $function_count $function_area [expr {100 * $function_area / $cell_area}]]
if {[llength $used]} {
  set used_area [tcl::mathop::+ {*}[lmap entry $used { lindex $entry 3 }]]
  puts [format "%-16s %6d %9.1f %6.2f%%" "  used spares" [llength $used] $used_area [expr {100 * $used_area / $cell_area}]]
}
puts [format "%-16s %6d %9.1f %6.2f%%" spares $spare_count $spare_area [expr {100 * $spare_area / $cell_area}]]
puts [format "%-16s %6d %9.1f %6.2f%%" total $cell_count $cell_area 100.0]
report spare_area 1 [format "%.2f%% of the standard-cell area (%.1f of %.1f um2); used spares count as function cells" \
  [expr {100 * $spare_area / $cell_area}] $spare_area $cell_area]

# reach
# Every row is sampled at its centre line, every 10 sites and at both ends. The loop over some 90,000 points
# sits in a proc, where Tcl runs it several times faster.
proc farthest_points {block dbu step centres} {
  set worst [dict create]
  set points 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    set start [expr {[$bbox xMin] / $dbu}]
    set end [expr {[$bbox xMax] / $dbu}]
    set near {}
    foreach {cluster centre_x centre_y} $centres {
      lappend near $cluster $centre_x [expr {abs($y - $centre_y)}]
    }
    set count [expr {int(floor(($end - $start) / $step))}]
    for {set index 0} {$index <= $count + 1} {incr index} {
      set x [expr {$index > $count ? $end : $start + $index * $step}]
      set best Inf
      foreach {cluster centre_x offset} $near {
        set distance [expr {abs($x - $centre_x) + $offset}]
        if {$distance < $best} {
          set best $distance
          set nearest $cluster
        }
      }
      incr points
      if {![dict exists $worst $nearest] || $best > [lindex [dict get $worst $nearest] 0]} {
        dict set worst $nearest [list $best $x $y]
      }
    }
  }
  list $points $worst
}
lassign [farthest_points $block $dbu [expr {10 * $site_width}] $centres] points worst
puts [format "%-8s %11s %8s %8s" cluster "farthest um" "x um" "y um"]
set largest {0 0 0 ""}
foreach cluster $clusters {
  if {![dict exists $worst $cluster]} {
    puts [format "%-8s %11s" $cluster "nearest to no row point"]
    continue
  }
  lassign [dict get $worst $cluster] distance x y
  puts [format "%-8s %11.2f %8.2f %8.2f%s" $cluster $distance $x $y [expr {$distance > $reach ? "  beyond reach" : ""}]]
  if {$distance > [lindex $largest 0]} { set largest [list $distance $x $y $cluster] }
}
puts ""
lassign $largest distance x y cluster
if {$points == 0} {
  report reach 0 "no rows in $::env(CHECK_DEF)"
} else {
  report reach [expr {$distance <= $reach}] [format "%.2f um from (%.2f, %.2f) to %s, limit %.1f um, %d row points" \
    $distance $x $y $cluster $reach $points]
}

# flop domains and chains
# Each chain is walked from its scan input, so that a spare flop is named by chain and place.
set chain_of [dict create]
set chain_end [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set previous [$bterm getName]
  set position 0
  dict set chain_end $chain ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} break
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      dict set chain_end $chain $load
      break
    }
    if {[dict exists $chain_of [$load getName]]} break
    incr position
    dict set chain_of [$load getName] [list $chain $position $previous]
    set previous [$load getName]
    set net [[$load findITerm QN] getNet]
  }
  dict set chain_length $chain $position
}

set untraced {}
set unchained {}
set cluster_domains [dict create]
set rows {}
foreach cluster $clusters {
  foreach member [dict get $spares $cluster] {
    lassign $member inst function
    if {$function ne "flop"} continue
    set name [$inst getName]
    set domain [register_domain $inst]
    if {$domain eq ""} {
      lappend untraced $name
      set domain ?
    }
    dict lappend cluster_domains $cluster $domain
    if {[source_behind [[$inst findITerm SE] getNet]] ne {port scan_en}} {
      lappend unchained "$name SE is not on scan_en"
    }
    if {![dict exists $chain_of $name]} {
      set source [source_behind [[$inst findITerm SI] getNet]]
      lappend unchained "$name is on no chain from a scan input, SI [expr {[llength $source] ? "from [join $source]" : "undriven"}]"
      lappend rows [format "%-22s %-10s %s" $name $domain "none"]
      continue
    }
    lassign [dict get $chain_of $name] chain position previous
    set chain_domain [lindex $scan_chain_clocks $chain]
    if {$domain ne "?" && $chain_domain ne $domain} { lappend unchained "$name of $domain is on chain $chain of $chain_domain" }
    if {![string match scan_out* [dict get $chain_end $chain]]} { lappend unchained "chain $chain ends before a scan output" }
    lappend rows [format "%-22s %-10s %5d %-10s %5d/%-5d %s" $name $domain $chain $chain_domain $position \
      [dict get $chain_length $chain] $previous]
  }
}
puts [format "%-8s %s" cluster "flop domains"]
foreach cluster $clusters {
  set domains [expr {[dict exists $cluster_domains $cluster] ? [lsort -unique [dict get $cluster_domains $cluster]] : "no flops"}]
  puts [format "%-8s %s" $cluster [join $domains ", "]]
}
puts ""
puts [format "%-22s %-10s %5s %-10s %11s %s" flop domain chain "chain of" position after]
foreach row $rows { puts $row }
puts ""
report_faults domains [lmap name $untraced { format "%s has no clock port behind CLK" $name }] "every spare flop traced to its clock port"
set unchained [lsort -unique $unchained]
report_faults chains $unchained "every spare flop on a chain of its own domain, with SE on scan_en"

# used spares
puts ""
if {[llength $used]} {
  puts [format "%-22s %-22s %s" used cell connections]
  foreach entry [lsort -dictionary -index 0 [lmap entry $used { list [[lindex $entry 0] getName] {*}$entry }]] {
    lassign $entry name inst
    set pins [lmap iterm [signal_pins $inst] {
      set net [net_name $iterm]
      format "%s=%s" [[$iterm getMTerm] getName] [expr {$net eq "" ? "open" : $net}]
    }]
    puts [format "%-22s %-22s %s" $name [[$inst getMaster] getName] [join $pins " "]]
  }
  puts ""
}
report used 1 [format "%d spares taken by an ECO%s" [llength $used] [expr {[llength $used] ? ", listed above" : ""}]]

finish
