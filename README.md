# Ammolite-FDR

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver, on ASAP7 at 1063.92 MHz. It aligns eight bands of 12-bit I/Q in time through a two-clock SRAM FIFO and a delay line per band, resamples them onto one 102.3 MS/s grid with a cubic Farrow interpolator, removes each band's phase bias with a CORDIC, and drives its group-delay and phase loops from a pilot correlator. The output is a 14-bit I/Q stream with a band tag and an epoch strobe, at 818.4 MS/s in wide mode and 613.8 MS/s in low-power mode. Control comes over a daisy-chained register ring.

The block is one flat level with 18 SRAM macros, and its three modes (wide, lowpower, shift) are timed on one routed database with one clock tree. The banks of per-band state take their clocks from 160 register clock gates.

![Layout of release 1.3, 233.6 x 157.1 um: SRAMs outlined, cells coloured by unit, clock trunk in yellow, spare cell clusters marked +, and the 20 spare cells that the release 1.3 ECO took in red](doc/images/layout.png)

## Status

These are the sources of **release 1.3**: release 1.2 with STATUS.mode_switch (bit 34) and the ID revision 0x01, built as a metal-only ECO on release 1.2's finished layout. The ECO takes 20 of the layout's spare cells and routes the 39 nets that it changes, and no cell is added, moved or removed. Release 1.2 is frozen: its RTL, constraints and database scripts are as they were at f1d5108, `make` rebuilds its layout, and the rebuild must equal a committed fingerprint of its base layers before the ECO starts.

