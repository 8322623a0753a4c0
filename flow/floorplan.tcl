source flow/config.tcl
set_thread_count $thread_count
file mkdir $floorplan_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $synth_dir/mps.v
link_design mps

# outline at the planned utilization and aspect ratio
# The staging row keeps its width at the east end. West of it, the core macros keep their pin
# channels, and the west band and match array share what is left in the planned ratio.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}] }
}
# A level that keeps another level's outline gives its core size instead.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_height [expr {round(sqrt($synth_area / $core_utilization / $aspect_ratio) / $macro_y_grid) * $macro_y_grid}]
  set core_width [expr {ceil($synth_area / $core_utilization / $core_height / $site_width) * $site_width}]
}
set pair_width [expr {2 * $macro_width + $staging_channel}]
set staging_width [expr {8 * $pair_width + 7 * $staging_back_gap + $staging_east_margin}]
set core_macro_width [expr {3 * $macro_width + 2 * $core_macro_channel}]
set staging_west [expr {$core_width - $staging_width}]
set shared_width [expr {$staging_west - $core_macro_width}]
if {$shared_width < 30.0} { error [format "the macro row needs %.1f um of %.1f" [expr {$staging_width + $core_macro_width + 30.0}] $core_width] }
set core_macro_span [list [expr {$west_band_share * $shared_width}] [expr {$west_band_share * $shared_width + $core_macro_width}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "synthesized area %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $synth_area $core_width $core_height [expr {100 * $synth_area / $core_width / $core_height}]]
puts [format "regions: west 0-%.1f, core macros %.1f-%.1f, match array %.1f-%.1f, staging %.1f-%.1f um" \
  [lindex $core_macro_span 0] {*}$core_macro_span [lindex $core_macro_span 1] $staging_west $staging_west $core_width]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros by role
# Staging macros are the ones written and read on different clocks; the rest are found by master and name.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
}
proc natural_key {name} {
  join [lmap index [regexp -all -inline {\d+} $name] { format %06d $index }] .
}
set staging {}
set core_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[pin_net $inst rclk] ne [pin_net $inst wclk]} {
    lappend staging [list [natural_key [$inst getName]] $inst]
  } elseif {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    dict set core_macros queue $inst
  } elseif {[string match $segment_pattern [$inst getName]]} {
    dict set core_macros segment $inst
  } elseif {[string match $record_pattern [$inst getName]]} {
    dict set core_macros record $inst
  }
}
set staging [lmap entry [lsort -index 0 $staging] { lindex $entry 1 }]
if {[llength $staging] != 16 || [dict size $core_macros] != 3} {
  error "expected 16 staging and 3 core macros, found [llength $staging] and [dict keys $core_macros]"
}

