# Ammolite-FDR sign-off configuration
include = "signoff/ammolite_fdr.limits.toml"
design = "design.json"

# Build folder, as make's BUILD (signoff run ... -D build=build/other)
[vars]
build = "build"
# Workload of the power check: the low-power one is run with -D power_mode=lowpower -D power_workload="test=lowpower ..."
# -D power_from=lowpower_from_ns, which takes its power from the switch into low-power mode on. The wide run's figure
# wide_from_ns is 0, the whole run.
power_mode = "wide"
power_workload = "test=wide +ring_period_fs=20000000"
power_from = "wide_from_ns"

[files]
synth = "$build/synth/ammolite_fdr.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# Power
# The feed points stand for the bumps over their pads. scripts/power_sources.py writes this table from the
# power grid's DEF, and it must be written again whenever the outline changes.
[power]
# The bench speeds the ring up by default, so the workload runs it at its signed-off 50 MHz.
mode = "$power_mode"
workload = "$power_workload"
from_ns = "$power_from"
sources.VDD = [
    ["M9", 24.160, 21.920], ["M9", 24.160, 25.920], ["M9", 24.160, 29.920], ["M9", 24.160, 33.920],
    ["M9", 24.160, 37.920], ["M9", 16.160, 21.920], ["M9", 16.160, 25.920], ["M9", 16.160, 29.920],
    ["M9", 16.160, 33.920], ["M9", 16.160, 37.920], ["M9", 72.160, 21.920], ["M9", 72.160, 25.920],
    ["M9", 72.160, 29.920], ["M9", 72.160, 33.920], ["M9", 72.160, 37.920], ["M9", 64.160, 21.920],
    ["M9", 64.160, 25.920], ["M9", 64.160, 29.920], ["M9", 64.160, 33.920], ["M9", 64.160, 37.920],
    ["M9", 120.160, 21.920], ["M9", 120.160, 25.920], ["M9", 120.160, 29.920], ["M9", 120.160, 33.920],
    ["M9", 120.160, 37.920], ["M9", 112.160, 21.920], ["M9", 112.160, 25.920], ["M9", 112.160, 29.920],
    ["M9", 112.160, 33.920], ["M9", 112.160, 37.920], ["M9", 168.160, 21.920], ["M9", 168.160, 25.920],
    ["M9", 168.160, 29.920], ["M9", 168.160, 33.920], ["M9", 168.160, 37.920], ["M9", 224.160, 21.920],
    ["M9", 224.160, 25.920], ["M9", 224.160, 29.920], ["M9", 224.160, 33.920], ["M9", 224.160, 37.920],
    ["M9", 216.160, 21.920], ["M9", 216.160, 25.920], ["M9", 216.160, 29.920], ["M9", 216.160, 33.920],
    ["M9", 216.160, 37.920], ["M9", 24.160, 71.920], ["M9", 24.160, 75.920], ["M9", 24.160, 79.920],
    ["M9", 24.160, 83.920], ["M9", 24.160, 87.920], ["M9", 16.160, 71.920], ["M9", 16.160, 75.920],
    ["M9", 16.160, 79.920], ["M9", 16.160, 83.920], ["M9", 16.160, 87.920], ["M9", 72.160, 71.920],
    ["M9", 72.160, 75.920], ["M9", 72.160, 79.920], ["M9", 72.160, 83.920], ["M9", 72.160, 87.920],
    ["M9", 64.160, 71.920], ["M9", 64.160, 75.920], ["M9", 64.160, 79.920], ["M9", 64.160, 83.920],
    ["M9", 64.160, 87.920], ["M9", 120.160, 71.920], ["M9", 120.160, 75.920], ["M9", 120.160, 79.920],
    ["M9", 120.160, 83.920], ["M9", 120.160, 87.920], ["M9", 112.160, 71.920], ["M9", 112.160, 75.920],
    ["M9", 112.160, 79.920], ["M9", 112.160, 83.920], ["M9", 112.160, 87.920], ["M9", 168.160, 71.920],
    ["M9", 168.160, 75.920], ["M9", 168.160, 79.920], ["M9", 168.160, 83.920], ["M9", 168.160, 87.920],
    ["M9", 224.160, 71.920], ["M9", 224.160, 75.920], ["M9", 224.160, 79.920], ["M9", 224.160, 83.920],
    ["M9", 224.160, 87.920], ["M9", 216.160, 71.920], ["M9", 216.160, 75.920], ["M9", 216.160, 79.920],
    ["M9", 216.160, 83.920], ["M9", 216.160, 87.920], ["M9", 24.160, 121.920], ["M9", 24.160, 125.920],
    ["M9", 24.160, 129.920], ["M9", 24.160, 133.920], ["M9", 24.160, 137.920], ["M9", 16.160, 121.920],
    ["M9", 16.160, 125.920], ["M9", 16.160, 129.920], ["M9", 16.160, 133.920], ["M9", 16.160, 137.920],
    ["M9", 72.160, 121.920], ["M9", 72.160, 125.920], ["M9", 72.160, 129.920], ["M9", 72.160, 133.920],
    ["M9", 72.160, 137.920], ["M9", 64.160, 121.920], ["M9", 64.160, 125.920], ["M9", 64.160, 129.920],
    ["M9", 64.160, 133.920], ["M9", 64.160, 137.920], ["M9", 120.160, 121.920], ["M9", 120.160, 125.920],
    ["M9", 120.160, 129.920], ["M9", 120.160, 133.920], ["M9", 120.160, 137.920], ["M9", 112.160, 121.920],
    ["M9", 112.160, 125.920], ["M9", 112.160, 129.920], ["M9", 112.160, 133.920], ["M9", 112.160, 137.920],
    ["M9", 168.160, 121.920], ["M9", 168.160, 125.920], ["M9", 168.160, 129.920], ["M9", 168.160, 133.920],
    ["M9", 168.160, 137.920], ["M9", 224.160, 121.920], ["M9", 224.160, 125.920], ["M9", 224.160, 129.920],
    ["M9", 224.160, 133.920], ["M9", 224.160, 137.920], ["M9", 216.160, 121.920], ["M9", 216.160, 125.920],
    ["M9", 216.160, 129.920], ["M9", 216.160, 133.920], ["M9", 216.160, 137.920]
]
sources.VSS = [
    ["M9", 44.160, 21.920], ["M9", 44.160, 25.920], ["M9", 44.160, 29.920], ["M9", 44.160, 33.920],
    ["M9", 44.160, 37.920], ["M9", 100.160, 21.920], ["M9", 100.160, 25.920], ["M9", 100.160, 29.920],
    ["M9", 100.160, 33.920], ["M9", 100.160, 37.920], ["M9", 92.160, 21.920], ["M9", 92.160, 25.920],
    ["M9", 92.160, 29.920], ["M9", 92.160, 33.920], ["M9", 92.160, 37.920], ["M9", 148.160, 21.920],
    ["M9", 148.160, 25.920], ["M9", 148.160, 29.920], ["M9", 148.160, 33.920], ["M9", 148.160, 37.920],
    ["M9", 140.160, 21.920], ["M9", 140.160, 25.920], ["M9", 140.160, 29.920], ["M9", 140.160, 33.920],
    ["M9", 140.160, 37.920], ["M9", 196.160, 21.920], ["M9", 196.160, 25.920], ["M9", 196.160, 29.920],
    ["M9", 196.160, 33.920], ["M9", 196.160, 37.920], ["M9", 188.160, 21.920], ["M9", 188.160, 25.920],
    ["M9", 188.160, 29.920], ["M9", 188.160, 33.920], ["M9", 188.160, 37.920], ["M9", 44.160, 71.920],
    ["M9", 44.160, 75.920], ["M9", 44.160, 79.920], ["M9", 44.160, 83.920], ["M9", 44.160, 87.920],
    ["M9", 100.160, 71.920], ["M9", 100.160, 75.920], ["M9", 100.160, 79.920], ["M9", 100.160, 83.920],
    ["M9", 100.160, 87.920], ["M9", 92.160, 71.920], ["M9", 92.160, 75.920], ["M9", 92.160, 79.920],
    ["M9", 92.160, 83.920], ["M9", 92.160, 87.920], ["M9", 148.160, 71.920], ["M9", 148.160, 75.920],
    ["M9", 148.160, 79.920], ["M9", 148.160, 83.920], ["M9", 148.160, 87.920], ["M9", 140.160, 71.920],
    ["M9", 140.160, 75.920], ["M9", 140.160, 79.920], ["M9", 140.160, 83.920], ["M9", 140.160, 87.920],
    ["M9", 196.160, 71.920], ["M9", 196.160, 75.920], ["M9", 196.160, 79.920], ["M9", 196.160, 83.920],
    ["M9", 196.160, 87.920], ["M9", 188.160, 71.920], ["M9", 188.160, 75.920], ["M9", 188.160, 79.920],
    ["M9", 188.160, 83.920], ["M9", 188.160, 87.920], ["M9", 44.160, 121.920], ["M9", 44.160, 125.920],
    ["M9", 44.160, 129.920], ["M9", 44.160, 133.920], ["M9", 44.160, 137.920], ["M9", 100.160, 121.920],
    ["M9", 100.160, 125.920], ["M9", 100.160, 129.920], ["M9", 100.160, 133.920], ["M9", 100.160, 137.920],
    ["M9", 92.160, 121.920], ["M9", 92.160, 125.920], ["M9", 92.160, 129.920], ["M9", 92.160, 133.920],
    ["M9", 92.160, 137.920], ["M9", 148.160, 121.920], ["M9", 148.160, 125.920], ["M9", 148.160, 129.920],
    ["M9", 148.160, 133.920], ["M9", 148.160, 137.920], ["M9", 140.160, 121.920], ["M9", 140.160, 125.920],
    ["M9", 140.160, 129.920], ["M9", 140.160, 133.920], ["M9", 140.160, 137.920], ["M9", 196.160, 121.920],
    ["M9", 196.160, 125.920], ["M9", 196.160, 129.920], ["M9", 196.160, 133.920], ["M9", 196.160, 137.920],
    ["M9", 188.160, 121.920], ["M9", 188.160, 125.920], ["M9", 188.160, 129.920], ["M9", 188.160, 133.920],
    ["M9", 188.160, 137.920]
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
reason = "the core holds the response, which has no reset, from the acknowledge until its next answer, so it is still when the ring node takes it after the synchronized acknowledge, also across a core reset"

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

# Power goal on the wide workload
# Release 1.3 drew 55.01 mW. Six taps add about 1.0 mW in the Farrow's products and sums, 0.8 mW in the tap windows
# and 1.2 mW in about 1,000 more ungated flops, so about 58.0 mW is expected and the goal keeps 0.5 mW above it.
[[goal]]
figure = "power_mw"
max = 58.5
