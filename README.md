# Ammolite-FDR

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver, on ASAP7 at 1063.92 MHz. It aligns eight bands of 12-bit I/Q in time through a two-clock SRAM FIFO and a delay line per band, resamples them onto one 102.3 MS/s grid with a cubic Farrow interpolator, removes each band's phase bias with a CORDIC, and drives its group-delay and phase loops from a pilot correlator. The output is a 14-bit I/Q stream with a band tag and an epoch strobe, at 818.4 MS/s in wide mode and 613.8 MS/s in low-power mode. Control comes over a daisy-chained register ring.

The block is one flat level with 18 SRAM macros, and its three modes (wide, lowpower, shift) are timed on one routed database with one clock tree. The banks of per-band state take their clocks from 160 register clock gates.

![Floorplan of the release 1.2 layout, 233.6 x 157.1 um: SRAMs outlined, cells coloured by unit, clock trunk in yellow, spare cell clusters marked +](doc/images/layout.png)

## Status

These are the sources of **release 1.2**: release 1.1's function with register clock gating, built as a new layout from the RTL. The layout that `make signoff` built from a clean folder on commit d6c2234 (run release-1.2b) gave **SIGNOFF PASS** in its whole sign-off (28 checks passed, the two power goals among them), and every project check passed on it: floorplan and scan targets, SLVT share, the clock report, the exception report, equivalence, and the switch test, four-state check and scan flush on the routed netlist, and the hand-off views. The figures below come from that run unless a row names another.

The release bars (`signoff run --release`) then passed on the same layout with the sources of commit b4c4e00, whose flow inputs equal d6c2234's (29 checks passed, the record of figures among them). One item stays open in `signoff/pending`: the low-power workload's power is not measured, because the locked testbench's lowpower run fails with the ring at its signed-off 50 MHz and the power check refuses a faster ring. Later commits change documents, records and the order of the CI steps only.

Releases 1.0 and 1.1 stay buildable at their release commits a4ed40c and e54a68d (`git worktree add ../ammolite-1.1 e54a68d`, then `make signoff` there). `doc/releases.rst` has their history, and `runs/` the records of every run.

