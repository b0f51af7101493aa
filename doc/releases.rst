Release notes
=============

Each release of Ammolite-FDR is a layout that passed the whole sign-off with the release bars, and each is tied to a
release commit. The commit holds the sources, flow scripts, sign-off configuration, bench entries and run records of
its release, so you rebuild a release from a checkout of its commit, never from a later one. Release 1.3 is the latest
signed-off part. Release 2.0, the six-tap derivative, is in progress on the project's main branch and has no release
commit yet.

=======  ==============  ========================================================================
release  release commit  what ``make signoff`` builds at that commit
=======  ==============  ========================================================================
1.0      a4ed40c         the layout from the RTL
1.1      e54a68d         release 1.0's layout, then the functional ECO of release 1.1 on it
1.2      f1d5108         the layout from the RTL
1.3      662735d         release 1.2's layout, held to its fingerprint, then the metal ECO on it
=======  ==============  ========================================================================

To rebuild a release, check out its release commit beside your checkout and run the sign-off there. For release
1.3::

    git worktree add ../ammolite-1.3 662735d
    cd ../ammolite-1.3
    make signoff

You need the ``signoff`` command and the tools that the tool notes of that commit name.

Release 1.0
-----------

Release 1.0 is the layout that ``make signoff`` built from a clean folder on commit 9a93c76. Its whole sign-off gave
``SIGNOFF PASS`` in all three modes (run closure), and the release bars on the same layout gave ``SIGNOFF PASS`` with
29 checks passed (run release-1.0). The commits after 9a93c76 change documents and records only, and the release
commit is a4ed40c.

===========================================  ====================================================
figure                                       release 1.0 (runs closure and release-1.0)
===========================================  ====================================================
worst setup slack                            +21.6 ps (wide SS)
worst hold slack                             +3.6 ps (shift FF), +8.8 ps (wide and lowpower FF)
core insertion delay and skew, derated       342.6 ps (lowpower SS) and 71.4 ps (wide SS)
cells after synthesis (FARROW_TAPS = 4)      80,270
placed cells, cells in the finished layout   86,208 and 89,517
utilization and die                          54.1% placed, 233.6 x 157.1 um (36,700 um2)
scan chains                                  12 chains of 1,188 and 1,189 flops
workload power (estimate)                    63.78 mW, static drop VDD 0.72% and VSS 0.99%
throughput                                   818.4 MS/s wide, 613.8 MS/s low-power
===========================================  ====================================================

Release 1.1
-----------

Release 1.1 is release 1.0 with two changes of function:

- STATUS.fe_reset (bits 33:26) flags each band that was enabled while the front end was in reset. The flag is sticky,
  cleared by a write of 1 and by rst_core_n (see :doc:`interface`). It added 8 flip-flops and 60 gates beside the
  configuration registers.
- out_epoch no longer gives a second strobe when a re-centre steps the epoch count through 0 at a tick. Release 1.0
  split such an epoch in two. The scheduler now holds the strobe while steps are due, which added 10 gates in front of
  one register.

The bench checks of both changes went in before the RTL changed, as phases of existing runs (fe_flag in reset_fe,
reset_after_drops in full, band_fall in reset_core and epoch_zero in recentre), with a flag raised on the edge of its
clearing write checked in the register unit bench. The release 1.1 bench failed reset_fe, full and recentre on the
release 1.0 RTL and passed all 12 runs on the release 1.1 RTL. The testbench notes describe each check.

The ECO
~~~~~~~

Release 1.1 was carried into release 1.0's finished layout as a functional ECO, so that every cell of 1.0 kept its
place and only the nets that the change touched were routed again. The RTL change was kept as a patch beside the
release 1.0 sources, and a netlist patch was written by hand from it against register pins, so that the one file
applied to the synthesized netlist and to the finished one alike. The equivalence job proved the patched synthesized
netlist equal to the release 1.1 RTL, and sign-off compared the layout with that netlist. A flat synthesis of the 1.1
RTL would have given a netlist whose unchanged cones need not match the layout's.

