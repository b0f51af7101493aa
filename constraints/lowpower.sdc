# Ammolite-FDR low-power mode

# Set mode
set core_source clk_lp
set fe_clock clk_fe
set ring_clock clk_ring
set out_budget 735.0
set async_pairs {clk_fe clk_core  clk_core clk_fe  clk_ring clk_core  clk_core clk_ring  clk_sys clk_lp  clk_lp clk_sys}
set constraint_dir [file dirname [info script]]

# Read clocks
source [file join $constraint_dir clocks.tcl]

# Hold static inputs
# test_mode is low in functional modes, which closes the scan bypass and the test clock muxes.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional modes, and every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# The clk_sys side of the mux is held off, because clk_lp drives clk_core in low-power mode.
set_case_analysis 0 [get_pins -hierarchical $mux_sys_enable_pin]

# Read ports and crossings
source [file join $constraint_dir interfaces.tcl]
source [file join $constraint_dir crossings.tcl]

# Find the low-power flag and its first synchronizer stage
set lp_active_register [get_cells -hierarchical *u_clock_mux.u_lp_active]
set core_data_pins [all_registers -clock clk_core -data_pins]
set lp_active_first_stage {}
foreach pin [get_fanout -from [get_pins -of_objects $lp_active_register -filter "direction == output"] -endpoints_only] {
    if {$pin in $core_data_pins} {
        lappend lp_active_first_stage $pin
    }
}
if {[llength $lp_active_first_stage] == 0} {
    error "no clk_core register reads u_clock_mux.u_lp_active"
}

# Bound the low-power flag
# clk_core runs from clk_lp in this mode, but u_clock_mux.u_lp_active changes only while the mux moves between its
# sources, and the core reads it through the two-flop synchronizer u_lp_active_sync as in wide mode. This one path
# is bounded like the crossings, because the mux and the trunk put the core tree a few hundred ps behind the clk_lp
# register. Every other path from clk_lp to clk_core is timed as a path inside one clock.
set_max_delay -ignore_clock_latency $period(clk_lp) -from $lp_active_register -to $lp_active_first_stage
# No hold check applies, because the synchronizer takes the flag one cycle early or late without harm.
set_false_path -hold -from $lp_active_register -to $lp_active_first_stage
