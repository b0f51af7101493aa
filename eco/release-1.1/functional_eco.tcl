# Functional ECO on the finished layout

source [file join [file dirname [info script]] setup.tcl]
set patch_file [file normalize [flow_env FLOW_PATCH ""]]
set base_dir [file normalize [flow_env FLOW_BASE_DIR ""]]
if {$patch_file eq "" || $base_dir eq ""} {
  error "FLOW_PATCH and FLOW_BASE_DIR must be set"
}
set ::env(FLOW_IN_DB) [file join $base_dir final.odb]
read_flow_db final
read_flow_modes
set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers
read_spef [file join $base_dir final.spef]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell of the base with its place
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set base_cells [$inst getName] [$inst getLocation]
  }
}
puts "ECO: base of [dict size $base_cells] cells"

# Take the fill out
# Only fillers are taken out, by master name, so the decap cells stay. The fillers go back once the new cells stand,
# under new names.
set fill_count [remove_filler_cells]
puts "ECO: $fill_count fillers taken out"
global_route -start_incremental

# Note each changed net
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] 1
  }
}

# Note the nets of the spare cells
# A patch takes a spare by connecting its pins, so the nets of every spare whose pins changed are routed again.
proc spare_pins {} {
  set pins [dict create]
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}
set spares_before [spare_pins]
puts "ECO: [llength [lsort -unique [lmap pin [dict keys $spares_before] {lindex [split $pin /] 0}]]] spare cells in the base"

# Apply the patch with scan flops
set eco_flop_master SDFHx1_ASAP7_75t_$primary_vt
source $patch_file

# Find the spares that the patch took
set spares_used {}
dict for {pin net} [spare_pins] {
  set old_net [dict get $spares_before $pin]
  if {$net eq $old_net} {
    continue
  }
  foreach name [list $net $old_net] {
    if {$name ne ""} {
      touch [$block findNet $name]
    }
  }
  lappend spares_used [lindex [split $pin /] 0]
}
set spares_used [lsort -unique $spares_used]
puts "ECO: [llength $spares_used] spare cells taken by the patch"
foreach name [concat $eco_new_flops $eco_new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    touch [$iterm getNet]
  }
}

# Centre of a cell in database units
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find the clk_core leaves that no clock gate drives
# A leaf's driver chain is followed up through buffers and inverters. A leaf qualifies when its chain ends where
# the leaf of u_config_regs.overflow_flags[0] ends, which the RTL clocks straight from clk_core.
proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 40} {
    incr seen
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set critical_slack 100.0
set leaf_slack 30.0
set reference_leaf [eco_pin_net [eco_register {u_config_regs.overflow_flags[0]}] CLK]
set core_root [clock_root $reference_leaf]
set core_leaves [dict create]
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  if {[clock_root $net] ne $core_root} {
    continue
  }
  set sinks {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }

  # Leave alone a leaf whose registers start or end a path with under 30 ps of setup slack
  # A leaf that takes a sink is routed again, which moves its arrival by a picosecond or two.
  set tight 0
  foreach sink $sinks {
    foreach pin {D QN} {
      set iterm [[$sink getInst] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {$slack ne "" && $slack < $leaf_slack} {
        set tight 1
      }
    }
  }
  set arrival [get_property [sta::db_to_sta_pin [lindex $sinks 0]] arrival_max_rise]
  dict set core_leaves [$net getName] [list [cell_centre $driver] $arrival $tight]
}
set arrivals [lmap leaf [dict values $core_leaves] {lindex $leaf 1}]
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]

# Keep new sinks off the latest and earliest leaves
# A leaf that takes another sink grows by a picosecond or so, and the new sink sits at the end of a wire of its own,
# up to some 15 ps later than the leaf's other sinks. Leaves within 15 ps of the latest arrival or 5 ps of the
# earliest take no new sink, so the insertion delay and the skew stay as they were, nor do leaves with a tight path.
set usable_leaves {}
dict for {name leaf} $core_leaves {
  lassign $leaf - arrival tight
  if {!$tight && $arrival < $latest - 15.0 && $arrival > $earliest + 5.0} {
    lappend usable_leaves $name
  }
}
puts [format "ECO: %d clk_core leaves without a gate, arrivals %.1f to %.1f ps, %d usable for new sinks" \
  [dict size $core_leaves] $earliest $latest [llength $usable_leaves]]

