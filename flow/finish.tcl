# Finishing

source [file join [file dirname [info script]] setup.tcl]
read_flow_db eco
read_flow_modes
set_flow_rc

# Fill the rows
# The decap cells went in before detailed routing, because their M1 shapes can break spacing to routed wires, so only
# plain fillers go in here. Fill that stands is taken out by master name first, which keeps the decaps. Every flavour
# is offered, because a gap takes the filler whose implant matches its neighbours.
puts "finish: [remove_filler_cells] fillers taken out"
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement

# Check the routes and the grid
set failures 0
set drc_report [file join $out_dir final_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set rule_count [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antenna_count [check_antennas]
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "power grid $net_name: $message"
    incr failures
  }
}
puts "final checks: $rule_count rule violations in $drc_report, $antenna_count antenna violations, $failures power grid faults"

# Write the layout and the netlist before extraction
write_flow_stage final
write_verilog [file join $out_dir final.v]
write_verilog -include_pwr_gnd [file join $out_dir final_pg.v]
write_abstract_lef -bloat_occupied_layers [file join $out_dir ammolite_fdr.lef]

# Extract and time the routed design
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
set spef_file [file join $out_dir final.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
read_spef $spef_file
report_mode_timing "of the routed design"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
