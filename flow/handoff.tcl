# Hand-off timing views

source [file join [file dirname [info script]] setup.tcl]
set mode [flow_env FLOW_MODE wide]
set handoff_dir [file normalize [flow_env FLOW_HANDOFF_DIR [file join $out_dir handoff]]]
if {[llength $corners] != 1} {
  error "a timing view takes one corner a session, and FLOW_CORNERS is \"$corners\""
}
set corner [lindex $corners 0]
file mkdir $handoff_dir

# Drop the input drivers
# A timing model counts the driving cell of a clock port into every arc, so the views are written from the
# constraints without set_driving_cell and the parent adds its own drivers.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# Read the routed design with its parasitics
set ::clock_tree_built 1
read_flow_db final
read_spef [file join $out_dir final.spef]
set_propagated_clock [all_clocks]
puts "hand-off views of the $mode mode at $corner"
report_worst_slack -max
report_worst_slack -min

# Write the Liberty view and the mode's constraints
set view_name ammolite_fdr_${mode}_$corner
write_timing_model -library_name $view_name -cell_name ammolite_fdr [file join $handoff_dir $view_name.lib]
if {$corner eq "tt"} {
  write_sdc [file join $handoff_dir ammolite_fdr_$mode.sdc]
}

# Measure the core tree and the forwarded clock without derates
# The latency runs from the clock port to every clk_core sink, and the forwarded clock is compared with the mean
# arrival at the registers that drive out_*.
unset_timing_derate
set latest 0.0
set earliest inf
foreach pin [all_registers -clock_pins -clock clk_core] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late ne "" && $early ne ""} {
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
}
set out_clock_pins [get_fanin -to [get_ports {out_*}] -startpoints_only -flat]
set out_arrivals [lmap pin $out_clock_pins {get_property $pin arrival_max_rise}]
set out_mean [expr {[tcl::mathop::+ {*}$out_arrivals] / [llength $out_arrivals]}]
set forward_arrival [get_property [get_ports clk_core_out] arrival_max_rise]
set line [format "%-9s %-3s %9.1f %9.1f %9.1f %9.1f %9.1f" $mode $corner $latest [expr {$latest - $earliest}] \
  $out_mean $forward_arrival [expr {$forward_arrival - $out_mean}]]
puts "clocks: $line"
set channel [open [file join $handoff_dir clocks_${mode}_$corner.txt] w]
puts $channel $line
close $channel
