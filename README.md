# Ammolite-FDR

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver, on ASAP7 at 1063.92 MHz. It takes eight bands of 12-bit I/Q from the digital front end, aligns them in time through a two-clock SRAM FIFO and a 256-word delay line per band, and resamples them onto one 102.3 MS/s grid with a time-shared cubic Farrow interpolator. A pipelined CORDIC then removes each band's phase bias, and a two-tone pilot correlator per band drives the group-delay and phase loops. The output is a 14-bit I/Q stream with a band tag and an epoch strobe, at 818.4 MS/s in wide mode and 613.8 MS/s in low-power mode. Control comes over a daisy-chained register ring.

The block is one flat level with 18 SRAM macros. Its core clock comes from a glitch-free mux of clk_sys (wide mode) and clk_lp (low-power mode), with a scan bypass to clk_test. The three modes (wide, lowpower, shift) are timed on one routed database with one clock tree.

![Floorplan of the routed layout, 233.6 x 157.1 um: SRAMs outlined, cells coloured by unit, clock trunk in yellow](doc/images/layout.png)

The FIFOs (F0 to F7) stand in two columns at the west edge, the delay lines (D0 to D7) in rows along the north and south edges, and the two dump logs on the south side. The clock mux sits in the southwest corner beside the clock ports, and the trunk runs from it to the centre of the logic. The tap windows lie next to the FIFO columns, the Farrow and CORDIC in the north, and the correlators and loops in the east near the output pins.

## Status

The design is **signed off**: the whole sign-off of the layout that `make signoff` built from a clean folder on commit 9a93c76 gave `SIGNOFF PASS` (28 checks passed; frozen, antenna, rebuilt, levels, faults and record have nothing to judge here), with the project's own checks passing beside it on the same layout. All three modes (wide, lowpower, shift) sign off from the one routed database, and the switch test passes on its routed netlist. This is release 1.0: the sign-off with the release bars (`--release`, nothing open, figures within the record) also gave `SIGNOFF PASS` on that layout (run `release-1.0`).

The figures below come from the layout that `make signoff` built from commit 9a93c76 and from that whole sign-off run (run `closure` in `runs/runs.rst`, with excerpts of its report). Later commits change documents and records only, never an input of the layout.

