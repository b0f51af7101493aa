# Ammolite-FDR clocks

# Create source clocks
array set period {clk_sys 939.92 clk_lp 1629.19 clk_fe 9775.17 clk_ring 20000.0 clk_test 10000.0}
foreach name {clk_sys clk_lp clk_fe clk_ring clk_test} {
    create_clock -name $name -period $period($name) [get_ports $name]
}

# Name clock mux pins
set mux_output_pin u_clock_mux.u_merge/Y
set mux_sys_enable_pin u_clock_mux.u_sys_gate/B
set mux_lp_enable_pin u_clock_mux.u_lp_gate/B

# Create core clock at mux output
set core_root [get_pins -hierarchical $mux_output_pin]
set period(clk_core) $period($core_source)
# Case analysis leaves one source open to the mux's final NAND3, and a combinational generated clock names the
# core tree after that source.
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source \
    -divide_by 1 -combinational $core_root

# Create forwarded core clock
set period(clk_core_out) $period(clk_core)
# The port carries a clock of its own, because the correlator bank samples out_* on clk_core_out.
create_generated_clock -name clk_core_out -source $core_root -master_clock clk_core -divide_by 1 \
    [get_ports clk_core_out]

# Set setup uncertainty
foreach name [array names period] {
    set_clock_uncertainty -setup [format %.1f [expr {0.03 * $period($name)}]] [get_clocks $name]
}

# Set hold uncertainty
set_clock_uncertainty -hold 8.0 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate SRAM macros
# The SRAM views are typical-only abstracts. Their arcs take 10% either way in place of corner views.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
