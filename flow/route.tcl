# Routing

source [file join [file dirname [info script]] setup.tcl]
read_flow_db cts
read_flow_modes
set_flow_rc
set_dont_use $dont_use_cells

# Keep signals on M2 to M7, and the trunk and upper tree on M6 and M7
set_routing_layers -signal $signal_layers -clock $trunk_layers
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_core_trunk_* [$net getName]]} {
    $net setSigType CLOCK
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  error "no clk_core_trunk nets in the clock tree"
}

# Measure the global routes of the trunk on each layer
proc trunk_layers {trunk_nets} {
  array set lengths {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $trunk_nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set lengths($layer) [expr {[info exists lengths($layer)] ? $lengths($layer) : 0.0}]
      set lengths($layer) [expr {$lengths($layer) + max([$box dx], [$box dy]) / double($dbu)}]
    }
  }
  set total 0.0
  set upper 0.0
  foreach layer [lsort [array names lengths]] {
    set total [expr {$total + $lengths($layer)}]
    if {$layer in {M6 M7}} {
      set upper [expr {$upper + $lengths($layer)}]
    }
    puts [format "trunk guides on %s: %.1f um" $layer $lengths($layer)]
  }
  return [expr {$total > 0 ? $upper / $total : 0.0}]
}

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
report_mode_timing "at global route"

# Repair on the global routes
# The repairs change failing paths alone, because cells that were sized on passing paths made hold paths that this
# stage then buffered. The options that limit them are the repair's own, so they come with FLOW_ROUTE_SETUP_ARGS and
# FLOW_ROUTE_HOLD_ARGS.
set hold_margin 10.0
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_timing -setup {*}[flow_env FLOW_ROUTE_SETUP_ARGS ""]

# Repair hold in every mode, at the ends that miss the margin
repair_hold -hold_margin $hold_margin {*}[flow_env FLOW_ROUTE_HOLD_ARGS ""]
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
global_connect

# Report the global route
estimate_parasitics -global_routing
report_design_area
report_mode_timing "after repair at global route"
report_clock_skew

write_flow_stage global_route

# Check that the trunk runs on M6 and M7, leaving only the pin access below
set minimum_share 0.9
set trunk_share [trunk_layers $trunk_nets]
puts [format "trunk: %.0f%% of its global routes on M6 and M7" [expr {100.0 * $trunk_share}]]
if {$trunk_share < $minimum_share} {
  error "the clock trunk's global routes leave M6 and M7"
}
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

# Put decap cells into part of the free sites
# Every gap first takes decaps as it would take fillers, and the rule below decides which stay. Within 5 um of a
# clock mux cell, a trunk driver or a clock gate all of them stay, because those cells switch the largest loads on
# every edge. Elsewhere they keep a fifth of the area that they took, spread evenly along the rows, so that the
# routed ECO and a later patch still find free sites beside any cell and the router keeps room for pin access.
# The decaps are all an even number of sites wide, and the fill step refuses a gap that it can't close, so fillers
# close the rest of each gap and come out again at once.
set decap_cells {}
foreach vt $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend decap_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set decap_reach 5.0
set decap_share 0.2
filler_placement -prefix DECAP_ $decap_cells
remove_filler_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($decap_reach * $dbu)}]
set anchors {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clock_mux* $name] || [string match clk_core_trunk_* $name] ||
      [string match ICG* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend anchors [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
proc near_anchor {x y} {
  foreach box $::anchors {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Thin the decaps out away from the clock drivers
set near_count 0
set kept_count 0
set removed_count 0
set seen_area 0.0
set kept_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[near_anchor [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    incr near_count
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set seen_area [expr {$seen_area + $area}]
  if {$kept_area + $area <= $decap_share * $seen_area} {
    set kept_area [expr {$kept_area + $area}]
    incr kept_count
  } else {
    odb::dbInst_destroy $inst
    incr removed_count
  }
}
global_connect
check_placement
puts [format "decaps: %d beside %d clock drivers and gates, %d elsewhere (%.0f%% of their room), %d taken back" \
  $near_count [llength $anchors] $kept_count [expr {100.0 * $kept_area / max($seen_area, 1.0)}] $removed_count]

# Route in detail
set drc_report [file join $out_dir route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Report
check_antennas
write_flow_stage route
