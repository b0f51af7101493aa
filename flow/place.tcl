# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
read_flow_db pdn
set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep room beside the configuration banks and the loop estimates
# RATE, PILOT_F1 and PILOT_F2 of every band run to the band state and the correlator, and the loops' estimates back
# to the register read mux, so these banks gather where the wide buses meet. Packed there at 80 to 88%, they took
# the global route of release 1.2 over its capacity by 708 tracks, mostly on M2, where pin access needs the tracks
# most. Padding the loops' averages as well, or capping them in a box of their own, moved more cells against the
# edges of the box below and overflowed there instead.
set spread_patterns {u_config_regs.cfg_rate* u_config_regs.cfg_pilot_f1* u_config_regs.cfg_pilot_f2*
  u_bias_loops.ph_est* u_bias_loops.gd_est*}
set spread_padding 3
set spread_flops [get_cells $spread_patterns]
set_placement_padding -instances $spread_flops -left $spread_padding -right $spread_padding
puts "padding: [llength $spread_flops] configuration and estimate flops keep $spread_padding sites on each side"

# Place globally with timing
# The target density stays a little above the 53% utilization, so that the cells pushed out of the box below find
# room nearby.
set place_density 0.56
global_placement -timing_driven -density $place_density

# Hold the areas where the banks and estimates gathered to 60% density, and place again with routability
# Each box spans the middle 90% of its group in each direction, so a few flops drawn far off by their loads do not
# widen it. At 50%, or over the core's whole height, a box pushed the displaced cells into crowds of their own at its
# edges. The RATE banks gather with the band state's move registers, whose adders take them, and the pilot and
# estimate banks with the correlator and loops, so each group has a box of its own. One box over all the banks lay
# between the two, and the RATE banks and move registers crowded outside it at 75 to 78% of the area, 38 tracks over
# the first global route (runs reach-trials). A box over the RATE banks alone pushed the move registers into such a
# crowd at its edge, 8 tracks over.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc share_point {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
set spread_groups [list \
  rate {u_config_regs.cfg_rate* u_band_state.move* u_band_state.step_moved*} \
  pilot_estimate {u_config_regs.cfg_pilot_f1* u_config_regs.cfg_pilot_f2* u_bias_loops.ph_est* u_bias_loops.gd_est*}]
set spread_density 60
set spread_blockages {}
foreach {group patterns} $spread_groups {
  set spread_x {}
  set spread_y {}
  foreach flop [get_cells $patterns] {
    set box [[$block findInst [get_full_name $flop]] getBBox]
    lappend spread_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend spread_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set spread_box [list [share_point $spread_x 0.05] [share_point $spread_y 0.05] \
    [share_point $spread_x 0.95] [share_point $spread_y 0.95]]
  lappend spread_blockages [create_blockage -region $spread_box -max_density $spread_density]
  puts [format "partial blockage at %d%% over the %s banks, (%.1f, %.1f) to (%.1f, %.1f) um" $spread_density $group \
    {*}$spread_box]
}
global_placement -timing_driven -routability_driven -density $place_density

# Take the blockage out again, because the placement check takes the taps under it for misplaced cells
foreach blockage $spread_blockages {
  odb::dbBlockage_destroy $blockage
}
source [file join $flow_dir gates.tcl]

# Pull each SRAM clock gate to its macro clock pin and strengthen it.
# The macro clock pins load 25 fF, which an ICGx1 drives at several hundred ps of slew.
set gate_drive 4
set gate_offset [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set macro_centre [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$pin_x < $macro_centre} {
          set x [expr {$pin_x - $gate_offset - [[$gate getMaster] getWidth]}]
        } else {
          set x [expr {$pin_x + $gate_offset}]
        }
        $gate setLocation $x $pin_y
        regsub {^ICGx[0-9p]+_} [[$gate getMaster] getName] "ICGx${gate_drive}_" stronger
        $gate swapMaster [[ord::get_db] findMaster $stronger]
      }
    }
  }
}

