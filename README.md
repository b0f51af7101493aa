# Ammolite-FDR

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver, on ASAP7 at 1063.92 MHz. It takes eight bands of 12-bit I/Q from the digital front end, aligns them in time through a two-clock SRAM FIFO and a 256-word delay line per band, and resamples them onto one 102.3 MS/s grid with a time-shared cubic Farrow interpolator. A pipelined CORDIC then removes each band's phase bias, and a two-tone pilot correlator per band drives the group-delay and phase loops. The output is a 14-bit I/Q stream with a band tag and an epoch strobe, at 818.4 MS/s in wide mode and 613.8 MS/s in low-power mode. Control comes over a daisy-chained register ring.

The block is one flat level with 18 SRAM macros. Its core clock comes from a glitch-free mux of clk_sys (wide mode) and clk_lp (low-power mode), with a scan bypass to clk_test. The three modes (wide, lowpower, shift) are timed on one routed database with one clock tree.

![Floorplan of the release 1.1 layout, 233.6 x 157.1 um: SRAMs outlined, cells coloured by unit, clock trunk in yellow, spare cell clusters marked +](doc/images/layout.png)

The FIFOs (F0 to F7) stand in two columns at the west edge, the delay lines (D0 to D7) in rows along the north and south edges, and the two dump logs on the south side. The clock mux sits in the southwest corner beside the clock ports, and the trunk runs from it to the centre of the logic. The tap windows lie next to the FIFO columns, the Farrow and CORDIC in the north, and the correlators and loops in the east near the output pins. The 35 spare cell clusters stand on a 7 by 5 grid over the core.

## Status

This is **release 1.1**: release 1.0 with a sticky STATUS flag per band for a front-end reset and a fix of the epoch strobe during a re-centre, carried into release 1.0's finished layout as an ECO, with 35 clusters of spare cells. The release layout is **signed off**: the whole sign-off of the layout that `make signoff` built from a clean folder on commit 5893af2 gave `SIGNOFF PASS` (29 checks passed, the frozen check against release 1.0's finished layout among them; antenna, rebuilt, levels, faults and record have nothing to judge here), with the project's own checks passing beside it on the same layout. The sign-off with the release bars (`--release`, nothing open, figures within the record) also gave `SIGNOFF PASS` on that layout (30 checks passed).

The figures below come from the layout that `make signoff` built from a clean folder on commit 5893af2 and from that whole sign-off run (run `release-1.1` in `runs/runs.rst`, with excerpts of its report). Later commits change documents and records only, never an input of the layout.

