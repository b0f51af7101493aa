# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
read_flow_db pdn
set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally with timing
set place_density 0.6
global_placement -timing_driven -density $place_density
source [file join $flow_dir gates.tcl]

# Pull each SRAM clock gate to its macro clock pin and strengthen it.
# The macro clock pins load 25 fF, which an ICGx1 drives at several hundred ps of slew.
set block [ord::get_db_block]
set gate_drive 4
set dbu [$block getDbUnitsPerMicron]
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
# cell.
foreach port {clk_sys clk_lp clk_test} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Repair slew, load and fanout, including the scan enable tree
estimate_parasitics -placement
repair_design -case_ports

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
