release-1.1: the functional ECO of release 1.1 on the layout of release 1.0
===========================================================================

This run built the release layout with ``make signoff SIGNOFF_ARGS=--record`` in a clean folder on commit
5893af2 and ran the project's own checks and the whole sign-off on it. The build first makes release 1.0's
finished layout from the unchanged ``rtl/`` and flow scripts, and its ``final.def`` equals byte for byte the one that
release 1.0 signed off (build of 9a93c76), although the comment of one exception's reason changed in between. The
functional ECO then carries release 1.1 into that layout, and the trial on the same base (``build/ecotest/eco8``)
gave the same ``final.def`` byte for byte.

Bench first
-----------

The checks of release 1.1 went into the testbench before the RTL changed. Release 1.1's bench on release 1.0's RTL
(``tb/run.sh`` with ``BENCH_DESIGN`` set to the files of ``design.json``) fails three runs::

   FAIL test=reset_fe                  1.15 s
        [    9.590 us] error: STATUS.fe_reset 00 during the front-end reset, expected db (STATUS 0000000000000040)
   FAIL test=full                      1.16 s
        [   13.895 us] error: STATUS.fe_reset 00 during the front-end reset, expected 03 for bands 0 and 1
   FAIL test=recentre                  2.25 s
        [   15.478 us] error: epoch sweep in wide mode: the epoch from band 0 tick 756 to 762 holds the move by -32
                       at tick 766, but lasts 6 ticks, expected 32 less a multiple of 60
        [   15.478 us] error: epoch sweep in wide mode: an epoch of 26 ticks from band 0 tick 762 to 788 holds no move
   9 passed, 3 failed

reset_fe and full fail for want of the flag. recentre found a fault of both releases: a re-centre step that passes the
epoch count through 0 at a tick, with steps still due, raised a strobe that split the epoch (6 and 26 ticks where 32
were due). Release 1.1 holds the strobe while steps are due, and every run passes on its RTL::

   PASS test=reset_core                1.93 s
   PASS test=reset_fe                  1.62 s
   PASS test=full                      1.46 s
   PASS test=recentre                  3.21 s
   total run time 26.9 s
   12 passed, 0 failed

The checks that pass on release 1.0 (band_fall, and the register unit bench's flag raised on the edge of its clearing
write) were each shown to fail on a fault planted in a copy of the RTL, listed in ``tb/README.rst``.

The ECO
-------

The netlist patch was written by hand against register pins, so one file patches the synthesized netlist and the
finished one. The equivalence job proved the patched synthesized netlist equal to the release 1.1 RTL. Four trials on
the layout of 9a93c76 decided the stage's rules, each judged by the flow's own timing and the clock report:

==================================================  =============================  ==========================
trial                                               wide SS setup (flow), ps       cause and fix
==================================================  =============================  ==========================
new gates at the mean of their pins                 8.9 (base 14.6)                a gate that reads
                                                                                   cfg_band_enable[0] lengthened
                                                                                   its critical net; gates that
                                                                                   read a net under 100 ps of
                                                                                   slack now stand at its driver
new flops stitched at the previous link's QN        -2.6                           a 90 um scan wire loaded a
                                                                                   functional net; a buffer
                                                                                   beside the driver now takes it
spare flops at their grid points                    14.6, clock report 339.0/72.4  20 to 50 um of clock wire
                                                    ps at wide SS (base            made a spare flop the latest
                                                    337.8/71.4)                    sink; flops now stand beside
                                                                                   their leaf's buffer
epoch hold as an AND of the next due count          0.6 at epoch_start             built from registers instead,
                                                                                   with one SLVT AND2 on the late
                                                                                   path: 33.6
==================================================  =============================  ==========================

The stage's report of this run::

   scan: 8 flops stitched, chains of 1189 to 1190
   spares: 35 clusters, 350 cells
   ECO: 0 endpoints padded for hold
   ECO figures: 436 cells added (8 patch flops, 78 patch gates and scan buffers, 350 spares, 0 hold buffers),
     42.98 um2, 0 base cells moved, 0 base cells removed, 224 nets routed again, 503177 fillers taken out
   final checks: 0 rule violations, 0 antenna violations, 0 power grid faults

