reach-pass: every band holds samples back, and every dump of a move is discarded
================================================================================

Two RTL defects of release 2.0, as laid out in run mend-pass, gave wrong data with no flag. They were mended in one
change of the design (73aa990) and laid out again from synthesis.

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - a move back that left a band more than 16 samples above its COARSE read words already written over
     - only a band whose COARSE was above 238 held samples back in its FIFO, but every band moves by the violating
       band's ``n``, so any band can land far above its COARSE
     - every delay line writes over a word only while more than 49 samples wait, or while fewer than 8 lie ahead of
       the window, so the FIFO and the line keep the last 305 samples and a move back to an occupancy of 303 or less
       finds them
   * - a dump that held both a band's old and new position was kept when the dump counter wrapped between the
       move's build and the band's first issue at its new position
     - the correlator stepped its tones and counters while the move was built, three ticks of samples ahead of them,
       and spoiled dumps only while the build was busy
     - the band state marks each issue from the build to the band's first issue at its new position, and a marked
       sample spoils its dump; the steps wait for the step of the re-centre's tick

The fixed hold of 49 samples makes every band's FIFO drain for up to 200 core cycles after a stop, which two ring
packets at the rated clk_ring (440 ns) outlast. The testbench drives the ring at 200 MHz, so its stop sweeps now wait
200 core cycles before a restart. A band whose occupancy is below about 65 holds fewer samples back, because its
window needs them, and a move back of more than 240 samples of such a band still reads later samples. That limit
follows from the 256-word line and the FIFO read in order, and stays listed.

Checks of the defects
---------------------

Each defect has a phase at the end of a bench run (back_reach in fill, move_dumps in settle128). On the RTL of run
mend-pass (81c90d2) both fail, first with::

   back_reach, bands 0 and 5 moved back 174 ticks, band 5 to over 160 samples above its COARSE:
     band 5 tick 488: output I -178 Q -1512 where zero, a moved line or I 1300 Q -2350 (line 488) was due, the line of a shift by 82 ticks
   move_dumps, band 0 moved by 20, -50 and 20 ticks with the dump counter wrapping inside each move:
     move 1 by 20: 1 of the records 3 to 4, whose dumps hold ticks from 233 to the first moved output at tick 237, are kept

On 73aa990 all 12 runs pass (``bash tb/run.sh``, 22.3 s of runs), and so do the unit benches of the loops, the sample
path and the survivors. The move_dumps phase shows that a dump whose last count the counter's own steps pass over ends
with no log record (one in each of its moves), which the interface now states.

Placement
---------

The first layout of 73aa990 (``make signoff`` in a clone) stopped at the first global route with 38 tracks of
overflow (M2 11, M4 25), all in the gcell columns at x 93 to 107 um, y 54 to 72 um. The congestion map showed the
horizontal tracks there at 90 to 100% use, and the columns under the M5 straps, whose vias take M4 tracks, went over.
The cells there were the RATE banks and the band state's move registers, whose adders take RATE, at 75 to 78% of the
area. The one partial blockage over all the wide banks lay between the RATE banks by the band state and the pilot
and estimate banks by the correlator, and left that crowd outside it. The trials below (runs reach-trials) each ran
``make route`` in a clone with the RTL of 73aa990 and ``flow/place.tcl`` changed, at eight threads. The placed worst
slack is the flow's own, wide SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - trial
     - placement change
     - placed WNS
     - first global route
   * - first layout
     - one box, the middle 90% of all banks
     - -19.9 ps
     - 38 tracks
   * - box from 2% to 98%
     - one box, wider
     - -40.8 ps
     - 33 tracks
   * - box from 1% to 99%
     - one box, wider still
     - -33.5 ps
     - 54 tracks
   * - global routes for congestion
     - ``-routability_use_grt``, which the placer reports changes nothing
     - -19.9 ps
     - 38 tracks
   * - ring at 70%
     - one box and a 10 um ring at 70% around it
     - -0.3 ps
     - 14 tracks, the crowd at the ring's edge
   * - one box per group
     - RATE banks, and pilot and estimate banks
     - -15.3 ps
     - 8 tracks, the move registers at the RATE box's edge
   * - one box per group, ring
     - the same, each box with a 70% ring
     - -39.6 ps
     - 8 tracks
   * - move registers padded
     - one box per group, move registers in the RATE box and padded by 3 sites
     - -49.3 ps
     - 3 tracks
   * - move registers in the RATE box
     - one box per group, the move and step registers inside the RATE box
     - -35.1 ps
     - none

