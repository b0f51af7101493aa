Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it and recomputing its
budgets. Every finding below came with a failing case, and :doc:`specification` carries each fix. The last column
names what covers it. A run name is a testbench entry (``tb/run.sh NAME``, see the testbench notes), and a make target
is one of the project's own checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In low-power mode with a 20-cycle issue-to-correlator latency, the band's issues fell at loop cycles 4 and 10,
       so a correction first steered the interpolation in cycle 10, beyond the 8-cycle bound.
     - serious
     - The delta is forwarded into the issue add, and the issue-to-correlator latency is padded to exactly 34 cycles,
       so the first issue after the delta falls in cycle 7 or 8 in both modes.
     - the band state's loop-bound assertion in every run, with all 52 wide phases in ``wide`` and all 6 slots in
       ``lowpower``
   * - R2
     - All 6 low-power issue slots are taken, so parked bands and their tone oscillators stopped while their pilots
       turned on. After 10,050 parked ticks with tones 1.023 MHz apart, the first dump read a 50-sample group-delay
       error.
     - serious
     - A second add path advances parked accumulators once a tick, and every band's tone oscillators advance once a
       tick.
     - ``switch`` (bands 6 and 7 parked, outputs and estimates against the model) and ``make switch-test``
   * - R3
     - 256 words less the FIFO-to-window lead span 255 samples (2.49 us at 102.3 MS/s), and drift between clk_fe and
       the grid moves the fill until the read laps the write.
     - serious
     - The FIFO drains only into free words and a sample leaves the line once it is in the window, so the range is
       a fixed minimum plus 284 samples. The fill is checked each tick against bounds.
     - ``fill`` (clk_fe 50 ppm slow, two bands 2.5 us apart, a mode switch, bounds held)
   * - R4
     - With one synchronizer per domain, rst_fe_n alone took a write pointer from Gray 0111100 to 0 in one step, a
       mixed capture read 25 consumed words again, and a ring reset left the core half of a write half taken.
     - serious
     - Each reset is copied into every domain that shares a crossing with it, a FIFO holds both sides cleared until
       both are released, and the ring handshake restarts from idle on either reset.
     - ``reset_core``, ``reset_fe`` and ``reset_ring``, each under traffic and with an access in the first cycle
       after release
   * - R5
     - A four-cell mux costs 224 ps in RVT at SS, and 316 um from the southwest corner to the far sink adds about
       245 ps, so insertion exceeded 350 ps.
     - serious
     - Two inverting SLVT levels in the mux, an SLVT trunk on M6 and M7 (least width at double
       spacing, since the width tables allow no double width there), SLVT leaves and a trial tree on the first
       placement.
     - ``make clock-report`` in both modes at SS, TT and FF, on the trial tree and every routed run
   * - R6
     - Sign-off adds the stated SRAM power to the views' clock-pin energy, and 16 of 18 macros sit in the west 40%
       of the core, which reaches 5 to 9% drop on the base mesh.
     - serious
     - SRAM clocks gated by access, M7 straps and a denser M8 and M9 mesh over the macros, bumps fed over their
       pads.
     - the power and IR checks of ``make signoff``, with the drop map kept in runs/
   * - R7
     - Without normalization the error scales with the square of dump length and pilot level, so a doubled dump and
       a 6 dB gain rise multiply the loop gain by 16 and a loop tuned at 0.25 oscillates.
     - serious
     - Power-of-two dump lengths, and each tone's dump shifted by its own leading one in cycle 3.
     - ``settle64`` and ``settle128`` (two pilot levels, two dump lengths, mean settling within one dump)
   * - R8
     - The plan gave 865 ps of logic per stage and left out the flip-flop and the skew.
     - minor
     - The per-stage budget is about 700 ps, and every stage is allocated against it. The CORDIC does one
       micro-rotation a stage to stay within it.
     - SS timing of the accumulator path, the Horner steps and the loop stages in ``make early`` and
       ``make signoff``
   * - R9
     - In low-power mode with a latency of 5 mod 6, an issue read and cleared the pending field in the cycle the loop
       wrote it, so the delta was lost and the estimate kept an offset.
     - minor
     - The pending field accumulates, an issue subtracts what it used, and the delta is forwarded into the issue.
     - the band state's assertion that applied plus pending corrections equal the deltas, in every run
   * - R10
     - In low-power mode six dumps can end in six consecutive cycles, each writing a single-port log, while a ring
       read arrives.
     - minor
     - The log write wins, and the ring read waits in a core-side register and returns the whole record in the first
       free cycle.
     - ``ring`` (the log streamed while six bands end their dumps together, every record checked)
   * - R11
     - Half the clk_sys period is 469.96 ps, so a 470 ps threshold flagged every ordinary wide-mode pulse.
     - minor
     - The threshold is exactly 469.96 ps on a zero-delay netlist at 1 fs resolution.
     - the pulses check of ``make switch-test``, which its ``--force-select`` option must make fail
   * - R12
     - The locked ``cells = 100000`` reads as a relaxed size target.
     - none
     - No change. It is a ceiling at twice the estimate, and the planned size is held by the project's own count and
       the FARROW_TAPS rule.
     - the cell count of ``make synth`` (79,928 at FARROW_TAPS = 4) and of every placed run

