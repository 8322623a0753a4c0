# usage: CHECK_DEF=file CHECK_SPEF=file CHECK_SDC=file [CHECK_TO=macros] [CHECK_DELAY=max CHECK_CORNER=slow CHECK_COUNT=n]
#        openroad -exit scripts/hold_paths.tcl
# prints the worst hold path of each endpoint at the fast corner, or setup at another corner, one PATH line each
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "fast"}]
set delay [expr {[info exists ::env(CHECK_DELAY)] ? $::env(CHECK_DELAY) : "min"}]
set count [expr {[info exists ::env(CHECK_COUNT)] ? $::env(CHECK_COUNT) : 400}]
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# on-chip variation as sign-off takes it
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

set targets {}
if {[info exists ::env(CHECK_TO)]} {
  set targets [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*" *] -filter "direction == input"]]
}
set paths [lrange [find_timing_paths -path_delay $delay {*}$targets -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 $count-1]
foreach path $paths {
  puts [format "PATH %8.1f %s %s %s %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
}
