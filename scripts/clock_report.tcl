# Core clock report

source [file join [file dirname [info script]] .. flow setup.tcl]
set mode [flow_env FLOW_MODE wide]
set stage [flow_env FLOW_REPORT_STAGE final]
set report_dir [file normalize [flow_env FLOW_REPORT_DIR [file join $out_dir reports]]]
if {[llength $corners] != 1} {
  error "a clock report takes one corner a session, and FLOW_CORNERS is \"$corners\""
}
set corner [lindex $corners 0]
file mkdir $report_dir

# Read the design with its parasitics
# The finished layout is read with its extracted parasitics. An earlier stage, such as the trial tree of the cts
# stage, is read with the placement estimate, which is how the tree is judged before routing.
set ::clock_tree_built 1
read_flow_db $stage
if {$stage eq "final"} {
  set spef_file [file join $out_dir final.spef]
  if {![file exists $spef_file]} {
    error "missing parasitics $spef_file"
  }
  read_spef $spef_file
  set parasitics "final.spef"
} else {
  set_flow_rc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
puts "clock report of the $mode mode at $corner on $stage.odb with the $parasitics"

# Latest and earliest arrival over a set of clock sinks
proc clock_span {label pins} {
  set latest -inf
  set earliest inf
  set sum 0.0
  set sinks 0
  set missing 0
  set latest_pin ""
  set earliest_pin ""
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      incr missing
      continue
    }
    incr sinks
    set sum [expr {$sum + $late}]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$missing > 0} {
    error "$label: $missing of [expr {$sinks + $missing}] clk_core sinks have no arrival"
  }
  if {$sinks == 0} {
    puts "$label: no sinks"
    return {0 0.0 0.0 0.0 0.0}
  }
  set mean [expr {$sum / $sinks}]
  puts [format "%s: %d sinks, latest %.1f ps at %s, earliest %.1f ps at %s, mean of the late arrivals %.1f ps" \
    $label $sinks $latest $latest_pin $earliest $earliest_pin $mean]
  list $sinks $latest [expr {$latest - $earliest}] $earliest $mean
}