proc snap {value grid} { expr {round($value / $grid) * $grid} }
# The router reaches the M4 pins of a register file cleanly only where their edge falls at one place
# between the M4 and M5 tracks; elsewhere the pin wires break end-of-line and corner spacing to the
# macro's own supply pins.
proc place_block {inst x y orientation} {
  global macro_width pin_edge_grid
  lassign [dict get $pin_edge_grid $orientation] pitch remainder
  set edge [expr {$orientation eq "MY" ? $x + $macro_width : $x}]
  set edge [expr {round(($edge - $remainder) / $pitch) * $pitch + $remainder}]
  set x [expr {$orientation eq "MY" ? $edge - $macro_width : $edge}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# descriptor queue, segment buffer and record SRAM between the west band and the match array
# Their pins face east, toward the issue pipeline and the read engine, each across a channel of its own.
set span_west [expr {$core_margin + [lindex $core_macro_span 0]}]
set x $span_west
foreach role {segment queue record} {
  set inst [dict get $core_macros $role]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [snap [expr {$core_margin + ($core_height - $height) / 2}] $macro_y_grid]
  place_block $inst $x $y MY
  set x [expr {$x + $macro_width + $core_macro_channel}]
}

# staging slices, west to east, as face-to-face pairs around their channel
# Bank 0 is mirrored so that both banks' pins face the channel; the backs of adjacent slices nearly touch.
set staging_start [expr {$core_margin + $staging_west}]
set staging_end [expr {$core_margin + $core_width - $staging_east_margin}]
set back_gap $staging_back_gap
set staging_y [snap [expr {$core_margin + ($core_height - double([[[lindex $staging 0] getMaster] getHeight]) / $dbu) / 2}] $macro_y_grid]
set channel_centers {}
for {set slice 0} {$slice < 8} {incr slice} {
  set x [expr {$staging_start + $slice * ($pair_width + $back_gap)}]
  place_block [lindex $staging [expr {2 * $slice}]] $x $staging_y MY
  place_block [lindex $staging [expr {2 * $slice + 1}]] [expr {$x + $macro_width + $staging_channel}] $staging_y R0
  lappend channel_centers [expr {$x + $macro_width + $staging_channel / 2}]
}

# rows, taps and macro keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Read data of slice s lies on the north edge above channel s and stream data on the south edge below it.
proc ports {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }
proc edge_span {edge from to} { format "%s:%.2f-%.2f" $edge $from $to }
set slice_pitch [expr {$pair_width + $back_gap}]
foreach center $channel_centers slice {0 1 2 3 4 5 6 7} {
  set bits {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} { lappend bits $bit }
  set from [expr {$center - $slice_pitch / 2 + 0.5}]
  set to [expr {$center + $slice_pitch / 2 - 0.5}]
  set_io_pin_constraint -pin_names [lmap bit $bits { format {hfi_rdata[%d]} $bit }] -region [edge_span top $from $to]
  set_io_pin_constraint -pin_names [lmap bit $bits { format {strm_data[%d]} $bit }] -region [edge_span bottom $from $to]
}
set staging_middle [expr {([lindex $channel_centers 0] + [lindex $channel_centers end]) / 2}]
set_io_pin_constraint -pin_names [ports {hfi_ar* hfi_rvalid hfi_rready hfi_rid* hfi_rresp* hfi_rlast}] -region [edge_span top $staging_start $staging_end]
set_io_pin_constraint -pin_names [ports {hfi_aw* hfi_w* hfi_b*}] -region [edge_span top $span_west $staging_start]
set_io_pin_constraint -pin_names [ports dlog_*] -region [edge_span top $core_margin $span_west]
set_io_pin_constraint -pin_names [ports {strm_valid strm_last strm_error}] \
  -region [edge_span bottom [expr {$staging_middle - 10}] [expr {$staging_middle + 10}]]
set_io_pin_constraint -pin_names [ports {csr_* *_clk *_rst_n scan_*}] -region left:*
# A level that keeps another level's pins copies each pin's layer, shape and status from that level's floorplan.
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set stream [open $def_file]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text - section]} { error "no PINS section in $def_file" }
  set copied 0
  foreach entry [lrange [split $section ";"] 0 end-1] {
    if {![regexp {^\s*-\s+(\S+)\s.*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} \
        $entry - name layer x1 y1 x2 y2 status x y]} {
      error "pin entry not understood in $def_file: [string trim $entry]"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} { error "pin $name of $def_file is not a port of this netlist" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    # the database calls DEF's FIXED firm
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} { error "$def_file has $copied pins and this netlist [llength [$block getBTerms]] ports" }
  puts "copied $copied pins from $def_file"
}
if {[info exists pin_reference]} {
  copy_pins $pin_reference
} else {
  place_pin -pin_name strm_ready -layer [lindex $vertical_pin_layers 0] -location [list [snap $staging_middle 0.048] 0] -force_to_die_boundary
  place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers
}

# spare cells, where a level plans them
if {[info exists spare_reach]} { source flow/spares.tcl }

write_db $floorplan_dir/mps.odb
write_def $floorplan_dir/mps.def
