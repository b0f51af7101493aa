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

# Bound the low-power flag
# clk_core runs from clk_lp in this mode, but u_clock_mux.u_lp_active changes only while the mux moves between its
# sources, and the core reads it through a two-flop synchronizer as in wide mode. Its path is bounded like the
# other crossings, because the mux and the trunk put the core tree a few hundred ps behind the clk_lp register.
set_max_delay -ignore_clock_latency $period(clk_lp) -from [get_clocks clk_lp] -to [get_clocks clk_core]
# No hold check applies, because the synchronizer takes the flag one cycle early or late without harm.
set_false_path -hold -from [get_clocks clk_lp] -to [get_clocks clk_core]