Second review
-------------

The second review worked through the reset crossings, the re-centre, the fill check and the forwarded clock.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A far-side reset copy asserted asynchronously into running logic can cut a register write or a FIFO read half
       way, leaving a rate word partly written or a pointer moved without its count.
     - serious
     - Every far-side copy passes two more flip-flops on the receiving clock, so both of its edges are synchronous.
     - ``reset_core``, ``reset_fe`` and ``reset_ring``, and ``make four-state``
   * - S2
     - A mode switch slips the grid for all bands alike, so re-centring only the band at a bound moves it against the
       others.
     - serious
     - Every running band moves by the same whole number of ticks, with its tone oscillators, and the epoch count
       moves with them.
     - ``recentre`` (band 6 starved in each mode, every band moved alike, epoch count moved)
   * - S3
     - The fill check saw only the delay line, so at long coarse delays the FIFO overflowed unseen.
     - serious
     - The check covers FIFO, delay line and window together, and corrections are held back one sample inside each
       bound.
     - ``full`` (OCC against COARSE, drops only at a full FIFO), ``fill``, and ``settle128`` (bound flag from a held
       correction)
   * - S4
     - out_* were timed against the output registers' mean clock, but the correlator bank is clocked by clk_core_out,
       whose arrival nothing bounded.
     - serious
     - clk_core_out must reach its pin 0 to 120 ps after the output registers' mean clock, and out_* are also timed
       against clk_core_out.
     - sign-off timing of out_* against clk_core_out, and the offset column of the clock table of ``make handoff``

Review of the landed design
---------------------------