The figures below come from run release-1.3 (`runs/release-1.3.rst`): `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 1f7c34b, finished on the same build folder at commit 96c0924, whose design, layout scripts, patch and sign-off configurations equal 1f7c34b's. The ECO configuration (`signoff/ammolite_fdr_eco.toml`) gives **SIGNOFF PASS** in its whole run (28 checks) and in the release bars (`--release`, 30 checks). The base configuration (`signoff/ammolite_fdr.toml`) gives **SIGNOFF PASS** on the rebuilt start database (whole run with `--record`, 28 checks). Run release-1.3-clean then ran the fixed target, `make signoff SIGNOFF_ARGS=--record` on a clean clone of 96c0924 with an empty build folder, from start to end in 2 h 27 min: every project check passed, and both configurations gave **SIGNOFF PASS** (28 and 29 checks, the lock included) with the same figures, and the low-power power run passed at 51.00 mW.

| target | limit | release 1.3 (run release-1.3) | release 1.2 (run release-1.2b) |
|---|---|---|---|
| STATUS.mode_switch, ID revision | in the function | bench on RTL and ECO netlist, unit bench of the set in the clearing cycle, equivalence of the ECO netlist with the patched RTL (`make eco-equiv`) | absent |
| cells added, removed, moved | 0, 0, 0 | 0, 0, 0 (sign-off's frozen check) | |
| nets rerouted | at most 100 | 39 (sign-off's frozen check) | |
| base layers against the fingerprint of release 1.2 | equal | equal, on the rebuilt start and on the ECO layout (`make base-fingerprint`, ECO stage) | |
| worst setup slack, SS and FF | at least 0 in each mode | wide +42.2 and +297.3 ps, lowpower and shift +389.0 and +411.7 ps (sign-off) | wide +42.2 and +298.0 ps, the others the same |
| worst hold slack, SS and FF | at least 0; no new path below release 1.2's worst | wide and lowpower +23.0 and +2.5 ps, shift +16.6 and +6.1 ps (sign-off); new and changed endpoints +21.0 ps or more (ECO stage, extracted) | the same |
| core insertion delay and skew, derated | 350 ps and 80 ps | 336.3 and 72.9 ps (lowpower SS), 332.3 and 74.1 ps (wide SS) (`make clock-report`) | the same |
| forwarded clock | clk_core_out 0 to 120 ps after the output registers' mean | 20.2 to 34.7 ps (`make clock-report`) | the same |
| scan | 12 balanced chains, full scan | 12 chains: 2 of 1,196 with a spare flop each, 10 of 1,195, each flushed on the routed netlist (`make eco-check`, `make scan-shift`) | 12 chains of 1,195 |
| power, wide workload | at most 56.0 mW | 55.01 mW at TT, 32.41 of it in the SRAMs (sign-off) | 55.01 mW |
| power, low-power workload | reported | 51.00 mW at TT with clk_lp driving the core, 32.38 of it in the SRAMs (sign-off, low-power workload) | not measured |
| static IR drop | 3% per rail | 1.06% (sign-off, estimate) | 1.06% |
| utilization and outline | 53%, 3:2, die at most 37,300 um2 | release 1.2's: 53.1% at placement, core 229.2 x 152.8 um, die 36,700 um2 (`make eco-check`) | the same |
| SLVT share | at most 35% of cells | 13.2% of 82,048 cells in the finished layout (`make eco-check`) | 7.6% of 80,747 cells at placement (`make check`) |
| throughput | 818.4 MS/s wide, 613.8 MS/s low-power | 818.4 and 613.8 MS/s (sign-off bench) | the same |
| mode switch on the netlist | no pulse under 469.96 ps, no sample lost, aligned in 64 cycles | 469.96 ps, none lost, aligned after 49 cycles (`make switch-test`, routed ECO netlist) | the same |
| verification | | 12 bench runs of the patched copy, 99.1% line and 98.7% branch coverage, mutants 26 of 30 and 17 of 20 on the patched RTL, equivalence and gate-level runs (sign-off), unit benches in `tests/unit/` | 99.1%, 26 of 30 |

Closed: every target in the table, `make signoff` from a clean folder on one commit (96c0924), the ECO's whole sign-off and release bars, the frozen check (0 cells added, removed or moved, 39 nets rerouted) and the fingerprint of release 1.2's base layers, which was also seen to fail on a start with one cell moved. `signoff/pending` is empty.

Open: nothing of this release's targets. The first `make signoff`, at 1f7c34b, built no GDS of release 1.2 and its equivalence try found no answer; commits 7dccf92 and 2f397c3 mended the target, and the release bars ran on the layout of that first run, which the clean run rebuilt identically.

Known weaknesses:
- The ECO's STATUS read comes 254 to 441 core cycles after a core reset in the testbench, not ten, because no ring access reaches the core sooner. A set in the cycle of the clearing write is checked only by the unit bench, and a mode change during a core reset by no bench.
- None of the 50 mutants of the patched RTL lies in the new logic, and the sign-off's proof model can't try survivors for equivalence, because it gives `cfg_coarse` two drivers (`tb/README.rst`).
- The equivalence of the ECO netlist with the patched RTL took 11 to 14 min in three runs and found no answer in 50 min in two others, on the same inputs; the target tries up to three times (`tools/README.rst`).
- Release 1.2's global route ended with 708 overflowing tracks east of the phase log SRAM, which the metal ECO can't cure; the fix for the next layout is in `runs/release-1.2b.rst`.
- At FARROW_TAPS = 4 the interpolation error is about 40 dB below the signal at 0.10 cycles per sample, against 55 dB at 6 taps.
- The block is 1.5 times its planned size (75,145 cells after synthesis of release 1.2).
- The SRAM views are typical-only and the kit's Liberty has no decap cell, so power and macro timing are estimates.
- The worst hold slack is thin at FF, and scan capture is not timed as a mode of its own.
- Verilator mis-simulates the kit's UDP flip-flop models, so the bench uses models of its own (`tb/models/`).

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, GNU patch, and the `signoff` command, which is the project's sign-off and must be installed on the machine. The tool notes in `tools/` name the tools of synthesis, layout, simulation and equivalence.

`make signoff` on a clean checkout builds both releases: it rebuilds release 1.2's layout from its frozen sources, holds it to `eco/release-1.2.fingerprint`, patches a copy of the RTL and testbench with `eco/release-1.3.patch`, runs the metal ECO (`flow/metal_eco.tcl` with `eco/release-1.3.tcl`) into `build/eco/flow/`, runs the project's checks on the ECO layout, and then the whole sign-off of `signoff/ammolite_fdr.toml` (release 1.2, on the rebuilt start) and of `signoff/ammolite_fdr_eco.toml` (release 1.3), and the ECO's power on the low-power workload. Release 1.2 alone stays buildable at f1d5108, and releases 1.1 and 1.0 at e54a68d and a4ed40c (`git worktree add ../ammolite-1.2 f1d5108`, then `make signoff` there).

| command | what it does |
|---|---|
| `bash tb/run.sh` | builds the locked testbench and runs its 12 runs on the RTL of release 1.2 |
| `make eco-rtl`, `eco-bench` | the patched copy in `build/eco/src/`, and its testbench runs on the patched RTL |
| `make synth`, `place`, `cts`, `route`, `eco`, `finish`, `gds` | release 1.2's layout, stage by stage, in `build/flow/` |
| `make base-fingerprint`, `metal-eco`, `eco-gds` | the rebuilt start against the fingerprint, the metal ECO and its GDS in `build/eco/flow/` |
| `make check`, `equiv`, `early` | targets, equivalence and early sign-off of release 1.2's placed design |
| `make eco-check`, `eco-synth`, `eco-equiv` | targets of the ECO layout, and the equivalence of its netlist with the patched RTL |
| `make clock-report`, `exception-report`, `routed-simulations`, `handoff`, `picture` | clocks, exceptions, switch test, four-state check, scan flush, hand-off views and picture of the ECO layout |
| `make signoff` | all of the above, then both configurations' whole sign-off (`SIGNOFF_ARGS=--record` or `--release`) |
| `make power-report` | power by unit and cell class from the last sign-off run of the ECO |
| `make lock`, `ci` | the lock check and the continuous integration script |

In run release-1.3, `make signoff` took 2 h 33 min on 15 cores: 9 min to release 1.2's finished layout, 4 min for the ECO and its GDS, 54 min for the project checks (51 of them in the equivalence try that found no answer; the passing try took 14 min), 36 min for the base's whole sign-off, 37 min for the ECO's and 12 min for the low-power power run. CI takes about 10 min. `make BUILD=DIR ...` builds the layouts into another folder.

The documents are in `doc/`, and the run records in `runs/`.
