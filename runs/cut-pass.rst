cut-pass: a move back is cut to the samples that each delay line holds
======================================================================

A move back of more than about 242 samples from a low occupancy read words of the delay line that already held later
samples, so the band output the samples 256 later than due for about (move - 243) ticks, with no flag. COARSE may lie
anywhere inside OCC_BOUNDS, and a move back returns the violating band to its COARSE, so the input is legal.

.. list-table::
   :header-rows: 1

   * - cause
     - mend (8b1f839, with ae6e5bd and 8edfaa4 for the layout)
   * - the delay line wrote over a word whenever fewer than a window's width of samples lay ahead of the window, so
       at an occupancy below about 55 the FIFO held back only what the window did not need, and the line kept about
       240 samples behind the window
     - at a low occupancy the line writes only the window's own samples (the write index less the window's base below
       FARROW_TAPS + 2), so it keeps at least 248 samples behind the window (250 at four taps), and reports that reach
       to the band state
   * - nothing limited a move back to what the lines still held
     - the band state ends the build of a move back one tick before any running band would go back further than its
       line's reach less a margin of two samples and its rate's ceiling; the interface states the cut once, in its
       Re-centre paragraph

The line keeps 256 words, so at a low occupancy the reach is set by the words that the window itself takes. A move
back of up to 246 samples at RATE 1.0 (248 at four taps) to an occupancy of 300 or less is never cut unless a band
moved back within the last 140 ticks, and a longer one stops short of COARSE with no flag of its own. The documents state the cut where ``n`` is given and list the
missing flag as a weakness.

Checks of the mend
------------------

The phase low_reach at the end of the fill run moves band 0 at RATE 1.0 back 246 samples from an occupancy of 31,
then asks for a move back of 255 from the same occupancy. On the RTL of ec21250 it fails with four errors, first::

   error: band 0 tick 778: output I 870 Q 2416 where zero, a moved line or I -1358 Q 1160 (line 888) was due, the line of a shift by 120 ticks
   error: band 0 tick 1305: output I -1480 Q -1052 where zero, a moved line or I -1092 Q -1230 (line 1415) was due, the line of a shift by 111 ticks

On 8b1f839, ae6e5bd and 8edfaa4 all 12 runs pass (``bash tb/run.sh``, 23.4 s of runs on 8edfaa4), and the fill run
reports the cut move::

   move back 255: moved back 246 ticks of the 255 asked, occupancy 31 to 277

The unit benches of the delay line and the band state check the reach, the writes bound to the window and the cut
(a reach of 100 gives a move of 98), and each new check was seen to fail on a planted fault of the RTL. The survivor
unit benches pass on 8edfaa4 (558 checks of the delay line among them).

Layout trials
-------------

Each trial below (runs cut-trials and cut-first) ran in a clone of its own at eight threads.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL and change
     - result
   * - r37
     - 8b1f839, ``make signoff SIGNOFF_ARGS=--record``, stopped by hand before the end
     - first global route without overflow, routed layout +21.9 ps at wide SS, but the floorplan check failed at
       54.0% of the core at placement (13,512 um2 of cells, 6,086 um2 of macros, against 53 +/- 1). Synthesis gave
       79,863 cells, 184 more flops than reach-pass. Every sign-off check that ran before the stop passed.
   * - o582
     - 8b1f839 on an outline of 582 rows of 4,365 sites, to bring the utilization back to 53%
     - the first global route overflowed by one track on M4 at x 153.3, y 115.1 um, over the band state's
       accumulators. The outline of 576 rows of 4,320 sites was kept, and the RTL was trimmed instead.
   * - cut-first
     - ae6e5bd, the reach computed without a register in the delay line and the band state's limit cut to 10 bits
       (96 flops fewer), ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 54b0311
     - every project check passed at 53.8% at placement, and the sign-off failed on one check alone (below)

The whole sign-off of cut-first gave::

   FAIL  clocks       27 of 30 items passed, 1786 s
           fail slew/wide/TT: 74.831 ps (at most 60), u_band_state.reach_limit[12]$_DFF_P_/CLK; 80 of 15597 pins over
   SIGNOFF FAIL ammolite_fdr (not signed off): 26 passed; failed: clocks

One register gate drove the reach limits of all eight bands, a bank of 80 flops, where every other gate drives 48 at
most. At placement the gate took 119.1 ps for its bank against the leaf aim of 38 ps. Commit 8edfaa4 gives each band
a gate of its own with the same enable, a bank of ten flops. The low-power power run of cut-first broke because its
build folder was moved while it ran, and was not repeated.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 8edfaa4 with an empty build folder, 15 cores, 46 min to
the verdict of the whole run::

   global route overflow: none
   PASS  bench        19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        7 of 7 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ammolite_fdr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable in the clone, which has no lock folder beside it, and ``signoff lock`` in the project
