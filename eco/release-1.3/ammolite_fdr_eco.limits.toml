# Ammolite-FDR sign-off limits of the metal ECO, the same as the base design's, from the specification
kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power per instance
[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x64 = 2.0

# source clocks, in every mode that defines them
[[timing.clock]]
name = "clk_sys"
modes = ["wide", "lowpower", "shift"]
period_ns = 0.93992
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name = "clk_lp"
modes = ["wide", "lowpower", "shift"]
period_ns = 1.62919
uncertainty_ns = [0.008, 0.0489]

[[timing.clock]]
name = "clk_fe"
modes = ["wide", "lowpower", "shift"]
period_ns = 9.77517
uncertainty_ns = [0.008, 0.2933]

[[timing.clock]]
name = "clk_ring"
modes = ["wide", "lowpower", "shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = "clk_test"
modes = ["wide", "lowpower", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# generated clocks follow the clock that drives clk_core in each mode
[[timing.clock]]
name = "*"
modes = ["wide"]
period_ns = 0.93992
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name = "*"
modes = ["lowpower"]
period_ns = 1.62919
uncertainty_ns = [0.008, 0.0489]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# front end
[[timing.port]]
name = "fe_*"
modes = ["wide", "lowpower"]
input_ns = [0.0, 4.4]
against = "mean"

# output stream
[[timing.port]]
name = "out_*"
modes = ["wide"]
output_ns = [0.0, 0.425]
against = "mean"

[[timing.port]]
name = "out_*"
modes = ["lowpower"]
output_ns = [0.0, 0.735]
against = "mean"

# register ring
[[timing.port]]
name = "ring_*"
modes = ["wide", "lowpower"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "mean"

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput, from the bench's FIGURE lines
[[goal]]
figure = "bench_wide_msps"
min = 818.4

[[goal]]
figure = "bench_lowpower_msps"
min = 613.8

# outline at RTL freeze: 3:2 core at 53% utilization of the placed cells, taps and macros
# (18,862 um2 placed in a 228.9 x 152.6 um core) gives a core of 231.1 x 154.0 um and, with the
# 2.15 um margin, a die of 235.4 x 158.3 um
[[goal]]
figure = "die_area_um2"
max = 37300
