# Timing ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
read_flow_db final
read_flow_modes
set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Read the extracted parasitics of the input design
set input_db [flow_env FLOW_IN_DB [file join $out_dir final.odb]]
set spef_file [flow_env FLOW_ECO_SPEF [file join [file dirname $input_db] final.spef]]
read_spef $spef_file
report_mode_timing "before the ECO"

# Note each cell's master, place and nets
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  list [[$inst getMaster] getName] [$inst getLocation] $nets
}
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair on the routed wires
# Pins are not swapped, so that every change shows in a cell's master, place or nets.
set hold_margin 10.0
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_gate_cloning {*}[flow_env FLOW_ECO_REPAIR_ARGS ""]

# Repair hold in every mode
repair_timing -hold -hold_margin $hold_margin

# Find the changed cells and hold the others in place
set changed_nets [dict create]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    continue
  }
  foreach pair [lindex $state 2] {
    dict set changed_nets [lindex [split $pair =] 1] 1
  }
  if {[dict exists $before $name]} {
    foreach pair [lindex [dict get $before $name] 2] {
      dict set changed_nets [lindex [split $pair =] 1] 1
    }
  }
}

# Legalize the new and resized cells
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Take up the wires of the touched nets
# The router keeps the wires that stand and routes only nets without them.
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [llength $held] cells held, $rerouted nets routed again"
global_route -end_incremental

# Route the touched nets
set drc_report [file join $out_dir eco_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
global_connect

# Report
# The new nets have no parasitics until the finishing stage extracts the design again.
report_mode_timing "after the ECO, with the new nets unextracted"
write_flow_stage eco