The third review read the design as it stood after its first whole sign-off, with its records, and looked for
faults that the checks let pass. The RTL changes in rows L1, L2 and L10 were made after the RTL freeze for the
reasons given here. Rows L10 to L12 came up while the findings were worked.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A sample that reaches a full input FIFO is dropped with no flag, so software cannot tell that a band has
       slipped by one sample.
     - serious
     - STATUS bits 25:18 hold a sticky overflow flag per band, set by each dropped sample through a toggle and a
       two-flop synchronizer into the core, and cleared by writing 1 or by rst_core_n.
     - ``full`` (clear before the overfill, set for bands 0 and 1 only, cleared and set again), every other run
       (clear at its end and after each reset), the model's STATUS tests
   * - L2
     - The scheduler's slot tables were read past their six entries where the slot is not valid, so synthesis
       warned and the equivalence proof rested on a don't-care.
     - minor
     - The tables are read through a function that gives 0 past the last entry.
     - synthesis gives no such warning, ``make equiv``
   * - L3
     - The low-power constraints bounded every path from clk_lp to clk_core with a maximum delay and removed their
       hold checks, though clk_core is derived from clk_lp in that mode and the written proof covers one path.
     - serious
     - The exception names only the lp_active register and the first stage of its synchronizer, found by query.
       The placed-design check lists every clk_lp to clk_core path and fails when there is any other.
     - ``make place`` (the exception report), its test on a netlist with a second such path
   * - L4
     - Two mutants survived as having no test inside the specification: a frozen pointer bit and a window shift past
       its fill.
     - minor
     - The ``full`` run parks a FIFO read pointer at a Gray code of all ones, and the ``recentre`` run lets a
       window run dry before its move. Both mutants are now caught, and the two left are listed in the testbench
       notes with the reason they are not seen at the ports.
     - the mutant check (29 of 30, 19 of 20)
   * - L5
     - The insertion figure held to 350 ps was a placement estimate, and the routed figure had no derates.
     - moderate
     - ``make clock-report`` runs on the routed and extracted layout in both functional modes at SS, TT and FF,
       holds the derated figures to the limits and runs in ``make signoff``.
     - ``make clock-report``
   * - L6
     - Hold repair added about 3,800 buffers, most on shift-mode paths between clock trees.
     - moderate
     - The shift constraints are read once the shift scenes exist, so port budgets count from the fe and ring
       registers, and a delay on clk_test ahead of the fe and ring test clock gates brings the three trees together
       in test mode.
     - the clock-tree stage's hold buffer count (3,876 before, 2,132 after, on the same netlist), and the finished
       layouts (5,198 hold buffers with the earlier scripts, 3,134 in the closure layout)
   * - L7
     - The records said that the area column left out the macros, that no layout check had run on a routed
       database and that the trunk had a double-width rule, and the release record named no worst path.
     - minor
     - The records were corrected, and the release record lists the worst setup and hold paths.
     - ``runs/``
   * - L8
     - CI took about 27 minutes on a loaded machine, against an aim of 20.
     - minor
     - The flow to global placement starts at once, beside the bench and the mutants, so the early sign-off that
       follows it starts about two minutes sooner.
     - CI on a clean checkout of 9a93c76: 10 steps passed in 761 s, beside a running sign-off
   * - L9
     - The README's picture showed routing only, so the floorplan could not be read from it.
     - minor
     - The picture shows the macros, the cells coloured by unit and the clock trunk.
     - ``make picture``
   * - L10
     - A band disabled in the cycle after its slot was read was still issued once, with its window already
       cleared, and gave one zero output after the fall.
     - moderate
     - The issue is dropped when the band's enable is 0 in the issue cycle.
     - ``recentre``
   * - L11
     - The tree builder, left without a bound on skew, spent skew on the data paths, and the first layout of the
       changed RTL missed the clock limits after routing (351.6 ps and 86.0 ps derated, wide SS).
     - serious
     - The tree builder's skew is bounded to 20 ps.
     - ``make clock-report`` (337.8 ps and 71.4 ps on the closure layout)
   * - L12
     - Sign-off saw one fe input register in shift mode at FF 0.086 ps short of hold, where the layout's own timing
       gave +5.7 ps, because sign-off picks the port budgets' reference register at each corner on its own.
     - serious
     - A timing ECO on the extracted routed wires pads every endpoint under 8 ps of hold with one buffer.
     - the sign-off's hold check in all three modes

Review of release 1.1
---------------------

