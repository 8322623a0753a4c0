# usage: CHECK_DEF=file openroad -exit scripts/cell_report.tcl
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set used_area [expr {$used_area + $area}]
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

puts "$failures failed"
exit [expr {$failures > 0}]
