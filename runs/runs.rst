Runs
====

Each row is one run that decided something. WNS, TNS and hold are in
picoseconds at the slow corner (hold at the worst corner), in wide mode unless
the row says otherwise. "Layout" marks the layout's own timing of the routed
design, "sign-off" the sign-off's. Area is the design area in square micrometres,
standard cells and the 6,086 um2 of the 18 macros together, as the layout tool
reports it (sign-off's cell_area_um2 leaves the macros out). A dash means the
run stopped before that figure existed.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-taps6
     - synthesis
     - -111 (estimate)
     - -21,588 (estimate)
     - --
     - --
     - --
     - 17,814
     - `synth-taps6 <synth-taps6.rst>`_
   * - synth-taps4
     - synthesis
     - -132 (estimate)
     - --
     - --
     - --
     - --
     - 17,139
     - `synth-taps6 <synth-taps6.rst>`_
   * - trial-route
     - detailed route
     - -706
     - -706
     - +7.5 (wide), -268 (lowpower), -120 (shift)
     - 0
     - 2
     - 19,238
     - `trial-route <trial-route.rst>`_
   * - multimode-route
     - GDS and hand-off views
     - +19.9 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0 (1 gcell at the first pass)
     - 0
     - 19,389
     - `multimode-route <multimode-route.rst>`_
   * - release
     - GDS, hand-off views and the whole sign-off
     - +30.0 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0
     - 19,412
     - `release <release.rst>`_
   * - base
     - GDS
     - +23.7 (layout)
     - 0
     - +8.5 (FF, layout)
     - 0
     - 0
     - 19,412
     - `shift-hold <shift-hold.rst>`_
   * - shift-hold
     - clock tree
     - +19.3 (layout)
     - 0
     - +10.0 (FF, layout)
     - --
     - --
     - 19,127
     - `shift-hold <shift-hold.rst>`_
   * - tree-skew
     - GDS and the project's clock report
     - +21.0 (layout)
     - 0
     - +6.7 (FF, layout)
     - 0
     - 0
     - 19,174
     - `tree-skew <tree-skew.rst>`_
   * - port-hold
     - GDS and the whole sign-off, stopped after its failing item
     - +21.6 (sign-off)
     - 0
     - -0.086 (shift FF, sign-off)
     - 0
     - 0
     - 19,281
     - `port-hold <port-hold.rst>`_
   * - closure
     - GDS, hand-off views and the whole sign-off
     - +21.6 (sign-off)
     - 0
     - +3.6 (shift FF, sign-off)
     - 0
     - 0
     - 19,281
     - `closure <closure.rst>`_
   * - release-1.0
     - the whole sign-off with the release bars, on the closure layout
     - +21.6 (sign-off)
     - 0
     - +3.6 (shift FF, sign-off)
     - 0
     - 0
     - 19,281
     - `release-1.0 <release-1.0.rst>`_
   * - eco-trials
     - functional ECO trials on the finished layout of 9a93c76
     - +8.9 to -2.6, then +14.6 (layout)
     - 0 to -2.6 (layout)
     - +9.0 (FF, layout)
     - 0
     - 0
     - 19,324
     - `release-1.1 <release-1.1.rst>`_
   * - release-1.1
     - ECO layout, hand-off views and the whole sign-off
     - +21.6 (sign-off)
     - 0
     - +2.3 (shift FF, sign-off)
     - 0
     - 0
     - 19,324
     - `release-1.1 <release-1.1.rst>`_
   * - release-1.1 bars
     - the whole sign-off with the release bars, on the release-1.1 layout
     - +21.6 (sign-off)
     - 0
     - +2.3 (shift FF, sign-off)
     - 0
     - 0
     - 19,324
     - `release-1.1 <release-1.1.rst>`_
   * - gated-tree trials
     - tree stage, and routed for the third trial and the control
     - +23.6 to -387.3 (layout, after the tree)
     - --
     - +10.0 to -222.3 (layout)
     - 0
     - 0
     - 18,947 to 19,017
     - `gated-tree <gated-tree.rst>`_
   * - release-1.2
     - GDS, hand-off views and the whole sign-off of the gated RTL
     - +37.0 (sign-off)
     - 0
     - +2.5 (shift FF, sign-off)
     - 0
     - 0
     - 18,760
     - `release-1.2 <release-1.2.rst>`_
   * - release-1.2-ir
     - power and IR drop of the release-1.2 layout with the feed points of its outline
     - --
     - --
     - --
     - --
     - --
     - 18,760
     - `release-1.2 <release-1.2.rst>`_
   * - clock-closure
     - trials a to h on the release-1.2 netlist, to the GDS (figures of trial h, the flow's own timing)
     - +31.4 (layout)
     - 0
     - +4.6 (FF, layout)
     - 708 at global route
     - 0
     - 18,742
     - `clock-closure <clock-closure.rst>`_
   * - release-1.2b
     - GDS, hand-off views and the whole sign-off of release 1.2 with the closure changes
     - +42.2 (sign-off)
     - 0
     - +2.5 (wide FF, sign-off)
     - 708 at global route
     - 0
     - 18,742
     - `release-1.2b <release-1.2b.rst>`_
   * - release-1.2b-lowpower
     - power check of the release-1.2b layout with the low-power workload (failed: the bench fails)
     - --
     - --
     - --
     - --
     - --
     - 18,742
     - `release-1.2b <release-1.2b.rst>`_
   * - release-1.2b-release
     - the release bars on the release-1.2b layout (sign-off with --release)
     - +42.2 (sign-off)
     - 0
     - +2.5 (wide FF, sign-off)
     - 708 at global route
     - 0
     - 18,742
     - `release-1.2b <release-1.2b.rst>`_
   * - release-1.2-rebuild
     - release 1.2 rebuilt to GDS from f1d5108, byte for byte equal to release-1.2b
     - as release-1.2b
     - 0
     - as release-1.2b
     - 708 at global route, as release-1.2b
     - 0
     - 18,742
     - `release-1.3-trials <release-1.3-trials.rst>`_
   * - fingerprint-fault
     - the base-layer fingerprint check on a start with one cell moved: fails
     - --
     - --
     - --
     - --
     - --
     - --
     - `release-1.3-trials <release-1.3-trials.rst>`_
   * - eco-route
     - metal ECO on 20 spare cells, routed plain (46 nets rerouted) and held (39)
     - +31.4 (layout)
     - 0
     - +4.6 (wide FF, layout)
     - 0 in the ECO's own route
     - 0
     - 18,742
     - `release-1.3-trials <release-1.3-trials.rst>`_
   * - eco-frozen
     - the frozen check of the ECO layout: fails on M1, which the V1 landings change
     - --
     - --
     - --
     - --
     - --
     - --
     - `release-1.3-trials <release-1.3-trials.rst>`_
   * - eco-checks
     - project checks of the ECO layout: the chain trace and the hand-off fail, then pass
     - --
     - --
     - --
     - --
     - 0
     - 18,742
     - `release-1.3-trials <release-1.3-trials.rst>`_
   * - eco-bench0, eco-bench
     - testbench on the patched RTL: the locked bench fails its ID check, the copy passes all 12 runs
     - --
     - --
     - --
     - --
     - --
     - --
     - `release-1.3-trials <release-1.3-trials.rst>`_
   * - eco-coverage-mutants
     - coverage 99.1% and 98.7%, mutants 26 of 30 and 17 of 20 on the patched RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - `release-1.3-trials <release-1.3-trials.rst>`_
   * - release-1.3
     - ``make signoff`` at 1f7c34b from a clean folder: the ECO's whole sign-off SIGNOFF PASS; the base's failed
       drc and lvs for want of release 1.2's GDS, and the ECO's equivalence gave no answer in 3,029 s
     - +42.2 (sign-off)
     - 0
     - +2.5 (wide FF, sign-off)
     - 0 in the ECO's own route
     - 0
     - 18,742
     - `release-1.3 <release-1.3.rst>`_
   * - equiv-copy
     - the ECO's equivalence job on a copy of the same inputs: EQUIVALENT in 660 s
     - --
     - --
     - --
     - --
     - --
     - --
     - `release-1.3 <release-1.3.rst>`_
   * - release-1.3-finish
     - the same build folder at 96c0924: release 1.2's GDS, the project checks again (equivalence in 844 s) and
       the base's whole sign-off: SIGNOFF PASS, 28 checks
     - +42.2 (sign-off)
     - 0
     - +2.5 (wide FF, sign-off)
     - as release-1.2b
     - 0
     - 18,742
     - `release-1.3 <release-1.3.rst>`_
   * - release-1.3-release
     - the ECO's release bars on the same layout: SIGNOFF PASS, 30 checks
     - +42.2 (sign-off)
     - 0
     - +2.5 (wide FF, sign-off)
     - 0 in the ECO's own route
     - 0
     - 18,742
     - `release-1.3 <release-1.3.rst>`_
   * - release-1.3-clean
     - ``make signoff`` at 96c0924 from a clean folder, start to end: every project check and both whole
       sign-offs passed (SIGNOFF PASS, 28 and 29 checks)
     - +42.2 (sign-off)
     - 0
     - +2.5 (wide FF, sign-off)
     - 0 in the ECO's own route
     - 0
     - 18,742
     - `release-1.3 <release-1.3.rst>`_
   * - rtl-paths
     - placement of the six-tap RTL on release 1.2's recipe and outline, before and after four RTL path fixes
       (8b9b4e6, 590b0f3)
     - -130.5, then -44.9 (placed)
     - -2,215.7, then -240.8
     - +17.4 (placed, ideal clocks)
     - --
     - --
     - 19,232
     - `rtl-paths <rtl-paths.rst>`_
   * - overflow-trials
     - ten placements of the derivative's outline to the first global route, against the 602 tracks of
       release 1.2's recipe
     - +5.2 at global route (trial 9)
     - 0
     - +14.6 (trial 9, wide SS)
     - 6 tracks (trial 9)
     - --
     - --
     - `overflow-trials <overflow-trials.rst>`_
   * - first-pass
     - ``make signoff ROUTE_OVERFLOW_LIMIT=2`` at c18bc75 from a clean folder: every project check passed, the
       whole sign-off failed on clock-pin slew at TT (65.9 ps) and the stale record (26 passed)
     - +35.0 (sign-off)
     - 0
     - +2.3 (wide FF, sign-off)
     - 2 tracks, let pass
     - 0
     - 19,290
     - `first-pass <first-pass.rst>`_
   * - freeze-pass (first try)
     - ``make signoff ROUTE_OVERFLOW_LIMIT=4 SIGNOFF_ARGS=--record`` at f2385a5: every project check passed, the
       whole sign-off failed on the scan enable tree's slew (26 passed)
     - +28.7 (sign-off)
     - 0
     - +4.5 (wide FF, sign-off)
     - 4 tracks, let pass
     - 0
     - 19,345
     - `freeze-pass <freeze-pass.rst>`_
   * - freeze-pass
     - ``make signoff ROUTE_OVERFLOW_LIMIT=2 SIGNOFF_ARGS=--record`` at 13e18b8 from a clean folder, the frozen RTL
       of 6656e97: every project check passed and SIGNOFF PASS (27 checks)
     - +26.3 (sign-off)
     - 0
     - +3.7 (wide FF, sign-off)
     - 2 tracks, let pass
     - 0
     - 19,365
     - `freeze-pass <freeze-pass.rst>`_
   * - mend-pass (first layout)
     - ``make gds`` and ``make signoff`` in the working tree at 14ba4ba, the mended RTL: every project check passed,
       the whole sign-off failed on the slew of the inverted test_mode net (27 passed, record stale)
     - +28.2 (sign-off)
     - 0
     - +2.3 (wide FF, sign-off)
     - none
     - 0
     - 19,704
     - `mend-pass <mend-pass.rst>`_
   * - mend-pass
     - ``make signoff SIGNOFF_ARGS=--record`` at 81c90d2 from a clean folder, the mended RTL with the static ports'
       slew repair in the routed ECO: every project check passed and SIGNOFF PASS (27 checks)
     - +28.2 (sign-off)
     - 0
     - +2.3 (wide FF, sign-off)
     - none
     - 0
     - 19,704
     - `mend-pass <mend-pass.rst>`_
   * - reach-trials
     - ``make route`` in clones with the RTL of 73aa990 and nine placements of the wide banks: one box over all banks
       overflowed by 38 tracks, one box per group with the move registers in the RATE box by none
     - -35.1 (placed, ideal clocks)
     - --
     - --
     - 38 tracks to none
     - 0 (last trial)
     - 19,511 to 19,532 (placed)
     - `reach-pass <reach-pass.rst>`_
   * - reach-pass
     - ``make signoff SIGNOFF_ARGS=--record`` at bb46e6e from a clean folder, every band holding samples back and
       every dump of a move discarded: every project check passed and SIGNOFF PASS (27 checks)
     - +24.8 (sign-off)
     - 0
     - +4.9 (shift FF, sign-off)
     - none
     - 0
     - 19,678
     - `reach-pass <reach-pass.rst>`_
   * - cut-trials
     - ``make signoff`` in a clone at the RTL of 8b1f839, stopped by hand, and ``make route`` on an outline of 582
       rows: the cut placed at 54.0% of the core, outside 53 +/- 1, and the larger outline overflowed by one track
     - +21.9 (layout, 8b1f839)
     - 0
     - --
     - none and 1 track
     - --
     - 19,598 (placed, 8b1f839)
     - `cut-pass <cut-pass.rst>`_
   * - cut-first
     - ``make signoff SIGNOFF_ARGS=--record`` at 54b0311 (RTL ae6e5bd) from a clean folder: every project check
       passed, and the sign-off failed on clock-pin slew at TT, 74.8 ps at the one gate of all eight reach banks
       (26 passed)
     - +39.8 (sign-off)
     - 0
     - +2.8 (shift FF, sign-off)
     - none
     - 0
     - 19,698
     - `cut-pass <cut-pass.rst>`_
   * - cut-pass
     - ``make signoff SIGNOFF_ARGS=--record`` at 8edfaa4 from a clean folder, a move back cut to the samples that
       each delay line holds and a reach gate for each band: every project check of the run passed and SIGNOFF
       PASS (27 checks), and make placed-timing, run after it, failed at -53.1 ps against -47.0 ps
     - +18.9 (sign-off)
     - 0
     - +2.5 (shift FF, sign-off)
     - none
     - 0
     - 19,734
     - `cut-pass <cut-pass.rst>`_