# Take the nearest usable leaf that has fewer than two new sinks
set leaf_new_sinks [dict create]
proc nearest_leaf {point} {
  set best ""
  foreach name $::usable_leaves {
    if {[dict exists $::leaf_new_sinks $name] && [dict get $::leaf_new_sinks $name] >= 2} {
      continue
    }
    set d [distance $point [lindex [dict get $::core_leaves $name] 0]]
    if {$best eq "" || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO: no usable clk_core leaf left"
  }
  dict incr ::leaf_new_sinks $best
  return [$::block findNet $best]
}

# Put each new cell where the cells that it joins stand
# Cells that join only other new cells take the mean of those, so the centres are taken three times over. A cell
# that reads a base net with less than 100 ps of setup slack goes next to that net's driver instead, so that the
# base path gains a pin and almost no wire.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set eco_targets [dict create]
set anchored 0
foreach name [concat $eco_new_flops $eco_new_cells] {
  set anchors {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![dict exists $base_cells [[$driver getInst] getName]]} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $driver] slack_max]
    if {$slack ne "" && $slack < $critical_slack} {
      lappend anchors [cell_centre [$driver getInst]]
    }
  }
  if {[llength $anchors] > 0} {
    dict set eco_targets $name [list [expr {[tcl::mathop::+ {*}[lmap a $anchors {lindex $a 0}]] / [llength $anchors]}] \
      [expr {[tcl::mathop::+ {*}[lmap a $anchors {lindex $a 1}]] / [llength $anchors]}]]
    dict set anchored_cells $name 1
    incr anchored
  }
}
puts "ECO: $anchored new cells placed at the driver of a base net under $critical_slack ps of setup slack"
for {set pass 0} {$pass < 3} {incr pass} {
  foreach name [concat $eco_new_flops $eco_new_cells] {
    if {[info exists anchored_cells] && [dict exists $anchored_cells $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [string match clknet* [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $base_cells $other_name]} {
          lassign [cell_centre $other_inst] x y
        } elseif {[dict exists $eco_targets $other_name]} {
          lassign [dict get $eco_targets $other_name] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set eco_targets $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Read the chain list of the base
set chain_file [file join $base_dir scan_chains_tree.txt]
set chains [dict create]
set channel [open $chain_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) (\d+)$} $line -> chain count]} {
    dict set chains $chain {}
    set current $chain
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $current [string trim $line]
  }
}
close $channel
dict for {chain members} $chains {
  set counts($chain) [llength $members]
}

# Stitch each new flop into a chain
# A new flop goes in front of the nearest chain flop on the same clk_core tree, on one of the shortest chains, so
# the chains stay within one flop of each other and no lockup latch is needed. It takes that flop's scan enable, a
# buffer beside the previous link's driver as its scan input, and the nearest usable leaf as its clock. It then
# stands beside that leaf's buffer, so that its clock wire stays short.
set scan_inserted {}
foreach name $eco_new_flops {
  set flop [$block findInst $name]
  set point [dict get $eco_targets $name]
  set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {set counts($chain)}]]
  set best ""
  dict for {chain members} $chains {
    if {$counts($chain) != $shortest} {
      continue
    }
    foreach member $members {
      set candidate [$block findInst $member]
      if {$candidate eq "NULL" || ![string match SDF* [[$candidate getMaster] getName]]} {
        continue
      }
      set leaf [[$candidate findITerm CLK] getNet]
      if {$leaf eq "NULL" || ![dict exists $core_leaves [$leaf getName]]} {
        continue
      }
      set d [distance $point [cell_centre $candidate]]
      if {$best eq "" || $d < $best_distance} {
        set best $member
        set best_chain $chain
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no chain flop on a usable leaf for $name"
  }
  set next [$block findInst $best]
  set next_si [$next findITerm SI]
  set shift_net [$next_si getNet]
  touch $shift_net
  $next_si disconnect

  # Buffer the shift path next to its driver
  # The flop before the new one may drive a functional path, which a long scan wire to the new flop would slow.
  set buffer_name eco_scan_buffer_[llength $scan_inserted]
  set buffered [eco_cell $buffer_name BUFx2 Y [list A $shift_net]]
  set driver [driver_of $shift_net]
  dict set eco_targets $buffer_name [expr {$driver eq "" ? $point : [cell_centre [$driver getInst]]}]
  [$flop findITerm SI] connect $buffered
  touch $buffered
  set qn_net [[$flop findITerm QN] getNet]
  $next_si connect $qn_net
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  touch [[$next findITerm SE] getNet]
  touch [[$flop findITerm CLK] getNet]
  [$flop findITerm CLK] disconnect
  set leaf [nearest_leaf $point]
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  dict set eco_targets $name [lindex [dict get $core_leaves [$leaf getName]] 0]

  set members [dict get $chains $best_chain]
  set position [lsearch -exact $members $best]
  dict set chains $best_chain [linsert $members $position $name]
  incr counts($best_chain)
  lappend scan_inserted [list $name $best_chain $best]
  puts [format "scan: %s into chain %d ahead of %s, %.1f um away, leaf %s" $name $best_chain $best \
    [expr {double($best_distance) / $dbu}] [$leaf getName]]
}

# Write the new chain list
set channel [open [file join $out_dir scan_chains_tree.txt] w]
dict for {chain members} $chains {
  puts $channel "chain $chain [llength $members]"
  foreach member $members {
    puts $channel "  $member"
  }
}
close $channel
set lengths [lmap chain [dict keys $chains] {set counts($chain)}]
puts "scan: [llength $scan_inserted] flops stitched, chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths]"

# Place the new cells with every base cell held
set new_cells [concat $eco_new_flops $eco_new_cells]
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [dict get $eco_targets $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
proc hold_base_cells {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
hold_base_cells LOCKED
detailed_placement
hold_base_cells PLACED
check_placement

# Route the touched nets
# The router keeps every wire that stands and routes the nets that have none.
proc route_touched {label} {
  set rerouted 0
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO $label: $rerouted nets to route"
  global_route -end_incremental
  detailed_route -output_drc [file join $::out_dir functional_eco_drc.rpt] -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
  return $rerouted
}
route_touched "first route"
set rerouted_nets $touched_nets
set touched_nets [dict create]

# Time the new paths on extracted wires
set spef_file [file join $out_dir eco_extracted.spef]
proc extract_design {} {
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $::spef_file
  read_spef $::spef_file
}
extract_design

# Endpoints that the ECO made or changed
set eco_endpoints {}
foreach name $eco_new_flops {
  lappend eco_endpoints [[$block findInst $name] findITerm D] [[$block findInst $name] findITerm SI]
}
foreach entry $scan_inserted {
  lappend eco_endpoints [[$block findInst [lindex $entry 2]] findITerm SI]
}
for {set bit 26} {$bit < 34} {incr bit} {
  lappend eco_endpoints [[eco_register "u_config_regs.response_data\[$bit\]"] findITerm D]
}
lappend eco_endpoints [[eco_register u_scheduler.epoch_start] findITerm D]

proc endpoint_slacks {} {
  set rows {}
  foreach iterm $::eco_endpoints {
    set pin [sta::db_to_sta_pin $iterm]
    set setup inf
    set hold inf
    foreach scene [flow_scenes] {
      foreach path_end [find_timing_paths -to $pin -path_delay max -scenes $scene] {
        set setup [expr {min($setup, [get_property $path_end slack])}]
      }
      foreach path_end [find_timing_paths -to $pin -path_delay min -scenes $scene] {
        set hold [expr {min($hold, [get_property $path_end slack])}]
      }
    }
    lappend rows [list [get_full_name $pin] $setup $hold]
  }
  return $rows
}

# Pad hold on the ECO's own endpoints
# As in the timing ECO of the base, an endpoint under 8 ps in any scene gets a buffer in front of it, because
# sign-off picks its own reference registers for the port budgets and has read a few picoseconds less.
set hold_margin 8.0
set hold_buffer BUFx2_ASAP7_75t_R
set padded 0
global_route -start_incremental
foreach row [endpoint_slacks] {
  lassign $row pin setup hold
  puts [format "ECO endpoint %-60s setup %8.1f hold %6.1f ps" $pin $setup $hold]
  if {$setup < 0} {
    error "ECO: setup miss of $setup ps at $pin"
  }
  if {$hold < $hold_margin} {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    touch $net
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_fe_reset_hold \
      -net_name eco_fe_reset_hold
    incr padded
  }
}
if {$padded > 0} {
  foreach inst [$block getInsts] {
    if {[string match eco_fe_reset_hold* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      if {[lsearch -exact $new_cells [$inst getName]] < 0} {
        lappend new_cells [$inst getName]
      }
    }
  }
  hold_base_cells LOCKED
  detailed_placement
  hold_base_cells PLACED
  check_placement
  route_touched "hold padding"
  set rerouted_nets [dict merge $rerouted_nets $touched_nets]
  extract_design
  foreach row [endpoint_slacks] {
    lassign $row pin setup hold
    puts [format "ECO endpoint after padding %-46s setup %8.1f hold %6.1f ps" $pin $setup $hold]
  }
} else {
  global_route -end_incremental
}
puts "ECO: $padded endpoints padded for hold"

# Put the fill back
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement

# Count what moved and what was added
set moved 0
set removed 0
foreach name [dict keys $base_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getLocation] ne [dict get $base_cells $name]} {
    incr moved
  }
}
set added_area 0.0
foreach name $new_cells {
  set master [[$block findInst $name] getMaster]
  set added_area [expr {$added_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "ECO figures: %d cells added (%d patch flops, %d patch gates and scan buffers, %d hold buffers),\
  %d spare cells taken, %.2f um2, %d base cells moved, %d base cells removed, %d nets routed again, %d fillers taken out" \
  [llength $new_cells] [llength $eco_new_flops] [llength $eco_new_cells] $padded [llength $spares_used] \
  $added_area $moved $removed [dict size $rerouted_nets] $fill_count]
if {$moved > 0} {
  error "ECO: $moved base cells moved"
}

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

# Write the layout, the netlists and the parasitics
write_flow_stage final
write_verilog [file join $out_dir final.v]
write_verilog -include_pwr_gnd [file join $out_dir final_pg.v]
write_abstract_lef -bloat_occupied_layers [file join $out_dir ammolite_fdr.lef]
set spef_file [file join $out_dir final.spef]
extract_design
report_mode_timing "of the ECO layout"
foreach scene [flow_scenes] {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 3 -endpoint_path_count 1] {
    puts [format "worst hold in %-12s %6.1f ps at %s" $scene [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
