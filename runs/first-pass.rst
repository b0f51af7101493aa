first-pass: the derivative's first full pass
============================================

Commit c18bc75, a clean clone with an empty build folder, ``make signoff ROUTE_OVERFLOW_LIMIT=2`` on 15 cores. The
first ``make gds`` of the same commit had stopped at the route stage, as it must, on 2 tracks of overflow of the first
global route (M2, in two gcells at x 169.3 um, y 79.2 and 102.0 um), so the run let those two tracks pass and went on
to detailed routing. Synthesis to GDS took 12 min, the project checks 10 min and the whole sign-off 31 min.

.. image:: ../doc/images/first-pass-layout.png

.. image:: ../doc/images/first-pass-congestion.png

The layout keeps release 1.2's arrangement of the macros, pins and clock corner in the derivative's outline. The
placer put the Farrow along the north edge between the delay-line row and the CORDIC, and the tap windows west of
the centre, so the sample path runs from the west up and across to the east. The congestion picture shows the use of
M2 to M7 at the first global route, with the layer adjustments' held-back tracks counted as used.

Sign-off
--------

``SIGNOFF FAIL ammolite_fdr (not signed off): 26 passed; failed: clocks, record``. By class:

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - result
   * - function
     - design, bench, coverage, mutants, gatesim, rtl, equiv
     - passed: coverage 3 of 3, mutants 27 of 30 and 17 of 20, gatesim 24 of 24, equivalence 6 of 6
   * - timing
     - slack, corners, constrained, exceptions, sdc, electrical, parasitics
     - passed: 72 of 72 slack items
   * - clocks
     - clocks
     - failed, 27 of 30: clock-pin slew at TT 65.9 ps against 60 ps in every mode, at
       ``u_config_regs.cfg_rate[3]``, 109 of 15,310 pins over
   * - layout
     - placement, macros, grid, routing, drc, lvs, structure, crossings, size
     - passed
   * - power and drop
     - power, ir, goals
     - passed: 57.10 mW against the goal of 58.5 mW, IR drop 1.53%
   * - record
     - record
     - failed, 12 of 20: ``runs/signoff.csv`` still held release 1.3's figures (power 55.008 mW, synthesis
       75,145 cells, die 36,700 um2 and five more) and its logic-power figure, which this configuration no
       longer measures
   * - not applicable
     - lock, frozen, antenna, rebuilt, levels, faults
     - no lock folder beside the clone, nothing frozen, no antenna rules in the kit, no hardened macro, no fault list

The clock slew comes from the banks that run overflow-trials left where global placement put them. Their gates
drive leaf nets that spanned up to 128 um, and the far clock pins of the configuration registers' RATE banks saw
65.9 ps at TT::

   fail slew/wide/TT: 65.895 ps (at most 60), u_config_regs.cfg_rate[3]$_DFF_P_/CLK; 109 of 15310 pins over

Commit f2385a5 draws those banks to 20 um of their gates, which bounds their span at 60 um.

Sign-off figures, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - wide
     - +35.0
     - +285.5
     - +27.1
     - +2.3
   * - lowpower
     - +389.6
     - +412.0
     - +27.1
     - +2.3
   * - shift
     - +389.6
     - +412.0
     - +27.1
     - +4.1

Project checks
--------------

Every project check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (``make check``, ``make routed-check``)
     - 18 of 18 each: 53.2% at placement (13,204 um2 of cells and taps, 6,086 um2 of macros), 3:2, 12 chains of
       1,270 to 1,271 flops, 15,246 scan flops, 35 spare clusters
   * - SLVT share
     - 10.9% of 84,100 cells at placement, 9.2% of 86,007 in the finished layout
   * - clock report, derated, both functional modes
     - insertion 331.8 ps and skew 72.5 ps at lowpower SS, 326.6 and 73.6 ps at wide SS, every row within 350 and
       80 ps
   * - exception report
     - every exception of the three modes counted and governing a timed path
   * - equivalence of place.v and of final.v with the RTL
     - EQUIVALENT, each on the first try
   * - switch test on the routed netlist
     - shortest mux pulse 469.96 ps, no FIFO sample lost or repeated, aligned 49 core cycles after the switch
   * - four-state check on the routed netlist
     - 7 control outputs, none unknown after the reset
   * - scan flush
     - 12 chains shifted, 0 failed
   * - hand-off views
     - 22 checks passed, each corner's timing view written in a session of its own

Power
-----