This review worked the release 1.1 change plan and its RTL patch through the cases below, against the netlists and
layout of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The routed layout of 1.0 stands at 55.05% against the floorplan check's 53% within 2 points, and an ECO only
       adds cells, so the utilization check fails on the ECO layout.
     - serious
     - Utilization is judged as in 1.0, at the base's placement (54.1%), and the ECO's added cell area is reported
       beside it.
     - ``make eco-check`` (utilization 54.1% at the base placement, 41.9 um2 added by the ECO)
   * - E2
     - ``make scan-shift`` compares the traced chains with the chain list that the scan step of 1.0 wrote, so every
       chain that gains a flop fails the flush.
     - serious
     - The ECO stage writes the new chain list, and the checks read that list.
     - ``make scan-shift`` on the ECO netlist with the ECO's chain list, in ``make signoff``
   * - E3
     - A spare flip-flop with its clock pin tied is an unclocked register in every mode, which fails sign-off's
       constrained check, and sign-off has no allowance for it.
     - serious
     - Each spare flip-flop is clocked from a clk_core leaf away from both ends of the arrival spread, beside the
       leaf's buffer.
     - sign-off's constrained check on the ECO layout, and ``make clock-report``
   * - E4
     - The routed database from before the timing ECO of 1.0 lacks its hold buffers and setup repairs, and sign-off
       cannot read the layout tool's own database.
     - serious
     - The ECO starts from the base's final.def and final netlist, and takes the fill out and puts it back.
     - sign-off's frozen check against the base's final.def
   * - E5
     - A flat synthesis of the 1.1 RTL may restructure cones that did not change, and an undecided point fails
       sign-off's equiv.
     - serious
     - files.synth is the synthesized netlist of 1.0 with the same patch, proved equal to the 1.1 RTL by the
       project's equivalence job.
     - the equivalence job on the patched synthesized netlist, and sign-off's equiv and rtl checks
   * - E6
     - The plan puts [frozen] and the files of 1.1 into the block's only sign-off configuration. That file then no
       longer judges the 1.0 layout that make still builds, and a release run of 1.0 from this checkout reads the
       1.1 RTL, whose fe_reset_flags registers the 1.0 netlist lacks, so its rtl check fails.
     - serious
     - Not taken. The block's configuration judges the release that the checkout builds, now 1.1, with the
       [frozen] table against the base. Release 1.0 keeps its configuration, bench and record at its release commit
       (a4ed40c), from which make builds and signs it off, as the README says.
     - the whole sign-off of 1.0 at its release commit (run ``release-1.0``) and of 1.1 (run ``release-1.1``)
   * - E7
     - The patch changes no test and no document. No run reads STATUS bits 33:26 after rst_fe_n (``reset_fe`` reads
       only bits 25:18), so a flag that never rises passes all twelve runs, and the STATUS table of
       :doc:`interface` still ends at bit 25 and says that unused bits read 0.
     - serious
     - The patch in eco/ also carries the bench checks, inside the existing runs because the bench already has the
       twelve that sign-off allows. ``reset_fe`` expects the enabled bands' bits after the reset, a clearing write
       during and after it, and a rst_fe_n pulse shorter than a core cycle. ``full`` expects 0 where the bands stop
       before the reset, and ``reset_core`` expects 0. The STATUS table and the rst_fe_n row of :doc:`interface`
       describe the field, and so does the model.
     - phases ``fe_flag`` of ``reset_fe``, ``reset_after_drops`` of ``full`` and ``band_fall`` of ``reset_core``,
       on the RTL and both netlists in sign-off
   * - E8
     - The documented recovery clears and sets the band enables while rst_fe_n is still low, as ``reset_fe`` does,
       and the bands come out aligned. Each of them is enabled while the core copy of the reset is asserted, so its
       bit is set and asks for a restart that is not needed. A band enabled while rst_fe_n is held after rst_core_n
       has ended, as at power-up, sets its bit too.
     - minor
     - :doc:`interface` states the exact rule. The bit is set in every core cycle in which the band is enabled while
       the core copy of rst_fe_n is asserted, which lasts from the second core edge after the port falls to the
       fourth after it rises. Software that restarts bands during the reset clears their bits by writing 1 once the
       reset has ended.
     - ``reset_fe`` (bits set after the restart during the reset, cleared by a write after it)
   * - E9
     - rst_fe_n pulses while clk_fe is stopped and no band is enabled. The core copy asserts and releases on clk_core
       as usual, and 64 core cycles later the read side takes the old write pointer. The write pointer goes to 0 only
       at the second clk_fe edge after clk_fe restarts, so the FIFO then shows up to 127 stale words, which take
       about 250 core cycles to drain. A band enabled in that time takes them as samples, and no STATUS bit marks
       it.
     - minor
     - :doc:`integration` requires clk_fe to run for at least three edges while rst_fe_n is low. STATUS.fe_reset
       can't cover this case, and the documents say so.
     - not covered by a run: the rule stands in :doc:`integration`, and the bench keeps clk_fe running
   * - E10
     - The floorplan check traces chains through buffers only and reads no chain list. On the final.def of 1.0 it
       follows 886 of 14,264 scan flops and fails, because chain 0 already stops at the inverter that timing repair
       put behind scan_in[0]. It therefore fails on any ECO layout.
     - serious
     - The floorplan check now traces through inverters too, and follows all 14,264 scan flops of the 1.0 finished
       layout and all 14,272 of the ECO layout. ``make scan-shift`` flushes the chains against the ECO's list.
     - ``make eco-check`` and ``make scan-shift`` on the ECO layout
   * - E11
     - The synthesized netlist has DFFHQNx1 flops without SI or SE pins, so the scan part of the patch (each new
       flop's SI from a neighbour's QN, and the neighbour's SI from the new flop) cannot be applied to it as the plan
       says.
     - minor
     - The netlist patch takes the flop's cell from its caller, DFFHQNx1 for the synthesized netlist and SDFHx1 for
       the layout, and the ECO stage alone stitches the chains, as the scan step of 1.0 does, so the [[inserted]]
       entry still holds.
     - the equivalence job on the patched synthesized netlist, and sign-off's equiv on the ECO layout
   * - E12
     - Chains within one flop of each other need one new flop in each of chains 8 to 11 (1,188 flops each). Their
       nearest clk_core flops lie 56, 69, 82 and 94 um from u_config_regs (about x 152, y 48 um), so four new flops
       can't sit both next to the logic they join and next to their chain neighbours.
     - minor
     - The four are stitched through SI wires of 52 to 90 um. A buffer beside the previous link's driver takes the
       long wire, because without it the extra load took a functional path from that flop to -2.6 ps of setup slack
       in the flow's timing, and every new endpoint keeps at least 19 ps of hold there.
     - ``make scan-shift`` and sign-off's shift-mode hold on the ECO layout
   * - E13
     - The bench's epoch sweep (phase ``epoch_zero`` of ``recentre``) moved every band by -32 ticks, 8 times in each
       mode. In wide mode one move and in low-power mode two gave a second out_epoch strobe, where a step passed the
       epoch count through 0 at a tick with steps still due, which split that epoch into 6 and 26 ticks (1.0 and 1.1
       RTL alike).
     - serious
     - The scheduler raises epoch_start only when no re-centre pulse comes and no step is due after the cycle. The
       netlist patch builds the same condition from registers, proved equal by the equivalence job.
     - ``recentre`` (phase ``epoch_zero``), which fails on the 1.0 RTL

Release 1.2 review
------------------

The change of the clock architecture for register clock gating in release 1.2 was reviewed in the same way, against
its plan and the layout and clock reports of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate that the tree builder takes as a sink with a child tree of its own, as it takes the SRAM gates, adds
       about 15 ps, which gives about 357 ps of derated insertion and 87 ps of skew against 342.7 and 71.3 ps in
       release 1.1. The smaller outline once counted on shortens the trunk by only about 1.4 ps.
     - serious
     - The gate is a stage of its own in the tree's budget (mux, trunk, tree, gate, leaf net). A script places the
       gates as leaf drivers, each sized to its bank's load, and the tree builder takes them as its sinks.
     - ``make clock-report`` on the trial layout and on every routed layout
   * - G2
     - A total of 2,000 hold buffers leaves 49 beyond the 1,951 that the tree stage's repair added in release 1.0,
       and gated banks that take data from ungated registers add short paths.
     - moderate
     - The repair at global route adds at most 200 hold buffers, and the finished layout holds fewer than 3,134.
     - the hold buffer count of each stage in the trial and release builds
   * - G3
     - A power target of 52 mW asks for more than 6,500 gated flip-flops can save, which is 11.3 mW at the very
       best.
     - moderate
     - The target is 56.0 mW, derived from the table of gates.
     - sign-off's power check, with sequential and clock power reported beside the total
   * - G4
     - A test enable on test_mode contradicts the scan step, which connects it to scan_en, and the equivalence jobs
       hold only scan_en at 0, so every gated register would fail them.
     - serious
     - The gate's test enable is scan_en.
     - the equivalence job in CI, sign-off's equiv and rtl checks, and ``make scan-shift`` on the routed netlist
   * - G5
     - The routed ECO takes the fill out by a rule that also removes the decap cells, and the finish stage puts
       back fillers only, so the decaps are lost.
     - moderate
     - Every stage removes the fill by master name and keeps the decaps.
     - the decap count of the final DEF against the recorded count, with sign-off's routing and DRC checks clean
   * - G6
     - Nothing puts the gate's delay ahead of the ungated sinks (scheduler, synchronizers, ring node, Farrow, CORDIC
       and output). The tree builder balances each gate's clock pin with them, as it does the SRAM gates today,
       whose macros are the latest sinks of release 1.1 (u_log_phase at 342.7 ps). A gated bank then arrives one
       gate later, 40.6 ps at SS for an ICGx8DC into 46 fF and 42.6 ps derated, which gives about 114 ps of skew
       and 385 ps of insertion. The read of a band's gated accumulator into the ungated precomputed base loses the
       same 40.6 ps of setup, twice the 21 ps that the stage budget keeps for wire. At FF every path from an
       ungated register into a gated bank loses 22 ps of hold.
     - serious
     - Each gate's clock pin is aimed earlier than the ungated sinks by its own delay and leaf net. The tree builder
       takes every register gate as a leaf, builds nothing below it and balances the gated registers with the rest
       by the gate's delay. A script that hung the gates on the leaf level after the tree was built was tried and
       dropped, because the core tree has only 13 nets above its 341 leaf buffers (runs/gated-tree).
     - ``make clock-report`` on the trial layout, with the arrival of gated and ungated flip-flops reported apart,
       and the hold buffer count on paths into gated banks
   * - G7
     - The gate stage is balanced at FF, but skew binds at wide SS with 8.7 ps left, and gates and buffers scale
       differently between the corners. Into 46 fF an ICGx4DC takes 32.8 ps at FF and 63.7 ps at SS, and a
       BUFx12f 21.4 and 36.2 ps. A branch balanced exactly at FF with that gate is 8.2 ps late at SS, 8.6 ps
       derated, which takes the whole margin.
     - moderate
     - The gate stage is balanced at SS, where the tree is built, and FF is checked for hold. Each gate is sized at
       placement to the delay of a leaf buffer at SS (38 ps), from ICGx1 to ICGx8DC, so that it scales between the
       corners like the leaf buffers beside it.
     - ``make clock-report`` at SS, TT and FF, with the gated and ungated registers and the gate stage apart
   * - G8
     - The rule that an enable comes from a register or one gate after one can't hold for the listed banks once
       their hold multiplexers go. A tap window's samples (1,152 flip-flops at FARROW_TAPS = 4) shift by a step
       formed from an 8-bit subtract of base_q from next_integer and two compares, and a band's accumulator loads on
       pre_valid, the band's enable selected by pre_band, and a decode. Registering such an enable a cycle early
       needs the step from issue_sum, on the single-cycle accumulator path. The rule is not a budget either. The
       gate's enable setup at SS is 77 ps, not a flop's 30 ps, and its clock pin is 42.6 ps ahead of its bank, so an
       enable has about 636 ps of logic before derate in wide mode, less than a stage's 700 ps.
     - moderate
     - Where a write condition was deeper logic, it is computed a cycle earlier into a register, and the enables
       of the band state's accumulator, position and pending banks combine a few such registers in one or two
       gates. The tap windows stay ungated, because their exact enable needs the issue sum. Every gate's enable is
       timed as the gate's setup check in every mode.
     - the setup checks of the gates in ``make signoff``, and tests/unit/clock_gate
   * - G9
     - The gate opens for a write or for rst_n, but some banks change without either. With rst_fe_n alone in
       mid-traffic, STATUS.fe_reset is set from the core copy of the reset, and the overflow bits from the drop
       toggles, with no ring write, so a configuration bank gated by its write never raises them. A tap window's
       control registers (31 flip-flops a band) are cleared while the band's enable is 0. With that clear outside
       the enable, a band stopped and started again keeps started_q, so its start leaves base_q at the old position
       and the window refills there. With the clear wired into rst_n instead, the gate of every disabled band stays
       open.
     - serious
     - A bank's enable covers every cycle in which its next value differs from the present one (writes, clears,
       starts and stops), and the wrapper's rst_n carries the domain reset alone. The sticky STATUS flags and the
       tap windows stay ungated. The band state's move and pending banks open at a band's stop, not through the
       whole time that the band is disabled.
     - ``reset_fe`` (phase ``fe_flag``), ``full`` (the overflow bits), ``reset_core`` (phase ``band_fall``) and
       ``recentre``, all passing on the gated RTL

