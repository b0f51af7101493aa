release-1.3: the metal ECO of release 1.3 on the rebuilt layout of release 1.2
================================================================================

Run release-1.3 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 1f7c34b with an empty build
folder, on 15 cores. It rebuilt release 1.2's layout from the frozen sources, held it to the fingerprint, applied the
ECO, ran the project's checks on the ECO layout and then the whole sign-off of both configurations and the ECO's
power on the low-power workload. Two faults of the make target came to light, and the run was finished on the same
build folder from commit 96c0924, whose RTL, constraints, flow scripts, patch, ECO script, sign-off
configurations and bench equal those of 1f7c34b:

- ``make signoff`` at 1f7c34b built the ECO's GDS but not release 1.2's, which the base configuration's drc and lvs
  read. The base run ended ``SIGNOFF FAIL ammolite_fdr (not signed off): 25 passed; failed: drc, lvs``, each with
  ``error run: files.gds: there is no file build/flow/final.gds``; every other check passed. Commit 7dccf92 builds
  the base GDS in ``make signoff`` and stops before the sign-off runs if either GDS is missing; ``make gds`` then
  wrote it on the same build folder in 86 s.
- ``make eco-equiv`` ended with exit code 2 and no answer after 3,029 s (``budget-exhausted 127 compare points are
  not decided``). A copy of the same inputs, run by hand in another folder while the sign-off ran, was proved
  equivalent in 660 s. Commits 22a8a56 and 2f397c3 try a job without an answer again, up to three tries of 2,400 s.
  On the same build folder at 96c0924, ``make -k`` of the project checks rebuilt nothing and ran the equivalence
  again: ``Verdict: EQUIVALENT (exit 0)`` on the first try, in 844 s (3,678 s of CPU, 2.8 GB), and every other
  project check passed again (the switch test, the four-state check and the 12-chain scan flush rerun).

Every other project check passed in the make run: the fingerprint (``PASS base layers equal the fingerprint (all
d23844480a32fb614fbd7bc6d1d72a5b70b1239c06a710737382afa0913f0bc4)``) on the rebuilt start and on the ECO layout, the
floorplan and scan targets of the base placement and of the ECO layout (18 of 18 each), the SLVT share (13.2% of
82,048 cells in the finished layout), the clock report, the exception report, the switch test, the four-state check,
the scan flush of all 12 chains on the routed ECO netlist and the 22 hand-off checks. The rebuild of release 1.2 took
9 min to its final database and equals run release-1.2b's.

Sign-off
--------

The ECO configuration's whole run in ``make signoff`` (``signoff run signoff/ammolite_fdr_eco.toml -D build=build -j
12 --record``), 37 min::

   PASS  frozen       10 of 10 items passed, 564 s
   PASS  slack        72 of 72 items passed, 828 s
   PASS  power        7 of 7 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 1647 s
   PASS  ir           2 of 2 items passed, 1698 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ammolite_fdr_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone lay outside the project's usual folder, where the lock check finds no locked copy to compare with, so the
lock was not applicable in this run; it passed for both configurations in the working copy and in the release bars.

The release bars, ``signoff run signoff/ammolite_fdr_eco.toml -D build=build -j 12 --release --out
build/signoff/release_eco`` from a clone of 96c0924 whose build folder is a link to the same one, 37 min::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       10 of 10 items passed, 387 s
   PASS  slack        72 of 72 items passed, 710 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ammolite_fdr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base configuration's whole run on the rebuilt start, from the same clone with ``--record``:

``signoff run signoff/ammolite_fdr.toml -D build=build -j 12 --record``, 47 min while the next build shared the
machine::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 641 s
   PASS  slack        72 of 72 items passed, 1095 s
   PASS  power        7 of 7 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 1621 s
   PASS  ir           2 of 2 items passed, 1691 s
   SIGNOFF PASS ammolite_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the base run in ``make signoff`` and of run release-1.2b, and ``runs/signoff.csv`` did
not change.

Before and after
----------------

Release 1.2 is the base configuration's run on the rebuilt start database (in ``make signoff``, whose slack, power and ir checks passed), release 1.3 the ECO
configuration's whole run on the ECO layout. Slack is the sign-off's worst per mode and corner, in ps.

