# Ammolite-FDR

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver, on ASAP7 at 1063.92 MHz. It aligns eight bands of 12-bit I/Q in time through a two-clock SRAM FIFO and a delay line per band, resamples them onto one 102.3 MS/s grid with a six-tap Farrow interpolator, removes each band's phase bias with a CORDIC, and drives its group-delay and phase loops from a pilot correlator. The output is a 14-bit I/Q stream with a band tag and an epoch strobe, at 818.4 MS/s in wide mode and 613.8 MS/s in low-power mode. Control comes over a daisy-chained register ring. The block is one flat level with 18 SRAM macros, and its three modes (wide, lowpower, shift) are timed on one routed database with one clock tree.

![Layout of release 2.0 from run cut-pass, 237.6 x 159.8 um: SRAMs outlined, cells coloured by unit, clock trunk in yellow, spare cell clusters marked +](doc/images/layout.png)

## Status

**Release 1.3** (commit 662735d) is the last signed-off release with four Farrow taps. Run release-1.3-clean (`make signoff SIGNOFF_ARGS=--record` on a clean clone of 96c0924) passed every project check and gave **SIGNOFF PASS**. `doc/releases.rst` gives its figures and how to rebuild each release at its commit.

**Release 2.0**, the six-tap derivative on this branch, is signed off at commit 8edfaa4 by run cut-pass (`runs/cut-pass.rst`): `make signoff SIGNOFF_ARGS=--record` on a clean clone of 8edfaa4 with an empty build folder gave **SIGNOFF PASS** (27 checks), and every project check of the run passed. The placed timing, checked after the run by `make placed-timing`, misses its target by 6 ps and stands in `signoff/pending`. Its RTL (8edfaa4) carries the mends of eight defects that the layout of run freeze-pass (RTL 6656e97) still had. Re-centre moves of 128 samples or more, moves back across sample 0, moves back that leave a band far above its COARSE and moves back of more than about 242 samples from a low occupancy read the wrong samples, a dump that held a band's move could be kept, a CONTROL write could split one dump's loop gains, and a core reset just after a ring read's acknowledge changed the answer. Each has a check in the testbench that fails on the RTL before its mend. The figures below are run cut-pass's. The later commits add the placed-timing check (9a48d5f) and change documents and records only.

