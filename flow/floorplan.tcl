# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
read_flow_design
set_flow_rc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Measure the netlist, counting each flop at its scan twin's size
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin_name [scan_master_for $inst]
  if {$twin_name ne ""} {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}
puts [format "netlist: %d cells, %.1f um2 of cells with scan flops, %.1f um2 of macros" \
  $cell_count $cell_area $macro_area]

# Size a 3:2 core for the target utilization, taps included
set target_utilization 0.53
set aspect 1.5
set tap_distance 25.0
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_$primary_vt]]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set round 0} {$round < 5} {incr round} {
  set width [expr {sqrt($core_area * $aspect)}]
  set height [expr {$width / $aspect}]
  set taps [expr {$height / $row_height * ($width / $tap_distance + 2.0)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
}
set derived_rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
set derived_sites [expr {int(round($derived_rows * $row_height * $aspect / $site_width))}]
puts [format "derived core: %d rows of %d sites, %.3f x %.3f um, estimated %.0f taps" $derived_rows \
  $derived_sites [expr {$derived_sites * $site_width}] [expr {$derived_rows * $row_height}] $taps]

# Keep the outline taken from the first placement of the six-tap netlist
# That placement held 13,146 um2 of cells and taps and 6,086 um2 of macros after repair, with the buffers that it adds
# to the synthesized netlist, so a 3:2 core at 53% is 576 rows of 4320 sites. The floorplan check holds the placed
# design within 53 +/- 1% of it.
set rows 576
set sites 4320
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "core: %d rows of %d sites, %.3f x %.3f um, %.1f%% of it for the netlist and estimated taps" \
  $rows $sites $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

# Keep the margin a whole number of rows and sites
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# Find macros by master and band
proc band_of {name} {
  if {[regexp {g_band\\?\[(\d+)\\?\]} $name -> band]} {
    return $band
  }
  return -1
}
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
set fifos [lsort -command {apply {{a b} {expr {[band_of [$a getName]] - [band_of [$b getName]]}}}} \
  [macros_of fakeregfile_64x64]]
set delay_lines [lsort -command {apply {{a b} {expr {[band_of [$a getName]] - [band_of [$b getName]]}}}} \
  [macros_of fakeram7_256x32]]
set logs [lsort [macros_of fakeram_256x64]]
if {[llength $fifos] != 8 || [llength $delay_lines] != 8 || [llength $logs] != 2} {
  error "expected 8 FIFOs, 8 delay lines and 2 logs, found [llength $fifos], [llength $delay_lines], [llength $logs]"
}

# Put a macro at core coordinates and move it so its pins sit on M4 tracks,
# downward in the upper half of the core and upward in the lower half
set m4_pitch 0.048
set m4_offset 0.012
proc track_shift {inst y} {
  global m4_pitch m4_offset dbu core_height
  set pin_box [[lindex [$inst getITerms] 0] getBBox]
  set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set steps [expr {($centre - $m4_offset) / $m4_pitch}]
  set steps [expr {$y > $core_height / 2 ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {round(($m4_offset + $steps * $m4_pitch - $centre) * $dbu)}]
}
proc put_macro {inst x y orientation {shift ""}} {
  global margin
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] [expr {$margin + $y}]] \
    -orientation $orientation -exact
  if {$shift eq ""} {
    set shift [track_shift $inst $y]
  }
  lassign [$inst getLocation] lx ly
  $inst setPlacementStatus PLACED
  $inst setLocation $lx [expr {$ly + $shift}]
  return $shift
}

# FIFOs in two columns of four at the west edge, pins facing east
# Each column moves onto the tracks as one piece. The pitch is a whole number of M4 tracks, so every FIFO's pins
# stay on track and the 0.08 um gap keeps the 0.072 um spacing of wide M4 between the obstructions.
set fifo_width 8.36
set fifo_height 28.0
set fifo_pitch 28.08
set fifo_channel 8.0
set corner_height 5.4
if {4 * $fifo_pitch + $corner_height > $core_height} {
  error "a FIFO column of [expr {4 * $fifo_pitch}] um leaves no southwest corner in a core $core_height um high"
}
if {abs($fifo_pitch / $m4_pitch - round($fifo_pitch / $m4_pitch)) > 1e-6} {
  error "the FIFO pitch $fifo_pitch um is not a whole number of M4 tracks"
}
set column_shift {}
foreach inst $fifos {
  set band [band_of [$inst getName]]
  set column [expr {$band / 4}]
  set x [expr {$column * ($fifo_width + $fifo_channel)}]
  set y [expr {$core_height - ($band % 4) * $fifo_pitch - $fifo_height}]
  if {[dict exists $column_shift $column]} {
    put_macro $inst $x $y MY [dict get $column_shift $column]
  } else {
    dict set column_shift $column [put_macro $inst $x $y MY]
  }
}
set fifo_east [expr {2 * ($fifo_width + $fifo_channel)}]

# Delay lines in a north and a south row, pins facing the channel to their west.
# The south row is mirrored so that read data leave on the side toward the tap windows.
set line_width 8.36
set line_height 42.0
set line_channel 6.0
foreach inst $delay_lines {
  set band [band_of [$inst getName]]
  set slot [expr {$band % 4}]
  set x [expr {$fifo_east + $line_channel + $slot * ($line_width + $line_channel)}]
  if {$band >= 4} {
    put_macro $inst $x [expr {$core_height - $line_height}] R0
  } else {
    put_macro $inst $x 0 MX
  }
}
set lines_east [expr {$fifo_east + 4 * ($line_width + $line_channel)}]

# Logs on the south side east of the delay lines, near the ring node
set log_width 16.72
set log_channel 6.0
set slot 0
foreach inst $logs {
  set x [expr {$lines_east + $log_channel + $slot * ($log_width + $log_channel)}]
  put_macro $inst $x 0 MX
  incr slot
}
set logs_east [expr {$lines_east + 2 * ($log_width + $log_channel)}]
foreach inst [concat $fifos $delay_lines $logs] {
  $inst setPlacementStatus LOCKED
}

# Hold the clock muxes in the free southwest corner, next to the clock ports
# The walk goes from the clock ports through the mux cells' outputs and stops at any register, clock gate or cell
# outside a clock mux, because a flop's output leads into the data logic.
set clock_ports {clk_sys clk_lp clk_fe clk_ring clk_test}
set mux_patterns {u_clock_mux.* u_fe_clock_mux.* u_ring_clock_mux.*}
proc in_clock_mux {name} {
  foreach pattern $::mux_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set mux_cells {}
set frontier {}
foreach port $clock_ports {
  lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $mux_cells $inst] >= 0 || [$inst isBlock] || ![in_clock_mux [$inst getName]]} {
      continue
    }
    lappend mux_cells $inst
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
if {[llength $mux_cells] > 40} {
  error "the clock mux walk found [llength $mux_cells] cells, far more than the muxes hold"
}
set mux_box [list 0 0 14.0 8.1]
set region [odb::dbRegion_create $block clock_mux]
odb::dbBox_create $region {*}[lmap value $mux_box {expr {round(($margin + $value) * $dbu)}}]
set group [odb::dbGroup_create $region clock_mux]
foreach inst $mux_cells {
  $group addInst $inst
}
puts "clock mux region holds [llength $mux_cells] cells: [lmap inst $mux_cells {$inst getName}]"

# Cut rows around macros and place taps
set macro_halo 1.08
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep pin channels free of global placement, so hold buffers and repairs find room there
proc channel_blockage {x_low x_high y_low y_high} {
  global margin
  create_blockage -soft -region [list [expr {$margin + $x_low}] [expr {$margin + $y_low}] \
    [expr {$margin + $x_high}] [expr {$margin + $y_high}]]
}
set fifo_top $core_height
set fifo_bottom [expr {$core_height - 3 * $fifo_pitch - $fifo_height}]
channel_blockage $fifo_width [expr {$fifo_width + $fifo_channel}] $fifo_bottom $fifo_top
channel_blockage [expr {2 * $fifo_width + $fifo_channel}] [expr {$fifo_east + $line_channel}] $fifo_bottom $fifo_top
for {set slot 1} {$slot < 4} {incr slot} {
  set x_high [expr {$fifo_east + $slot * ($line_width + $line_channel) + $line_channel}]
  set x_low [expr {$x_high - $line_channel}]
  channel_blockage $x_low $x_high 0 $line_height
  channel_blockage $x_low $x_high [expr {$core_height - $line_height}] $core_height
}
channel_blockage $fifo_east [expr {$fifo_east + $line_channel}] 0 $line_height
channel_blockage $lines_east [expr {$lines_east + $log_channel}] 0 $line_height
set x_low [expr {$lines_east + $log_channel + $log_width}]
channel_blockage $x_low [expr {$x_low + $log_channel}] 0 $line_height

# Pins by side, in die coordinates
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}
proc pin_span {low high} {
  global margin
  format "%.3f-%.3f" [expr {$margin + $low}] [expr {$margin + $high}]
}
set_io_pin_constraint -pin_names [ports_matching {clk_sys clk_lp clk_fe clk_ring clk_test}] \
  -region bottom:[pin_span 1.0 6.0]
set_io_pin_constraint -pin_names [ports_matching {rst_* pwr_* test_mode scan_en}] \
  -region bottom:[pin_span 8.0 [expr {$fifo_east - 2.0}]]
set_io_pin_constraint -pin_names [ports_matching {ring_*}] \
  -region bottom:[pin_span [expr {$logs_east + 2.0}] [expr {$logs_east + 30.0}]]
set_io_pin_constraint -pin_names [ports_matching {fe_i* fe_q* fe_valid*}] \
  -region left:[pin_span $fifo_bottom $fifo_top]
set_io_pin_constraint -pin_names [ports_matching {out_* clk_core_out}] \
  -region right:[pin_span [expr {0.25 * $core_height}] [expr {0.75 * $core_height}]]
set_io_pin_constraint -pin_names [ports_matching {scan_in* scan_out*}] \
  -region top:[pin_span [expr {$lines_east + 4.0}] [expr {$core_width - 4.0}]]
place_pins -hor_layers M4 -ver_layers M5

# Swap flops for scan flops before placement
scan_swap_flops

write_flow_stage floorplan
