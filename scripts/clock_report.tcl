# Core clock report

source [file join [file dirname [info script]] .. flow setup.tcl]
set mode [flow_env FLOW_MODE wide]
set report_dir [file normalize [flow_env FLOW_REPORT_DIR [file join $out_dir reports]]]
if {[llength $corners] != 1} {
  error "a clock report takes one corner a session, and FLOW_CORNERS is \"$corners\""
}
set corner [lindex $corners 0]
file mkdir $report_dir

# Read the routed design with its parasitics
set ::clock_tree_built 1
read_flow_db final
set spef_file [file join $out_dir final.spef]
if {![file exists $spef_file]} {
  error "missing parasitics $spef_file"
}
read_spef $spef_file
set_propagated_clock [all_clocks]
puts "clock report of the $mode mode at $corner"

# Latest and earliest arrival over the core clock sinks
proc core_clock_span {label} {
  set latest -inf
  set earliest inf
  set sinks 0
  set missing 0
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      incr missing
      continue
    }
    incr sinks
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$sinks == 0 || $missing > 0} {
    error "$missing of [expr {$sinks + $missing}] clk_core sinks have no arrival"
  }
  puts [format "%s: %d sinks, latest %.1f ps at %s, earliest %.1f ps at %s" \
    $label $sinks $latest $latest_pin $earliest $earliest_pin]
  list $sinks $latest [expr {$latest - $earliest}]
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

# Measure the tree as sign-off times it
# The constraints derate late arrivals by 1.05 and early ones by 0.95, so the latest sink takes the late derate and
# the earliest the early one. The skew keeps the derate of the common trunk, which path timing takes back, so it is
# the pessimistic figure.
lassign [core_clock_span "derated"] sinks derated_insertion derated_skew

# Measure the tree as built
unset_timing_derate
lassign [core_clock_span "without derates"] - tree_insertion tree_skew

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
set insertion_limit 350.0
set skew_limit 80.0
set verdict pass
if {$derated_insertion > $insertion_limit || $derated_skew > $skew_limit} {
  set verdict FAIL
}
set row [format "%-9s %-6s %6d %9.1f %7.1f %9.1f %7.1f %8.1f %8.1f %7.1f %8.1f %6.1f %8.1f %6.1f  %s" \
  $mode $corner $sinks $tree_insertion $tree_skew $derated_insertion $derated_skew $out_mean $forward_arrival \
  [expr {$forward_arrival - $out_mean}] $fe_mean $fe_offset $ring_mean $ring_offset $verdict]
puts "clock report: $row"
set channel [open [file join $report_dir clock_${mode}_$corner.txt] w]
puts $channel $row
close $channel
if {$verdict ne "pass"} {
  error [format "core clock of the %s mode at %s: derated insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f)" \
    $mode $corner $derated_insertion $insertion_limit $derated_skew $skew_limit]
}
