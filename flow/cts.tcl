# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
read_flow_db place
set_flow_rc
set_dont_use $dont_use_cells

# Route the trunk and the upper tree on thick metal
# The clock range applies only to clock nets that reach no register or macro clock pin, so leaf nets keep the
# signal layers.
set_routing_layers -signal $signal_layers -clock $trunk_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the core clock root at the mux output
set root_pin [lindex [get_property [get_clocks clk_core] sources] 0]
set root_net [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]
set root_driver [net_driver $root_net]
puts "clk_core root: [get_full_name $root_pin] on net [$root_net getName], [llength [$root_net getITerms]] pins"

# Take the forwarded clock port off the root
# It is fed from a leaf near the east edge once the tree stands, so that its edge follows the output registers.
set forward_port [$block findBTerm clk_core_out]
set forward_net [$forward_port getNet]
set forward_buffer ""
if {$forward_net eq $root_net} {
  $forward_port disconnect
  set forward_net [odb::dbNet_create $block clk_core_out_leaf]
  $forward_port connect $forward_net
} else {
  set driver [net_driver $forward_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set forward_buffer [$driver getInst]
    set buffer_input [$forward_buffer findITerm A]
    if {[$buffer_input getNet] eq $root_net} {
      $buffer_input disconnect
    } else {
      set forward_buffer ""
    }
  }
}

# Find the centre of the core clock sinks
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
set centre_x [expr {$sum_x / $sinks / $dbu}]
set centre_y [expr {$sum_y / $sinks / $dbu}]
lassign [[$root_driver getInst] getLocation] start_x start_y
set start_x [expr {double($start_x) / $dbu}]
set start_y [expr {double($start_y) / $dbu}]
puts [format "trunk from (%.1f, %.1f) toward the sink centre (%.1f, %.1f), %d sinks" \
  $start_x $start_y $centre_x $centre_y $sinks]

# Lay the trunk from the mux toward the centre
# insert_buffer leaves the root net on the load side, so each new buffer lands between the previous one and the
# loads, and its input net becomes the next piece of trunk. The first buffer stands at the mux, whose NAND3 output
# is too weak for a wire: driving the first third of the trunk it took 38 ps with 72 ps of slew, and the next buffer
# 35 ps more for that slew (release 1.2, low-power SS). The last buffer drives the last piece to the tree's root.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 90.0
set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
set trunk_nets {}
set trunk_buffers {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set share [expr {double($stage - 1) / $stages}]
  set x [expr {$start_x + $share * ($centre_x - $start_x)}]
  set y [expr {$start_y + $share * ($centre_y - $start_y)}]
  set buffer [insert_buffer -net [$root_net getName] -buffer_cell $trunk_buffer -location [list $x $y] \
    -buffer_name clk_core_trunk_$stage -net_name clk_core_trunk_$stage]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lappend trunk_nets [[$buffer_inst findITerm A] getNet]
  lappend trunk_buffers $buffer
}
set_dont_touch $trunk_buffers
detailed_placement

# Give the trunk double spacing on M6 and M7
# The M6 and M7 width tables skip from 0.032 to 0.16 um, so a wire of twice the least width is refused and the
# router would taper it to the default rule. The trunk keeps the least width and twice the spacing.
create_ndr -name clock_trunk -spacing *2
proc mark_trunk {trunk_nets} {
  foreach trunk_net $trunk_nets {
    $trunk_net setSigType CLOCK
  }
}
foreach trunk_net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}
mark_trunk $trunk_nets
puts "trunk: $stages buffers on nets [lmap trunk_net $trunk_nets {$trunk_net getName}]"

# Find the roots of the clk_fe and clk_ring trees behind their test clock muxes
set tree_roots [list [$root_net getName]]
foreach port {clk_fe clk_ring} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set output ""
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  lappend tree_roots [$net getName]
}
puts "tree roots: $tree_roots"

# Give the register gates to the tree builder as leaves
# Each gate was placed at the centre of its bank and sized at placement. As a leaf it gets no tree below it, and the
# builder hangs its clock pin early enough that its bank arrives with the ungated registers. The builder's own
# command for this stands in the tools' hook.
set register_gates {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)u_cg_[^.]+\.u_icg$} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend register_gates [$inst getName]
  }
}
puts "register gates: [llength $register_gates] leaves of the tree"
set leaf_gate_hook [flow_env FLOW_CTS_GATE_HOOK ""]
if {[llength $register_gates] > 0} {
  if {$leaf_gate_hook eq ""} {
    error "the register gates need FLOW_CTS_GATE_HOOK to reach the tree builder as leaves"
  }
  source $leaf_gate_hook
}