The wide figure is the whole sign-off's, over the whole wide run. The low-power figure is ``signoff run ... --only
power -D power_mode=lowpower -D power_workload="test=lowpower +ring_period_fs=20000000" -D
power_from=lowpower_from_ns`` on the same netlist, over 21,015.7 to 32,572.5 ns, the part of the run with clk_lp
driving the core (the bench of commit 2faf5ae, which prints the window's start). By unit (``scripts/power_by_unit.py``
on each run's instance power), against release 1.3's run release-1.3, whose low-power figure averages the whole run:

.. list-table::
   :header-rows: 1

   * - mW
     - wide, release 1.3
     - wide, release 2.0
     - low-power, release 1.3 (whole run)
     - low-power, release 2.0 (low-power part)
   * - total (power_mw)
     - 55.01
     - 57.10
     - 51.00
     - 56.54
   * - clock tree
     - 5.40
     - 6.05
     - 4.59
     - 3.52
   * - Farrow
     - 3.87
     - 4.61
     - 2.92
     - 4.97
   * - tap windows
     - 2.29
     - 3.18
     - 1.97
     - 2.61
   * - input FIFOs
     - 3.29
     - 3.28
     - 3.12
     - 4.78
   * - delay lines
     - 3.15
     - 3.14
     - 2.98
     - 4.69
   * - pilot correlator
     - 3.11
     - 3.05
     - 2.56
     - 2.70
   * - CORDIC
     - 2.70
     - 2.67
     - 2.05
     - 2.64
   * - band state
     - 1.46
     - 1.36
     - 1.30
     - 1.38
   * - bias loops
     - 0.65
     - 0.64
     - 0.56
     - 0.40
   * - other units
     - 1.09
     - 1.09
     - 0.96
     - 0.85
   * - instance table total
     - 27.01
     - 29.10
     - 23.00
     - 28.54

The unit rows add up to the instance power table's total. The sign-off's power_mw also counts the SRAMs' stated
power (macro_power_mw 32.41 and 32.41 mW wide, 32.38 and 36.13 mW low-power), which the instance table holds only in
part, so the rows do not add up to power_mw. The wide workload rose by 2.09 mW against the 3.0 mW of the estimate: the Farrow by 0.75, the tap windows by 0.89 and
the clock tree by 0.65 mW. The low-power part draws more than the whole low-power run of release 1.3 because that
average held the 21 us of configuration in wide mode, with no band running. Over the whole low-power run, as release
1.3 was measured, the derivative draws 52.69 mW against 51.00 (the low-power power run of ``make signoff``, which at
this commit had no window yet).

The bench's diff
----------------

``git diff 96f6aca -- tb/ tests/unit/`` against release 1.3's patched bench, checked against the specification's list
of tap-dependent constants:

.. list-table::
   :header-rows: 1

   * - file
     - change
     - in the list
   * - ``tb/ammolite_fdr_tb.sv``
     - ID_VALUE 0x0602_414D_4D4F_4644
     - yes, ID
   * - ``tb/ammolite_fdr_tb.sv``
     - OCC_BOUNDS reset 0x012D_0011, expected after reset and written back by the register run
     - yes, OCC_BOUNDS reset value
   * - ``tb/ammolite_fdr_tb.sv``
     - probes of the latency, the angle read, the loop bound and the angle lag, under ``BENCH_PROBES``
     - no, the checks that the specification adds (J1)
   * - ``tb/ammolite_fdr_tb.sv``
     - FIGURE lowpower_from_ns and wide_from_ns, the power windows
     - no, figures for the power check; no check changed
   * - ``tb/run.sh``
     - defines BENCH_PROBES unless BENCH_PROBES=0
     - no, the probes' switch
   * - ``tests/unit/mode_switch/tb_mode_switch.sv``
     - ID
     - yes
   * - ``tests/unit/register_ring/tb_register_ring.sv``
     - ID, OCC_BOUNDS resets 301 and 17
     - yes
   * - ``tests/unit/clock_gate/tb_config_gates.sv``
     - OCC_BOUNDS resets 17 and 301
     - yes
   * - ``tests/unit/survivors/tb_tap_window.sv``
     - window size and first tap's offset from FARROW_TAPS, and a phase that runs the window dry
     - yes (window size, first tap's offset); the new phase kills mutant 93
   * - ``tests/unit/survivors/tb_delay_line.sv``, ``run.sh``
     - a new bench of the delay line's reset
     - no, kills mutant 92
   * - ``tests/unit/mode_switch/run.sh``, ``survivors/run.sh``, ``arithmetic/run.py``
     - RTL folder ``rtl/``, and ``fdr_pkg.sv`` in the file lists
     - no, build files

Every constant of the list that a bench holds changed, and no check of release 1.3 changed. The probes passed in all
12 runs of ``bash tb/run.sh``: every sample reached the correlator 34 cycles after its issue and took its angle at the
issue plus 10, deltas were added at loop cycle 7 or 8 at all five wide-mode places, and every new angle was first taken
4 ticks (wide) and 6 ticks (low-power) after the dump's last sample. The sign-off runs the bench without them, because
it allows no bench that reaches into the design.

Not checked in this run: the overflow stop at 0 (let pass at 2 tracks), and the bench's probes in the sign-off.
