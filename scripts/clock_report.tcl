# usage: CHECK_DEF=file [CHECK_SPEF=file] CHECK_CORNER=slow|fast openroad -exit scripts/clock_report.tcl
#        CHECK_REPORT="file ..." [CHECK_TABLE=file] [CHECK_PORT_REFERENCE="file ..."] openroad -exit \
#        scripts/clock_report.tcl, to judge reports written before, both corners together, and to write the schedule
#        table from them, holding the port registers' mean arrivals to those of another layout's reports, if named
source flow/config.tcl
set domains {core_clk cfg_clk iommu_clk net_clk}
set insertion_limit 380.0
set skew_limit 60.0
set schedule_tolerance 15.0
set port_interfaces {hfi_ dlog_ strm_ csr_}
set port_tolerance 10.0
# A level's settings file (FLOW_SETTINGS, sourced by the config) may give its own reasons for its own groups.
if {![info exists group_reasons]} {
  set group_reasons {
    core_sram_clk {Meets the macros' 50 ps input hold without hold buffers. The 240 ps reads of the descriptor queue and the records gain 70 ps.}
    net_sram_clk {Meets the 50 ps input hold of the staging read address and enable without hold buffers.}
  }
}

# Arrivals are midway between the early and late edge at the register, as the port budgets count them;
# insertion is the latest late edge. Rows: insertion CORNER CLOCK REGISTERS EARLIEST MEAN LATEST,
# skew CORNER CLOCK SKEW, schedule CORNER GROUP CLOCK PLAN MEAN EARLIEST LATEST (offsets from the clock's mean),
# members CORNER GROUP CLOCK ON_TREE LISTED IN_BOTH, pins CORNER GROUP PIN..., ports CORNER INTERFACE REGISTERS MEAN,
# layout CORNER COMMIT DEF SHA256 SPEF SHA256.
# Members are the register-file clock pins on the clock's tree, as the tree stage finds them, against the
# constraints' list of the group. An interface's port registers are those that its input ports reach and those
# that reach its output ports, with no register between. Their mean arrival is only reported when the reference is
# none; else the reference (CORNER,INTERFACE to REGISTERS MEAN, layout,CORNER to its layout row, and unread to the
# error if it could not be read) must have the row, and the mean must lie within the tolerance of its mean.
proc judge {lines corners {reference none}} {
  global domains clock_groups group_reasons insertion_limit skew_limit schedule_tolerance port_interfaces port_tolerance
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
        dict set seen insertion,$corner,$clock $fields
      }
      skew {
        lassign $fields - corner clock skew
        lappend verdicts [list [expr {$skew <= $skew_limit}] [format "skew      %-5s %-10s %6.1f ps, at most %.0f ps" $corner $clock $skew $skew_limit]]
        dict set seen skew,$corner,$clock $fields
      }
      schedule {
        lassign $fields - corner group clock plan mean earliest latest
        set error [expr {max(abs($earliest - $plan), abs($latest - $plan))}]
        set passed [expr {$corner ne "slow" || $error <= $schedule_tolerance}]
        set limit [expr {$corner eq "slow" ? "within $schedule_tolerance ps" : "reported"}]
        lappend verdicts [list $passed [format "schedule  %-5s %-14s plan %6.1f ps, mean %6.1f, pins %6.1f to %6.1f, %s" $corner $group $plan $mean $earliest $latest $limit]]
        dict set seen schedule,$corner,$group $fields
      }
      members {
        lassign $fields - corner group clock tree listed both
        set passed [expr {$tree > 0 && $tree == $listed && $both == $tree}]
        lappend verdicts [list $passed [format "members   %-5s %-14s %d pins on the %s tree, %d listed in the constraints, %d in both" $corner $group $tree $clock $listed $both]]
        dict set seen members,$corner,$group $fields
      }
      ports {
        lassign $fields - corner interface registers mean
        if {$reference eq "none"} {
          set passed [expr {$registers > 0}]
          set limit reported
        } elseif {![dict exists $reference $corner,$interface]} {
          set passed 0
          set limit "no row in the reference"
        } else {
          set planned [lindex [dict get $reference $corner,$interface] 1]
          set within [expr {abs($mean - $planned) <= $port_tolerance}]
          set passed [expr {$registers > 0 && $within}]
          set limit [format "reference %.1f ps, %s %.0f ps" $planned [expr {$within ? "within" : "outside"}] $port_tolerance]
        }
        lappend verdicts [list $passed [format "ports     %-5s %-5s %4d registers, mean %.1f ps, %s" $corner $interface $registers $mean $limit]]
        dict set seen ports,$corner,$interface $fields
      }
      pins {
        dict set seen pins,[lindex $fields 1],[lindex $fields 2] [lrange $fields 3 end]
      }
      layout {
        dict set seen layout,[lindex $fields 1] [lrange $fields 2 end]
      }
    }
  }
  foreach group [dict keys $clock_groups] {
    if {![dict exists $group_reasons $group]} { lappend verdicts [list 0 "reason $group: missing"] }
  }
  if {$reference ne "none" && [dict exists $reference unread]} { lappend verdicts [list 0 "reference: [dict get $reference unread]"] }
  foreach corner $corners {
    foreach clock $domains {
      foreach kind {insertion skew} {
        if {![dict exists $seen $kind,$corner,$clock]} { lappend verdicts [list 0 "$kind $corner $clock: missing"] }
      }
    }
    foreach group [dict keys $clock_groups] {
      foreach kind {schedule members pins} {
        if {![dict exists $seen $kind,$corner,$group]} { lappend verdicts [list 0 "$kind $corner $group: missing"] }
      }
    }
    foreach interface $port_interfaces {
      if {![dict exists $seen ports,$corner,$interface]} { lappend verdicts [list 0 "ports $corner $interface: missing"] }
    }
    if {![dict exists $seen layout,$corner]} { lappend verdicts [list 0 "layout $corner: missing"] }
  }
  set layouts [lsort -unique [lmap corner $corners { expr {[dict exists $seen layout,$corner] ? [dict get $seen layout,$corner] : ""} }]]
  if {[llength $layouts] > 1} { lappend verdicts [list 0 "layout: the corners were measured on different layouts or commits"] }
  foreach verdict $verdicts {
    lassign $verdict passed text
    puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} { incr failures }
  }
  puts "$failures failed"
  return [list $failures $seen]
}

