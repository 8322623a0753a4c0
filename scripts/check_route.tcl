# usage: [CHECK_DB=odb] [CHECK_SPEF=file] [CHECK_SDC=file] [CHECK_PENDING=file] [CHECK_DRC=file] make check-route
#        make names the level (CHECK_LEVEL), whose pending keys alone waive a slack
#        CHECK_SPOIL=odb instead writes a broken copy of the routed layout for the self-test
source flow/config.tcl
set_thread_count 2
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$route_dir/mps.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$route_dir/mps.spef"}]
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
set pending [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set drc_report [expr {[info exists ::env(CHECK_DRC)] ? $::env(CHECK_DRC) : "$route_dir/drc.rpt"}]
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]

set failures 0
proc report {name passed detail} {
  global failures
  puts [format "%-4s %-27s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}
proc listing {items} {
  expr {[llength $items] ? ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]" : ""}
}
proc finish {} {
  global failures
  puts "$failures failed"
  exit [expr {$failures > 0}]
}

# broken copy: a macro half a site off its grid, a routed net without wires, a cell's ground pin loose and
# the cell moved off its other wires, the ground straps on M7 and their vias gone
if {[info exists ::env(CHECK_SPOIL)]} {
  read_db $database
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round([$block getDbUnitsPerMicron] * $site_width / 2)}] $y
    $inst setPlacementStatus $status
    puts "moved [$inst getName] to [$inst getLocation]"
    break
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} continue
    odb::dbWire_destroy [$net getWire]
    puts "removed the wires of [$net getName]"
    set cell [[lindex [$net getITerms] 0] getInst]
    [$cell findITerm $ground_net] disconnect
    lassign [$cell getLocation] x y
    $cell setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
    puts "disconnected [$cell getName]/$ground_net and moved the cell 5 um east"
    break
  }
  # Stacked vias keep M6 joined to M8 where their M7 pads overlap, so the vias to and from M7 go too.
  set straps 0
  foreach swire [[$block findNet $ground_net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set on_m7 [expr {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
      } else {
        set on_m7 [expr {[[$box getTechLayer] getName] eq "M7"}]
      }
      if {$on_m7} {
        odb::dbSBox_destroy $box
        incr straps
      }
    }
  }
  puts "removed $straps $ground_net straps and vias on M7"
  write_db $::env(CHECK_SPOIL)
  exit 0
}

