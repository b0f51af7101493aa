# Ammolite-FDR

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver, on ASAP7 at 1063.92 MHz. It aligns eight bands of 12-bit I/Q in time through a two-clock SRAM FIFO and a delay line per band, resamples them onto one 102.3 MS/s grid with a cubic Farrow interpolator, removes each band's phase bias with a CORDIC, and drives its group-delay and phase loops from a pilot correlator. The output is a 14-bit I/Q stream with a band tag and an epoch strobe, at 818.4 MS/s in wide mode and 613.8 MS/s in low-power mode. Control comes over a daisy-chained register ring.

The block is one flat level with 18 SRAM macros, and its three modes (wide, lowpower, shift) are timed on one routed database with one clock tree.

![Floorplan of the release 1.1 layout, 233.6 x 157.1 um: SRAMs outlined, cells coloured by unit, clock trunk in yellow, spare cell clusters marked +](doc/images/layout.png)

## Status

The sources in `rtl/` and `tb/` are those of release 1.1. Release 1.1 was signed off as an ECO on release 1.0's finished layout, and its release commit is e54a68d. To rebuild that layout, check the commit out beside this one (`git worktree add ../ammolite-1.1 e54a68d`) and run `make signoff` there. Release 1.2, which gates the clocks of the register banks on a new layout, is in progress. The release notes in `doc/` give the history.

The results below are release 1.1's, from run release-1.1 on the layout that `make signoff` built on commit 5893af2.

| target | limit | measured in release 1.1 | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | no negative slack | +21.6 ps (wide SS) | sign-off |
| hold, every mode, SS and FF | no negative slack | +2.3 ps (shift FF) | sign-off |
| port budgets | fe 4.4 ns, ring 9 ns, out 425 ps (wide) and 735 ps (low-power) | met, in the slack check | sign-off |
| core insertion delay and skew | 350 ps and 80 ps | 342.7 ps and 71.3 ps, derated | `make clock-report` |
| forwarded clock | clk_core_out 0 to 120 ps after the output registers' mean | 19.6 to 31.7 ps | `make clock-report` |
| planned size | about 50,000 placed cells | 89,935 | sign-off |
| SLVT share | at most 35% of cells | 7.2% | project checks |
| utilization and outline | 53%, 3:2, die at most 37,300 um2 | 55.16%, aspect 1.500, die 36,700 um2 | sign-off |
| static IR drop | 3% per rail | VDD 0.72%, VSS 0.99% (estimate) | sign-off |
| scan | 12 balanced chains | 1,189 and 1,190 flops | `make scan-shift` |
| throughput | 818.4 MS/s wide, 613.8 MS/s low-power | 818.40 and 613.80 MS/s | sign-off (bench) |
| delay-correction loop | 8 core cycles | 7 or 8 cycles | sign-off (bench) |
| mode switch on the netlist | no pulse under 469.96 ps, no sample lost, aligned in 64 cycles | 469.96 ps, none lost, aligned after 49 cycles | `make switch-test` |
| verification | | 12 bench runs, 99.0% line and 98.7% branch coverage, mutants 29 of 30 | sign-off |

Closed: every target of the table, the whole sign-off of release 1.1 in all three modes with and without the release bars, the project's own checks on the same layout, and CI.

Open: nothing is pending for release 1.1. The size stays 1.6 times the plan at the smallest Farrow that the specification allows, and release 1.2 has no signed-off layout yet.

Known weaknesses:
- At FARROW_TAPS = 4 the interpolation error is about 40 dB below the signal at 0.10 cycles per sample, against 55 dB at 6 taps.
- The block is 1.6 times its planned size (80,348 cells after synthesis in run release-1.1).
- The SRAM views are typical-only, so power and macro timing are estimates.
- Scan capture is not timed as a mode of its own.
- Verilator mis-simulates the kit's UDP flip-flop models, so the bench uses models of its own (`tb/models/`).
- The bench leaves some cases unchecked, which the testbench notes list.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the `signoff` command, which is the project's sign-off and must be installed on the machine. The tool notes in `tools/` name the tools of synthesis, layout, simulation and equivalence.

| command | what it does |
|---|---|
| `bash tb/run.sh` | builds the testbench and runs its 12 runs on the RTL |
| `make synth` | synthesizes the RTL into `build/synth/` |
| `make place`, `cts`, `route` | floorplan, placement with the scan chains, clock tree, routing |
| `make eco`, `finish`, `gds` | timing repair on the routed wires, fill, and the finished layout with its GDS in `build/flow/` |
| `make check`, `equiv`, `early` | targets, equivalence and early sign-off of the placed design |
| `make clock-report`, `exception-report` | clocks and timing exceptions of the finished layout |
| `make switch-test`, `four-state`, `scan-shift` | netlist simulations (`SIM_NETLIST=`, `SCAN_NETLIST=` choose the netlist) |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make signoff` | builds the layout, runs `check`, `clock-report`, `exception-report`, `equiv`, the routed netlist simulations and `handoff`, then the whole sign-off |
| `make power-report` | power by unit and cell class from the last sign-off run |
| `make eco-synth`, `functional-eco` | a later ECO from a netlist patch (`ECO_PATCH=eco/NAME.tcl`) |
| `make lock`, `ci` | the lock check and the continuous integration script |

In run release-1.1, `make signoff` took 29 min to the layout and checks and 64 min more for the sign-off, on 15 cores. `make BUILD=DIR ...` builds into another folder.

The documents are in `doc/` and the run records in `runs/`.
