# Routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_flow_db cts
set_flow_rc
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

proc report_stage_timing {label} {
  puts "timing $label:"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# Keep signals on M2 to M7, and the trunk and upper tree on M6 and M7
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Leave room on the lower layers
# M2 carries the cells' pin access and M3 the short hops between rows, so both keep more spare tracks than the
# stock quarter.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# Route globally
set congestion_report [file join $out_dir global_route_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_stage_timing "at global route"

# Repair on the global routes
set hold_margin 10.0
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_timing -setup

# Repair hold with the scan enable free
# Case analysis holds scan_en low in the functional constraints, which would leave the shift paths without hold
# repair. Setup stays repaired under the functional case analysis, as sign-off times it.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
puts "hold with scan_en free:"
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

# Report the global route
estimate_parasitics -global_routing
report_design_area
report_stage_timing "after repair at global route"
report_clock_skew
write_flow_stage global_route
if {[flow_env FLOW_STOP_AFTER ""] eq "global_route"} {
  puts "stopping after the global route"
  exit
}

# Repair antennas
# The ASAP7 technology LEF gives no antenna rules and the kit has no diode cell, so the check should find nothing
# and any repair can only use metal bridges.
set antenna_count [check_antennas]
puts "antenna violations on the global routes: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -jumper_only -ratio_margin 10
  check_antennas
}

# Route in detail
set drc_report [file join $out_dir route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Report
check_antennas
write_flow_stage route