The last one went into the flow (bb46e6e). Its detailed route had no violation, and the layout's own timing after the
routed ECO was +18.4 ps at wide SS and +8.0 ps at FF.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of bb46e6e with an empty build folder, 15 cores, 59 min in
all, of which a CI run at low priority shared the machine for about 15 min::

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
passes. ``runs/signoff.csv`` is this run's record. The low-power power run passed too, at 56.94 mW over the low-power
part of its workload. The layout and congestion pictures in ``doc/images/`` are this run's (``make picture`` and
``make congestion-picture`` in the clone, reduced to 64 colours).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - wide
     - +24.8 ps
     - +298.8 ps
     - +20.9 ps
     - +5.6 ps
   * - lowpower
     - +389.0 ps
     - +411.8 ps
     - +20.9 ps
     - +5.6 ps
   * - shift
     - +389.0 ps
     - +411.8 ps
     - +17.8 ps
     - +4.9 ps

The worst setup path is inside the loops (``u_bias_loops.a2i[1]`` to ``u_bias_loops.cross_r[28]``), and the worst
hold path is the read pointer synchronizer of band 6's FIFO in shift mode at FF. Clock-pin slew at TT is 59.9 ps
against 60, the static drop 1.34% (9.37 mV on VSS), wire 613,607 um.

.. list-table::
   :header-rows: 1

   * - figure
     - mend-pass
     - reach-pass
   * - cells, synthesized / placed / finished layout
     - 80,070 / 85,657 / 87,121
     - 80,182 / 85,778 / 87,134
   * - placed timing, wide SS, ideal clocks
     - -38.4 ps
     - -35.1 ps (target -47 ps)
   * - first global route overflow
     - none
     - none
   * - insertion / skew derated, lowpower SS
     - 330.1 / 70.1 ps
     - 337.2 / 72.9 ps
   * - insertion / skew derated, wide SS
     - 325.2 / 71.1 ps
     - 332.8 / 74.0 ps
   * - worst setup / hold
     - +28.2 / +2.3 ps
     - +24.8 / +4.9 ps
   * - clock-pin slew at TT
     - 59.7 ps
     - 59.9 ps
   * - power, wide workload
     - 58.13 mW
     - 57.66 mW (goal 58.5)
   * - power, low-power part of the low-power workload
     - 57.19 mW
     - 56.94 mW over the low-power part
   * - mutants caught, all modules / control logic
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The placed timing was read after the run from the clone's ``place.odb`` in a session of its own with the wide
constraints alone, ideal clocks and the placement's wire estimate. The layout's own timing after the routed ECO was
+18.4 ps at wide SS and +8.0 ps at FF. The 112 more synthesized cells are the move marks of the band state and the
correlator's lookahead, less the per-band hold registers and compares of the delay lines.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, at placement and on the finished layout
     - 53.8% at placement (13,446 um2 of cells and taps, 6,086 um2 of macros), 3:2, 12 chains of 1,287 to 1,288
       flops, 15,445 scan flops, 35 spare clusters
   * - SLVT share
     - 11.7% of 85,778 cells at placement, 10.6% of 87,134 in the finished layout
   * - clock report, derated
     - insertion 337.2 ps and skew 72.9 ps at lowpower SS; gate stage 19.5 to 50.7 ps at SS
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

Not checked
-----------

The five surviving mutants (9, 19, 29, 94 and 104) are those of the earlier draws under new numbers. Mutant 19 is seen
by no bench. The other four, planted by hand in a copy of 73aa990, each fail their unit bench in
``tests/unit/survivors/`` (the testbench notes give the first lines), but the sign-off's mutant check does not run
those benches. The FIFO drain of 200 core cycles after a stop is derived from the drain rate and has no check of its
own. A move back of more than 240 samples of a band whose occupancy was below about 65 still reads words that hold
later samples. The clock-pin slew at TT stands 0.1 ps under its limit.