# Spread spare cells over the core
# A cluster stands every 33 um across and 31 um up, 7 by 5 over the core, so a metal fix anywhere reaches a spare
# within about 16 um in each direction. Each holds two inverters, two NAND2, two NOR2, an AO22 (a multiplexer with
# one inverter), a flip-flop, and a tie-high and a tie-low cell. Inputs are tied low and outputs left open. The
# flip-flop hangs on the core clock net, so the tree builder clocks it like any other register, and the scan stitch
# leaves it out so that a fix can use it without breaking a chain.
# The gates and ties are kept from repair by set_dont_touch. The flip-flop is not, because the tree builder must
# move its clock pin to a leaf.
set spare_columns 7
set spare_rows 5
set spare_kinds {INVx1 INVx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AO22x1 DFFHQNx1}
set core [$block getCoreArea]
set core_clock_pin [lindex [get_property [get_clocks clk_core] sources] 0]
set core_clock_net [$block findNet [get_full_name [get_nets -of_objects $core_clock_pin]]]
if {$core_clock_net eq "NULL"} {
  error "no net at the clk_core source [get_full_name $core_clock_pin]"
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
      [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
  }
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set spare_count 0
set spare_fixed {}
set spare_nets {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $spare_columns)}]
    set y [expr {[$core yMin] + ([$core dy] * (2 * $row + 1)) / (2 * $spare_rows)}]

    # Step clear of a macro along the row
    set tries 0
    while {[in_macro $x $y] && $tries < 40} {
      set x [expr {$x + 2 * $dbu}]
      incr tries
    }
    if {[in_macro $x $y] || $x > [$core xMax]} {
      error "spare cluster $row.$column: no room near its grid point"
    }

    # Build the cluster round its tie-low net
    set prefix "spare_r${row}_c${column}"
    set tie_low [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$primary_vt] ${prefix}_tie_low]
    set tie_high [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_$primary_vt] ${prefix}_tie_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie_low findITerm L] connect $low
    set cluster [list $tie_low $tie_high]
    set index 0
    foreach kind $spare_kinds {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${kind}_ASAP7_75t_$primary_vt] \
        ${prefix}_[string tolower [regsub {x.*} $kind ""]]_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $core_clock_net
        } else {
          $iterm connect $low
        }
      }
      lappend cluster $inst
      incr index
    }

    # Put the cluster at its grid point for the legalizer
    foreach inst $cluster {
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      if {![string match DFF* [$master getName]]} {
        lappend spare_fixed [$inst getName]
      }
    }
    lappend spare_nets [$low getName]
    incr spare_count [llength $cluster]
  }
}
set_dont_touch [get_cells $spare_fixed]
set_dont_touch [get_nets $spare_nets]
puts "spares: [expr {$spare_rows * $spare_columns}] clusters, $spare_count cells"

# Stitch the scan chains by location
scan_stitch_chains [file join $out_dir scan_chains.txt]

# Connect the supplies of the lockup latches
global_connect

# Buffer the ports, the static ones by hand because buffer_ports leaves them out
set port_buffer BUFx4_ASAP7_75t_$primary_vt
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Buffer the clock ports that feed several mux cells
# Every port needs one cell between it and its logic. clk_fe and clk_ring feed one gate each, which serves as that
# cell. The buffers are SLVT like the mux, because they stand in the core tree's insertion delay, where an LVT
# BUFx4 took 36 ps at SS.
set clock_port_buffer BUFx4f_ASAP7_75t_SL
foreach port {clk_sys clk_lp clk_test} {
  insert_buffer -net $port -buffer_cell $clock_port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Repair slew, load and fanout, including the scan enable tree
estimate_parasitics -placement
repair_design -case_ports

# Repair the scan enable tree again as a switching net, with room for its routes
# Held at 0 by case analysis, the tree shows no slew to the repairs of the later stages. Routed, one of its inverters
# drove 55 fF over 76 um and 3,051 scan enable pins saw up to 440 ps of slew at SS against 320 (run freeze-pass), so
# it is repaired here to 40% inside the limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "scan_en port drives [llength [$scan_en_net getITerms]] pins"

write_flow_stage place
