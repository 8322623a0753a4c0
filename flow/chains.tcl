# scan chains as stitched, through the buffers and inverters that repair puts on them, clock inverters too
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending [list $output [expr {$inverted ^ ($kind in {INV CKINV})}]] }
      }
    }
  }
  return $found
}
