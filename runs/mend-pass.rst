mend-pass: release 2.0 with five RTL defects mended
===================================================

Five RTL defects of release 2.0, as laid out in run freeze-pass, gave wrong data with out_valid 1 or a wrong ring
answer, with no flag. They were mended in one change of the design and laid out again from synthesis.

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend (commit)
   * - a re-centre move of 128 samples or more taken modulo 256
     - the tap windows received bits 39:32 of the next position and formed the jump as an 8-bit difference
     - the band state also passes bits 42:32 of the issue and next positions, and each window keeps an 11-bit base
       and takes the target on a jump (65e8c33)
   * - a move back across sample 0 read stale delay-line words
     - a jump kept the window's count of zero samples at 0 once it had reached 0
     - the window tracks its base against sample 0, held at 1024 once that far past (65e8c33)
   * - a move back to an occupancy above about 255 read words already written over
     - the delay line wrote as soon as a word had entered the window
     - a band whose COARSE is above 238 holds up to COARSE - 238 samples (49 at most) back in its FIFO, so the line
       keeps the samples behind the window that a move back to its COARSE plus 16 needs (65e8c33)
   * - a CONTROL write could give one dump the old LMS gains and the new averager gain
     - avg_shift was read one cycle after the other loop gains
     - avg_shift is registered with the LMS result (90ef604)
   * - a core reset just after a ring read's acknowledge answered 0x01 with data 0
     - the core cleared the answer registers on its reset while the ring node could still take them
     - the answer registers have no reset and their gates stay shut in reset (86558c3)

The crossing waiver of the answer registers and the two shift-mode case analyses on the clock mux enables got true
reasons (86558c3, 14ba4ba). A first fixed hold-back of 49 samples in every band broke the recentre run's quick
restarts, because the FIFO then held samples of the old run when the enable rose again, so the hold-back follows
each band's COARSE and bands with COARSE of 238 or less hold nothing back.

Checks of the defects
---------------------

Each defect has a phase at the end of a bench run, since the sign-off takes at most 12 runs. Each phase starts with
a core reset and runs alone with ``+test=NAME``. On the RTL of run freeze-pass (6656e97) each failed, first with::

   far_moves (fill run), forward move of 127 ticks:
     band 0 tick 783: output I 784 Q -616 where I 712 Q -538 (line 865) was due, the line of a shift by -174 ticks
   limit_moves (full run), move back of 511 ticks at RATE 0.4:
     band 0 tick 695: zero output where I 41 Q -2398 (line 184) was due
   far_moves, move back across sample 0:
     band 5 tick 135: output I -1332 Q 2022 where zero, a moved line or I -1926 Q 636 (line 135) was due
   far_moves, move back to near a COARSE of 290:
     band 3 tick 476: output I -1098 Q 338 where zero, a moved line or I -966 Q -1094 (line 476) was due
   gain_write (settle64 run), CONTROL written between the two gain reads:
     band 0 tick 131: I 1245 Q 2180, expected I 1177 Q 2218 (new gains from dump 1) or I 1039 Q 2286 (from dump 2)
   reset_after_read (reset_core run):
     read of 0x00 with the core reset 60.0 ns after its last byte answered 01 with data 0000000000000000

On the mended RTL all 12 runs pass (``bash tb/run.sh``, 34 s), and so do the sign-off's bench, coverage, mutant and
gate-level checks below.

First layout
------------

The first layout of the mended RTL (``make gds`` then ``make signoff`` in the working tree at 14ba4ba) gave
``SIGNOFF FAIL``, 27 passed, failed: electrical and record (the record was stale, as expected without
``--record``)::

   fail slew/wide/SS: 9 pins over; worst _111607_/A 0.3293 ns (at most 0.32), _118912_/B 0.3292 ns (at most 0.32)

The nine pins are the loads of one INVx1 that the tree stage's timing repair had put on the inverted test_mode of
the ring clock mux. test_mode is held by case analysis in every mode, so no repair of the flow saw that net's slew.
The routed ECO now repairs the nets of test_mode and scan_en with their case analysis lifted, with a 10% slew margin
(81c90d2). It resized 2 cells and added 1 buffer, and the electrical check passed on that layout, 19 of 19.