Sign-off verdict
----------------

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/ammolite_fdr.toml -D build=build -j 12 --record`` on
the release layout (64 min)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 199 s
   PASS  structure    7 of 7 items passed, 255 s
   PASS  bench        19 of 19 items passed, 280 s
   PASS  design       14 of 14 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 545 s
   PASS  placement    4 of 4 items passed, 589 s
   PASS  mutants      2 of 2 items passed, 750 s
   PASS  frozen       5 of 5 items passed, 795 s
   PASS  equiv        6 of 6 items passed, 846 s
   PASS  crossings    16 of 16 items passed, 1046 s
   PASS  grid         7 of 7 items passed, 1226 s
   PASS  lvs          7 of 7 items passed, 1238 s
   PASS  electrical   19 of 19 items passed, 1307 s
   PASS  parasitics   3 of 3 items passed, 1313 s
   PASS  slack        72 of 72 items passed, 1330 s
   PASS  corners      14 of 14 items passed, 1336 s
   PASS  gatesim      24 of 24 items passed, 2046 s
   PASS  macros       15 of 15 items passed, 2163 s
   PASS  drc          3 of 3 items passed, 2379 s
   PASS  power        7 of 7 items passed, 2450 s
   PASS  rtl          7 of 7 items passed, 2943 s
   PASS  ir           2 of 2 items passed, 3149 s
   PASS  routing      6 of 6 items passed, 3274 s
   PASS  exceptions   3 of 3 items passed, 3609 s
   PASS  constrained  26 of 26 items passed, 3610 s
   PASS  clocks       30 of 30 items passed, 3610 s
   PASS  sdc          33 of 33 items passed, 3611 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_wide_msps=818.4 bench_lowpower_msps=613.8 bench_switch_align_cycles=55
     bench_settle_dumps_64=13.12 bench_settle_dumps_128=12.75 synth_cells=80348 die_area_um2=36700
     core_area_um2=35031 cell_area_um2=13037 wire_length_um=5.2919e+05 power_mw=63.859 period_ns=0.93992
     setup_slack_ns=0.021649 hold_slack_ns=0.002273 timed_endpoints=87258 exceptions=18 excepted_endpoints=1076
     max_delays_ns=2.5691
   SIGNOFF PASS ammolite_fdr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier whole run on commit 6f5a084, on the same layout byte for byte, failed only its structure check: the
configuration listed the spare cells under a structure allowance, and an allowance that matches no finding fails,
because tied inputs and open outputs raise nothing there. The allowance was removed (0c06d47), and the spare cells'
reason stands in the configuration as a comment.

Frozen check against release 1.0's ``final.def``::

   placement 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   cells_added 401, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 241

