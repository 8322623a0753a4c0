source flow/config.tcl
source flow/domains.tcl
set_thread_count $thread_count
file mkdir $scan_dir
read_db $pdn_dir/mps.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# swap every flop for its scan twin, same threshold and drive
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master -> cell flavour] || ![dict exists $scan_twins $cell]} continue
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $cell]$flavour] $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"
global_connect

# test enable of every clock gate, in place of its tie
proc drop_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} return
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match TIE* [[$inst getMaster] getName]]} return
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set tie [$pin getNet]
  $pin disconnect
  $pin connect $scan_enable
  drop_idle_tie $tie
}

# first placement, by wire length alone, to stitch by location
global_placement -density $place_density -skip_io

# chains shared out to the domains in proportion to their flops
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict lappend registers [register_domain $inst] $inst }
}
# each domain gets one chain, and each further chain goes to the domain with the longest chains
set shares [dict map {domain members} $registers { expr 1 }]
for {set given [dict size $shares]} {$given < $scan_chain_count} {incr given} {
  set longest [lindex [lsort -real -decreasing -index 1 [lmap {domain members} $registers {
    list $domain [expr {double([llength $members]) / [dict get $shares $domain]}]
  }]] 0 0]
  dict incr shares $longest
}
source $scan_chain_table
set mismatch {}
dict for {domain count} $shares {
  set listed [llength [lsearch -all $scan_chain_clocks $domain]]
  puts [format "%-10s %6d flops, %2d chains by flop count, %2d listed" $domain [llength [dict get $registers $domain]] $count $listed]
  if {$listed != $count} { lappend mismatch $domain }
}
if {[llength $mismatch]} { error "the chains of $mismatch differ from $scan_chain_table" }

# each domain's flops in vertical slabs, one a chain, snaking up each slab in bands
set band_dbu [expr {round($scan_row_band * [$block getDbUnitsPerMicron])}]
set next_chain [dict create]
set chain_index 0
foreach domain $scan_chain_clocks {
  if {![dict exists $next_chain $domain]} {
    set members [lmap entry [lsort -integer -index 0 [lmap inst [dict get $registers $domain] { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
    set count [dict get $shares $domain]
    set slabs {}
    for {set slab 0} {$slab < $count} {incr slab} {
      lappend slabs [lrange $members [expr {$slab * [llength $members] / $count}] [expr {($slab + 1) * [llength $members] / $count - 1}]]
    }
    dict set next_chain $domain $slabs
  }
  set slabs [dict get $next_chain $domain]
  set members [lindex $slabs 0]
  dict set next_chain $domain [lrange $slabs 1 end]

  set keyed [lmap inst $members {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_dbu}]
    list $band [expr {$band % 2 ? -$x : $x}] $inst
  }]
  set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # never end on a synchronizer's first stage
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [first_sync_stage [lindex $chain $last] $asynchronous_inputs]} { incr last -1 }
  set chain [concat [lrange $chain 0 $last-1] [lrange $chain $last+1 end] [list [lindex $chain $last]]]

  set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  drop_idle_tie $tie
  puts [format "chain %2d %-10s %5d flops" $chain_index $domain [llength $chain]]
  incr chain_index
}

write_db $scan_dir/mps.odb
write_def $scan_dir/mps.def
