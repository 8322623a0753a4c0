# usage: CHECK_DEF=file [CHECK_SPEF=file] [CHECK_CLOCKS=ideal|propagated] CHECK_OUT=file [CHECK_SLACK=ps] [CHECK_CORNER=slow|fast]
#        openroad -exit scripts/path_classes.tcl
# writes the worst setup path of every endpoint with less slack than CHECK_SLACK (default 0) as a TSV row, with
# its clock pair, units, registers, logic depth and wire, and the slack and clock pair of every endpoint as HISTOGRAM rows
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(CHECK_DEF)

# Clocks stay ideal before the tree, as the placement stage times them (CHECK_CLOCKS=ideal, the default
# without an extraction); a layout with its tree is timed with propagated clocks.
set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : [info exists ::env(CHECK_SPEF)] ? "propagated" : "ideal"}]
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $func_sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set limit [expr {[info exists ::env(CHECK_SLACK)] ? $::env(CHECK_SLACK) : 0.0}]

proc register_name {pin} {
  regsub {/[^/]+$} $pin {} name
  regsub {\$_[A-Z_]+$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  regsub {(\[\*\])+$} $name {} name
  return $name
}
proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "" : [get_name $clock]}
}
proc unit {name} {
  if {[regexp {^(u_[a-z_]+)} $name - unit]} { return $unit }
  if {[regexp {^([a-z]+)_} $name - prefix]} { return ${prefix}_ }
  return top
}
proc location {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [$term getAvgXY]
}

set asynchronous {core_clk,net_clk net_clk,core_clk core_clk,iommu_clk iommu_clk,core_clk}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set out [open $::env(CHECK_OUT) w]
puts $out [join {slack pair launch capture start_unit end_unit start end depth wire_um cell_ps net_ps} \t]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [expr {[get_property $path slack]}]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set launch [clock_name [get_property $path startpoint_clock]]
  set capture [clock_name [get_property $path endpoint_clock]]

  # clock pair
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    set port [expr {[string first / $start] < 0 ? $start : $end}]
    set pair [expr {[string match *_rst_n $port] ? "resets" : "ports [unit [register_name $port]]"}]
  } elseif {"$launch,$capture" in $asynchronous || $launch eq ""} {
    set pair crossings
  } elseif {$launch eq $capture} {
    set pair [string map {_clk {}} $launch]
  } else {
    set pair "[string map {_clk {}} $launch] to [string map {_clk {}} $capture]"
  }
  puts $out [format "HISTOGRAM\t%.1f\t%s" $slack $pair]
  if {$slack >= $limit} continue

  # cells, wire and their delays along the data path
  set depth 0
  set wire 0.0
  set cell_delay 0.0
  set net_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous last_pin last_arrival
      if {[get_property $pin direction] eq "output"} {
        incr depth
        set cell_delay [expr {$cell_delay + $arrival - $last_arrival}]
      } else {
        set net_delay [expr {$net_delay + $arrival - $last_arrival}]
        lassign [location $last_pin] x0 y0
        lassign [location $pin] x1 y1
        set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      }
    }
    set previous [list $pin $arrival]
  }
  set start_name [register_name $start]
  set end_name [register_name $end]
  puts $out [join [list [format %.1f $slack] $pair $launch $capture [unit $start_name] [unit $end_name] $start_name $end_name \
    $depth [format %.1f $wire] [format %.1f $cell_delay] [format %.1f $net_delay]] \t]
}
close $out
