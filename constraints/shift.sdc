# Ammolite-FDR scan shift mode

# Set mode
set core_source clk_test
set fe_clock clk_test
set ring_clock clk_test
set out_budget 2000.0
set async_pairs {clk_lp clk_core}
set constraint_dir [file dirname [info script]]

# Read clocks
source [file join $constraint_dir clocks.tcl]

# Hold static inputs
# test_mode selects clk_test at the core mux and at the test clock muxes of the clk_fe and clk_ring trees.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode drops the clk_sys side's request, but its enable falls only on clk_sys edges. It is 0 in shift because
# clk_sys must run three more cycles after test_mode rises, as the integration notes require.
set_case_analysis 0 [get_pins -hierarchical $mux_sys_enable_pin]
# The clk_lp side's enable likewise falls only on clk_lp edges. It is 0 in shift because clk_lp must run three more
# cycles after test_mode rises, as the integration notes require.
set_case_analysis 0 [get_pins -hierarchical $mux_lp_enable_pin]

# Read ports and crossings
source [file join $constraint_dir interfaces.tcl]
source [file join $constraint_dir crossings.tcl]
