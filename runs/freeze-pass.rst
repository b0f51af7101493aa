freeze-pass: the pass of the frozen RTL
=======================================

The RTL is frozen at commit 6656e97. It is the first full pass's RTL with one change that the pass called for: the
dump counters were the worst placed paths (-50.4 ps wide SS), behind a re-centre direction flag with about 600 loads,
and each band's oscillators and dump counter now take the flag from a copy of their own (placed -38.1 ps on the
recipe of the time). Two layouts of that RTL were taken through ``make signoff``, each on a clean clone with an empty
build folder, and each after its own first ``make gds`` had stopped at the route stage on the overflow of the first
global route.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - overflow let pass
     - sign-off
   * - first try
     - f2385a5
     - 4 tracks (M2 1, M4 3)
     - ``SIGNOFF FAIL``, 26 passed, failed: electrical
   * - freeze pass
     - 13e18b8
     - 2 tracks (M2 1, M4 1)
     - ``SIGNOFF PASS``, 27 passed

The first try drew the configuration and loop banks to 20 um, which cleared the first pass's clock-pin slew (54.0 ps
at TT against 60, clocks 30 of 30), but the scan enable tree failed the electrical check::

   fail slew/wide/SS: 3051 pins over; worst g_band[6].u_input_fifo.received[2]$_DFF_P_/SE 0.4401 ns (at most 0.32)

scan_en is held at 0 by case analysis in every functional mode, so the repairs after placement saw no slew on its
tree, and one of its inverters drove 55 fF over 76 um of route. Commit 13e18b8 repairs the tree at placement a second
time with the case analysis lifted and 40% of slew margin: its worst scan enable pin went from 363 to 191 ps at
placement, at the cost of 250 buffers.

Sign-off of the freeze pass
---------------------------

``make signoff ROUTE_OVERFLOW_LIMIT=2 SIGNOFF_ARGS=--record`` on a clean clone of 13e18b8, 15 cores: synthesis to GDS
16 min, project checks 10 min, whole sign-off 28 min::

   PASS  slack        72 of 72 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       30 of 30 items passed
   PASS  power        7 of 7 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ammolite_fdr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable in the clone, which has no lock folder beside it; ``signoff lock`` in the project passes.
``runs/signoff.csv`` is this run's record.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - wide
     - +26.3 ps
     - +288.9 ps
     - +25.9 ps
     - +3.7 ps
   * - lowpower
     - +388.0 ps
     - +411.1 ps
     - +25.9 ps
     - +3.7 ps
   * - shift
     - +388.0 ps
     - +411.1 ps
     - +25.9 ps
     - +4.4 ps

Clock-pin slew at TT is 54.1 ps, the static drop 1.36% (9.5 mV), wire 643,981 um, 891,365 vias.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, at placement and on the finished layout
     - 18 of 18 each: 53.4% at placement (13,279 um2 of cells and taps, 6,086 um2 of macros), 3:2, 12 chains of
       1,271 to 1,272 flops, 15,254 scan flops, 35 spare clusters
   * - SLVT share
     - 11.1% of 85,179 cells at placement, 10.8% of 86,735 in the finished layout
   * - clock report, derated
     - insertion 333.0 ps and skew 72.5 ps at lowpower SS, 328.0 and 73.5 ps at wide SS; gate stage 21.4 to 42.7 ps;
       clk_core_out 32.0 ps after its registers' mean
   * - exception report
     - pass in all three modes
   * - equivalence of place.v and final.v with the RTL
     - EQUIVALENT, each on the first try
   * - switch test on the routed netlist
     - shortest mux pulse 469.96 ps, no FIFO sample lost or repeated, aligned 49 core cycles after each switch
   * - four-state check
     - 7 control outputs, none unknown after the reset
   * - scan flush
     - 12 chains shifted, 0 failed
   * - hand-off views
     - 22 checks passed

Cells
-----

By unit (``scripts/cells_by_unit.py`` on the floorplan, which holds the synthesized netlist, and on the placement;
taps left out):

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized
     - placed
   * - band state
     - 15,549
     - 16,480
   * - pilot correlator
     - 13,772
     - 14,402
   * - Farrow
     - 11,568
     - 11,941
   * - tap windows
     - 9,774
     - 10,248
   * - bias loops
     - 9,437
     - 10,017
   * - CORDIC
     - 6,013
     - 6,201
   * - input FIFOs
     - 4,201
     - 5,632
   * - configuration registers
     - 3,718
     - 4,142
   * - delay lines
     - 3,376
     - 3,538
   * - scheduler, ring node, output, dump log
     - 2,002
     - 2,151
   * - other (spare cells, muxes, synchronizers, port buffers)
     - 58
     - 427
   * - total
     - 79,468
     - 85,179

The estimate was about 80,000 synthesized and 87,000 placed, so both counts are within 2.5%. The finished layout holds
86,735 cells.

Power
-----

Both figures are at TT on the routed netlist: the wide workload over its whole run in the whole sign-off, and the
low-power workload over its low-power part (21,015.7 to 32,572.5 ns, from the figure lowpower_from_ns) in the power
run of ``make signoff``. Release 1.3's low-power part was measured the same way for this comparison, on the finished
layout of run release-1.3-clean, with ``from_ns = 21015.74`` added to a copy of its configuration at 662735d (its
bench switches at the same 21.016 us), not committed. By unit (``scripts/power_by_unit.py``):

.. list-table::
   :header-rows: 1

   * - mW
     - wide, release 1.3
     - wide, release 2.0
     - low-power part, release 1.3
     - low-power part, release 2.0
   * - power_mw
     - 55.01
     - 57.76
     - 54.80
     - 57.06
   * - SRAMs (macro_power_mw)
     - 32.41
     - 32.41
     - 36.13
     - 36.13
   * - clock tree
     - 5.40
     - 6.60
     - 3.14
     - 3.84
   * - Farrow
     - 3.87
     - 4.62
     - 4.11
     - 5.01
   * - tap windows
     - 2.29
     - 3.16
     - 1.90
     - 2.60
   * - input FIFOs
     - 3.29
     - 3.28
     - 4.79
     - 4.78
   * - delay lines
     - 3.15
     - 3.13
     - 4.70
     - 4.69
   * - pilot correlator
     - 3.11
     - 3.09
     - 2.75
     - 2.75
   * - CORDIC
     - 2.70
     - 2.67
     - 2.71
     - 2.67
   * - band state
     - 1.46
     - 1.45
     - 1.47
     - 1.45
   * - bias loops
     - 0.65
     - 0.67
     - 0.41
     - 0.42
   * - other units
     - 1.09
     - 1.09
     - 0.85
     - 0.85
   * - instance table total
     - 27.01
     - 29.76
     - 26.80
     - 29.05

The unit rows add up to the instance table's total, and power_mw also holds the SRAMs' stated power, which the
instance table holds only in part. The wide workload rose by 2.75 mW against the estimate's 3.0 and stays 0.74 mW
under the goal of 58.5 mW: the clock tree by 1.20 mW (the ungated window and Farrow flops, and the tree's larger
span), the Farrow by 0.75 and the tap windows by 0.87 mW. The low-power part rose by 2.26 mW, mostly in the same three
units.

Overflow
--------

The first global route of the freeze pass left 2 tracks, one on M2 and one on M4, and the stage stopped as it must.
The target of no overflow before detailed routing is missed. Detailed routing then ended with no violation and the
sign-off's routing and DRC checks passed. Each of the derivative's placements since the overflow trials has left a
few such single tracks in the east half, and which gcells show them moves with every small change of the netlist or
the recipe (``runs/overflow-trials.rst``). What is left to try is in that record.
