trial-route: first routed database
==================================

The first routed database used a trial placement of the FARROW_TAPS = 4
netlist: die 233.2 x 156.9 um, 54% utilization at placement and 55% after the
tree and repair, 12 scan chains of 1,185 and 1,186 flops. It showed that every
stage runs on the full design, and where the constraints and the floorplan
were still wrong.

Clock tree, from the project's clock report at placement estimates:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion (ps)
     - skew (ps)
   * - wide
     - SS / TT / FF
     - 333.9 / 257.3 / 217.3
     - 37.4 / 28.3 / 26.5
   * - lowpower
     - SS / TT / FF
     - 337.9 / 260.5 / 220.2
     - 36.3 / 27.2 / 25.4

Global routing overflowed 2,582 tracks on its first pass and ended with none.
Detailed routing left two M4 spacing markers between stacked FIFO macros,
which the floorplan's snapping had left 0.03 um apart.

Timing after extraction, one mode and corner a session:

::

   wide      setup SS -702 ps   hold SS/TT/FF +26 / +14 / +4.5 ps
   lowpower  setup SS -702 ps   hold SS/TT/FF -268 / -212 / -184 ps
   shift     setup SS +388 ps   hold SS/TT/FF -120 / -98 / -89 ps

Every setup miss was one path, from the scan lockup latch of chain 11 on the
clk_fe tree into the scan input of a ring-node flop, timed as a synchronous
path between clk_fe and clk_ring. The low-power hold miss was the clk_lp to
clk_core synchronizer of the lp_active bit, which had no crossing exception
in that mode. The shift hold misses were synchronizer first stages and scan
paths between trees, which the flow did not repair because it ran with the
wide-mode constraints alone.

Fixes that followed: chains stitched so that no chain crosses from the clk_fe
tree into the clk_ring tree, the missing low-power crossing bound, hold repair
in every mode, and legal spacing between the FIFO macros.