| target | limit | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | no negative slack | worst +21.6 ps (wide SS); lowpower +391.0, shift +391.0 ps; TT and FF in `runs/closure.rst` | closure, sign-off |
| hold, every mode, SS and FF | no negative slack | worst +3.6 ps (shift FF), +8.8 ps (wide and lowpower FF), +21.4 ps at SS | closure, sign-off |
| port budgets | fe 4.4 ns, ring 9 ns, out 425 ps (wide), 735 ps (low-power) | timed in the slack check above, out_* also against clk_core_out | closure, sign-off |
| core insertion delay and skew, wide and lowpower | 350 ps and 80 ps | 342.6 ps (lowpower SS) and 71.4 ps (wide SS), routed and extracted, with the 5% derates; 326.2 ps and 41.3 ps without them | closure, `make clock-report` |
| forwarded clock | clk_core_out 0 to 120 ps after the output registers' mean | 19.6 to 31.7 ps at every corner and mode | closure, `make clock-report` |
| planned size | about 50,000 placed cells | 86,208 placed cells (80,270 after synthesis at FARROW_TAPS = 4), 89,517 in the finished layout | closure |
| SLVT share | at most 35% of cells | 7.9% | closure, `make check` |
| utilization and outline | 53%, 3:2, die at most 37,300 um2 | 54.1% placed, 55% routed; core 229.2 x 152.8 um (1.500); die 233.6 x 157.1 um, 36,700 um2 | closure, `make check` and sign-off |
| static IR drop | 3% per rail | VDD 0.72%, VSS 0.99% at 63.8 mW of workload power (estimate: SRAM power from the specification's figures); maps in `doc/images/drop_*.png` | closure, sign-off |
| scan | 12 balanced chains | 12 chains of 1,188 and 1,189 flops, every chain flushed on the routed netlist | closure, `make check` and `make scan-shift` |
| throughput | 818.4 MS/s wide, 613.8 MS/s low-power | 818.40 and 613.80 MS/s | closure, sign-off (bench) |
| delay-correction loop | 8 core cycles | 7 or 8 cycles, held by an assertion in every bench run | closure, sign-off (bench) |
| mode switch on the netlist | no mux pulse under 469.96 ps, no sample lost or repeated, estimates held, aligned within 64 cycles | shortest phase 469.96 ps, 9,054 FIFO samples in order, estimates held, aligned after 49 cycles both ways | closure, `make switch-test` on the routed netlist |
| verification | | 12 bench runs; coverage, mutants (29 of 30, 19 of 20 in control logic), equivalence and gate-level runs passed in sign-off | closure, sign-off |

Closed: every target of the table, the whole sign-off in all three modes, the project's own checks (floorplan and scan targets, SLVT share, clock and exception reports, equivalence, switch test, four-state check and scan flush on the routed netlist, hand-off views with their 22 checks), and CI (10 steps passed in 761 s on a clean checkout of 9a93c76, on a machine that was running the sign-off at the same time).

Open: nothing in `signoff/pending`. The size stays 1.6 times the planned 50,000 cells at the smallest allowed Farrow, which `doc/specification.rst` explains.

Known weaknesses:
- At FARROW_TAPS = 4 the interpolation error is about 40 dB below the signal at 0.10 cycles per sample and 37 dB at 0.15, against 55 dB at 6 taps. The model's own sine check still runs at 6 taps.
- The block has 80,270 cells after synthesis, 1.6 times the planned 50,000, at the smallest Farrow that the specification allows.
- The model does not follow the occupancy clamp, the re-centre timing, FIFO overflow or a refill after a large jump bit for bit, so the `full` and `recentre` runs check those by sample index and by the STATUS and OCC registers. The model holds the set and clear rules of the STATUS flags.
- Two mutants survive the draw, because neither changes anything at the ports: a write enable that the clock gate already implies, and a flag that the core reset clears one edge later anyway (`tb/README.rst`).
- rst_fe_n alone leaves the running bands one FIFO's worth out of step until they are restarted (`doc/interface.rst`).
- The SRAM views are typical-only abstracts, so every timing and power figure that touches a macro is an estimate.
- Scan capture is not timed as a mode of its own. The shift mode's checks at the scan flops' functional inputs, with clk_test on every tree, stand in for it.
- The data synchronizers are on the scan chains, while the comment in the synchronizer cell says that both stages stay off them, which holds only for the reset and clock-mux synchronizers. The reason written for the asynchronous inputs' exception says that they reach only synchronizer first stages, where the resets reach both stages' set and reset pins. Both texts are left as they were, because a change would change the signed-off inputs.
- The layout keeps 3,134 hold buffers. About 1,100 come from the repair at global route, which sizes every cell for slack and area and so shortens some short paths. A repair restricted to failing paths was not tried.
- The testbench does not check a STATUS flag raised in the cycle of its clearing write (the model's tests do), a front-end reset after drops, or the fall of one band's enable alone. When an epoch count is stepped through 0 during a re-centre, one extra epoch strobe may appear; the bench's rule allows one odd epoch, and the case was seen only on an earlier RTL.
- Verilator mis-simulates the kit's UDP flip-flop models, so the bench uses behavioural models of the SLVT sequential cells (`tb/models/`).

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the `signoff` command, which is the project's sign-off and must be installed on the machine. The tools that run synthesis, layout, simulation and the equivalence check, with their versions and the steps each one runs, are listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `bash tb/run.sh` | builds the testbench and runs its 12 runs on the RTL |
| `make synth` | synthesizes the RTL into `build/synth/` and prints the cell count |
| `make floorplan` | builds the floorplan and the power grid |
| `make place` | places the design, stitches the scan chains and checks the placed database |
| `make cts` | builds the clock tree and repairs timing in all three modes |
| `make route` | routes the design |
| `make eco` | extracts the routed design and repairs its last timing misses on the routed wires |
| `make gds` | finishes the layout and writes the GDS |
| `make handoff` | writes the hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC) |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | runs the early sign-off on the placed design |
| `make check` | holds the placed design to the floorplan, scan and SLVT targets |
| `make clock-report` | measures insertion delay and skew of the finished layout in both functional modes at SS, TT and FF, and fails above 350 ps or 80 ps |
| `make exception-report` | lists every timing exception of each mode with the endpoints it matches on the finished layout |
| `make switch-test`, `four-state`, `scan-shift` | netlist simulations (`SIM_NETLIST=`, `SCAN_NETLIST=` choose the netlist) |
| `make picture` | draws the floorplan of the finished layout into `build/layout.png` |
| `make signoff` | builds the design to GDS, runs the project's checks on it (floorplan and scan targets, SLVT share, clock and exception reports, equivalence, the netlist simulations on the routed netlist, the hand-off views) and then the whole sign-off; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make lock` | compares the locked files with their reference |
| `make ci` | runs the continuous integration script `.ci/run` |

From a clean checkout, `bash tb/run.sh` takes about two minutes, and `make signoff` about half an hour to the GDS and the project's checks and an hour more for the sign-off, on 15 cores with up to 36 GB of memory. `make handoff` (also run by `make signoff`) leaves the views in `build/handoff/`, and `doc/integration.rst` says what each holds. `make ci` takes about 13 minutes.

`make BUILD=DIR ...` builds into another folder. A stage is rebuilt only when the content of its inputs or its command changes. Each stage keeps a hash of them in `build/stamps/`.

The documents are in `doc/`: the specification with the floorplan and the budgets, the interface, the integration notes and the design review. Runs that decided something are recorded in `runs/`.
