# Timing ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
read_flow_db route
read_flow_modes
set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Extract the routed design and time it on its own wires
# The repairs before routing worked on estimates, and the last hold misses show only on the extracted wires.
set spef_file [file join $out_dir eco_input.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
read_spef $spef_file
report_mode_timing "before the ECO"

# Slow the earliest clock branches by threshold voltage
# The tree builder balances its leaves on estimated wires. Routed, some branches came out faster than it planned,
# the long ones to the SRAM gates by up to 16 ps, and the derated skew of the core tree reached its 80 ps limit at
# SS. Each leaf driver (leaf buffer, register gate or SRAM gate) whose earliest sink at SS lies more than the aimed
# skew before the latest sink takes the next slower threshold voltage, a round at a time. A flavor of the same cell
# keeps its footprint and pins, so no wire changes and the extracted parasitics stay valid. Arrivals are read at
# each driver's first and last sink in the functional scenes at SS, one scene at a time.
set skew_aim 74.0
set slower_flavor {_SL _L _L _R}
set skew_scenes [lsearch -all -inline -not [lsearch -all -inline [flow_scenes] *ss] shift*]
set block [ord::get_db_block]
set leaf_sinks [dict create]
foreach pin [all_registers -clock_pins -clock clk_core] {
  set output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  dict lappend leaf_sinks [get_full_name [get_cells -of_objects $output]] $pin
}
proc clock_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at [get_full_name $pin] in scene $scene"
  }
  list $early $late
}
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set probes [dict create]
  dict for {driver pins} $leaf_sinks {
    set ordered [lsort -real -index 1 [lmap pin $pins {list $pin [get_property $pin arrival_max_rise]}]]
    dict set probes $driver [list [lindex $ordered 0 0] [lindex $ordered end 0]]
  }
  set early_drivers {}
  foreach scene $skew_scenes {
    set arrivals [dict create]
    dict for {driver pair} $probes {
      dict set arrivals $driver [list [lindex [clock_arrival $scene [lindex $pair 0]] 0] \
        [lindex [clock_arrival $scene [lindex $pair 1]] 1]]
    }
    set latest [tcl::mathfunc::max {*}[lmap pair [dict values $arrivals] {lindex $pair 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap pair [dict values $arrivals] {lindex $pair 0}]]
    puts [format "skew round %d, scene %s: sinks of %d leaf drivers from %.1f (early) to %.1f ps (late)" $round \
      $scene [dict size $probes] $earliest $latest]
    dict for {driver pair} $arrivals {
      if {[lindex $pair 0] < $latest - $skew_aim} {
        lappend early_drivers $driver
      }
    }
  }
  set changed 0
  foreach driver [lsort -unique $early_drivers] {
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master] || ![regexp {^(.*)(_SL|_L|_R)$} $master -> base flavor]} {
      error "leaf driver $driver is a $master"
    }
    set next [string map $slower_flavor $flavor]
    if {$next eq $flavor} {
      puts "skew: $driver ($master) has no slower flavor"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $base$next]
    puts "skew: $driver from $master to $base$next"
    incr changed
  }
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}
puts "skew: $swapped flavor swaps at leaf drivers"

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
puts "ECO: [remove_filler_cells] fillers taken out"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair the static ports' nets as switching nets
# Case analysis holds test_mode and scan_en, so their nets show no slew to the repairs. The tree stage's timing
# repair put an INVx1 on the inverted test_mode of the ring clock mux, and routed it drove eight loads at 329 ps at SS
# against the 320 ps limit (sign-off, before this repair). Pins are not swapped in the setup repair, so that every
# change shows in a cell's master, place or nets.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair setup on the routed wires
repair_timing -setup -skip_pin_swap -skip_gate_cloning {*}[flow_env FLOW_ECO_REPAIR_ARGS ""]

# Pad the last hold misses one endpoint at a time
# Sign-off picks the register that a port budget counts from at each corner on its own, and saw the fe ports in shift
# mode at FF 6 ps worse than this session does, so every endpoint under 8 ps in any scene gets a buffer in front of
# it. The hold repair of the earlier stages aims well past its margin, and here it padded some 1,100 scan paths that
# sign-off passes.
set hold_margin 8.0
set hold_buffer BUFx2_ASAP7_75t_R
set hold_endpoints {}
foreach scene [flow_scenes] {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend hold_endpoints [get_full_name [get_property $path_end endpoint]]
  }
}
foreach endpoint [lsort -unique $hold_endpoints] {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    error "hold under $hold_margin ps at the port $endpoint, which no buffer can pad"
  }
  insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold
  puts "hold: padded $endpoint"
}
puts "hold: [llength [lsort -unique $hold_endpoints]] endpoints under $hold_margin ps padded"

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
