Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it and recomputing its
budgets. Every finding below came with a failing case, and the plan in :doc:`specification` already carries each fix.
The last column names the test or run that covers it.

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
     - testbench assertion from the last pilot sample's register to the corrected accumulator, over all 52 wide
       phases and all 6 low-power slots
   * - R2
     - All 6 low-power issue slots are taken, so parked bands and their tone oscillators stopped while their pilots
       turned on. After 10,050 parked ticks with tones 1.023 MHz apart, the first dump read a 50-sample group-delay
       error.
     - serious
     - A second add path advances parked accumulators once a tick, and every band's tone oscillators advance once a
       tick.
     - parked-band run against the model (tick count no multiple of the tone period), and the netlist switch test
   * - R3
     - 256 words less the FIFO-to-window lead span 255 samples (2.49 us at 102.3 MS/s), and drift between clk_fe and
       the grid moves the fill until the read laps the write.
     - serious
     - The FIFO drains only into free words and a sample leaves the line once it is in the window, so the range is
       a fixed minimum plus 284 samples. The fill is checked each tick against bounds.
     - drift run with clk_fe 50 ppm off the grid, two bands 2.5 us apart and repeated switches, asserting the
       bounds every tick
   * - R4
     - With one synchronizer per domain, rst_fe_n alone took a write pointer from Gray 0111100 to 0 in one step, a
       mixed capture read 25 consumed words again, and a ring reset left the core half of a write half taken.
     - serious
     - Each reset is copied into every domain that shares a crossing with it, a FIFO holds both sides cleared until
       both are released, and the ring handshake restarts from idle on either reset.
     - reset runs, each reset alone mid-burst and mid-ring-write, then an access in the first cycle after release
   * - R5
     - A four-cell mux costs 224 ps in RVT at SS, and 316 um from the southwest corner to the far sink adds about
       245 ps, so insertion exceeded 350 ps.
     - serious
     - Two inverting SLVT levels in the mux, an SLVT trunk on M6 and M7 with a double-width rule, SLVT leaves and a
       trial tree on the first placement.
     - latency and skew script on the trial tree and on every routed run, at SS in both modes
   * - R6
     - Sign-off adds the stated SRAM power to the views' clock-pin energy, and 16 of 18 macros sit in the west 40%
       of the core, which reaches 5 to 9% drop on the base mesh.
     - serious
     - SRAM clocks gated by access, M7 straps and a denser M8 and M9 mesh over the macros, bumps fed over their
       pads.
     - sign-off power and IR checks on the first routed database, with the drop map kept in runs/
   * - R7
     - Without normalization the error scales with the square of dump length and pilot level, so a doubled dump and
       a 6 dB gain rise multiply the loop gain by 16 and a loop tuned at 0.25 oscillates.
     - serious
     - Power-of-two dump lengths, and the error shifted by the leading one of the dump magnitude in cycles 3 to 5.
     - loop runs at two dump lengths and two pilot levels that settle in the same number of dumps
   * - R8
     - The plan gave 865 ps of logic per stage and left out the flip-flop and the skew.
     - minor
     - The per-stage budget is about 700 ps, and every stage is allocated against it.
     - SS reports of the accumulator path, the Horner steps and the loop stages on the first placed netlist
   * - R9
     - In low-power mode with a latency of 5 mod 6, an issue read and cleared the pending field in the cycle the loop
       wrote it, so the delta was lost and the estimate kept an offset.
     - minor
     - The pending field accumulates, an issue subtracts what it used, and the delta is forwarded into the issue.
     - testbench assertion that per band the applied corrections add up to the change in the averaged estimate,
       with dumps timed to meet an issue in both modes
   * - R10
     - In low-power mode six dumps can end in six consecutive cycles, each writing a single-port log, while a ring
       read arrives.
     - minor
     - The log write wins, and the ring read waits in a core-side register and returns the whole record in the first
       free cycle.
     - log run in which all bands end their dumps together while the ring streams log reads, every record checked
   * - R11
     - Half the clk_sys period is 469.96 ps, so a 470 ps threshold flagged every ordinary wide-mode pulse.
     - minor
     - The threshold is exactly 469.96 ps on a zero-delay netlist at 1 fs resolution.
     - the pulse check passes a steady wide stretch and fails once on a mux whose select is forced mid-cycle
   * - R12
     - The locked ``cells = 100000`` reads as a relaxed size target.
     - none
     - No change. It is a ceiling at twice the estimate, and the planned 50,000 placed cells are held by the
       project's own count and the FARROW_TAPS rule.
     - cell count of the first synthesis and of every placed run against 50,000

Second review
-------------

A second review worked through the reset crossings, the re-centre, the fill check and the forwarded clock. Each of
its four cases held for the plan, and each fix is now part of it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A far-side reset copy that is asserted asynchronously into running core logic can cut a multi-bit
       configuration write or a FIFO read half way, leaving a rate word partly written or a delay-line pointer
       advanced without its fill count.
     - serious
     - Every far-side copy passes two more flip-flops on the receiving clock after its synchronizer, and only that
       output is used, so both of its edges are synchronous.
     - reset runs with each reset alone during a ring write and during FIFO traffic, checking every register and
       sample afterwards
   * - S2
     - Each mode round trip slips the grid against clk_fe for all bands alike. Re-centring only the band that reached
       a bound moves it against the others and destroys the interband alignment.
     - serious
     - When any band reaches a bound, every band moves in one tick by the same whole number of grid ticks (that
       number times its own rate word), with its tone oscillators and the epoch count.
     - drift run with repeated switches until a re-centre, checking the interband offset and the epoch count
       against the model
   * - S3
     - The fill check saw only the delay line, so at long coarse delays the FIFO overflowed unseen.
     - serious
     - The check covers the total occupancy (FIFO, delay line and window), with an upper bound below the total
       capacity by a margin for pointer passage and a mode switch.
     - drift run at the longest coarse delay, asserting no FIFO overflow and the bounds every tick
   * - S4
     - out_* were timed against the registers' mean arrival, while the correlator bank is clocked by clk_core_out,
       whose arrival nothing bounded.
     - serious
     - clk_core_out's arrival at its pin is bounded against the output registers' mean at every corner in both
       functional modes, the window is published, and out_* are also timed against clk_core_out as a forwarded
       clock.
     - sign-off timing of out_* against clk_core_out, and the latency and skew report of every routed run