Sign-off of the mend pass
-------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 81c90d2 with an empty build folder, 15 cores, 52.5 min in
all::

   global route overflow: none
   PASS  slack        72 of 72 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        7 of 7 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ammolite_fdr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable in the clone, which has no lock folder beside it; ``signoff lock`` in the project passes.
``runs/signoff.csv`` is this run's record. The low-power power run passed too (power 7 of 7). The layout and congestion
pictures in ``doc/images/`` are this run's (``make picture`` and ``make congestion-picture`` in the clone, reduced to 64
colours).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - wide
     - +28.2 ps
     - +288.8 ps
     - +24.9 ps
     - +2.3 ps
   * - lowpower
     - +389.9 ps
     - +412.2 ps
     - +24.9 ps
     - +2.3 ps
   * - shift
     - +389.9 ps
     - +412.2 ps
     - +15.0 ps
     - +4.4 ps

The worst setup path is inside the CORDIC (``u_cordic.y_q[8][8]`` to ``u_cordic.x_q[9][20]``) and the worst hold path
ends at the write data of band 7's delay-line macro. Clock-pin slew at TT is 59.7 ps against 60, the static drop 1.36%
(9.51 mV), wire 609,203 um.

.. list-table::
   :header-rows: 1

   * - figure
     - freeze-pass
     - mend-pass
   * - cells, synthesized / placed / finished layout
     - 79,468 / 85,179 / 86,735
     - 80,070 / 85,657 / 87,121
   * - placed timing, wide SS, ideal clocks
     - -8.2 ps
     - -38.4 ps (target -47 ps)
   * - first global route overflow
     - 2 tracks (let pass)
     - none
   * - insertion / skew derated, lowpower SS
     - 333.0 / 72.5 ps
     - 330.1 / 70.1 ps
   * - insertion / skew derated, wide SS
     - 328.0 / 73.5 ps
     - 325.2 / 71.1 ps
   * - worst setup / hold
     - +26.3 / +3.7 ps
     - +28.2 / +2.3 ps
   * - power, wide workload
     - 57.76 mW
     - 58.13 mW (goal 58.5)
   * - power, low-power part of the low-power workload
     - 57.06 mW
     - 57.19 mW
   * - mutants caught, all modules / control logic
     - 27 of 30 / 17 of 20
     - 27 of 30 / 18 of 20

The placed timing was read after the run from the clone's ``place.odb`` in a session of its own with the wide
constraints alone, ideal clocks and the placement's wire estimate, as in run rtl-paths. The layout's own timing after
the tree and its repair was +18.7 ps at wide SS.

The 602 more synthesized cells are the wider window bases and sample numbers, the tap windows' count against sample
0, the delay lines' hold-back compare and the averager's gain register. The wide workload rose by 0.37 mW, the clock
tree by 0.22 and the tap windows by 0.19 (``make power-report``).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, at placement and on the finished layout
     - 53.8% at placement (13,428 um2 of cells and taps, 6,086 um2 of macros), 3:2, 12 chains of 1,290 to 1,291
       flops, 15,486 scan flops, 35 spare clusters
   * - SLVT share
     - 10.6% of 85,657 cells at placement, 9.1% of 87,121 in the finished layout
   * - clock report, derated
     - insertion 330.1 ps and skew 70.1 ps at lowpower SS; gate stage 20.7 to 45.1 ps at SS
   * - exception report
     - pass in all three modes
   * - equivalence of place.v and final.v with the RTL
     - EQUIVALENT, each on the first try
   * - switch test on the routed netlist
     - shortest mux pulse 469.96 ps, no FIFO sample lost or repeated, aligned 49 core cycles after each switch
   * - four-state check and scan flush on the routed netlist
     - 7 control outputs, none unknown after the reset; 12 chains shifted, 0 failed
   * - hand-off views
     - 22 checks passed

Not checked
-----------

The five surviving mutants (9, 19, 29, 92 and 102) are those of the earlier draw. Mutant 19 is seen by no bench. The
other four, planted by hand in a copy of the mended RTL, each fail their unit bench in ``tests/unit/survivors/`` (the
testbench notes give the first lines), but the sign-off's mutant check does not run those benches. The restart wait of 128 core
cycles for a band with COARSE above 238 is derived from the FIFO's drain rate and has no check of its own. A move
back longer than the interface allows (more than 240 samples, or to more than 16 samples above COARSE) still reads
words that hold later samples.