# macro pins of a group by pin name, each macro by its memory's instance path
proc member_list {pins} {
  set items {}
  foreach pin [lsort -unique $pins] {
    lassign [split $pin /] inst port
    regsub {(\.g_\d+x\d+)?\.u_macro(\.g_\d+x\d+\.u_macro)?$} $inst {} memory
    regsub -all {\[\d+\]} $memory {[*]} memory
    dict lappend items $port $memory
  }
  set lines {}
  foreach port [lsort [dict keys $items]] {
    set memories [dict get $items $port]
    set names {}
    foreach memory [lsort -unique $memories] {
      set count [llength [lsearch -all -exact $memories $memory]]
      lappend names [expr {$count > 1 ? "``$memory`` ($count)" : "``$memory``"}]
    }
    set last [lindex $names end]
    set names [expr {[llength $names] > 1 ? "[join [lrange $names 0 end-1] {, }] and $last" : $last}]
    lappend lines "$port of [llength $memories] macros: $names"
  }
  return $lines
}

proc list_table {title widths header rows} {
  set text ".. list-table:: $title\n   :header-rows: 1\n   :widths: $widths\n\n"
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      set lead [expr {$first ? "   * - " : "     - "}]
      set lines [split $cell \n]
      append text $lead[lindex $lines 0]\n
      foreach line [lrange $lines 1 end] { append text [expr {$line eq "" ? "\n" : "       $line\n"}] }
      set first 0
    }
  }
  return $text
}

