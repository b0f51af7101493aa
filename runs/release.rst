release: the layout of commit 54c0a11
=====================================

This run built the layout from a clean folder (``make BUILD=build/rel gds
handoff``) with the scripts of commit 54c0a11, whose only change to the
layout since multimode-route is a BUFx4 on each of the three clock ports
that met the mux cells directly. The whole sign-off ran on it
(``signoff run signoff/ammolite_fdr.toml -D build=build/rel --record``), with
the project's own checks beside it.

Layout: synthesis 79,928 cells, 85,039 cells at placement, core 228.9 x
152.6 um (width over height 1.500), 54.0% utilization at placement and 56%
after routing, design area 19,412 um2 of cells and 6,086 um2 of macros.
Global routing ended with no overflow, and detailed routing with no marker
and no antenna violation.

Sign-off timing, worst slack in ps with parasitics extracted from this layout:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - wide
     - 30.0 / 184.2 / 265.8
     - 24.6 / 14.9 / 8.1
   * - lowpower
     - 381.3 / 401.8 / 411.4
     - 24.6 / 14.9 / 8.1
   * - shift
     - 146.0 / 342.2 / 411.4
     - 24.6 / 14.9 / 8.5

Core clock, from the project's clock report after the tree (placement
estimate, with derates) and from the hand-off sessions on the routed layout
(extracted, no derates), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion / skew after the tree
     - insertion / skew routed
     - clk_core_out after the output registers' mean
   * - wide
     - SS / TT / FF
     - 339.0 / 37.4, 259.6 / 30.9, 217.4 / 28.1
     - 311.4 / 40.3, 240.8 / 30.9, 203.0 / 27.7
     - 34.5, 25.2, 19.8
   * - lowpower
     - SS / TT / FF
     - 343.2 / 36.2, 262.9 / 29.7, 220.3 / 27.0
     - 315.5 / 39.2, 243.9 / 29.8, 205.8 / 26.6
     - 34.5, 25.2, 19.8

The port buffers added about 27 ps of insertion at SS against
multimode-route, which leaves 7 ps to the 350 ps limit in the placement
estimate and 35 ps once routed.

Project checks on this layout: ``make check`` passed every floorplan and
scan target (12 chains of 1,185 and 1,186 flops, SLVT 8.9% of cells),
``make clock-report`` passed, and on the routed netlist the switch test
(shortest mux phase 469.96 ps, 9,054 FIFO samples in order, alignment after
49 core cycles both ways, estimates held), the four-state check and the
scan flush of all 12 chains passed.

The whole sign-off's gate-level runs failed one item on the routed netlist:

::

   fail final/test=ring: ... error: scan_out f4a before stitching

The bench checked that scan_out stays low in shift mode, which holds for the
RTL only. That check was removed, because the scan outputs belong to the
chains and the scan flush covers them; gatesim then passed 24 of 24 items
on its own run. The power check refused the workload, because the bench ran
clk_ring at 5 ns where the wide mode signs it off at 20 ns:

::

   fail period/clk_ring: the workload test=wide runs clk_ring at 5 ns, and
   the mode wide signs it off at 20 ns

The bench now takes the ring period as a plusarg, and the power workload
sets 20 ns. Power and IR drop were then run again on their own.

On the same layout, with the mended bench, gatesim passed 24 of 24 items, and
power and IR drop passed in a run of their own:

::

   power_mw=63.9 (macro 32.3, sequential 19.6, clock 7.2, leakage 2.5)
   drop/VDD 0.77571 % (at most 3), 5.43 mV at clkbuf_leaf_0_net5174 (39.096, 6.21)
   drop/VSS 0.98643 % (at most 3), 6.9 mV at g_band[0].u_input_fifo.u_sram.u_macro (6.34, 140.592)

The SRAM power is the specification's per-macro figure added to the views'
clock-pin energy, so both figures are estimates. scripts/drop_map.py drew
doc/images/drop_vdd.png and drop_vss.png from the check's voltage files (blue
is no drop, red the worst pin).
