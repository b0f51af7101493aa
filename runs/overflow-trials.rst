overflow-trials: global-route overflow of the derivative's placement
====================================================================

The first layout of the six-tap netlist in its own outline (576 rows of 4320 sites) was taken through the tree
stage and the first global route with release 1.2's placement recipe. The global route ended 602 tracks over the
adjusted capacity on 554 gcell edges (M2 337, M3 3, M4 214, M6 48), as release 1.2's had. The congestion report put
the overflowing gcells in a column between x 150 and 165 um and y 30 and 85 um of the die, almost all of them
horizontal, over the same cells as in release 1.2 (``runs/release-1.2b.rst``)::

   u_config_regs.cfg_rate          192 flops in the column
   u_config_regs.cfg_pilot_f1      128
   u_bias_loops.ph_est             126
   u_config_regs.cfg_pilot_f2      113
   u_bias_loops.gd_est              92

RATE, PILOT_F1 and PILOT_F2 of every band run east to the band state and the correlator, and the loops' estimates
run back west to the register read mux, so every horizontal track through the column is in demand where these
banks are packed. Each trial below changed the placement alone and was judged at the first global route, with the
route stage stopped there (``FLOW_STOP_AFTER=global_route``). All used the netlist of commit 590b0f3, 8 threads and
the flow's layer adjustments (M2 50%, M3 35%, M4 to M7 20%).

.. list-table::
   :header-rows: 1

   * - trial
     - padding (2 sites a side)
     - partial blockage
     - target density
     - placed wide SS
     - overflow after the first global route
   * - release 1.2's recipe
     - none
     - none
     - 0.60
     - -44.9 ps
     - 602 tracks on 554 edges
   * - 1
     - banks and estimates
     - 50% over the middle 90% of them
     - 0.60
     - -48.1 ps
     - 27 on 26, now in a column over the loops' averages
   * - 2
     - and the averages
     - 50% over the middle 90% of all
     - 0.60
     - -95.6 ps
     - 624 on 587, north of the box
   * - 3
     - and the averages
     - 50%, one box for each group
     - 0.60
     - -52.4 ps
     - 434 on 411, north of the first box
   * - 4
     - and the averages
     - 50% over the banks and estimates
     - 0.60
     - -52.5 ps
     - 361 on 347, north of the box
   * - 5
     - and the averages
     - 50% over their columns, full height
     - 0.60
     - -114.3 ps
     - 688 on 608
   * - 6
     - banks and estimates
     - 50% over their columns, full height
     - 0.60
     - -55.5 ps
     - 55 on 55, at the column's east edge
   * - 7
     - banks and estimates
     - 60% over their columns, full height
     - 0.60
     - -60.9 ps
     - 44 on 43
   * - 8
     - banks and estimates
     - 60% over the middle 90% of them
     - 0.60
     - -136.0 ps
     - 14 on 14
   * - 9
     - banks and estimates
     - 60% over the middle 90% of them
     - 0.56
     - -128.7 ps
     - 6 on 6, over the averages at x 156 um, y 10 um
   * - 10
     - banks and estimates
     - 60% over their columns, full height
     - 0.56
     - -53.0 ps
     - 70 on 68

A box pushes the cells that it displaces against its own edges, and a crowd forms there when the box is tight (50%)
or when the averages, padded too, move the box in the first placement. Trial 9 came nearest and is the recipe of
``flow/place.tcl``: the banks and estimates padded, their area held to 60% in a second, routability-driven global
placement, and a target density of 0.56. Its six overflowing edges lie over the loops' averages (gd_avg and ph_avg),
south of the box, which no trial cleared without crowding another place.

The placed timing of trials 8 and 9 is far worse than their timing after the tree stage's repair (+13.3 and +5.2 ps
at global route in wide SS): the routability-driven placement spreads the logic that the timing-driven one had
packed, and the repair mends it. Placed timing within 5% of the period was met by the RTL of run rtl-paths on
release 1.2's recipe, not by this recipe.

Not tried: other layer adjustments (a lower M2 share would hand pin access's tracks to the router, and the flow's
own trials showed two tracks left near (158.5, 67.3) um even at M2 10% and M4 to M7 0%), a larger core, and
moving the register read mux.