proc write_table {file seen reference} {
  global domains clock_groups group_reasons schedule_tolerance port_interfaces
  lassign [dict get $seen layout,slow] commit def def_sum spef spef_sum
  if {$commit eq "none"} { error "no commit matches the sources of the layout" }
  set extraction [expr {$spef eq "-" ? "parasitics estimated from the placement" : "its extraction ``$spef`` (SHA-256 ``[string range $spef_sum 0 15]``)"}]
  set words "The tables below are written by ``make clock-report`` (``scripts/clock_report.tcl``) from the routed\
    layout ``$def`` (SHA-256 ``[string range $def_sum 0 15]``) of commit ``$commit`` and $extraction, at SS (``slow``)\
    and FF (``fast``). Arrivals are taken midway between the early and the late edge at each clock pin. A group's\
    offsets are counted from the mean arrival of its clock's registers, and its members are the register-file clock\
    pins on its clock's tree, as the tree stage finds them, which the report checks against the constraints' list\
    of the group. Insertion is the late edge at the registers, and skew the spread of their arrivals. An interface's\
    port registers are the registers that its input ports reach and those that reach its output ports, with no\
    register between; the register files are left out."
  if {$reference ne "none"} {
    set layouts [lsort -unique [lmap corner {slow fast} {
      if {![dict exists $reference layout,$corner]} continue
      lassign [dict get $reference layout,$corner] commit def
      expr {$commit eq "none" ? "``$def``" : "``$def`` of commit ``$commit``"}
    }]]
    set layouts [expr {[llength $layouts] ? [join $layouts " and "] : "named"}]
    append words " The reference means are those of the layout $layouts."
  }
  set text ""
  set line ""
  foreach word [regexp -inline -all {\S+} $words] {
    if {[string length "$line $word"] > 100} {
      append text $line\n
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  append text $line\n\n

  set plans {}
  set achieved {}
  dict for {group plan} $clock_groups {
    lassign $plan clock offset
    set pins [dict get $seen pins,slow,$group]
    set members "[llength $pins] register-file clock pins on the $clock tree:\n\n"
    foreach line [member_list $pins] { append members "- $line\n" }
    lappend plans [list "``$group``" $clock [string trimright $members] [format "%.0f ps" $offset] [dict get $group_reasons $group]]

    set row [list "``$group``" [format "%.1f" $offset]]
    foreach corner {slow fast} {
      lassign [dict get $seen schedule,$corner,$group] - - - - - mean earliest latest
      lappend row [format "%.1f" $mean] [format "%.1f to %.1f" $earliest $latest]
      if {$corner eq "slow"} {
        set error [expr {max(abs($earliest - $offset), abs($latest - $offset))}]
        lappend row [format "%.1f ps, %s" $error [expr {$error <= $schedule_tolerance ? "pass" : "fail"}]]
      }
    }
    lappend achieved $row
  }
  append text [list_table "Scheduled groups" "14 9 45 8 24" {Group Clock Members Offset Reason} $plans]\n
  append text [list_table "Achieved offsets, ps" "16 8 8 15 14 8 15" \
    {Group Plan {SS mean} {SS pins} {SS, worst pin from plan} {FF mean} {FF pins}} $achieved]\n

  set clocks {}
  foreach clock $domains {
    set row [list $clock [regsub {(\d)(\d{3})$} [lindex [dict get $seen insertion,slow,$clock] 3] {\1,\2}]]
    foreach corner {slow fast} {
      lassign [dict get $seen insertion,$corner,$clock] - - - - earliest mean latest
      lappend row [format "%.1f" $mean] [format "%.1f to %.1f" $earliest $latest] [format "%.1f" [lindex [dict get $seen skew,$corner,$clock] 3]]
    }
    lappend clocks $row
  }
  append text [list_table "Clock insertion and skew at the registers, ps" "12 10 10 16 8 10 16 8" \
    {Clock Registers {SS mean} {SS range} {SS skew} {FF mean} {FF range} {FF skew}} $clocks]\n

  set ports {}
  foreach interface $port_interfaces {
    set row [list "``$interface*``" [lindex [dict get $seen ports,slow,$interface] 3]]
    foreach corner {slow fast} { lappend row [format "%.1f" [lindex [dict get $seen ports,$corner,$interface] 4]] }
    if {$reference ne "none"} {
      foreach corner {slow fast} {
        lappend row [expr {[dict exists $reference $corner,$interface] ? [format "%.1f" [lindex [dict get $reference $corner,$interface] 1]] : "none"}]
      }
    }
    lappend ports $row
  }
  if {$reference ne "none"} {
    append text [list_table "Mean clock arrival at the port registers, ps" "14 12 12 12 12 12" \
      {Interface Registers {SS mean} {FF mean} {SS reference} {FF reference}} $ports]
  } else {
    append text [list_table "Mean clock arrival at the port registers, ps" "16 14 14 14" \
      {Interface Registers {SS mean} {FF mean}} $ports]
  }
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

# the ports and layout rows of reports written before for another layout
proc port_reference {names} {
  set reference {}
  foreach name $names {
    set file [open $name]
    foreach line [split [read $file] \n] {
      set fields [regexp -inline -all {\S+} $line]
      switch -- [lindex $fields 0] {
        ports { dict set reference [lindex $fields 1],[lindex $fields 2] [lrange $fields 3 4] }
        layout { dict set reference layout,[lindex $fields 1] [lrange $fields 2 end] }
      }
    }
    close $file
  }
  return $reference
}

if {[info exists ::env(CHECK_REPORT)]} {
  set lines {}
  foreach name $::env(CHECK_REPORT) {
    set file [open $name]
    lappend lines {*}[split [read $file] \n]
    close $file
  }
  set reference none
  if {[info exists ::env(CHECK_PORT_REFERENCE)] && [llength $::env(CHECK_PORT_REFERENCE)]
      && [catch { port_reference $::env(CHECK_PORT_REFERENCE) } reference]} {
    # a reference that cannot be read fails, and so does every port row, rather than being reported
    set reference [list unread $reference]
  }
  lassign [judge $lines {slow fast} $reference] failures seen
  if {[info exists ::env(CHECK_TABLE)] && ![catch { write_table $::env(CHECK_TABLE) $seen $reference } message]} {
    puts "table written to $::env(CHECK_TABLE)"
  } elseif {[info exists ::env(CHECK_TABLE)]} {
    puts "FAIL table: $message"
    incr failures
  }
  exit [expr {$failures > 0}]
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

# The layout's commit is the newest one whose sources match the flow's input stamps of every stage up to the
# layout, since the checkout may have moved on since the layout was made.
proc stamped_sources {stamp} {
  set sources {}
  set file [open $stamp]
  foreach line [split [read $file] \n] {
    if {![regexp {^([0-9a-f]{64})  (\S+)$} $line - hash path]} continue
    if {[file exists [file dirname $path]/inputs.sha256] && [string match build/* $path]} {
      set sources [dict merge $sources [stamped_sources [file dirname $path]/inputs.sha256]]
    } else {
      dict set sources $path $hash
    }
  }
  close $file
  return $sources
}
proc layout_commit {sources} {
  if {![dict size $sources]} { return none }
  foreach commit [exec git rev-list --max-count=200 HEAD] {
    set matched 1
    dict for {path hash} $sources {
      if {[catch { exec git show $commit:$path | sha256sum } sum] || [lindex $sum 0] ne $hash} {
        set matched 0
        break
      }
    }
    if {$matched} { return [string range $commit 0 6] }
  }
  return none
}
set stamp [file dirname $::env(CHECK_DEF)]/inputs.sha256
set commit [layout_commit [expr {[file exists $stamp] ? [stamped_sources $stamp] : {}}]]

set rows {}
set layout [list $::env(CHECK_DEF) [lindex [exec sha256sum $::env(CHECK_DEF)] 0]]
if {[info exists ::env(CHECK_SPEF)]} {
  lappend layout $::env(CHECK_SPEF) [lindex [exec sha256sum $::env(CHECK_SPEF)] 0]
} else {
  lappend layout - -
}
lappend rows "layout $corner $commit [join $layout]"

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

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

# An interface's port registers, on the timing graph of the functional mode: those whose data input one of its
# input ports reaches and those that reach one of its output ports, no register between. The register files are
# left out, and the scan ports belong to no interface.
set port_registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property $cell ref_name]]} continue
  dict set port_registers [get_full_name $cell] $pin
}
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] { dict set data_pins [get_full_name $pin] 1 }
foreach interface $port_interfaces {
  set inputs [get_ports -quiet "$interface*" -filter "direction == input"]
  set outputs [get_ports -quiet "$interface*" -filter "direction == output"]
  set reached {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[dict exists $data_pins [get_full_name $pin]]} { lappend reached $pin }
    }
  }
  if {[llength $outputs]} { lappend reached {*}[get_fanin -to $outputs -startpoints_only -flat] }
  set clock_pins {}
  foreach pin $reached {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $cell]} { dict set clock_pins $cell [dict get $port_registers $cell] }
  }
  set middle [lmap pin [dict values $clock_pins] { arrival $pin }]
  lappend rows [format "ports %s %s %d %.1f" $corner $interface [llength $middle] \
    [expr {[tcl::mathop::+ 0.0 {*}$middle] / max(1, [llength $middle])}]]
}

# register-file clock pins behind a clock's mux, through the tree's buffers
proc tree_macro_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found [get_full_name [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[tree_macro_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set block [ord::get_db_block]
dict for {group plan} $clock_groups {
  lassign $plan clock offset
  set tree [lsort -unique [tree_macro_pins [[[$block findInst [dict get $clock_muxes $clock]] findITerm Y] getNet]]]
  set listed [lsort -unique [lmap pin [set ::$group] { get_full_name $pin }]]
  set both [lmap pin $tree { if {$pin ni $listed} continue; set pin }]
  lappend rows "members $corner $group $clock [llength $tree] [llength $listed] [llength $both]"
  lappend rows "pins $corner $group [join $tree]"

  set offsets [lmap pin [set ::$group] { expr {[arrival $pin] - $mean($clock)} }]
  lappend rows [format "schedule %s %s %s %.1f %.1f %.1f %.1f" $corner $group $clock $offset \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
puts [join $rows \n]
exit [expr {[lindex [judge $rows [list $corner]] 0] > 0}]
