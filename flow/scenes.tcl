# both modes at three corners on an extraction
# Each mode's parasitics go in ahead of its constraints, whose port budgets count from the extracted
# clock arrivals. Shift mode takes the file again, since its scenes are made after the first reading.
read_spef $extraction
read_sdc -mode func $func_sdc
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_typical -mode shift -liberty $typical_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_spef $extraction
read_sdc -mode shift $shift_sdc
set_mode func

# worst slack of each scene, and the electrical limits
set scenes {slow typical fast shift_slow shift_typical shift_fast}
proc worst_slack {scene delay} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc electrical {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
proc report_scenes {label} {
  foreach scene $::scenes {
    set setup [worst_slack $scene max]
    set hold [worst_slack $scene min]
    dict set ::slacks $label $scene [list $setup $hold]
    puts [format "%s %-14s setup %8.1f ps  hold %6.1f ps" $label $scene $setup $hold]
  }
  puts [format "%s slew %d, capacitance %d, fanout %d violations" $label {*}[electrical]]
}
