# usage: CHECK_DEF=file [CHECK_SPEF=file] CHECK_CORNER=slow|fast openroad -exit scripts/clock_report.tcl
#        CHECK_REPORT=file openroad -exit scripts/clock_report.tcl, to judge a report written before
source flow/config.tcl
set domains {core_clk cfg_clk iommu_clk net_clk}
set insertion_limit 380.0
set skew_limit 60.0
set schedule_tolerance 15.0

# Arrivals are midway between the early and late edge at the register, as the port budgets count them;
# insertion is the latest late edge. Rows: insertion CORNER CLOCK REGISTERS EARLIEST MEAN LATEST,
# skew CORNER CLOCK SKEW, schedule CORNER GROUP CLOCK PLAN MEAN EARLIEST LATEST (offsets from the clock's mean).
proc judge {lines} {
  global domains clock_groups insertion_limit skew_limit schedule_tolerance
  set failures 0
  set seen {}
  set verdicts {}
  foreach line $lines {
    set fields [regexp -inline -all {\S+} $line]
    switch -- [lindex $fields 0] {
      insertion {
        lassign $fields - corner clock registers earliest mean latest
        set passed [expr {$registers > 0 && ($corner ne "slow" || $latest <= $insertion_limit)}]
        set limit [expr {$corner eq "slow" ? "at most $insertion_limit ps" : "reported"}]
        lappend verdicts [list $passed [format "insertion %-5s %-10s %5d registers, %6.1f to %6.1f ps, %s" $corner $clock $registers $earliest $latest $limit]]
        dict set seen insertion,$corner,$clock 1
      }
      skew {
        lassign $fields - corner clock skew
        lappend verdicts [list [expr {$skew <= $skew_limit}] [format "skew      %-5s %-10s %6.1f ps, at most %.0f ps" $corner $clock $skew $skew_limit]]
        dict set seen skew,$corner,$clock 1
      }
      schedule {
        lassign $fields - corner group clock plan mean earliest latest
        set error [expr {max(abs($earliest - $plan), abs($latest - $plan))}]
        set passed [expr {$corner ne "slow" || $error <= $schedule_tolerance}]
        set limit [expr {$corner eq "slow" ? "within $schedule_tolerance ps" : "reported"}]
        lappend verdicts [list $passed [format "schedule  %-5s %-14s plan %6.1f ps, mean %6.1f, pins %6.1f to %6.1f, %s" $corner $group $plan $mean $earliest $latest $limit]]
        dict set seen schedule,$corner,$group 1
      }
    }
  }
  set corners [lsort -unique [lmap key [dict keys $seen] { lindex [split $key ,] 1 }]]
  if {![llength $corners]} { lappend verdicts [list 0 "no rows"] }
  foreach corner $corners {
    foreach clock $domains {
      foreach kind {insertion skew} {
        if {![dict exists $seen $kind,$corner,$clock]} { lappend verdicts [list 0 "$kind $corner $clock: missing"] }
      }
    }
    foreach group [dict keys $clock_groups] {
      if {![dict exists $seen schedule,$corner,$group]} { lappend verdicts [list 0 "schedule $corner $group: missing"] }
    }
  }
  foreach verdict $verdicts {
    lassign $verdict passed text
    puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} { incr failures }
  }
  puts "$failures failed"
  return [expr {$failures > 0}]
}

if {[info exists ::env(CHECK_REPORT)]} {
  set file [open $::env(CHECK_REPORT)]
  set lines [split [read $file] \n]
  close $file
  exit [judge $lines]
}

set corner $::env(CHECK_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_def $::env(CHECK_DEF)

# The SDC is read as before the tree, which skips measuring the mean arrival for every port delay;
# the groups' ideal latency is then dropped and the clocks propagated.
set ::clock_tree_built 0
read_sdc $func_sdc
foreach group [dict keys $clock_groups] { unset_clock_latency [set ::$group] }
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

set rows {}
foreach clock $domains {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend registers $pin
  }
  set middle [lmap pin $registers { arrival $pin }]
  set late [lmap pin $registers { get_property $pin arrival_max_rise }]
  set mean($clock) [expr {[tcl::mathop::+ 0.0 {*}$middle] / max(1, [llength $middle])}]
  if {[llength $registers]} {
    lappend rows [format "insertion %s %s %d %.1f %.1f %.1f" $corner $clock [llength $registers] \
      [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
    lappend rows [format "skew %s %s %.1f" $corner $clock [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
  }
}
dict for {group plan} $clock_groups {
  lassign $plan clock offset
  set offsets [lmap pin [set ::$group] { expr {[arrival $pin] - $mean($clock)} }]
  lappend rows [format "schedule %s %s %s %.1f %.1f %.1f %.1f" $corner $group $clock $offset \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
puts [join $rows \n]
exit [judge $rows]