Release 1.3 review
------------------

The change of function of release 1.3 and its metal ECO on release 1.2's layout were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - With the lp_active synchronizer reset to 0, a core reset in low-power mode sets STATUS.mode_switch with no
       switch, because the edge register follows the synchronizer to 0 and the synchronizer loads 1 again two cycles
       after release.
     - serious
     - Neither the synchronizer nor the edge register has a reset, as the synchronizer has none in release 1.2, so
       both follow the mode through a core reset. Only the sticky register takes rst_core_n.
     - ``reset_core`` of the ECO's testbench (rst_core_n in mid-traffic in each mode, STATUS read ten cycles after
       release)
   * - M2
     - The frozen-design check starts from a rebuild of release 1.2, and a rebuild that moved one filler would pass a
       base-layer comparison against itself.
     - serious
     - A fingerprint of release 1.2's base layers (every instance's master, place and orientation, fill and decaps
       included) is committed, and the ECO build compares the rebuilt start with it.
     - the fingerprint check of the ECO build, seen to fail once on a start with one cell moved
   * - M3
     - The ECO's copy of the testbench is outside the lock, so a change to it could weaken a check unseen.
     - serious
     - The copy changes only the ID value, the new bit in every STATUS check, and added cases. These are written from
       the specification independently of the RTL patch, and the copy's diff is listed in the run record.
     - the 12 runs, unchanged, at the default ring
   * - M4
     - Two unscanned flip-flops break full scan.
     - minor
     - An AO22x1 scan multiplexer on scan_en and its inverse in front of each new flip-flop, which is stitched in
       metal into a chain.
     - the scan flush of all 12 chains on the ECO's routed netlist
   * - M5
     - A switch seen in the cycle of a STATUS write that clears bit 34 is lost if the clear wins.
     - minor
     - The set wins, as for every STATUS flag.
     - the unit bench of the patched configuration registers (``tests/unit/mode_switch``), which drives both in one
       cycle and was seen to fail on a copy in which the clear wins, and the equivalence proof, which carries it to
       the ECO netlist