| target | limit | release 1.2 (run release-1.2b) | release 1.1 |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | no negative slack | +42.2 ps (wide SS), lowpower and shift +389.0 ps (sign-off) | +21.6 ps |
| hold, every mode, SS and FF | no negative slack | +2.5 ps (wide and lowpower FF), +6.1 ps (shift FF), +16.6 ps at SS (sign-off) | +2.3 ps |
| port budgets | fe 4.4 ns, ring 9 ns, out 425 ps (wide), 735 ps (low-power) | met, in the slack check (sign-off) | met |
| core insertion delay and skew, derated | 350 ps and 80 ps | 336.3 ps and 72.9 ps (lowpower SS), 332.3 ps and 74.1 ps (wide SS) (`make clock-report`) | 342.7 and 71.3 ps |
| forwarded clock | clk_core_out 0 to 120 ps after the output registers' mean | 20.2 to 34.7 ps (`make clock-report`) | 19.6 to 31.7 ps |
| power, wide workload (goal) | at most 56.0 mW | 55.01 mW (estimate: SRAMs from the specification's figures) | 63.86 mW |
| power without the SRAMs (goal) | at most 23.6 mW | 22.60 mW: sequential 12.44, clock 5.77, combinational 4.39, leakage 2.52 | 31.45 mW |
| power, low-power workload | reported | **not measured**: the locked bench fails its lowpower run with the ring at 50 MHz (run release-1.2b-lowpower) | not measured |
| register clock gates | banks of 16 or more idle flops | 160 gates, 5,849 flops (40.7% of registers), 3.9% active on the wide workload | none |
| hold buffers | at most 200 at global route, fewer than 3,134 in all | 112 at global route, 1,027 in all, 893 from the tree stage (`make hold-report`) | 1,179 and 3,134 |
| standard cell area | below 13,037 um2 | 12,455 um2 (sign-off) | 13,037 um2 |
| planned size | about 50,000 placed cells | 82,048 placed cells, 75,145 after synthesis (sign-off) | 89,935 |
| SLVT share | at most 35% of cells | 7.6% (`make check`) | 7.2% |
| utilization and outline | 53%, 3:2, die at most 37,300 um2 | 53.1% at placement, release 1.1's core of 229.2 x 152.8 um (1.500), die 36,700 um2 (`make check`, sign-off) | 54.1%, 36,700 um2 |
| static IR drop | 3% per rail | 1.06% worst rail (sign-off, estimate) | 0.99% |
| scan | 12 balanced chains | 12 chains of 1,195 flops, ordered by clock leaf, each flushed on the routed netlist (`make check`, `make scan-shift`) | 1,189 and 1,190 |
| throughput | 818.4 MS/s wide, 613.8 MS/s low-power | 818.4 and 613.8 MS/s (sign-off bench) | same |
| delay-correction loop | 8 core cycles | held by the bench's assertion in every run (sign-off bench) | same |
| mode switch on the netlist | no pulse under 469.96 ps, no sample lost, aligned in 64 cycles | 469.96 ps, none lost, aligned after 49 cycles (`make switch-test`, routed netlist) | same |
| verification | | 12 bench runs, 99.1% line and 98.7% branch coverage, mutants 26 of 30 and 17 of 20, equivalence and gate-level runs (sign-off), unit benches in `tests/unit/` | 99.0%, 29 of 30 |

Closed: the whole sign-off of the release 1.2 layout in all three modes with both power goals, the clock limits, the hold buffer and cell area targets, utilization within the band that keeps release 1.1's outline, the gating itself, scan, the switch test, the four-state check, the equivalence of the placed netlist, the exception report, the hand-off views and CI.

Open (`signoff/pending`): the low-power workload's power. Seven mutants survive the testbench. Unit benches in `tests/unit/survivors/` catch four of them, one changes no register, and two change nothing at the ports (`tb/README.rst`).

Known weaknesses:
- At FARROW_TAPS = 4 the interpolation error is about 40 dB below the signal at 0.10 cycles per sample, against 55 dB at 6 taps.
- The block is 1.5 times its planned size (75,145 cells after synthesis).
- The SRAM views are typical-only and the kit's Liberty has no decap cell, so power and macro timing are estimates.
- The worst hold slack is +2.5 ps at FF.
- Scan capture is not timed as a mode of its own.
- The routed ECO holds the skew by moving early clock leaf drivers to slower threshold voltages (43 cells), so a new layout may need another set.
- Verilator mis-simulates the kit's UDP flip-flop models, so the bench uses models of its own (`tb/models/`).
- The tap windows, the Farrow, CORDIC and output pipeline and a few small banks stay ungated (the specification gives why).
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
| `make clock-report`, `exception-report`, `hold-report` | clocks (gated and ungated registers apart), timing exceptions and hold buffers by stage of the finished layout |
| `make switch-test`, `four-state`, `scan-shift` | netlist simulations (`SIM_NETLIST=`, `SCAN_NETLIST=` choose the netlist) |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make signoff` | builds the layout, runs `check`, `clock-report`, `exception-report`, `equiv`, the routed netlist simulations and `handoff`, then the whole sign-off |
| `make power-report` | power by unit and cell class from the last sign-off run |
| `make eco-synth`, `functional-eco` | a later ECO from a netlist patch (`ECO_PATCH=eco/NAME.tcl`) |
| `make lock`, `ci` | the lock check and the continuous integration script |

In run release-1.2b, `make signoff` took 23 min to the layout and checks and 61 min more for the sign-off, on 15 cores. `bash .ci/run` took 10 min 25 s on commit b4c4e00 with an empty HOME (12 steps passed). `make BUILD=DIR ...` builds into another folder.

The documents are in `doc/` and the run records in `runs/`.