define_corners slow fast
if {[catch {
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
} message]} {
  report liberty 0 $message
  finish
}
if {[catch {read_db $database} message]} {
  report database 0 "$database: $message"
  finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# macros fixed, inside the core, apart, with pin edge and bottom on the floorplan's grid
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set y_grid [expr {round($macro_y_grid * $dbu)}]
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend faults "$name [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  set orientation [$inst getOrient]
  if {![dict exists $pin_edge_grid $orientation]} {
    lappend faults "$name $orientation has no grid"
  } else {
    lassign [dict get $pin_edge_grid $orientation] pitch remainder
    set edge [expr {$orientation eq "MY" ? [$box xMax] : [$box xMin]}]
    if {($edge - round($remainder * $dbu)) % round($pitch * $dbu) || [$box yMin] % $y_grid} {
      lappend faults "$name off grid at ([microns [$box xMin]], [microns [$box yMin]])"
    }
  }
}
foreach first $macros {
  set box [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set other [$second getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
report macros [expr {[llength $macros] > 0 && ![llength $faults]}] "[llength $macros] macros, [llength $faults] faults[listing $faults]"

# supply pins on their nets
set supply_pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}
report supply_pins [expr {$supply_pins > 0 && ![llength $loose]}] "$supply_pins pins, [llength $loose] off $power_net and $ground_net[listing $loose]"

set grid_faults {}
foreach net [list $power_net $ground_net] {
  set grid_text ""
  if {[catch {tee -quiet -variable grid_text [list check_power_grid -net $net]} result] || $result != 1} {
    lappend grid_faults "$net [llength [lsearch -all -regexp [split $grid_text \n] {(?i)warning}]] warnings, [string trim $result]"
  }
}
report power_grid [expr {![llength $grid_faults]}] "$power_net and $ground_net, [llength $grid_faults] not joined[listing $grid_faults]"

# signal nets: each with two or more terminals routed, and its terminals joined by metal
# Pieces of a net touch where their boxes on one layer meet; pins are boxes of their terminal.
proc find_root {node} {
  global parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}
proc via_boxes {via} {
  global via_box
  if {![info exists via_box($via)]} {
    set via_box($via) [lmap box [$via getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  }
  return $via_box($via)
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc islands {net} {
  global parent shape shapes
  array unset parent
  set pieces {}
  set node 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pieces [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
    set parent($node) $node
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pieces [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
    set parent($node) $node
    incr node
  }
  set terminals $node
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [via_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        lappend pieces [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $node]
      }
    } else {
      lappend pieces [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $node]
    }
    set parent($node) $node
    incr node
  }
  set layer ""
  foreach piece [lsort -index 0 [lsort -integer -index 1 $pieces]] {
    lassign $piece on x0 y0 x1 y1 node
    if {$on ne $layer} {
      set layer $on
      set open {}
    }
    set kept {}
    foreach other $open {
      lassign $other - oy0 ox1 oy1 onode
      if {$ox1 < $x0} continue
      lappend kept $other
      if {$oy0 <= $y1 && $y0 <= $oy1} {
        set a [find_root $node]
        set b [find_root $onode]
        if {$a != $b} { set parent($a) $b }
      }
    }
    lappend kept [list $x0 $y0 $x1 $y1 $node]
    set open $kept
  }
  set roots {}
  for {set terminal 0} {$terminal < $terminals} {incr terminal} { dict set roots [find_root $terminal] 1 }
  dict size $roots
}
set routed 0
set unrouted {}
set opens {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  incr routed
  set parts [islands $net]
  if {$parts > 1} { lappend opens "[$net getName] in $parts parts" }
}
report signal_nets [expr {$routed > 0 && ![llength $unrouted] && ![llength $opens]}] \
  "$routed routed, [llength $unrouted] unrouted[listing $unrouted], [llength $opens] open[listing $opens]"

# router violations
if {[catch {
  set file [open $drc_report]
  set text [read $file]
  close $file
} message]} {
  report router_drc 0 $message
} else {
  set kinds {}
  set unread 0
  foreach line [split $text \n] {
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
      dict incr kinds [string trim $kind]
    } elseif {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
      incr unread
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $kinds]]
  report router_drc [expr {$count == 0 && $unread == 0}] \
    "$count violations in $drc_report[listing [lmap {kind number} $kinds { expr {"$number $kind"} }]][expr {$unread ? ", $unread lines not understood" : ""}]"
}

# routed parasitics at each corner, then the constraints
# The parasitics go in first so that the port budgets take their reference pins from routed clock arrivals.
set timing 1
foreach corner {slow fast} {
  if {[catch {read_spef -corner $corner $parasitics} message]} {
    report parasitics 0 "$parasitics: $message"
    set timing 0
    break
  }
}
if {$timing} {
  # drivers without parasitics must be those of nets that nothing loads
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set loaded {}
  set bare 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S.*)$} $line -> name]} continue
    incr bare
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [$pin net]]] + [llength [get_ports -quiet -of_objects [$pin net]]] > 1} {
      lappend loaded $name
    }
  }
  report parasitics [expr {![llength $loaded]}] "$parasitics at slow and fast, $bare drivers without parasitics, [llength $loaded] of them loaded[listing $loaded]"
}

set ::clock_tree_built 1
set sdc_text ""
set sdc_failed [catch {tee -quiet -variable sdc_text [list read_sdc $constraints]} message]
set complaints [lsearch -all -inline -regexp [split $sdc_text \n] {(?i)warning|error}]
if {$sdc_failed} { lappend complaints $message }
report constraints [expr {!$sdc_failed && ![llength $complaints]}] "$constraints, [llength $complaints] warnings[listing $complaints]"

