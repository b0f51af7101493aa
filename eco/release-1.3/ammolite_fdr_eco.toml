# Ammolite-FDR release 1.3 sign-off configuration
# Release 1.3 is a metal ECO on the finished layout of release 1.2, which signoff/ammolite_fdr.toml signs off as the
# start. The testbench and the RTL are the patched copy that eco/design.json names.
include = "signoff/ammolite_fdr_eco.limits.toml"
name = "ammolite_fdr_eco"
design = "eco/design.json"

# Build folder, as make's BUILD (signoff run ... -D build=build/other)
[vars]
build = "build"
# Workload of the power check: the low-power one is run with -D power_mode=lowpower -D power_workload="test=lowpower ..."
power_mode = "wide"
power_workload = "test=wide +ring_period_fs=20000000"

# The patched RTL, synthesized on its own, stands for the synthesized netlist, and equivalence compares the ECO
# netlist with it register by register.
[files]
synth = "$build/eco/synth/ammolite_fdr.v"
def = "$build/eco/flow/final.def"
gds = "$build/eco/flow/final.gds"

# The ECO routes its nets on M2 to M7, and lands them on the cells' M1 pins with V1 vias, whose M1 pads count as M1
# changes. Cells, fill and decaps, the pins, the clock tree and every layer above M7, which carry only the supply
# straps, stay as release 1.2 left them.
[frozen]
start = "$build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# Power
# The feed points stand for the bumps over their pads. scripts/power_sources.py writes this table from the
# power grid's DEF, and it must be written again whenever the outline changes.
[power]
# The bench speeds the ring up by default, so the workload runs it at its signed-off 50 MHz.
mode = "$power_mode"
workload = "$power_workload"
sources.VDD = [
    ["M9", 16.160, 20.570], ["M9", 16.160, 24.570], ["M9", 16.160, 28.570], ["M9", 16.160, 32.570],
    ["M9", 16.160, 36.570], ["M9", 72.160, 20.570], ["M9", 72.160, 24.570], ["M9", 72.160, 28.570],
    ["M9", 72.160, 32.570], ["M9", 72.160, 36.570], ["M9", 64.160, 20.570], ["M9", 64.160, 24.570],
    ["M9", 64.160, 28.570], ["M9", 64.160, 32.570], ["M9", 64.160, 36.570], ["M9", 120.160, 20.570],
    ["M9", 120.160, 24.570], ["M9", 120.160, 28.570], ["M9", 120.160, 32.570], ["M9", 120.160, 36.570],
    ["M9", 112.160, 20.570], ["M9", 112.160, 24.570], ["M9", 112.160, 28.570], ["M9", 112.160, 32.570],
    ["M9", 112.160, 36.570], ["M9", 168.160, 20.570], ["M9", 168.160, 24.570], ["M9", 168.160, 28.570],
    ["M9", 168.160, 32.570], ["M9", 168.160, 36.570], ["M9", 160.160, 20.570], ["M9", 160.160, 24.570],
    ["M9", 160.160, 28.570], ["M9", 160.160, 32.570], ["M9", 160.160, 36.570], ["M9", 216.160, 20.570],
    ["M9", 216.160, 24.570], ["M9", 216.160, 28.570], ["M9", 216.160, 32.570], ["M9", 216.160, 36.570],
    ["M9", 16.160, 70.570], ["M9", 16.160, 74.570], ["M9", 16.160, 78.570], ["M9", 16.160, 82.570],
    ["M9", 16.160, 86.570], ["M9", 72.160, 70.570], ["M9", 72.160, 74.570], ["M9", 72.160, 78.570],
    ["M9", 72.160, 82.570], ["M9", 72.160, 86.570], ["M9", 64.160, 70.570], ["M9", 64.160, 74.570],
    ["M9", 64.160, 78.570], ["M9", 64.160, 82.570], ["M9", 64.160, 86.570], ["M9", 120.160, 70.570],
    ["M9", 120.160, 74.570], ["M9", 120.160, 78.570], ["M9", 120.160, 82.570], ["M9", 120.160, 86.570],
    ["M9", 112.160, 70.570], ["M9", 112.160, 74.570], ["M9", 112.160, 78.570], ["M9", 112.160, 82.570],
    ["M9", 112.160, 86.570], ["M9", 168.160, 70.570], ["M9", 168.160, 74.570], ["M9", 168.160, 78.570],
    ["M9", 168.160, 82.570], ["M9", 168.160, 86.570], ["M9", 160.160, 70.570], ["M9", 160.160, 74.570],
    ["M9", 160.160, 78.570], ["M9", 160.160, 82.570], ["M9", 160.160, 86.570], ["M9", 216.160, 70.570],
    ["M9", 216.160, 74.570], ["M9", 216.160, 78.570], ["M9", 216.160, 82.570], ["M9", 216.160, 86.570],
    ["M9", 16.160, 120.570], ["M9", 16.160, 124.570], ["M9", 16.160, 128.570], ["M9", 16.160, 132.570],
    ["M9", 16.160, 136.570], ["M9", 72.160, 120.570], ["M9", 72.160, 124.570], ["M9", 72.160, 128.570],
    ["M9", 72.160, 132.570], ["M9", 72.160, 136.570], ["M9", 64.160, 120.570], ["M9", 64.160, 124.570],
    ["M9", 64.160, 128.570], ["M9", 64.160, 132.570], ["M9", 64.160, 136.570], ["M9", 120.160, 120.570],
    ["M9", 120.160, 124.570], ["M9", 120.160, 128.570], ["M9", 120.160, 132.570], ["M9", 120.160, 136.570],
    ["M9", 112.160, 120.570], ["M9", 112.160, 124.570], ["M9", 112.160, 128.570], ["M9", 112.160, 132.570],
    ["M9", 112.160, 136.570], ["M9", 168.160, 120.570], ["M9", 168.160, 124.570], ["M9", 168.160, 128.570],
    ["M9", 168.160, 132.570], ["M9", 168.160, 136.570], ["M9", 160.160, 120.570], ["M9", 160.160, 124.570],
    ["M9", 160.160, 128.570], ["M9", 160.160, 132.570], ["M9", 160.160, 136.570], ["M9", 216.160, 120.570],
    ["M9", 216.160, 124.570], ["M9", 216.160, 128.570], ["M9", 216.160, 132.570], ["M9", 216.160, 136.570]
]
sources.VSS = [
    ["M9", 44.160, 20.570], ["M9", 44.160, 24.570], ["M9", 44.160, 28.570], ["M9", 44.160, 32.570],
    ["M9", 44.160, 36.570], ["M9", 36.160, 20.570], ["M9", 36.160, 24.570], ["M9", 36.160, 28.570],
    ["M9", 36.160, 32.570], ["M9", 36.160, 36.570], ["M9", 92.160, 20.570], ["M9", 92.160, 24.570],
    ["M9", 92.160, 28.570], ["M9", 92.160, 32.570], ["M9", 92.160, 36.570], ["M9", 148.160, 20.570],
    ["M9", 148.160, 24.570], ["M9", 148.160, 28.570], ["M9", 148.160, 32.570], ["M9", 148.160, 36.570],
    ["M9", 140.160, 20.570], ["M9", 140.160, 24.570], ["M9", 140.160, 28.570], ["M9", 140.160, 32.570],
    ["M9", 140.160, 36.570], ["M9", 196.160, 20.570], ["M9", 196.160, 24.570], ["M9", 196.160, 28.570],
    ["M9", 196.160, 32.570], ["M9", 196.160, 36.570], ["M9", 188.160, 20.570], ["M9", 188.160, 24.570],
    ["M9", 188.160, 28.570], ["M9", 188.160, 32.570], ["M9", 188.160, 36.570], ["M9", 44.160, 70.570],
    ["M9", 44.160, 74.570], ["M9", 44.160, 78.570], ["M9", 44.160, 82.570], ["M9", 44.160, 86.570],
    ["M9", 36.160, 70.570], ["M9", 36.160, 74.570], ["M9", 36.160, 78.570], ["M9", 36.160, 82.570],
    ["M9", 36.160, 86.570], ["M9", 92.160, 70.570], ["M9", 92.160, 74.570], ["M9", 92.160, 78.570],
    ["M9", 92.160, 82.570], ["M9", 92.160, 86.570], ["M9", 148.160, 70.570], ["M9", 148.160, 74.570],
    ["M9", 148.160, 78.570], ["M9", 148.160, 82.570], ["M9", 148.160, 86.570], ["M9", 140.160, 70.570],
    ["M9", 140.160, 74.570], ["M9", 140.160, 78.570], ["M9", 140.160, 82.570], ["M9", 140.160, 86.570],
    ["M9", 196.160, 70.570], ["M9", 196.160, 74.570], ["M9", 196.160, 78.570], ["M9", 196.160, 82.570],
    ["M9", 196.160, 86.570], ["M9", 188.160, 70.570], ["M9", 188.160, 74.570], ["M9", 188.160, 78.570],
    ["M9", 188.160, 82.570], ["M9", 188.160, 86.570], ["M9", 44.160, 120.570], ["M9", 44.160, 124.570],
    ["M9", 44.160, 128.570], ["M9", 44.160, 132.570], ["M9", 44.160, 136.570], ["M9", 36.160, 120.570],
    ["M9", 36.160, 124.570], ["M9", 36.160, 128.570], ["M9", 36.160, 132.570], ["M9", 36.160, 136.570],
    ["M9", 92.160, 120.570], ["M9", 92.160, 124.570], ["M9", 92.160, 128.570], ["M9", 92.160, 132.570],
    ["M9", 92.160, 136.570], ["M9", 148.160, 120.570], ["M9", 148.160, 124.570], ["M9", 148.160, 128.570],
    ["M9", 148.160, 132.570], ["M9", 148.160, 136.570], ["M9", 140.160, 120.570], ["M9", 140.160, 124.570],
    ["M9", 140.160, 128.570], ["M9", 140.160, 132.570], ["M9", 140.160, 136.570], ["M9", 196.160, 120.570],
    ["M9", 196.160, 124.570], ["M9", 196.160, 128.570], ["M9", 196.160, 132.570], ["M9", 196.160, 136.570],
    ["M9", 188.160, 120.570], ["M9", 188.160, 124.570], ["M9", 188.160, 128.570], ["M9", 188.160, 132.570],
    ["M9", 188.160, 136.570]
]

