# Ammolite-FDR

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver, on ASAP7 at 1063.92 MHz. It takes eight bands of 12-bit I/Q from the digital front end, aligns them in time through a two-clock SRAM FIFO and a 256-word delay line per band, and resamples them onto one 102.3 MS/s grid with a time-shared cubic Farrow interpolator. A pipelined CORDIC then removes each band's phase bias, and a two-tone pilot correlator per band drives the group-delay and phase loops. The output is a 14-bit I/Q stream with a band tag and an epoch strobe, at 818.4 MS/s in wide mode and 613.8 MS/s in low-power mode. Control comes over a daisy-chained register ring.

The block is one flat level with 18 SRAM macros. Its core clock comes from a glitch-free mux of clk_sys (wide mode) and clk_lp (low-power mode), with a scan bypass to clk_test. The three modes (wide, lowpower, shift) are timed on one routed database with one clock tree.

![Routed layout, 233.2 x 156.9 um](doc/images/layout.png)

The FIFOs stand in two columns at the west edge, the delay lines in rows along the north and south edges, and the two dump logs on the south side. The clock mux sits in the southwest corner beside the clock ports.

## Status

The design is **not signed off**. The whole sign-off of the release layout gave `SIGNOFF FAIL` with 24 checks passed (timing in all three modes at SS, TT and FF, DRC, LVS, routing, equivalence, crossings, coverage and mutants among them). Of the rest, `clocks` failed only on a pending row that was already stale, `gatesim` failed one gate-level run on a bench check that holds for the RTL alone, and `power` and `ir` could not judge the workload because the bench ran the ring four times too fast. After the bench and the workload were mended, `gatesim` (24 of 24 items) and `power` and `ir` passed in runs of their own on the same layout, so `signoff/pending` is empty. A whole run of the current commit has not been made, and until one gives `SIGNOFF PASS` the design is not signed off.

The figures below come from the layout built from commit 54c0a11 (run `release` in `runs/runs.rst`). The RTL has been frozen since commit e0e7b28: a later RTL change needs a reason from a report, a review or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | no negative slack | worst +30.0 ps (wide SS); lowpower +381.3 ps, shift +146.0 ps | release, sign-off |
| hold, every mode, SS and FF | no negative slack | worst +8.1 ps (wide and lowpower FF), +24.6 ps at SS | release, sign-off |
| port budgets | fe 4.4 ns, ring 9 ns, out 425 ps (wide), 735 ps (low-power) | timed in the slack check above | release, sign-off |
| core insertion delay and skew, wide and lowpower | 350 ps and 80 ps | 343.2 ps and 37.4 ps worst at SS after the tree (placement estimate); 315.5 ps and 40.3 ps extracted after routing, without derates | release, `make clock-report`, `make handoff` |
| planned size | about 50,000 placed cells | 85,039 placed cells (79,928 after synthesis at FARROW_TAPS = 4) | release |
| SLVT share | at most 35% of cells | 8.9% | release, `make check` |
| utilization and outline | 53%, 3:2 | 54.0% placed, 56% routed; core 228.9 x 152.6 um (1.500) | release, `make check` |
| static IR drop | 3% per rail | VDD 0.78%, VSS 0.99% at 63.9 mW of workload power (estimate: SRAM power from the specification's figures); maps in `doc/images/drop_*.png` | release, sign-off (power and ir run) |
| scan | 12 balanced chains | 12 chains of 1,185 and 1,186 flops, every chain flushed on the routed netlist | release, `make scan-shift` |
| throughput | 818.4 MS/s wide, 613.8 MS/s low-power | 818.40 and 613.80 MS/s | testbench on RTL |
| delay-correction loop | 8 core cycles | 7 or 8 cycles, held by an assertion in every bench run | testbench on RTL |
| mode switch on the netlist | no mux pulse under 469.96 ps, no sample lost or repeated, estimates held, aligned within 64 cycles | shortest phase 469.96 ps, 9,054 FIFO samples in order, estimates held, aligned after 49 cycles | release, `make switch-test` on the routed netlist |
| forwarded clock | clk_core_out 0 to 120 ps after the output registers' mean | 19.8 to 34.5 ps at every corner and mode | release, `make handoff` |

Closed: the testbench (12 runs, coverage 99.0% of lines and 98.7% of branches, mutants 28 of 30 over all modules and 18 of 20 in control logic), the switch test, four-state check and scan flush on the routed netlist, the clock tree targets, scan, utilization and the SLVT share. Open: a whole sign-off run of the current commit. The size is 1.6 times the planned 50,000 cells at the smallest allowed Farrow, which `doc/specification.rst` explains.

Known weaknesses:
- At FARROW_TAPS = 4 the interpolation error is about 40 dB below the signal at 0.10 cycles per sample and 37 dB at 0.15, against 55 dB at 6 taps. The model's own sine check still runs at 6 taps.
- The model does not follow the occupancy clamp, the re-centre timing, FIFO overflow or a refill after a large jump bit for bit, so the `full` and `recentre` runs check those by sample index and by the STATUS and OCC registers.
- Four mutants survive the draw: two have no effect at the ports (a write enable that the clock gate already implies, and a flag that the reset clears one edge later anyway), and two (a frozen pointer bit that starts at 0, and a window shift past its fill) have no test that stays inside the specification.
- A sample arriving at a full FIFO is dropped without a STATUS flag, and rst_fe_n alone leaves the running bands one FIFO's worth out of step until they are restarted (`doc/interface.rst`).
- The SRAM views are typical-only abstracts, so every timing and power figure that touches a macro is an estimate.
- The scheduler's slot tables are indexed past their six entries in cycles where the slot is not valid. Synthesis warns about it, and the equivalence check treats those reads as don't-care.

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
| `make clock-report` | measures insertion delay and skew in both functional modes at SS, TT and FF |
| `make switch-test`, `four-state`, `scan-shift` | netlist simulations (`SIM_NETLIST=`, `SCAN_NETLIST=` choose the netlist) |
| `make picture` | draws the finished layout |
| `make signoff` | builds the design to GDS, runs the project's checks on it and the whole sign-off |
| `make lock` | compares the locked files with their reference |
| `make ci` | runs the continuous integration script `.ci/run` |

`make BUILD=DIR ...` builds into another folder. A stage is rebuilt only when the content of its inputs or its command changes. Each stage keeps a hash of them in `build/stamps/`.

The documents are in `doc/`: the specification with the floorplan and the budgets, the interface, the integration notes and the design review. Runs that decided something are recorded in `runs/`.
