proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

# clock port behind a clock pin, through buffers, clock gates and the functional leg of a clock mux
proc clock_source {net} {
  global clock_source_of
  if {$net eq "NULL"} { return "" }
  set name [$net getName]
  if {[info exists clock_source_of($name)]} { return $clock_source_of($name) }
  set source [input_port $net]
  set driver [driver_iterm $net]
  if {$source eq "" && $driver ne ""} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set source [clock_source [[$inst findITerm CLK] getNet]] }
      AO22* { set source [clock_source [[$inst findITerm A1] getNet]] }
      BUF* - HB* - INV* { set source [clock_source [[$inst findITerm A] getNet]] }
    }
  }
  set clock_source_of($name) $source
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"}
}

proc register_domain {inst} {
  clock_source [[$inst findITerm CLK] getNet]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# A synchronizer's first stage samples a register of another domain, or an asynchronous input, through buffers and inverters only.
proc first_sync_stage {inst asynchronous_inputs} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} { return [expr {$port in $asynchronous_inputs}] }
    set driver [driver_iterm $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {[is_register $source]} { return [expr {[register_domain $source] ne [register_domain $inst]}] }
    if {![is_repeater $source]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}