The ECO stage took the fill out of the finished layout, applied the patch, stitched the 8 new flip-flops into the scan
chains, added 35 clusters of spare cells, placed the new cells with every cell of 1.0 locked, routed the touched nets,
padded any new endpoint under 8 ps of hold and filled the rows again. The new flip-flops joined the core clock tree on
leaves that carried no path under 30 ps of setup slack and lay away from both ends of the tree's arrival spread, at
most two new sinks a leaf, each beside its leaf's buffer. The chains took one new flip-flop each where they were
shortest. A buffer beside the previous link's driver took the long scan wire to each new flop, so that no functional
net of 1.0 gained more than one pin. The spare flip-flops stood beside a usable clk_core leaf's buffer, 7 um from
their gates at the median and 50 um at most, because a first trial with them at their grid points gave 20 to 50 um
of clock wire and made a spare flip-flop the latest sink of the tree.

The release layout was built by ``make signoff`` from a clean folder on commit 5893af2 (run release-1.1). Its whole
sign-off gave ``SIGNOFF PASS`` with 29 checks passed, the frozen check against release 1.0's ``final.def`` among them,
and the release bars on the same layout gave ``SIGNOFF PASS`` with 30 checks passed. CI passed its 12 steps on clean
checkouts of 5893af2 and 48a2219. The release commit is e54a68d.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (run release-1.1)
     - value
   * - cells added by the ECO stage's count
     - 436 (8 patch flip-flops, 78 patch gates and scan buffers, 350 spare cells, no hold buffer)
   * - area of the added cells
     - 42.98 um2
   * - cells of release 1.0 moved or removed, by the stage
     - 0
   * - nets routed again, by the stage
     - 224
   * - sign-off's frozen check
     - 401 cells added, 0 removed, 0 resized, 0 moved, 241 nets rerouted; placement, ports, pins, pin order and
       outline unchanged
   * - core clock sinks
     - 13,792 (13,749 in release 1.0)
   * - worst setup slack
     - +21.6 ps (wide SS), as in release 1.0
   * - worst hold slack
     - +2.3 ps (shift FF), +8.8 ps (wide and lowpower FF)
   * - core insertion delay and skew, derated
     - 342.7 ps (lowpower SS) and 71.3 ps (wide SS)
   * - cells after synthesis, patched netlist
     - 80,348
   * - cells in the finished layout, by sign-off's count
     - 89,935
   * - utilization
     - 55.16% (54.1% at release 1.0's placement)
   * - SLVT share
     - 7.2%
   * - scan chains
     - 12 chains of 1,189 and 1,190 flops, the spare flip-flops off the chains
   * - workload power (estimate)
     - 63.86 mW, static drop VDD 0.72% and VSS 0.99%

The stage counts by its own rules, so its 436 cells and 224 nets differ from the frozen check's 401 cells and 241
nets. Two texts were corrected with the release: the synchronizer cell's comment, which now says that only the
clock-mux and reset synchronizers stay off the scan chains, and the written reason of the asynchronous inputs'
exception. Release 1.0's layout was rebuilt byte for byte after the second one.

At release 1.1's commit ``make signoff`` first builds release 1.0's finished layout from its own ``rtl/`` and then the
ECO on it, with the patch and the frozen check of that commit.

Weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The netlist patch was written by hand from the RTL patch. The equivalence job and sign-off proved it, but it served
  this change alone.
- The shift-mode hold margin at the fe input registers was thin, +2.3 ps at FF against 3.6 ps in release 1.0. The ECO
  did not touch those paths. Their budget counts from a reference register that sign-off picks from the clock
  arrivals, and the 43 new clk_core sinks most likely moved it, which was not traced further.
- The layout kept 3,134 hold buffers from release 1.0. About 1,100 came from the repair at global route, which sizes
  every cell for slack and area and so shortens some short paths.
- The spare cells were not listed in the sign-off's structure allowances, because they raise no structure finding
  and an allowance that matches none fails. Their reason stood in the sign-off configuration as a comment.

Release 1.2
-----------

Release 1.2 keeps release 1.1's function and gates the clocks of the register banks. It was built as a new layout
from the RTL, not as an ECO, and the locked testbench of release 1.1 judged its function unchanged.

- 160 register clock gates (``fdr_register_gate``) clock 5,849 flip-flops of the pilot correlator, the band state
  file, the bias loops, the configuration registers and the dump log, whose hold multiplexers are gone. Write
  conditions that were deeper logic are computed a cycle earlier into registers. The specification has the table of
  gates.
- Each gate is placed at the centre of its bank and sized at placement, and the tree builder takes the gates as
  leaves. The clock ports are buffered with SLVT cells.
- The repair at global route and the tree stage's hold repair touch failing paths alone, and hold repair may use
  the kit's HB delay cells.
- The scan chains are ordered by clock leaf net once the tree stands.
- The first trunk buffer stands at the mux, and the routed ECO slows the earliest clock leaf drivers by threshold
  voltage to hold the skew.
- The outline of release 1.1 stays (53.1% at placement).
- The spare cell clusters are placed by the base flow, and decap cells fill part of the rows before detailed routing.

The first layout (run release-1.2, commit c32cebd) passed the whole sign-off with the power goals of the release, but
missed the insertion limit by 5.0 ps, the hold buffer targets and the utilization band. The second (run release-1.2b,
commit d6c2234) closed those with the changes above and passed the whole sign-off: 55.01 mW on the wide workload
(63.86 mW in release 1.1), 22.60 mW without the SRAMs (31.45 mW), 12,455 um2 of cells (13,037), 1,027 hold buffers
(3,134), and 336.3 ps of insertion and 74.1 ps of skew at SS. The release bars on the same layout gave ``SIGNOFF
PASS`` with 29 checks passed, and CI passed its 12 steps in 625 s. The power of the low-power workload is not
measured, because the locked testbench's lowpower run fails with the ring at its signed-off 50 MHz. The run records
give the figures.


Release 1.3
-----------

Release 1.3 is release 1.2 with two changes of function in the configuration registers, both in the core domain, so
no crossing is added:

- STATUS.mode_switch (bit 34) is set whenever the core's copy of the mode changes, so a switch to low-power mode and
  back between two reads of STATUS is no longer lost. The flag is sticky, cleared by a write of 1 and by rst_core_n,
  and a core reset in either mode does not set it (see :doc:`interface`).
- ID.revision (bits 55:48) reads 0x01, so ID reads 0x0001_414D_4D4F_4644 and software can tell release 1.3 from
  release 1.2.

The metal ECO
~~~~~~~~~~~~~

Release 1.3 was built as a metal ECO on release 1.2's finished database. No cell was added, moved or removed, and
fill and decaps stayed. The change took two DFFHQNx1 flip-flops and 18 gates from five spare cell clusters next to
the configuration registers, and only the 39 changed nets were routed again. Timing and hold could be repaired only by
rerouting or by spare inverter pairs, and neither was needed. The two new flip-flops joined two scan chains behind
AO22x1 scan multiplexers on scan_en and its inverse, so scan stayed full with two chains of 1,196 flops and ten of
1,195.

The RTL and testbench change was kept as a patch (``eco/release-1.3.patch``) that make applied to a copy of the
sources. At the release commit ``make signoff`` builds release 1.2's finished database, holds it to a committed
fingerprint of its base layers (every instance's master, place and orientation, fill and decaps included), applies
the ECO and signs off two configurations, ``signoff/ammolite_fdr.toml`` for the base and
``signoff/ammolite_fdr_eco.toml`` with a frozen table for the ECO. The fingerprint check was seen to fail on a start
with one cell moved. Release 2.0 carries the change in its RTL. The patch, the fingerprint, the ECO script and the
ECO configuration run at the release commit, and copies of them stand in ``eco/release-1.3/`` (see ``eco/README.rst``).

Sign-off and figures
~~~~~~~~~~~~~~~~~~~~

Run release-1.3 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 1f7c34b, finished on the same
build folder at commit 96c0924 after two faults of the make target were mended (the base GDS was not built, and an
equivalence try ended without an answer). The ECO configuration gave ``SIGNOFF PASS`` in its whole run (28 checks)
and in the release bars (30 checks), and the base configuration gave ``SIGNOFF PASS`` on the rebuilt start (28
checks). Run release-1.3-clean then ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 96c0924 with an
empty build folder, from start to end in 2 h 27 min. Every project check passed, both configurations gave ``SIGNOFF
PASS`` (28 and 29 checks, the lock included) with the same figures, and the low-power power run passed at 51.00 mW.
``signoff/pending`` was empty. The release commit is 662735d.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - figure
     - limit
     - release 1.3 (run release-1.3)
   * - cells added, removed, moved
     - 0, 0, 0
     - 0, 0, 0 (sign-off's frozen check)
   * - nets rerouted
     - at most 100
     - 39 (sign-off's frozen check)
   * - base layers against release 1.2's fingerprint
     - equal
     - equal on the rebuilt start and on the ECO layout (``make base-fingerprint``, ECO stage)
   * - worst setup slack, SS and FF
     - at least 0 in each mode
     - wide +42.2 and +297.3 ps, lowpower and shift +389.0 and +411.7 ps (sign-off)
   * - worst hold slack, SS and FF
     - at least 0, no new path below release 1.2's worst
     - wide and lowpower +23.0 and +2.5 ps, shift +16.6 and +6.1 ps (sign-off), new and changed endpoints +21.0 ps
       or more (ECO stage, extracted)
   * - core insertion delay and skew, derated
     - 350 ps and 80 ps
     - 336.3 and 72.9 ps (lowpower SS), 332.3 and 74.1 ps (wide SS) (``make clock-report``)
   * - forwarded clock
     - clk_core_out 0 to 120 ps after the output registers' mean
     - 20.2 to 34.7 ps (``make clock-report``)
   * - scan
     - 12 balanced chains, full scan
     - 2 chains of 1,196 flops and 10 of 1,195, each flushed on the routed netlist (``make eco-check``,
       ``make scan-shift``)
   * - power, wide workload
     - at most 56.0 mW
     - 55.01 mW at TT, 32.41 of it in the SRAMs (sign-off)
   * - power, low-power workload
     - reported
     - 51.00 mW at TT over the whole run with clk_lp driving the core, 32.38 of it in the SRAMs (sign-off)
   * - static IR drop
     - 3% per rail
     - 1.06% (sign-off, estimate)
   * - utilization and outline
     - 53%, 3:2, die at most 37,300 um2
     - release 1.2's: 53.1% at placement, core 229.2 x 152.8 um, die 36,700 um2 (``make eco-check``)
   * - SLVT share
     - at most 35% of cells
     - 13.2% of 82,048 cells in the finished layout (``make eco-check``)
   * - throughput
     - 818.4 MS/s wide, 613.8 MS/s low-power
     - 818.4 and 613.8 MS/s (sign-off bench)
   * - mode switch on the netlist
     - no pulse under 469.96 ps, no sample lost, aligned in 64 cycles
     - 469.96 ps, none lost, aligned after 49 cycles (``make switch-test``, routed ECO netlist)
   * - verification
     -
     - 12 bench runs of the patched copy, 99.1% line and 98.7% branch coverage, mutants 26 of 30 and 17 of 20 on
       the patched RTL, equivalence and gate-level runs (sign-off), unit benches in ``tests/unit/``

Timing equals release 1.2's in every mode and corner but one, the wide mode's setup slack at FF (+297.3 ps against
+298.0), where the sign-off took the output delay's reference register from a clock arrival that the two new
flip-flops had moved. In run release-1.3, ``make signoff`` took 2 h 33 min on 15 cores: 9 min to release 1.2's
finished layout, 4 min for the ECO and its GDS, 54 min for the project checks (51 of them in the equivalence try that
found no answer), 36 min for the base's whole sign-off, 37 min for the ECO's and 12 min for the low-power power run.

Weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- The STATUS read after a core reset came 254 to 441 core cycles after release in the testbench, not ten, because no
  ring access reaches the core sooner. A set in the cycle of the clearing write is checked only by the unit bench,
  and a mode change during a core reset by no bench.
- None of the 50 mutants of the patched RTL lies in the new logic, and the sign-off's proof model can't try survivors
  for equivalence, because it gives ``cfg_coarse`` two drivers.
- The equivalence of the ECO netlist with the patched RTL took 11 to 14 min in three runs and found no answer in
  50 min in two others, on the same inputs, so the target tries up to three times.
- Release 1.2's global route ended with 708 overflowing tracks east of the dump log's SRAMs, which a metal ECO can't
  cure. Release 2.0's placement removes the cause.
- At FARROW_TAPS = 4 the interpolation error is about 40 dB below the signal at 0.10 cycles per sample, against
  about 55 dB at six taps.
- The block is 1.5 times its planned size (75,145 cells after synthesis).
- The SRAM views are typical-only and the kit's Liberty has no decap cell, so power and macro timing are estimates.
- The worst hold slack is thin at FF, and scan capture is not timed as a mode of its own.
- Verilator mis-simulates the kit's UDP flip-flop models, so the bench uses models of its own (``tb/models/``).

Release 2.0 (in progress)
-------------------------

Release 2.0 is a derivative of release 1.3 with FARROW_TAPS = 6, laid out anew in an outline of its own. Its function
is release 1.3's, with the ID at 0x0602_414D_4D4F_4644 (a taps field in bits 59:56 and the revision 0x02) and
OCC_BOUNDS resetting to 17 and 301. The interpolation error at 0.10 cycles per sample falls from 39.6 dB to 54.9 dB
below the signal in the model's sine check, and the latency from issue to the output and the correlator stays 34 core
cycles. :doc:`specification` gives the derivation of its size, outline, clock budget and power, and
:doc:`integration` what changes for an integrator.

Release 1.3's patch is folded into the sources (commit 96f6aca), so STATUS.mode_switch and the revision field are
part of the RTL and the testbench. The sign-off configuration ``signoff/ammolite_fdr.toml`` includes the locked
limits, which have lost release 1.2's die area goal of 37,300 um2 because that was the four-tap outline at 53%. The
derivative's own die area joins the limits as a goal at its RTL freeze, and until then the project's floorplan check
holds every placement to 53% and 3:2. The power goal of at most 58.5 mW on the wide workload is the project's own and
stands in its sign-off configuration.

The first part of release 2.0 took the derivative to its first full pass and to RTL freeze:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - run
     - commit
     - what it decided
   * - rtl-paths
     - 8b9b4e6, 590b0f3
     - four RTL path fixes took placed wide SS from -130.5 to -44.9 ps, and the six-tap Farrow sums stay in one
       stage
   * - overflow-trials
     - 5ff5e72 to 7767412
     - the register gates' draw of the configuration and loop banks caused the global-route overflow; the
       placement recipe cut it from 185 tracks to a few single tracks
   * - first-pass
     - c18bc75
     - the first full pass: every project check passed, the sign-off failed on clock-pin slew and the stale record
   * - freeze-pass
     - 13e18b8
     - the pass of the frozen RTL (commit 6656e97), which gives the outline for the limits
   * - mend-pass
     - 81c90d2
     - the pass of the mended RTL: SIGNOFF PASS with every project check passed and no overflow in the first global
       route
   * - reach-pass
     - bb46e6e
     - the pass of the RTL that holds samples back in every band and discards every dump that holds a band's move,
       with a placement box of its own for each group of wide banks: SIGNOFF PASS with every project check passed
       and no overflow in the first global route
   * - cut-pass
     - 8edfaa4
     - the pass of the RTL that cuts a move back to the samples that each delay line holds, with a reach gate for
       each band: SIGNOFF PASS with every project check of the run passed and no overflow in the first global route,
       and the placed timing, checked after the run, 6 ps outside its target

The RTL of release 2.0 stands at commit 8edfaa4, and run cut-pass laid it out from synthesis at that commit. Its
placement holds 19,540 um2 of cells, taps and macros (53.9% of a 233.28 x 155.52 um core), and the die is
237.60 x 159.84 um (37,978 um2). Against the frozen RTL of run freeze-pass (6656e97), it mends eight defects that gave
wrong data or a wrong ring answer with no flag, each with a check in the testbench (runs mend-pass, reach-pass and
cut-pass). The README gives the state of every target with its run.