# Mean arrival over clock pins and the largest offset from it
proc mean_arrival {label pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  if {[llength $arrivals] == 0 || "" in $arrivals} {
    error "$label: [llength $arrivals] register clock pins, not all with an arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offset [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
  puts [format "%s: %d registers, mean %.1f ps, largest offset %.1f ps" $label [llength $arrivals] $mean $offset]
  list $mean $offset
}

# Split the sinks into those behind a register gate and the rest
# Register gates are the cells u_icg of the u_cg_* wrappers. The SRAM gates belong to the rest, as do their macros.
set register_gates {}
foreach cell [get_cells -filter "ref_name=~ICG*" *] {
  if {[regexp {(^|\.)u_cg_[^.]+\.u_icg$} [get_full_name $cell]]} {
    lappend register_gates $cell
  }
}
set core_sinks [all_registers -clock_pins -clock clk_core]
array set behind_gate {}
foreach gate $register_gates {
  set output [get_pins -of_objects $gate -filter "direction==output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set behind_gate([get_full_name $load]) 1
  }
}
set gated_sinks {}
set other_sinks {}
foreach pin $core_sinks {
  if {[info exists behind_gate([get_full_name $pin])]} {
    lappend gated_sinks $pin
  } else {
    lappend other_sinks $pin
  }
}
puts "[llength $register_gates] register gates drive [llength $gated_sinks] of [llength $core_sinks] clk_core sinks"

# Delay of the gate stage, from the clock pin of each gate to its output
proc gate_stage {gates} {
  set delays {}
  foreach gate $gates {
    set clock_pin [get_pins -of_objects $gate -filter "direction==input && is_clock==1"]
    set output [get_pins -of_objects $gate -filter "direction==output"]
    set in [get_property $clock_pin arrival_max_rise]
    set out [get_property $output arrival_max_rise]
    if {$in eq "" || $out eq ""} {
      error "register gate [get_full_name $gate] has no clock arrival"
    }
    lappend delays [expr {$out - $in}]
  }
  if {[llength $delays] == 0} {
    return {0.0 0.0}
  }
  list [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]
}

# Measure the tree as sign-off times it
# The constraints derate late arrivals by 1.05 and early ones by 0.95, so the latest sink takes the late derate and
# the earliest the early one. The skew keeps the derate of the common trunk, which path timing takes back, so it is
# the pessimistic figure.
lassign [clock_span "derated" $core_sinks] sinks derated_insertion derated_skew
lassign [clock_span "derated, ungated" $other_sinks] other_count other_latest other_skew other_earliest other_mean
lassign [clock_span "derated, gated" $gated_sinks] gated_count gated_latest gated_skew gated_earliest gated_mean
lassign [gate_stage $register_gates] gate_fastest gate_slowest
puts [format "gate stage, derated: %d gates, %.1f to %.1f ps" [llength $register_gates] $gate_fastest $gate_slowest]

# Measure the tree as built
unset_timing_derate
lassign [clock_span "without derates" $core_sinks] - tree_insertion tree_skew

# Measure the forwarded clock and the port registers without derates
set out_pins [get_fanin -to [get_ports {out_*}] -startpoints_only -flat]
lassign [mean_arrival "out_* registers" $out_pins] out_mean -
set forward_arrival [get_property [get_ports clk_core_out] arrival_max_rise]
set fe_cells [get_cells -of_objects [get_fanout -from [get_ports {fe_*}] -endpoints_only -flat]]
lassign [mean_arrival "fe_* registers" [get_pins -of_objects $fe_cells -filter "is_register_clock==1"]] \
  fe_mean fe_offset
set ring_cells [get_cells -of_objects [concat [get_fanout -from [get_ports {ring_in_*}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {ring_out_*}] -startpoints_only -flat]]]
lassign [mean_arrival "ring_* registers" [get_pins -of_objects $ring_cells -filter "is_register_clock==1"]] \
  ring_mean ring_offset

# Hold the derated figures to the limits
# Before routing, the tree must leave margin for the wires that the estimate does not see.
set insertion_limit 350.0
set skew_limit 80.0
set margin [expr {$stage eq "final" ? 0.0 : [flow_env FLOW_REPORT_MARGIN 10.0]}]
set verdict pass
if {$derated_insertion > $insertion_limit - $margin || $derated_skew > $skew_limit - $margin} {
  set verdict FAIL
}
set row [format "%-9s %-6s %6d %9.1f %7.1f %9.1f %7.1f %8.1f %8.1f %7.1f %8.1f %6.1f %8.1f %6.1f  %s" \
  $mode $corner $sinks $tree_insertion $tree_skew $derated_insertion $derated_skew $out_mean $forward_arrival \
  [expr {$forward_arrival - $out_mean}] $fe_mean $fe_offset $ring_mean $ring_offset $verdict]
puts "clock report: $row"
set channel [open [file join $report_dir clock_${mode}_$corner.txt] w]
puts $channel $row
close $channel

# Write the gated and ungated sinks apart
set split [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %6.1f %6d %8.1f %8.1f %8.1f %6.1f %5d %6.1f %6.1f" \
  $mode $corner $other_count $other_earliest $other_mean $other_latest $other_skew \
  $gated_count $gated_earliest $gated_mean $gated_latest $gated_skew \
  [llength $register_gates] $gate_fastest $gate_slowest]
puts "gated and ungated: $split"
set channel [open [file join $report_dir gates_${mode}_$corner.txt] w]
puts $channel $split
close $channel

if {$verdict ne "pass"} {
  error [format "core clock of the %s mode at %s: derated insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f)" \
    $mode $corner $derated_insertion [expr {$insertion_limit - $margin}] $derated_skew [expr {$skew_limit - $margin}]]
}