| target | limit | release 2.0 (run cut-pass) | release 1.3 (run release-1.3) |
|---|---|---|---|
| FARROW_TAPS, interpolation error at 0.10 cycles per sample | 6, about 55 dB | 6, 54.9 dB below the signal (model's sine check, floor 54 dB); RTL equal to the model in all 12 bench runs | 4, 39.6 dB |
| ID | 0x0602_414D_4D4F_4644 | read in the register runs and the unit benches | 0x0001_414D_4D4F_4644 |
| issue-to-output latency, angle read | 34 cycles, angle at issue plus 10 | 34 and issue plus 10 in every sample of the 12 bench runs (`tb/run.sh` probes) | the same |
| cells, synthesized and placed | about 80,000 and 87,000, at most 100,000 | 79,631 and 85,173 (86,616 in the finished layout) | 75,145 and 82,048 |
| placed timing at SS, wide | within 5% of the period (-47 ps) | **-53.1 ps, missed** (`make placed-timing` on the placement of run cut-pass, wide mode alone, ideal clocks, placement wire estimate; listed in `signoff/pending`) | |
| global-route overflow before detailed routing | 0, the route stage stops otherwise | none | 708 tracks (release 1.2) |
| outline | 3:2 at 53% of the derivative's placement | core 233.28 x 155.52 um, die 237.60 x 159.84 um (37,978 um2), 53.9% at placement | die 36,700 um2 |
| insertion and skew, derated | at most 350 and 80 ps in both functional modes | 331.6 and 71.2 ps (lowpower SS), 326.2 and 71.8 ps (wide SS) | 336.3 and 72.9 ps |
| clock-pin slew at TT | at most 60 ps | 55.0 ps | |
| worst setup and hold slack, sign-off | at least 0 | +18.9 ps (wide SS) and +2.5 ps (shift FF) | +42.2 and +2.5 ps |
| sign-off | whole run in every mode, failures listed by class | **SIGNOFF PASS**, 27 checks, every mode at SS, TT and FF | SIGNOFF PASS |
| power, wide workload | at most 58.5 mW | 57.78 mW | 55.01 mW |
| power, low-power workload | reported | 56.93 mW over the low-power part (release 1.3: 54.80 over the same part) | 51.00 mW over the whole run |
| mutants caught by the bench | at least 85% and 70% | 27 of 30 and 18 of 20 | 26 of 30 and 17 of 20 |

Closed in release 2.0: the function at six taps with the eight defects mended, the RTL path fixes, the outline, the global-route overflow of the first route, the clock tree, the sign-off, every project check on the routed layout, and CI with the lock check. The ECO sets of releases 1.1 and 1.3 are kept in `eco/`, outside the build and CI, and `eco/README.rst` names the commits at which they run (064c1a1 and 77de337).

Open: the placed timing, -53.1 ps against -47.0 ps in wide mode at SS, in `signoff/pending`; the routed design meets setup in every mode. The die area of release 2.0 (37,978 um2) is to join the locked limits as the derivative's goal.

Known weaknesses, listed in full in the integration notes and the run records:
- Margins are thin: hold +2.5 ps at FF (shift mode) and +3.5 ps (wide), setup +18.9 ps at SS.
- A move back is cut where a delay line no longer holds the samples (interface, Re-centre), so a band far below its COARSE can stop short of it, and no flag marks a cut move. A second move back within about 140 ticks of the first can be cut earlier, and no bench checks that case.
- A move forward to an occupancy below about 55 outputs zero for up to about 10 ticks in wide mode and 17 in low-power mode while the FIFO refills the window.
- A stopped band's FIFO drains within 200 core cycles, which two ring packets at the rated clk_ring outlast. The figure is derived from the drain rate and has no check of its own.
- A dump whose last count a move's own steps pass over ends with no log record (interface, Re-centre).
- The bench's probes of the loop bound and the angle lag run in `bash tb/run.sh` only, because the sign-off allows no bench that reaches into the design.
- Mutant 19 (an SRAM write enable stuck on) is seen by no bench. The other four survivors are caught only by their unit benches in `tests/unit/survivors/`.
- The SRAM views are typical-only, so power and macro timing are estimates.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the `signoff` command, which is the project's sign-off and must be installed on the machine. `tools/README.rst` names the tools of synthesis, layout, simulation and equivalence, with their versions.

| command | what it does |
|---|---|
| `bash tb/run.sh` | builds the testbench and runs its 12 runs on the RTL, with the design probes |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds` | the layout, stage by stage, in `build/flow/`; the route stage stops on any overflow of the first global route unless `ROUTE_OVERFLOW_LIMIT` lets it pass |
| `make check`, `placed-timing`, `equiv`, `early` | floorplan and scan targets, placed timing, equivalence and early sign-off of the placed design |
| `make routed-check`, `routed-equiv` | the same targets and equivalence on the finished layout |
| `make clock-report`, `exception-report` | clocks and timing exceptions of the finished layout |
| `make routed-simulations`, `handoff`, `picture`, `congestion-picture` | switch test, four-state check and scan flush on the routed netlist, hand-off views, layout and congestion pictures |
| `make signoff` | the layout from a clean folder, the project's checks, the whole sign-off and the low-power power run (`SIGNOFF_ARGS=--record` or `--release`) |
| `make power-report` | power by unit and cell class from the last sign-off run |
| `make lock`, `ci` | the lock check and the continuous integration script |

Run cut-pass took 46 min to the verdict of the whole sign-off on 15 cores, and the low-power power run takes a few minutes more. CI (`.ci/run`) takes about 7 min. `make BUILD=DIR ...` builds into another folder. The documents are in `doc/`, and the run records in `runs/`.
