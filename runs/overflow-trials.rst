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
or when the averages, padded too, move the box in the first placement. Trial 9 came nearest: the banks and
estimates padded, their area held to 60% in a second, routability-driven global placement, and a target density of
0.56. Its six overflowing edges lie over the loops' averages (gd_avg and ph_avg), south of the box.

Trial 9's recipe then went into the flow, and the first full layout of the committed netlist (commit 5ff5e72, run
pass1) stopped at the route stage with 176 tracks (M2 92, M3 1, M4 63, M6 20): the small change of the band state
between the trials' netlist and the committed one (commit c867d51) had moved the crowd back. The recipe did not hold
the cause, so the second round looked at the step after global placement, which release 1.2's record had already
named: the register gates draw every bank to within 8 um of its centre. A quicker measure served here, a global
route of the placement itself with the route stage's layer adjustments, which gave 185 tracks on run pass1's
placement against 176 after the tree stage. Each trial placed pass1's netlist with trial 9's recipe.

.. list-table::
   :header-rows: 1

   * - trial
     - banks of the configuration registers and the loops
     - placed wide SS
     - overflow at placement
   * - pass1's placement
     - drawn to 8 um like every bank
     - -45.4 ps
     - 185 tracks on 177 edges
   * - 11
     - drawn to 16 um
     - -46.0 ps
     - 26 on 26
   * - 12
     - drawn to 24 um
     - -50.2 ps
     - 14 on 14
   * - 13
     - the configuration banks left alone, the loops' drawn to 8 um
     - -50.4 ps
     - 45 on 45
   * - 14
     - both left alone
     - -50.4 ps
     - 1 on 1 (M4 at 153.3, 100.9 um)
   * - 15
     - both left alone, target density 0.60
     - -127.9 ps
     - 25 on 25
   * - 16
     - both left alone, no box (one routability-driven placement)
     - -52.8 ps
     - 6 on 6
   * - 17
     - both left alone, box at 65%
     - -74.9 ps
     - 4 on 4
   * - 18
     - both left alone, one site of padding
     - -115.2 ps
     - 30 on 30
   * - 19
     - drawn to 8 um, with the global router inside the routability-driven placement (-routability_use_grt)
     - -45.4 ps
     - 185 on 177, the same placement as pass1's

The draw is the cause: the overflow falls with every micrometre that these banks are left free, and trial 14 is
the flow's recipe (``flow/gates.tcl`` and ``flow/place.tcl``). Their leaf nets are longer than the other banks'
(their flops span up to 128 um, half-perimeter, against 32 um for the drawn banks), which the tree builder counts as
the gate's delay and the clock report shows in the gate stage.

The placed timing of trials 8 and 9 is far worse than their timing after the tree stage's repair (+13.3 and +5.2 ps
at global route in wide SS): the routability-driven placement spreads the logic that the timing-driven one had
packed, and the repair mends it. Placed timing within 5% of the period was met by the RTL of run rtl-paths on
release 1.2's recipe, not by this recipe.

Not tried: other layer adjustments (a lower M2 share would hand pin access's tracks to the router, and the flow's
own trials showed two tracks left near (158.5, 67.3) um even at M2 10% and M4 to M7 0%), a larger core, and
moving the register read mux.

Third round: the final netlist
------------------------------

The first full layout with trial 14's recipe (run first-pass, commit c18bc75) stopped again at the route stage, now
with 2 tracks on M2, and went on to detailed routing only with ``ROUTE_OVERFLOW_LIMIT=2`` on the make line. Its worst
placed paths were the dump counters behind the re-centre direction, and commit 6656e97 gave each band its own copy
of that flag. On that netlist trial 14's recipe left 28 tracks at placement. Every overflowing gcell of these trials
is a single track on M2 or M4 in a gcell that holds an M5 strap with its via stacks down to the M2 rails (at x =
2.46 + 5.4 k um), such as (142.5, 101.5), (153.3, 127.1) or (191.0, 87.2) um, where M2 offers 15 tracks against 16
to 20 in the gcells beside.

.. list-table::
   :header-rows: 1

   * - trial
     - change against trial 14
     - placed wide SS
     - overflow at placement
   * - 20
     - none (the final netlist)
     - -38.1 ps
     - 28 tracks on 25 edges
   * - 21
     - other banks drawn to 12 um
     - -25.7 ps
     - 4 on 4
   * - 22
     - placement's routability aim at 0.7 of its default
     - -35.7 ps
     - 12 on 12
   * - 23
     - other banks drawn to 16 um
     - -22.0 ps
     - 2 on 2
   * - 24
     - other banks drawn to 12 um, box at 65%
     - -7.9 ps
     - 7 on 7
   * - 25
     - other banks drawn to 12 um, target density 0.55
     - -48.1 ps
     - 27 on 27
   * - 26
     - other banks drawn to 12 um, three sites of padding
     - -4.7 ps
     - 3 on 3

Trial 26 is the flow's recipe from commit 7767412. What is left is the single-track shortfall of the strap columns
where the east half's horizontal demand is highest, and which gcells show it moves with every small change of the
netlist or the recipe.