| target | limit | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | no negative slack | worst +21.6 ps (wide SS); lowpower +391.0, shift +391.0 ps; TT and FF in `runs/release-1.1.rst` | release-1.1, sign-off |
| hold, every mode, SS and FF | no negative slack | worst +2.3 ps (shift FF, at an fe input register, 3.6 ps in release 1.0), +8.8 ps (wide and lowpower FF), +21.4 ps at SS | release-1.1, sign-off |
| port budgets | fe 4.4 ns, ring 9 ns, out 425 ps (wide), 735 ps (low-power) | timed in the slack check above, out_* also against clk_core_out | release-1.1, sign-off |
| core insertion delay and skew, wide and lowpower | 350 ps and 80 ps | 342.7 ps (lowpower SS) and 71.3 ps (wide SS), routed and extracted, with the 5% derates; 326.4 ps and 41.1 ps without them (release 1.0: 342.6 and 71.4) | release-1.1, `make clock-report` |
| forwarded clock | clk_core_out 0 to 120 ps after the output registers' mean | 19.6 to 31.7 ps at every corner and mode | release-1.1, `make clock-report` |
| planned size | about 50,000 placed cells | 86,208 placed cells in release 1.0's layout (80,270 after synthesis at FARROW_TAPS = 4), 89,935 in the release layout by sign-off's count (80,348 in the patched synthesized netlist) | release-1.1 |
| SLVT share | at most 35% of cells | 7.9% at release 1.0's placement, 7.2% in the release layout | release-1.1, `make check` and `make eco-check` |
| utilization and outline | 53%, 3:2, die at most 37,300 um2 | 54.1% at release 1.0's placement, which set the outline, and 42.98 um2 of cells added by the ECO (55.16% in the release layout); core 229.2 x 152.8 um (1.500); die 233.6 x 157.1 um, 36,700 um2 | release-1.1, `make eco-check` and sign-off |
| static IR drop | 3% per rail | VDD 0.72%, VSS 0.99% at 63.9 mW of workload power (estimate: SRAM power from the specification's figures); maps of release 1.0 in `doc/images/drop_*.png` | release-1.1, sign-off |
| scan | 12 balanced chains | 12 chains of 1,189 and 1,190 flops, every chain flushed on the routed netlist; the 35 spare flip-flops stay off the chains | release-1.1, `make eco-check` and `make scan-shift` |
| throughput | 818.4 MS/s wide, 613.8 MS/s low-power | 818.40 and 613.80 MS/s | release-1.1, sign-off (bench) |
| delay-correction loop | 8 core cycles | 7 or 8 cycles, held by an assertion in every bench run | release-1.1, sign-off (bench) |
| mode switch on the netlist | no mux pulse under 469.96 ps, no sample lost or repeated, estimates held, aligned within 64 cycles | shortest phase 469.96 ps, 9,054 FIFO samples in order, estimates held, aligned after 49 cycles both ways | release-1.1, `make switch-test` on the routed netlist |
| verification | | 12 bench runs on the 1.1 RTL; coverage 99.0% of lines and 98.7% of branches; mutants 29 of 30 and 19 of 20 in control logic; equivalence, RTL comparison and gate-level runs passed in sign-off | release-1.1, sign-off |

Closed: every target of the table, the whole sign-off in all three modes with the frozen check (placement, ports, pins, pin order and outline unchanged from release 1.0), the project's own checks (floorplan, scan and spare cell targets, SLVT share, clock and exception reports, both equivalence jobs, switch test, four-state check and scan flush on the routed netlist, hand-off views with their 22 checks), and CI (12 steps passed in 11 min 17 s on a clean checkout of 48a2219, and in 13 min 52 s on 5893af2 beside a sign-off run).

Open: nothing in `signoff/pending`. The spare cells are not listed in the sign-off's structure allowances: they raise no structure finding, and an allowance that matches none fails, so their reason stands in `signoff/ammolite_fdr.toml` as a comment. The size stays 1.6 times the planned 50,000 cells at the smallest allowed Farrow, which `doc/specification.rst` explains.

### What changed from release 1.0

| change | where | figure (run release-1.1) |
|---|---|---|
| STATUS.fe_reset, bits 33:26: sticky, write-one-to-clear, set for each band enabled while the core's copy of rst_fe_n is asserted, cleared by rst_core_n | `doc/interface.rst`, `eco/release-1.1.patch` | 8 flip-flops and 60 gates |
| out_epoch held while re-centre steps are due, so a move gives one epoch of the right length (1.0 split it in two when a step passed the count through 0 at a tick) | `doc/interface.rst`, `eco/release-1.1.patch` | 10 gates |
| new bench checks as phases of existing runs: fe_flag (reset_fe), reset_after_drops (full), band_fall (reset_core), epoch_zero (recentre); a flag raised on the edge of its clearing write in the register unit bench | `eco/release-1.1.patch`, `tb/README.rst` | the 1.1 bench fails reset_fe, full and recentre on the 1.0 RTL, and passes all 12 runs on 1.1 |
| ECO on release 1.0's finished layout: fill out, patch, scan stitch, spare cells, placement with every 1.0 cell locked, routing of the touched nets, fill back | `flow/functional_eco.tcl`, `eco/release-1.1.tcl` | 436 cells added by the stage's count (8 flops, 78 gates and scan buffers, 350 spare cells, no hold buffer), 42.98 um2; sign-off's frozen check: 401 cells added, 0 removed, 0 resized, 0 moved, 241 nets rerouted (the stage's own count of 436 cells and 224 nets follows its own rules), and it passes on placement, ports, pins, pin order and outline |
| spare cells: 35 clusters on a 7 x 5 grid, each with two INVx1, two NAND2x1, two NOR2x1, an AO22x1, a clocked DFFHQNx1, TIEHIx1 and TIELOx1 | `doc/integration.rst` (table of clusters) | 350 cells |
| corrected texts: the synchronizer cell's comment (in the patch) and the reason of the asynchronous inputs' exception (comment only) | `constraints/interfaces.tcl`, `doc/integration.rst` | release 1.0's layout rebuilt byte for byte after the change |

Release 1.0 stays buildable: its RTL, testbench and flow scripts are those in `rtl/`, `tb/` and `flow/`, and `make gds` builds its finished layout into `build/flow/` (the clean build of commit 5893af2 gave a `final.def` equal byte for byte to the one that release 1.0 signed off). Its sign-off configuration, bench entries and records stand at its release commit a4ed40c: check that commit out (`git worktree add ../ammolite-1.0 a4ed40c`) and run `make signoff` there.

