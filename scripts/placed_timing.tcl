# Placed timing check

source [file join [file dirname [info script]] .. flow setup.tcl]
set report_dir [file normalize [flow_env FLOW_REPORT_DIR [file join $out_dir reports]]]
set share [flow_env FLOW_PLACED_SHARE 0.05]
if {$corners ne "ss"} {
  error "the placed timing is judged at SS alone, and FLOW_CORNERS is \"$corners\""
}
file mkdir $report_dir

# Read the placement with ideal clocks and the placement wire estimate
read_flow_db place
set_flow_rc
estimate_parasitics -placement

# Judge the worst setup slack against a share of the core period
set core_period [get_property [get_clocks clk_sys] period]
set limit [expr {-$share * $core_period}]
set slack [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set verdict [expr {$slack >= $limit ? "PASS" : "FAIL"}]
set line [format "%s placed setup slack %.1f ps at SS with ideal clocks, limit %.1f ps (%.0f%% of %.2f ps), TNS %.1f ps" \
  $verdict $slack $limit [expr {100.0 * $share}] $core_period $total]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
puts $line
set report [open [file join $report_dir placed_timing.txt] w]
puts $report $line
close $report
if {$verdict ne "PASS"} {
  exit 1
}