# Modes
[[mode]]
name = "wide"
sdc = ["constraints/wide.sdc"]

[[mode]]
name = "lowpower"
sdc = ["constraints/lowpower.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops after the floorplan and stitched after global placement, so the synthesized netlist has no chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# The spare cells (spare_*) need no structure allowance: their inputs are tied and their outputs open, which the
# structure check does not report, and an allowance that matches no finding fails.

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_ring_n"]
modes = ["wide", "lowpower"]
reason = "outside resets, asserted at any time and released through a synchronizer in each domain that uses them"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset released, so the raw resets reach no register while scan shifts"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_lp_sel"]
gated_by = ["u_clock_mux.u_lp_second", "u_clock_mux.u_sys_second"]
reason = "the power controller drives the clock select at any time, and each source side of the clock mux samples it in its own synchronizer, interlocked with the other side's enable"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by case analysis in every mode and changed only between tests, while no clock is running"

# Clock mux interlock
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_lp_second", "u_clock_mux.u_sys_second"]
gated_by = ["pwr_lp_sel"]
reason = "each side of the glitch-free mux requests its clock only after its synchronizer has seen the other side's enable low"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_lp_active"]
reason = "the low-power flag leaves a clk_lp register and reaches the core through a two-flop synchronizer"

# Input FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["g_band[*].u_input_fifo.read_gray_q", "g_band[*].u_input_fifo.write_gray_q"]
reason = "Gray-coded pointers, one synchronizer per bit, so a capture is off by at most one code"

# Input FIFO overflow
[[crossing]]
scheme = "synchroniser"
from = ["g_band[*].u_input_fifo.drop_toggle_q"]
reason = "the drop toggle changes at most once per clk_fe cycle and passes a two-flop synchronizer, whose output the core compares with its previous value"

# Scan output
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "in functional modes scan_out shows the last flop of a chain, which no receiver samples, and in shift mode one clock runs every chain"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_config_regs.acknowledge"]
reason = "toggle handshake between the ring node and the core-side registers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.packet_data"]
reason = "the ring node holds the access while its request is high, and the core registers it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.response_data", "u_config_regs.response_error"]
reason = "the core holds the response until the ring node has seen the synchronized acknowledge"

# Port budgets in scan shift mode
# The specification sets no budgets for shift, so the SDC keeps the functional ones against clk_test.
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Scan ports
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Targets of release 1.3
# A metal-only change adds, removes and moves no cell. The changed nets and the nets that the router had to move
# beside them stay few, and the power goal of release 1.2 still holds.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "power_mw"
max = 56.0
