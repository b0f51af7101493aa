# Ammolite-FDR

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver, on ASAP7 at 1063.92 MHz. It aligns eight bands of 12-bit I/Q in time through a two-clock SRAM FIFO and a delay line per band, resamples them onto one 102.3 MS/s grid with a six-tap Farrow interpolator, removes each band's phase bias with a CORDIC, and drives its group-delay and phase loops from a pilot correlator. The output is a 14-bit I/Q stream with a band tag and an epoch strobe, at 818.4 MS/s in wide mode and 613.8 MS/s in low-power mode. Control comes over a daisy-chained register ring. The block is one flat level with 18 SRAM macros, and its three modes (wide, lowpower, shift) are timed on one routed database with one clock tree.

![Layout of release 2.0 from run freeze-pass, 237.6 x 159.8 um: SRAMs outlined, cells coloured by unit, clock trunk in yellow, spare cell clusters marked +](doc/images/layout.png)

## Status

**Release 1.3** (commit 662735d) is the signed-off release, with four Farrow taps. Run release-1.3-clean (`make signoff SIGNOFF_ARGS=--record` on a clean clone of 96c0924) passed every project check and gave **SIGNOFF PASS**. It draws 55.01 mW on the wide workload, and its worst setup and hold slack are +42.2 ps (wide SS) and +2.5 ps (FF). `doc/releases.rst` gives its figures and how to rebuild each release at its commit.

**Release 2.0**, the six-tap derivative on this branch, is not signed off. Its RTL is frozen at commit 6656e97. The figures below come from run freeze-pass (`runs/freeze-pass.rst`): `make signoff ROUTE_OVERFLOW_LIMIT=2 SIGNOFF_ARGS=--record` on a clean clone of commit 13e18b8. Its whole sign-off gave **SIGNOFF PASS** (27 checks), every project check passed, and the wide workload draws 57.76 mW against the goal of 58.5. The one target missed is the global-route overflow: the first global route left 2 tracks over, the route stage stopped as it must, and the run let them pass.

| target | limit | release 2.0 (run freeze-pass) | release 1.3 (run release-1.3) |
|---|---|---|---|
| FARROW_TAPS, interpolation error at 0.10 cycles per sample | 6, about 55 dB | 6, 54.9 dB below the signal (model's sine check, floor 54 dB); RTL equal to the model in all 12 bench runs | 4, 39.6 dB |
| ID | 0x0602_414D_4D4F_4644 | read in the register runs and the unit benches | 0x0001_414D_4D4F_4644 |
| issue-to-output latency, angle read | 34 cycles, angle at issue plus 10 | 34 and issue plus 10 in every sample of the 12 bench runs (`tb/run.sh` probes) | the same |
| cells, synthesized and placed | about 80,000 and 87,000, at most 100,000 | 79,468 and 85,179 (86,735 in the finished layout) | 75,145 and 82,048 |
| placed timing at SS, wide | within 5% of the period (-47 ps) | -8.2 ps | |
| global-route overflow before detailed routing | 0, the route stage stops otherwise | **2 tracks: missed** (the stage stopped, and the run let them pass) | 708 tracks (release 1.2) |
| outline | 3:2 at 53% of the derivative's placement | core 233.28 x 155.52 um, die 237.60 x 159.84 um (37,978 um2), 53.4% at placement | die 36,700 um2 |
| insertion and skew, derated | at most 350 and 80 ps in both functional modes | 333.0 and 72.5 ps (lowpower SS), 328.0 and 73.5 ps (wide SS) | 336.3 and 72.9 ps |
| worst setup and hold slack, sign-off | at least 0 | +26.3 ps (wide SS) and +3.7 ps (wide and lowpower FF) | +42.2 and +2.5 ps |
| sign-off | whole run in every mode, failures listed by class | **SIGNOFF PASS**, 27 checks, every mode at SS, TT and FF | SIGNOFF PASS |
| power, wide workload | at most 58.5 mW | 57.76 mW | 55.01 mW |
| power, low-power workload | reported | 57.06 mW over the low-power part (release 1.3: 54.80 over the same part) | 51.00 mW over the whole run |

Closed in release 2.0: the function at six taps, the RTL path fixes (placed wide SS from -130.5 to -8.2 ps), the outline, the clock tree, every project check on the routed layout, and CI with the lock check.

Open: the global-route overflow of the first route (2 single tracks in the east half, where the horizontal demand is highest, `runs/overflow-trials.rst`). The die area of release 2.0 (37,978 um2) is to join the locked limits as the derivative's goal. Closure, the hand-off views and the release bars follow in the next part of release 2.0.

Known weaknesses, listed in full in the integration notes and the run records:
- The bench's probes of the loop bound and the angle lag run in `bash tb/run.sh` only, because the sign-off allows no bench that reaches into the design.
- Mutant 19 (an SRAM write enable stuck on) is seen by no bench.
- The SRAM views are typical-only, so power and macro timing are estimates.
- The worst hold slack is thin at FF.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the `signoff` command, which is the project's sign-off and must be installed on the machine. `tools/README.rst` names the tools of synthesis, layout, simulation and equivalence, with their versions.

| command | what it does |
|---|---|
| `bash tb/run.sh` | builds the testbench and runs its 12 runs on the RTL, with the design probes |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds` | the layout, stage by stage, in `build/flow/`; the route stage stops on any overflow of the first global route unless `ROUTE_OVERFLOW_LIMIT` lets it pass |
| `make check`, `equiv`, `early` | floorplan and scan targets, equivalence and early sign-off of the placed design |
| `make routed-check`, `routed-equiv` | the same targets and equivalence on the finished layout |
| `make clock-report`, `exception-report` | clocks and timing exceptions of the finished layout |
| `make routed-simulations`, `handoff`, `picture`, `congestion-picture` | switch test, four-state check and scan flush on the routed netlist, hand-off views, layout and congestion pictures |
| `make signoff` | the layout from a clean folder, the project's checks, the whole sign-off and the low-power power run (`SIGNOFF_ARGS=--record` or `--release`) |
| `make power-report` | power by unit and cell class from the last sign-off run |
| `make lock`, `ci` | the lock check and the continuous integration script |

Run freeze-pass took 54 min to the whole sign-off, and 8 min more for the low-power power run, on 15 cores. CI (`.ci/run`) takes about 7 min. `make BUILD=DIR ...` builds into another folder. The documents are in `doc/`, and the run records in `runs/`.
