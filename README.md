# Ammolite-FDR

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver, on ASAP7 at 1063.92 MHz. It aligns eight bands of 12-bit I/Q in time through a two-clock SRAM FIFO and a delay line per band, resamples them onto one 102.3 MS/s grid with a Farrow interpolator, removes each band's phase bias with a CORDIC, and drives its group-delay and phase loops from a pilot correlator. The output is a 14-bit I/Q stream with a band tag and an epoch strobe, at 818.4 MS/s in wide mode and 613.8 MS/s in low-power mode. Control comes over a daisy-chained register ring. The block is one flat level with 18 SRAM macros, and its three modes (wide, lowpower, shift) are timed on one routed database with one clock tree.

![Layout of release 1.3, 233.6 x 157.1 um, shown until release 2.0 has a layout: SRAMs outlined, cells coloured by unit, clock trunk in yellow, spare cell clusters marked +, and the 20 spare cells of the release 1.3 ECO in red](doc/images/layout.png)

## Status

**Release 1.3** (commit 662735d) is the signed-off release, with four Farrow taps. Run release-1.3-clean (`make signoff SIGNOFF_ARGS=--record` on a clean clone of 96c0924 with an empty build folder, 2 h 27 min) passed every project check and gave **SIGNOFF PASS** for both of its configurations. Its worst setup slack is +42.2 ps (wide SS) and its worst hold slack +2.5 ps (FF), the derated core insertion and skew are 336.3 and 74.1 ps at most, and it draws 55.01 mW on the wide workload and 51.00 mW over the whole low-power run. `runs/release-1.3.rst` has the figures, and `doc/releases.rst` the release history and how to rebuild each release at its commit.

**Release 2.0**, the six-tap derivative, is in progress on this branch and is not signed off. It keeps the function, ports and modes of release 1.3, sets FARROW_TAPS to 6 and is laid out anew in an outline of its own. The estimates are derived in `doc/specification.rst`, and apart from the first synthesis nothing of release 2.0 is measured yet.

| target | limit | estimate | measured |
|---|---|---|---|
| FARROW_TAPS, interpolation error at 0.10 cycles per sample | 6, about 55 dB | 54.9 dB (model's sine check) | open |
| ID | 0x0602_414D_4D4F_4644 | | open |
| issue-to-output latency | 34 cycles, angle read at issue plus 10, asserted | | open |
| cells, synthesized and placed | about 80,000 and 87,000, at most 100,000 | 79,242 synthesized before the Farrow split (`make synth`) | open |
| placed timing, wide SS, before the clock tree | within 5% of the period | | open |
| global-route overflow before detailed routing | 0 | | open |
| outline | 3:2 at 53% of the derivative's placement | core about 234 x 156 um, die about 38,200 um2 | open |
| core insertion and skew, derated | at most 350 and 80 ps in both functional modes | about 343 and 75 ps | open |
| sign-off | whole run in every mode, failures listed by class | | open |
| power | wide workload at most 58.5 mW, low-power reported | about 58.0 mW on the wide workload | open |

Known weaknesses are listed in the integration notes (`doc/integration.rst`) and, for each release, in the release notes.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the `signoff` command, which is the project's sign-off and must be installed on the machine. `tools/README.rst` names the tools of synthesis, layout, simulation and equivalence, with their versions.

| command | what it does |
|---|---|
| `bash tb/run.sh` | builds the testbench and runs its 12 runs on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds` | the layout, stage by stage, in `build/flow/` |
| `make check`, `equiv`, `early` | floorplan and scan targets, equivalence and early sign-off of the placed design |
| `make clock-report`, `exception-report` | clocks and timing exceptions of the finished layout |
| `make routed-simulations`, `handoff`, `picture` | switch test, four-state check and scan flush on the routed netlist, hand-off views, layout picture |
| `make signoff` | the layout from a clean folder, the project's checks and the whole sign-off (`SIGNOFF_ARGS=--record` or `--release`) |
| `make power-report` | power by unit and cell class from the last sign-off run |
| `make lock`, `ci` | the lock check and the continuous integration script |

`make BUILD=DIR ...` builds into another folder. The documents are in `doc/`, and the run records in `runs/`.