Known weaknesses:
- At FARROW_TAPS = 4 the interpolation error is about 40 dB below the signal at 0.10 cycles per sample and 37 dB at 0.15, against 55 dB at 6 taps. The model's own sine check still runs at 6 taps.
- The block has 80,270 cells after synthesis, 1.6 times the planned 50,000, at the smallest Farrow that the specification allows.
- The model does not follow the occupancy clamp, the re-centre timing, FIFO overflow or a refill after a large jump bit for bit, so the `full` and `recentre` runs check those by sample index and by the STATUS and OCC registers. The model holds the set and clear rules of the STATUS flags.
- Two mutants survive the draw, because neither changes anything at the ports: a write enable that the clock gate already implies, and a flag that the core reset clears one edge later anyway (`tb/README.rst`).
- A front-end reset while clk_fe is stopped clears the FIFO write pointers only when clk_fe returns, and a band enabled in between would take old words with no flag raised; the integration notes ask for three clk_fe edges while rst_fe_n is asserted. A band that software restarts during the reset is flagged too, so software clears the bits after the reset.
- The netlist patch was written by hand from the RTL patch. The equivalence job and sign-off prove it, and a later change needs a patch of its own.
- The shift-mode hold margin at the fe input registers is thin, +2.3 ps at FF (3.6 ps in release 1.0). The ECO did not touch those paths, and their budget counts from a reference register that sign-off picks from the clock arrivals.
- The SRAM views are typical-only abstracts, so every timing and power figure that touches a macro is an estimate.
- Scan capture is not timed as a mode of its own. The shift mode's checks at the scan flops' functional inputs, with clk_test on every tree, stand in for it.
- The layout keeps 3,134 hold buffers from release 1.0. About 1,100 come from the repair at global route, which sizes every cell for slack and area and so shortens some short paths.
- The bench does not check a flag raised in the cycle of its clearing write at the ports (the register unit bench does), the first and last core cycle of STATUS.fe_reset, the flag in low-power mode or with rst_core_n at once, one band stopped alone in low-power mode, or the epoch count stepped forwards (`tb/README.rst` lists them).
- Verilator mis-simulates the kit's UDP flip-flop models, so the bench uses behavioural models of the SLVT sequential cells (`tb/models/`).

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the `signoff` command, which is the project's sign-off and must be installed on the machine. The tools that run synthesis, layout, simulation and the equivalence check, with their versions and the steps each one runs, are listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `bash tb/run.sh` | writes the release 1.1 sources, builds the testbench and runs its 12 runs on the RTL (`DESIGN_JSON=design.json` for release 1.0) |
| `make synth` | synthesizes the RTL into `build/synth/` and prints the cell count |
| `make floorplan` | builds the floorplan and the power grid |
| `make place` | places the design, stitches the scan chains and checks the placed database |
| `make cts` | builds the clock tree and repairs timing in all three modes |
| `make route` | routes the design |
| `make eco` | extracts the routed design and repairs its last timing misses on the routed wires |
| `make gds` | finishes release 1.0's layout, the base of the ECO, and writes its GDS |
| `make eco-rtl` | writes the release 1.1 RTL and testbench (release 1.0's with `eco/release-1.1.patch`) into `build/eco/src/` |
| `make eco-equiv` | applies the netlist patch to the synthesized netlist and proves it equal to the release 1.1 RTL |
| `make functional-eco`, `eco-gds` | carries release 1.1 into the finished layout as an ECO with spare cells, and writes the release layout and its GDS into `build/eco/` |
| `make eco-check` | holds the release layout to the floorplan, scan, spare cell and SLVT targets, with utilization judged at the base's placement |
| `make handoff` | writes the hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC) |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | runs the early sign-off on the placed design |
| `make check` | holds the placed design to the floorplan, scan and SLVT targets |
| `make clock-report` | measures insertion delay and skew of the release layout in both functional modes at SS, TT and FF, and fails above 350 ps or 80 ps |
| `make exception-report` | lists every timing exception of each mode with the endpoints it matches on the release layout |
| `make switch-test`, `four-state`, `scan-shift` | netlist simulations (`SIM_NETLIST=`, `SCAN_NETLIST=` choose the netlist) |
| `make picture` | draws the floorplan of the release layout into `build/layout.png` |
| `make signoff` | builds release 1.0's layout and the ECO on it, runs the project's checks on the release layout (floorplan, scan and spare cell targets, SLVT share, clock and exception reports, both equivalence jobs, the netlist simulations on the routed netlist, the hand-off views) and then the whole sign-off; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make lock` | compares the locked files with their reference |
| `make ci` | runs the continuous integration script `.ci/run` |

From a clean checkout, `bash tb/run.sh` takes about three minutes, and `make signoff` about half an hour to the release layout and the project's checks (28 min 41 s in run release-1.1, release 1.0's layout and the ECO included) and an hour more for the sign-off, on 15 cores with up to 36 GB of memory. `make handoff` (also run by `make signoff`) leaves the views of release 1.1 in `build/handoff/`, and `doc/integration.rst` says what each holds. `make ci` takes about 12 minutes.

`make BUILD=DIR ...` builds into another folder. A stage is rebuilt only when the content of its inputs or its command changes. Each stage keeps a hash of them in `build/stamps/`.

The documents are in `doc/`: the specification with the floorplan and the budgets, the interface, the integration notes and the design review. Runs that decided something are recorded in `runs/`.