# unconstrained endpoints
# check_setup also lists input ports that nothing loads, and pins bounded only by a set_max_delay -from,
# so each pin it names is looked up again before it counts.
tee -quiet -variable setup_text {check_setup -unconstrained_endpoints -verbose}
set flagged 0
set unloaded 0
set bounded 0
set unconstrained {}
foreach line [split $setup_text \n] {
  if {![regexp {^\s+(\S.*)$} $line -> name]} continue
  incr flagged
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property [lindex $port 0] direction] eq "input"} {
    incr unloaded
    continue
  }
  set pin [concat $port [get_pins -quiet $name]]
  if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay min_max -group_path_count 1]]} {
    incr bounded
    continue
  }
  lappend unconstrained $name
}
if {$flagged == 0 && [string trim $setup_text] ne ""} { lappend unconstrained [string trim $setup_text] }
report unconstrained_endpoints [expr {![llength $unconstrained]}] \
  "[llength $unconstrained] of $flagged listed by check_setup, $unloaded unloaded inputs and $bounded under a path delay set aside[listing $unconstrained]"

# pending keys: a key, then its reason
set keys {}
if {[catch {
  set file [open $pending]
  set lines [split [read $file] \n]
  close $file
} message]} {
  report pending 0 $message
} else {
  set malformed {}
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^(\S+)\s+\S} $line -> key]} {
      lappend keys $key
    } else {
      lappend malformed [string trim $line]
    }
  }
  report pending [expr {![llength $malformed] && $level ne ""}] \
    "$pending, level [expr {$level eq "" ? "not named" : $level}], [llength $keys] keys,\
 [llength [lsearch -all $keys $level:slack:*]] on its slack, [llength $malformed] without a reason[listing $malformed]"
}

# worst slack by item, functional mode, each corner
# Output ports are items of their own, so the worst register endpoint is sought past every port ahead of it.
proc endpoint_name {end} { get_full_name [get_property $end endpoint] }
proc is_port {end} { [get_property $end endpoint] is_top_level_port }
set outputs [all_outputs]
foreach {corner label} {slow SS fast FF} {
  foreach {delay check} {max setup min hold} {
    set worst {}
    if {$timing} {
      foreach end [find_timing_paths -path_delay $delay -scenes $corner -to $outputs -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![dict exists $worst output_$check] || $slack < [lindex [dict get $worst output_$check] 0]} {
          dict set worst output_$check [list $slack [endpoint_name $end]]
        }
      }
      foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count [expr {[llength $outputs] + 1}] \
                     -endpoint_path_count 1 -sort_by_slack] {
        if {![is_port $end]} {
          dict set worst $check [list [get_property $end slack] [endpoint_name $end]]
          break
        }
      }
      set below {}
      if {[tcl::mathfunc::min 0.0 {*}[lmap entry [dict values $worst] { lindex $entry 0 }]] < 0.0} {
        foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
          if {[get_property $end slack] < 0.0} { dict set below [expr {[is_port $end] ? "output_$check" : $check}] [endpoint_name $end] 1 }
        }
      }
    }
    foreach item [list $check output_$check] {
      set name $item/func/$label
      if {![dict exists $worst $item]} {
        report "slack $name" 0 "no timed paths"
        continue
      }
      lassign [dict get $worst $item] slack endpoint
      set detail [format "worst %.1f ps at %s" $slack $endpoint]
      if {$slack >= 0.0} {
        report "slack $name" 1 $detail
        continue
      }
      set count [expr {[dict exists $below $item] ? [dict size [dict get $below $item]] : 0}]
      set waiver ""
      foreach key $keys {
        if {$level ne "" && [string match $key $level:slack:$name]} { set waiver $key; break }
      }
      report "slack $name" [expr {$waiver ne ""}] \
        "$detail, $count endpoints below zero, [expr {$waiver ne "" ? "waived by $waiver" : "no pending key"}]"
    }
  }
}

finish
