# usage: CHECK_DEF=file openroad -exit scripts/cell_report.tcl
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc report {name passed detail} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

# Fill and decap count as empty rows. Hold buffers are the repair's, which names them hold*.
set cells 0
set cell_area 0.0
set used_area 0.0
set slvt 0
set slvt_area 0.0
set hold 0
set hold_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} { incr macros }
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
  if {[string match hold* [$inst getName]] && [string match BUF* $name]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

report cells [expr {$cells > 0}] [format "%d cells, %.1f um2" $cells $cell_area]
if {$cells == 0} {
  puts "$failures failed"
  exit 1
}
set utilization [expr {100 * $used_area / $core_area}]
report utilization [expr {$utilization <= 85.0}] [format "%.1f%% of %.0f um2 (cells, taps and macros), limit 85%%" $utilization $core_area]
set slvt_share [expr {100.0 * $slvt / $cells}]
report slvt_share [expr {$slvt_share <= 32.0}] [format "%.1f%% of cells (%d), %.1f%% of cell area, limit 32%%" $slvt_share $slvt [expr {100 * $slvt_area / $cell_area}]]
set hold_share [expr {100 * $hold_area / $cell_area}]
report hold_buffers [expr {$hold_share < 7.0}] [format "%.2f%% of cell area (%d buffers, %.1f um2), limit 7%%" $hold_share $hold $hold_area]

# Leakage at SS of every cell with a timing view, from the flow's slow libraries, which give the register files
# their typical view, the only one they have; fill and taps have none and count nothing. The tool weighs each
# cell's states by its default activities, no constraints read. The figure has no limit, but must be found: the
# design's power comes as internal, switching, leakage and total, W, of the design and then of its sequential,
# combinational, clock, macro and pad cells, and the register files are the macro cells.
if {[catch { sta::design_power [sta::cmd_scene] } power] || [llength $power] != 24} {
  report leakage 0 "not found: $power"
} else {
  set leakage [expr {1e3 * [lindex $power 2]}]
  set macro_leakage [expr {1e3 * [lindex $power 18]}]
  report leakage [expr {$leakage > 0 && ($macros == 0 || $macro_leakage > 0)}] \
    [format "%.4g mW at SS, of which %.4g mW in the %d register files, from their typical view" $leakage $macro_leakage $macros]
}

puts "$failures failed"
exit [expr {$failures > 0}]
