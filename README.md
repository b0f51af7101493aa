# Ammolite-FDR

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver, on ASAP7 at 1063.92 MHz. It takes eight bands of 12-bit I/Q from the digital front end, aligns them in time through a two-clock SRAM FIFO and a 256-word delay line per band, and resamples them onto one 102.3 MS/s grid with a time-shared cubic Farrow interpolator. A pipelined CORDIC then removes each band's phase bias, and a two-tone pilot correlator per band drives the group-delay and phase loops. The output is a 14-bit I/Q stream with a band tag and an epoch strobe, at 818.4 MS/s in wide mode and 613.8 MS/s in low-power mode. Control comes over a daisy-chained register ring.

The block is one flat level with 18 SRAM macros. Its core clock comes from a glitch-free mux of clk_sys (wide mode) and clk_lp (low-power mode), with a scan bypass to clk_test. All three modes are signed off from one routed database.

The specification, the interface and the integration notes are in `doc/`.

## Status

The design is not signed off. Open items stand in `signoff/pending`, one row each.

| target | limit | measured |
|---|---|---|
| setup and hold, every mode, SS and FF | no negative slack | not yet measured |
| port budgets | fe 4.4 ns, ring 9 ns, out 425 ps (wide) and 735 ps (low-power) | not yet measured |
| planned size | about 50,000 placed cells | 79,928 cells with the 18 SRAMs after synthesis (FARROW_TAPS = 4), not yet placed |
| SLVT share | at most 35% of cells | 12.2% after synthesis, not yet placed |
| throughput | 818.4 MS/s wide, 613.8 MS/s low-power | 818.4 and 613.8 MS/s in the testbench on RTL |
| core insertion delay and skew | 350 ps and 80 ps | not yet measured |
| utilization and outline | 53%, 3:2 | not yet measured |
| static IR drop | 3% per rail | not yet measured |
| scan | 12 balanced chains | not yet measured |
| delay-correction loop | 8 core cycles | not yet measured |
| mode switch on the netlist | no mux pulse under 469.96 ps, no sample lost, aligned within 64 cycles | aligned after 55 cycles in the testbench on RTL, netlist not yet simulated |

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off and must be installed on the machine. The tools that run synthesis, layout, simulation and the equivalence check, with their versions and the steps each one runs, are listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `make synth` | synthesizes the RTL into `build/synth/` and prints the cell count |
| `make floorplan` | builds the floorplan and the power grid |
| `make place` | places the design, stitches the scan chains and checks the placed database |
| `make cts` | builds the clock tree and repairs timing |
| `make route` | routes the design |
| `make gds` | finishes the layout and writes the GDS |
| `make handoff` | writes the hand-off views of the finished layout |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | runs the early sign-off on the placed design |
| `make check` | holds the placed design to the floorplan, scan and SLVT targets |
| `make clock-report` | measures insertion delay and skew of the clock tree in both functional modes |
| `make switch-test` | simulates a netlist through wide, low-power and wide mode under traffic |
| `make four-state` | checks that no control output of a netlist is unknown after reset |
| `make scan-shift` | shifts patterns through every scan chain of the placed netlist |
| `make signoff` | builds the design to GDS and runs the whole sign-off |
| `make lock` | compares the locked files with their reference |
| `make ci` | runs the continuous integration script `.ci/run` |

A stage is rebuilt only when the content of its inputs or its command changes. Each stage keeps a hash of them in `build/stamps/`.