=====================================  ======================  ======================
figure                                 release 1.2             release 1.3
=====================================  ======================  ======================
setup, wide, SS / FF                   +42.2 / +298.0          +42.2 / +297.3
setup, lowpower, SS / FF               +389.0 / +411.7         +389.0 / +411.7
setup, shift, SS / FF                  +389.0 / +411.7         +389.0 / +411.7
hold, wide, SS / FF                    +23.0 / +2.5            +23.0 / +2.5
hold, lowpower, SS / FF                +23.0 / +2.5            +23.0 / +2.5
hold, shift, SS / FF                   +16.6 / +6.1            +16.6 / +6.1
nets rerouted                          --                      39
spare cells used                       0 of 280                20 of 280
placed cells                           82,048                  82,048
wire length (um)                       595,660                 596,219
vias                                   858,071                 858,359
timed endpoints                        88,146                  88,152
power, wide workload (mW)              55.01                   55.01
power, low-power workload (mW)         not measured            51.00
static IR drop, worst rail             1.06%                   1.06%
clock insertion / skew, wide SS        332.3 / 74.1 ps         332.3 / 74.1 ps
=====================================  ======================  ======================

The only slack that moved is the wide mode's setup at FF, by 0.7 ps. The setup reports of the two runs of
release-1.3-clean (``timing/wide/FF/setup.rpt`` of each configuration) show the same binding path in both,
``u_pilot_correlator.tone1_phase[95]`` to ``scan_out[6]``, with its launch clock and data arrival within 0.1 ps. The
difference lies in the register whose clock arrival the output delay counts from, which the sign-off picks near the
mean arrival of the clk_core sinks: with the two new flip-flops among them it took
``u_tap_window.g_band[4].u_band.pending_q[1]`` (clock 1,142.7 ps) in place of ``u_pilot_correlator.q_cos1[11]``
(1,143.4 ps). No data path of the base got slower.

