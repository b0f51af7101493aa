# Ammolite-FDR wide mode

# Set mode
set core_source clk_sys
set fe_clock clk_fe
set ring_clock clk_ring
set out_budget 425.0
set async_pairs {clk_fe clk_core  clk_core clk_fe  clk_ring clk_core  clk_core clk_ring  clk_sys clk_lp  clk_lp clk_sys  clk_lp clk_core}
set constraint_dir [file dirname [info script]]

# Read clocks
source [file join $constraint_dir clocks.tcl]

# Hold static inputs
# test_mode is low in functional modes, which closes the scan bypass and the test clock muxes.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional modes, and every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# The clk_lp side of the mux is held off, because clk_sys drives clk_core in wide mode.
set_case_analysis 0 [get_pins -hierarchical $mux_lp_enable_pin]

# Read ports and crossings
source [file join $constraint_dir interfaces.tcl]
source [file join $constraint_dir crossings.tcl]
