# usage: CHECK_DEF=placed.def SPOILED_DEF=out.def openroad -exit tests/cases/chain_spoil.tcl
# deliberate test fault: a flop from the middle of chain 0 moves into the middle of chain 1, so two chains of
# one domain differ by two or three flops
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# the scan inputs of a chain in order, through the buffers and inverters on it
proc chain_inputs {chain} {
  set inputs {}
  set queue [list [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
        set queue [list [[$inst findITerm QN] getNet]]
        break
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm Y] getNet] }
    }
  }
  return $inputs
}
set first [chain_inputs 0]
set second [chain_inputs 1]
puts "chains 0 and 1: [llength $first] and [llength $second] flops"
set index [expr {[llength $first] / 2}]
set moved [lindex $first $index]
set after_moved [lindex $first $index+1]
set index [expr {[llength $second] / 2}]
set after_place [lindex $second $index+1]

set into_moved [$moved getNet]
set out_of_moved [$after_moved getNet]
set into_place [$after_place getNet]
$after_moved disconnect
$after_moved connect $into_moved
$moved disconnect
$moved connect $into_place
$after_place disconnect
$after_place connect $out_of_moved
write_def $::env(SPOILED_DEF)
