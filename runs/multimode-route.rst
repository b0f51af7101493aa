multimode-route: repair in all three modes
==========================================

This run rebuilt the layout from synthesis with the fixes that the first
routed database called for (trial-route): the clock-mux region now holds its
15 cells instead of 31,431, the FIFO columns stand 0.08 um apart on the M4
tracks, chains keep each smaller clock tree at the end of a chain of its own,
lockup latches join the supplies, the scan outputs lose their constant
drivers, and the clock tree, routing and finishing stages load all three
modes at both corners and repair them together.

After the tree, the six scenes started with 1,125 hold endpoints failing
(shift at SS -154 ps). One repair for all of them added 3,560 hold buffers
and met every scene. Global routing overflowed one gcell on its first pass
and none at the end, and detailed routing left no marker. The trunk ran 93%
on M6 and M7, with double spacing. The M6 and M7 width table has no width
between 0.032 and 0.16 um, so a double-width rule can't be drawn there, and
the trunk keeps the least width.

Sign-off timing on this database, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - wide
     - 19.9 / 198.2 / 275.8
     - 24.9 / 15.0 / 6.9
   * - lowpower
     - 385.3 / 399.7 / 410.5
     - 24.9 / 15.0 / 6.9
   * - shift
     - 199.5 / 376.4 / 410.5
     - 24.9 / 15.0 / 8.6

Core insertion and skew from the hand-off sessions (no derates), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - wide
     - 284.2 / 39.9
     - 220.7 / 30.3
     - 187.4 / 27.4
   * - lowpower
     - 287.4 / 39.0
     - 223.1 / 29.2
     - 189.7 / 26.3

clk_core_out reaches its pin 19.6 to 34.3 ps after the output registers' mean
arrival at every corner, inside the 0 to 120 ps window of the interface.

Sign-off's routing, antenna, placement, macros, grid, LVS, size, structure,
equivalence and crossings checks passed on this database. The electrical
check failed on one item:

::

   fail port_buffers: 3 ports meet logic with no buffer or pad between:
   clk_lp, clk_sys, clk_test

The clock mux's NAND2 cells took the clock ports directly. Placement now puts
a BUFx4 on each, which costs about one buffer delay of insertion, well inside
the 63 ps left at SS. That change goes into the next run.
