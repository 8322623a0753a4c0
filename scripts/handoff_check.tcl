# usage: CHECK_PART=views|constraints [CHECK_LEF=file] [CHECK_TOP=file] [CHECK_SDC_DIR=folder] make handoff-check
# Messages of the tool go to the log, which the make rule reads for warnings and errors.
source flow/config.tcl
set_thread_count 2
set part $::env(CHECK_PART)
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$handoff_dir/mps.lef"}]
set top [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "$handoff_dir/check/mps_top.v"}]
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : $handoff_dir}]
set corners {slow typical fast}

set failures 0
proc report {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}
proc differ {label left right} {
  set missing [lmap name $left { expr {$name in $right ? [continue] : $name} }]
  expr {[llength $missing] ? "[llength $missing] $label: [join [lrange $missing 0 4] {, }]" : ""}
}

# abstract and timing views under a top, as the chip reads them
if {$part eq "views"} {
  read_lef $tech_lef
  read_lef $lef
  set master [[ord::get_db] findMaster mps]
  set lef_pins [lsort [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]} }]]
  report abstract [expr {[$master isBlock] && [llength $lef_pins] > 0}] \
    "[llength $lef_pins] signal pins, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
  define_corners {*}$corners
  foreach corner $corners { read_liberty -corner $corner $handoff_dir/mps_$corner.lib }
  read_verilog $top
  report link [expr {![catch {link_design mps_top} message]}] "mps_top with u_mps"
  foreach corner $corners {
    set names [lmap pin [get_lib_pins -quiet mps_$corner/mps/*] { get_name $pin }]
    set view_pins [lsort [lmap name $names { expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name} }]]
    set text [string trim "[differ "only in the abstract" $lef_pins $view_pins] [differ "only in the view" $view_pins $lef_pins]"]
    report "pins $corner" [expr {$text eq "" && [llength $view_pins]}] [expr {$text eq "" ? "[llength $view_pins] pins as in the abstract" : $text}]
  }
  set loose [lmap pin [get_pins u_mps/*] { expr {[get_net -quiet -of_objects $pin] eq "" ? [get_full_name $pin] : [continue]} }]
  report connections [expr {![llength $loose]}] [expr {[llength $loose] ? "loose: [join [lrange $loose 0 4] {, }]" : "every pin of u_mps on a net of the top"}]
}

# each mode's constraints against the final netlist
if {$part eq "constraints"} {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib $slow_libs { read_liberty $lib }
  read_verilog $handoff_dir/mps.v
  report link [expr {![catch {link_design mps} message]}] "final netlist"
  foreach mode {func shift} {
    set file $sdc_dir/mps_$mode.sdc
    report "read $mode" [expr {![catch {read_sdc -mode $mode $file} message]}] [expr {$message eq "" ? $file : $message}]
    set_mode $mode
    report "clocks $mode" [expr {[llength [all_clocks]] > 0}] [join [lmap clock [all_clocks] { get_name $clock }]]
  }
}

puts "$failures failed"
exit [expr {$failures > 0}]