Release 2.0 review
------------------

The plan of the six-tap derivative was reviewed in the same way, against the specification and the RTL, model and
run records of release 1.3, at mode switches, at resets and against the budgets of cells, outline, clock insertion,
power, Farrow timing and coarse range. The review's own recomputation agreed with the specification's estimates:
about 80,000 cells after synthesis and 87,000 placed, a die of about 238 x 160 um, about 343 ps of derated insertion
and a coarse range of 284 samples.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The first six-tap synthesis missed the Farrow's stage by 111 ps, so a stage more is likely, and it made the
       issue-to-correlator latency 35 cycles. In wide mode the band's next issue then falls in loop cycle 6 for
       dumps that end at two of the five places of the 10, 10, 11, 10, 11 pattern, the delta misses it and enters
       in cycle 17 against the bound of 8, and the model's correction lag is wrong for those dumps. Keeping the 34
       cycles by dropping a padding register alone moves the angle read to issue plus 11, and a sample issued 32
       cycles after the dump's last then reads the new angle a tick early. The output stage's input latency was a
       literal 29 while the correlator's look-ahead follows the 34, so a split left unedited would misroute every
       low-power dump.
     - serious
     - The 34 cycles and the angle read at issue plus 10 stand. The output stage's input latency is derived from
       the window's, the Farrow's and the rotator's latencies. Placed at SS the six-tap sums meet their stage
       (+4.9 ps, run rtl-paths), so the Farrow keeps 8 stages and the angle select stays in the rotator. A split
       would take its cycle out of the padding and move the angle select one stage earlier.
     - bench assertions of the loop bound at every wide-mode place of the pattern and of the angle lag, and every
       bench run against the model
   * - J2
     - The plan let the bench change only the ID. At six taps OCC_BOUNDS resets to 301 and 17 (6 window samples at
       or ahead of the position, a capacity of 327), which the ``ring`` run checks against 300 and 16, and the
       configuration register, register ring and clock gate unit benches hold the old ID and bounds.
     - serious
     - The specification lists every tap-dependent constant once. The bench's author changes exactly those, from
       the list and not from the RTL, in the top bench and the unit benches.
     - the bench's diff against release 1.3's patched copy, listed in the run record and checked against the
       specification's list, and ``ring`` reading the new reset values
   * - J3
     - The plan put the 384 new window flip-flops under their band's register gate, but the tap windows are
       ungated because their write condition depends on the issue add.
     - minor
     - The new window flip-flops and the Farrow's new stage flip-flops (856 in all with the start positions of the windows) are ungated
       sinks, counted in the clock tree and power budgets. The power estimate was derived again (about 58.0 mW),
       and the goal of 58.5 mW stands.
     - the sign-off's power on the wide workload against the goal, and the power by unit (``make power-report``)
       against release 1.3
   * - J4
     - Taking release 1.2's die area goal of 37,300 um2 out of the locked limits reads as a relaxed target.
     - minor
     - Not adopted as proposed (keep the goal and list it as pending). The figure is the four-tap outline at 53%.
       The rule of a 3:2 core at 53% is unchanged and held by the project's floorplan check, and the derivative's
       own die area joins the limits as a goal at its RTL freeze, as the four-tap part's did.
     - the floorplan check (``make check``) on every placement, and the die area goal at closure