Power and IR drop (estimates, because the SRAM power is the specification's figure per macro)::

   total: 63.86 mW on the run test=wide +ring_period_fs=20000000, mode wide, corner TT
   drop/VDD: 0.72457 % (at most 3), 5.07 mV at g_band[4].u_delay_line.u_sram.u_macro (45.06, 134.112)
   drop/VSS: 0.99429 % (at most 3), 6.96 mV at g_band[0].u_input_fifo.u_sram.u_macro (6.34, 140.88)

Timing
------

Worst slack in ps from the sign-off's figures, against release 1.0 (run closure):

========  ======  =====================  =====================
mode      corner  setup, 1.1 (1.0)       hold, 1.1 (1.0)
========  ======  =====================  =====================
wide      SS      +21.6 (+21.6)          +21.4 (+21.4)
wide      TT      +246.9 (+247.5)        +13.8 (+13.8)
wide      FF      +295.1 (+295.6)        +8.8 (+8.8)
lowpower  SS      +391.0 (+391.0)        +21.4 (+21.4)
lowpower  FF      +411.5 (+411.5)        +8.8 (+8.8)
shift     SS      +391.0 (+391.0)        +21.4 (+21.4)
shift     TT      +401.9 (+401.9)        +12.7 (+13.8)
shift     FF      +411.5 (+411.5)        +2.3 (+3.6)
========  ======  =====================  =====================

The worst hold path is the one of release 1.0, fe_q[69] into g_band[5].u_input_fifo.fe_data_q[21] in shift mode at
FF, whose cells and wires the ECO did not touch. Its budget counts from a reference register that sign-off picks
from the tree's arrivals, which the 43 new clk_core sinks changed, and that most likely moved it by 1.3 ps; this was
not traced further. It was not padded, because the ECO repairs only its own paths.

Clock report (``make clock-report``, derated figures held to 350 and 80 ps, as built in brackets)::

   wide      SS  338.1 / 71.3  (322.0 / 41.1)     release 1.0: 337.8 / 71.4
   lowpower  SS  342.7 / 70.7  (326.4 / 40.0)     release 1.0: 342.6 / 70.8
   wide      FF  221.3 / 46.2  (210.8 / 26.5)
   lowpower  FF  224.6 / 45.5  (213.9 / 25.4)

The project's own checks on the same layout, from the same ``make signoff``: floorplan and scan targets at the base
placement (17 passed) and on the release layout (18 passed: utilization 54.1% at the base placement with 41.9 um2 of
ECO cells, 12 chains of 1,189 to 1,190, 35 spare clusters), SLVT share 7.2%, clock report and exception report
passed, both equivalence jobs equivalent, switch test (7 passed, shortest phase 469.96 ps, 9,054 FIFO samples in
order, aligned after 49 cycles), four-state check (7 passed), scan flush of all 12 chains on the routed netlist (13
passed), and hand-off checks (22 passed). The whole build and these checks took 28 min 41 s before the sign-off.

CI (``.ci/run``) passed its 12 steps in 13 min 52 s on a clean checkout of 5893af2, while this sign-off ran beside it.

Left open: the shift-mode hold at the fe inputs stays thin (2.3 ps). The ECO stage judges its own endpoints with the
layout's timing, which put the thinnest at 19 ps of hold, and sign-off agreed that none of them is the worst.

Release bars
------------

The same folder then ran the release bars with the record of this run in ``runs/signoff.csv``
(``signoff run signoff/ammolite_fdr.toml -D build=build -j 12 --release``, 57 min)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 140 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  structure    7 of 7 items passed, 189 s
   PASS  bench        19 of 19 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  frozen       5 of 5 items passed, 690 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  equiv        6 of 6 items passed, 856 s
   PASS  crossings    16 of 16 items passed, 862 s
   PASS  grid         7 of 7 items passed, 936 s
   PASS  lvs          7 of 7 items passed, 1021 s
   PASS  placement    4 of 4 items passed, 1048 s
   PASS  electrical   19 of 19 items passed, 1186 s
   PASS  parasitics   3 of 3 items passed, 1193 s
   PASS  slack        72 of 72 items passed, 1208 s
   PASS  corners      14 of 14 items passed, 1212 s
   PASS  gatesim      24 of 24 items passed, 1779 s
   PASS  macros       15 of 15 items passed, 1830 s
   PASS  drc          3 of 3 items passed, 1948 s
   PASS  power        7 of 7 items passed, 1965 s
   PASS  rtl          7 of 7 items passed, 2519 s
   PASS  ir           2 of 2 items passed, 2534 s
   PASS  routing      6 of 6 items passed, 2964 s
   PASS  exceptions   3 of 3 items passed, 3420 s
   PASS  clocks       30 of 30 items passed, 3421 s
   PASS  constrained  26 of 26 items passed, 3421 s
   PASS  sdc          33 of 33 items passed, 3421 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ammolite_fdr: 30 passed; not applicable: antenna, rebuilt, levels, faults
