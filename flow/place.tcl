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