# Build the trees of SLVT buffers
# The slew aim at the leaves is an option of the tree builder, so it comes with FLOW_CTS_ARGS.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $tree_roots -root_buf BUFx16f_ASAP7_75t_SL -buf_list $tree_buffers \
  -apply_ndr none {*}[flow_env FLOW_CTS_ARGS ""]

# Mark the trunk as clock nets again, because the tree builder leaves them as signals
mark_trunk $trunk_nets

# Feed the forwarded clock from the leaf nearest its pin
set pin_box [$forward_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set best ""
set best_distance inf
foreach inst [$block getInsts] {
  if {![string match BUF*_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$leaf && $distance < $best_distance} {
    set best_distance $distance
    set best $net
  }
}
if {$best eq ""} {
  error "no leaf of the core tree drives a scan flop"
}
set port_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
if {$forward_buffer eq ""} {
  set forward_buffer [odb::dbInst_create $block $port_cell clk_core_out_buffer]
  [$forward_buffer findITerm Y] connect $forward_net
} else {
  $forward_buffer swapMaster $port_cell
}
[$forward_buffer findITerm A] connect $best
$forward_buffer setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
$forward_buffer setPlacementStatus PLACED
set_dont_touch [get_cells [$forward_buffer getName]]
puts [format "clk_core_out buffer %s fed from leaf net %s, %.1f um from the pin" \
  [$forward_buffer getName] [$best getName] [expr {$best_distance / $dbu}]]
detailed_placement
check_placement

# Order the scan chains by leaf net
scan_order_by_leaf [file join $out_dir scan_chains.txt] [file join $out_dir scan_chains_tree.txt]

# Time the ports against the tree in every mode
# The port budgets count from the mean clock arrival, which the constraints find only once the tree is built.
read_flow_modes

estimate_parasitics -placement

# Delay clk_test into the fe and ring trees until they meet the core tree in test mode
# The core tree adds its mux, the trunk and a larger tree, and reached its registers about 140 ps (SS) after the fe
# and ring trees did. Paths between the trees, which scan capture uses, then missed hold by up to 110 ps. The delay
# stands ahead of the test clock muxes, so the functional clk_fe and clk_ring trees keep their latency.
set_mode shift
set balance_scene shift_ss
set test_gate_pins {u_fe_clock_mux.u_test_gate/A u_ring_clock_mux.u_test_gate/A}
proc test_gate_arrival {scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins u_fe_clock_mux.u_test_gate/A]}
  regexp {\(clk_test \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}
set gap [expr {[mean_clock_arrival clk_core $balance_scene] - [mean_clock_arrival clk_test $balance_scene]}]
set start [test_gate_arrival $balance_scene]
lassign [[$block findInst u_fe_clock_mux.u_test_gate] getLocation] x y
set delay_location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]
set delay_buffers {}
set added 0.0
set step 0.0
while {$gap - $added > $step / 2.0 && [llength $delay_buffers] < 20} {
  lappend delay_buffers [insert_buffer -load_pins $test_gate_pins -buffer_cell BUFx4_ASAP7_75t_SL \
    -location $delay_location -buffer_name clk_test_delay -net_name clk_test_delay]
  set now [expr {[test_gate_arrival $balance_scene] - $start}]
  set step [expr {$now - $added}]
  set added $now
}
set_dont_touch $delay_buffers
set_mode [lindex $flow_modes 0]
puts [format "clk_test delay: %d buffers add %.1f ps at SS for a gap of %.1f ps" [llength $delay_buffers] $added $gap]
detailed_placement
check_placement

estimate_parasitics -placement
report_mode_timing "after the tree"
report_clock_skew

# Repair setup and hold in every mode at the slow and fast corners
# The shift mode holds scan_en high and runs every tree from clk_test, so its hold repair covers the shift paths
# and the paths between trees.
set hold_margin 10.0
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin {*}[flow_env FLOW_CTS_HOLD_ARGS ""]
detailed_placement
check_placement
global_connect
mark_trunk $trunk_nets

# Report
estimate_parasitics -placement
report_design_area
report_mode_timing "after repair"
report_clock_skew
set forward_arrival [get_property [get_ports clk_core_out] arrival_max_rise]
set out_clock_pins [get_fanin -to [get_ports {out_*}] -startpoints_only -flat]
set out_mean [expr {[tcl::mathop::+ {*}[lmap pin $out_clock_pins {get_property $pin arrival_max_rise}]] / [llength $out_clock_pins]}]
puts [format "clk_core_out at its pin %.1f ps, output registers' mean %.1f ps, offset %.1f ps (latest corner)" \
  $forward_arrival $out_mean [expr {$forward_arrival - $out_mean}]]

write_flow_stage cts
