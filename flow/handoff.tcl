source flow/config.tcl
source flow/domains.tcl
source flow/chains.tcl
set_thread_count $thread_count
file mkdir $handoff_dir

# Every corner is loaded, so that each port budget counts from the register nearest the mean arrival
# at all three, which is the one reference that a standalone constraints file can hold.
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
define_corners slow typical fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $typical_libs { read_liberty -corner typical $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $eco_dir/mps.odb
set ::clock_tree_built 1

# physical netlist with fill, taps and supplies
write_verilog -include_pwr_gnd $handoff_dir/mps_physical.v

# both modes, written out flat
set extraction $eco_dir/mps.spef
source flow/scenes.tcl
foreach mode {func shift} {
  write_sdc -mode $mode -map_hpins $handoff_dir/mps_$mode.sdc
}

source $scan_chain_table
set block [ord::get_db_block]
set summary [open $handoff_dir/mps_scan_chains.txt w]
set order [open $handoff_dir/mps_scan_order.txt w]
puts $summary [format "%-5s %-10s %-13s %-14s %6s %-8s %s" chain clock scan_in scan_out flops inverted "first and last flop"]
puts $order "chain position flop"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set clock [lindex $scan_chain_clocks $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inverted 0
  while 1 {
    set found [chain_loads $net]
    if {[llength $found] != 1} { error "scan chain $chain has [llength $found] next stages after [llength $flops] flops" }
    lassign [lindex $found 0] kind stage parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} break
    if {[register_domain $stage] ne $clock} { error "scan chain $chain reaches [$stage getName] of [register_domain $stage], not $clock" }
    lappend flops [string map {\\ {}} [$stage getName]]
    puts $order "$chain [llength $flops] [lindex $flops end]"
    set net [[$stage findITerm QN] getNet]
    set inverted [expr {!$inverted}]
  }
  if {$stage ne "scan_out\[$chain\]"} { error "scan chain $chain ends at $stage" }
  puts $summary [format "%-5d %-10s %-13s %-14s %6d %-8s %s %s" $chain $clock "scan_in\[$chain\]" $stage [llength $flops] \
    [expr {$inverted ? "yes" : "no"}] [lindex $flops 0] [lindex $flops end]]
}
close $summary
close $order