The ECO's own stage read the new and changed endpoints (the two spare flip-flops, the two scan successors and
response_data bits 34 and 48) after extraction. Its worst setup slack was +122.7 ps (response_data[34], wide SS) and
its worst hold slack +21.0 ps (the edge register's D in shift mode at FF, its scan path); the functional hold of the
new flip-flops is +57.0 ps or more at FF. No new or changed endpoint lies below the base's worst hold slack of
+2.5 ps, and no repair by rerouting or inverter pairs was needed.

The frozen check
----------------

The ECO configuration's ``[frozen]`` table compares the ECO layout with release 1.2's finished database as make
rebuilt it (``build/flow/final.def``)::

   PASS  frozen       10 of 10 items passed, 564 s
   base_layers, ports, pins, pin_order, outline, clock_tree, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39

and the goals passed: ``cells_added``, ``cells_removed`` and ``cells_moved`` 0 (at most 0), ``nets_rerouted`` 39 (at
most 100), ``power_mw`` 55.008 (at most 56). The fingerprint check of ``scripts/base_fingerprint.py`` passed on the
rebuilt start before the ECO and on the ECO's ``final.def`` after it, so the base layers equal release-1.2b's and not
only the rebuild's.

Spare cells used, by cluster
----------------------------

From ``build/eco/flow/eco_figures.txt``:

=============  =====  ==================================================================================
cluster        cells  taken
=============  =====  ==================================================================================
spare_r1_c3    9      DFFHQNx1 (edge register), AO22x1 (its scan multiplexer), 2 INVx1, 2 NAND2x1, 2 NOR2x1
spare_r1_c4    7      DFFHQNx1 (mode_switch), AO22x1 (its scan multiplexer), INVx1, 2 NAND2x1, 2 NOR2x1
spare_r0_c4    2      AO22x1 (the OR into read bit 48), NOR2x1
spare_r2_c4    2      2 NOR2x1
spare_r0_c3    1      NAND2x1
=============  =====  ==================================================================================

260 spare cells stay usable: 30 clusters whole, spare_r1_c3 none, spare_r1_c4 one INVx1, spare_r0_c3 one NAND2x1
fewer, spare_r0_c4 one NOR2x1 and the AO22x1 fewer, spare_r2_c4 both NOR2x1 fewer. The integration notes list them
by cell.

Scan
----

Chain 2 takes spare_r1_c3_dffhqn_7 between ``u_dump_log.pending_address[5]`` and ``[6]``, and chain 3 takes
spare_r1_c4_dffhqn_7 between ``u_config_regs.fe_reset_flags[6]`` and ``[3]``, so chains 2 and 3 hold 1,196 flops and
the other ten 1,195 (14,342 scan flops, full scan). The scan flush of all 12 chains passed on the routed ECO netlist
(``make routed-simulations``: 12 chains shifted, 0 failed).

Power
-----

Both figures are the sign-off's power check at TT on the routed ECO netlist, the wide one in the whole run and the
low-power one in ``signoff run signoff/ammolite_fdr_eco.toml --only power -D power_mode=lowpower -D
power_workload="test=lowpower +ring_period_fs=20000000"`` (727 s, ``PASS power 7 of 7``). With the ring at 50 MHz the
bench's copy reads the estimates of two bands late in the low-power run, as the wide run does, and the run passes.

========================  ==================  ====================
figure (mW)               wide workload       low-power workload
========================  ==================  ====================
total (power_mw)          55.01               51.00
SRAMs (macro_power_mw)    32.41               32.38
sequential                12.44               10.34
clock network             5.77                4.92
combinational             4.39                3.37
leakage                   2.52                2.52
workload                  31.95 us            32.57 us
========================  ==================  ====================

By unit (``scripts/power_by_unit.py`` on each run's instance power), the clock tree draws 5.40 and 4.59 mW, the
Farrow 3.87 and 2.92, the pilot correlator 3.11 and 2.56, the CORDIC 2.70 and 2.05, the configuration registers 0.17
and 0.15, and the spare cells 0.044 and 0.037. The low-power figure is the average over the whole run, which configures the
block in wide mode and switches before the bands start; how much of it each phase draws was not traced.

The testbench copy's diff
-------------------------

``eco/release-1.3.patch`` changes ``tb/ammolite_fdr_tb.sv`` by 92 added and 17 removed lines, in these places:

=================================  ============================================================================
place                              change
=================================  ============================================================================
constants                          ID_VALUE 0x0001_414D_4D4F_4644; MODE_SWITCH_MASK (bit 34)
ring_write                         a STATUS write clears the written 1s in the bench's copy of STATUS
ring_read                          every good STATUS read compares bit 34 with the bench's copy
ring_expect                        leaves bit 34 of STATUS to ring_read
read_mode_switch, new              reads STATUS and logs the expected mode_switch
clear_mode_switch, new             writes 1 to bit 34 alone, checks it before and after, and that no other bit
                                   changed
enter_lowpower, leave_lowpower     each sets bit 34 in the bench's copy when the mode changes
epoch sweep                        clears mode_switch alone while the re-centre flag is set, once after the
                                   switch into low-power mode
run_lowpower                       reads the estimates of two bands only when the ring is slower than 5 ns
run_switch                         reads STATUS before the switch, clears bit 34 in low-power mode and after the
                                   return
run_reset_core                     the core reset under traffic in wide mode, the restart, then a core reset in
                                   low-power mode; the reset moved into reset_core_under_traffic
reset_core_under_traffic, new      STATUS after release must read its reset value (lp_active aside) at least ten
                                   core cycles after release; a packet in the first ring cycle after release
=================================  ============================================================================

The bench checks that the STATUS read after the core reset comes at least ten core cycles after release; in the
runs it came 254 to 441 core cycles after, since no ring access reaches the core sooner.

The clean run at 96c0924 (run release-1.3-clean)
------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 96c0924 at the project's usual place, with its build
folder an empty folder outside the clone, ran from start to end in 2 h 27 min on 15 cores. It started while the base's whole run above was still
going, and a script held its own sign-off for 11 min until that run had ended, so that only one whole sign-off ran at a
time. It rebuilt release 1.2's layout and GDS, passed the fingerprint on the rebuilt start and on the ECO layout, and
every project check passed, the equivalence of the ECO netlist on its first try in 680 s. Both whole runs
gave the figures above::

   PASS  base layers equal the fingerprint (all d23844480a32fb614fbd7bc6d1d72a5b70b1239c06a710737382afa0913f0bc4)
   Verdict: EQUIVALENT (exit 0) [...] (eco-equiv, first try, 680 s)
   hand-off checks: 22 passed, 0 failed
   SIGNOFF PASS ammolite_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ammolite_fdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  power        7 of 7 items passed (low-power workload, power_mw=51.001)

``runs/signoff.csv`` did not change.