passes. ``runs/signoff.csv`` is this run's record. The low-power power run of ``make signoff`` refused its output
folder, which held the broken files of cut-first's run, and was run again alone with the same command into an empty
folder: PASS, 56.93 mW over the low-power part of its workload (525 s). The layout and congestion pictures in
``doc/images/`` are this run's (``make picture`` and ``make congestion-picture`` in the clone, reduced to 64 colours).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - wide
     - +18.9 ps
     - +270.2 ps
     - +26.3 ps
     - +3.5 ps
   * - lowpower
     - +388.0 ps
     - +411.2 ps
     - +26.3 ps
     - +3.5 ps
   * - shift
     - +388.0 ps
     - +411.2 ps
     - +7.9 ps
     - +2.5 ps

The worst setup path runs inside the CORDIC (``u_cordic.z_q[4][0]`` to ``u_cordic.z_q[5][18]``), and the worst hold
path is the front-end input fe_i[31] to band 2's input register in shift mode at FF. Clock-pin slew at TT is 55.0 ps
against 60, the static drop 1.36% (9.51 mV on VSS), wire 633,488 um.

.. list-table::
   :header-rows: 1

   * - figure
     - reach-pass
     - cut-pass
   * - cells, synthesized / placed / finished layout
     - 80,182 / 85,778 / 87,134
     - 79,631 / 85,173 / 86,616
   * - cells and macros at placement
     - 19,532 um2 (53.8%)
     - 19,540 um2 (53.9%)
   * - placed timing, wide SS, ideal clocks
     - -35.1 ps (read by hand)
     - -53.1 ps (``make placed-timing``, target -47.0 ps)
   * - first global route overflow
     - none
     - none
   * - insertion / skew derated, lowpower SS
     - 337.2 / 72.9 ps
     - 331.6 / 71.2 ps
   * - insertion / skew derated, wide SS
     - 332.8 / 74.0 ps
     - 326.2 / 71.8 ps
   * - worst setup / hold
     - +24.8 / +4.9 ps
     - +18.9 / +2.5 ps
   * - clock-pin slew at TT
     - 59.9 ps
     - 55.0 ps
   * - power, wide workload
     - 57.66 mW
     - 57.78 mW (goal 58.5)
   * - power, low-power part of the low-power workload
     - 56.94 mW
     - 56.93 mW over the low-power part
   * - mutants caught, all modules / control logic
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

Synthesis gave 551 fewer cells than for reach-pass, though the RTL holds 88 more flops (184 added by the cut, 96 taken
out by the trim), so the logic that synthesis built for the rest moved more than the change itself. The routed ECO moved
no leaf driver to a slower threshold voltage (18 in reach-pass).

The placed timing was read after the run by ``scripts/placed_timing.tcl`` on the clone's ``place.odb``, with the
environment that ``make placed-timing`` gives it, and fails. Its worst path is a chain of 23 adder and gate cells in the
Farrow's Q lane (``u_farrow.u_lane_q.product_q[2][3][9]`` to ``u_farrow.u_lane_q.c2_q[18]``) with little wire. The 45
failing endpoints are spread over the band state's pre-computed bases, the bias loops' estimates, the correlator's dump
counter, the Farrow and the CORDIC, with no one structure behind them, and the repair of the tree stage closes all of
them. Without the flow's RC setting the same placement gives -43.2 ps, and the reach-pass figure was read by hand in a
session whose RC setting is not on record, so the two are not comparable. The miss stands in ``signoff/pending``.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, at placement and on the finished layout
     - 53.9% at placement (13,454 um2 of cells and taps, 6,086 um2 of macros), 3:2, 12 chains of 1,294 to 1,295
       flops, 15,533 scan flops, 35 spare clusters
   * - SLVT share
     - 9.4% of 85,173 cells at placement, 9.8% of 86,616 in the finished layout
   * - clock report, derated
     - insertion 331.6 ps and skew 71.2 ps at lowpower SS; gate stage 17.3 to 42.7 ps at SS over 168 gates
   * - exception report
     - pass in all three modes, 18 exceptions in wide and lowpower and 6 in shift, each governing a timed path
   * - equivalence of place.v and final.v with the RTL
     - EQUIVALENT, each on the first try
   * - switch test on the routed netlist
     - shortest mux pulse 469.96 ps, no FIFO sample lost or repeated, aligned 49 core cycles after each switch
   * - four-state check and scan flush on the routed netlist
     - 7 control outputs, none unknown after the reset; 12 chains shifted, 0 failed
   * - hand-off views
     - 22 checks passed
   * - placed timing (``make placed-timing``, after the run)
     - FAIL, -53.1 ps against -47.0 ps

Not checked
-----------

The five surviving mutants (9, 19, 29, 94 and 104) are those of reach-pass. Mutant 19 is seen by no bench. The other
four, planted by hand in copies of 8edfaa4, each fail their unit bench in ``tests/unit/survivors/`` with the same first
line as on 73aa990, but the sign-off's mutant check does not run those benches. The FIFO drain of 200 core cycles
after a stop is derived from the drain rate and has no check of its own. No bench checks a second move back that
starts within 140 ticks of the first, which the cut can stop earlier. Hold at FF stands at +2.5 ps.
