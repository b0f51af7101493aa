Integration notes
=================

Ammolite-FDR sits between the digital front end to the west and the correlator bank to the east, with the register
ring along the south edge. All clock sources enter at the southwest corner beside the synthesizer. This page tells you
what the chip must provide at each interface and what the block gives back. The behaviour at the ports and registers is
in :doc:`interface`.

These notes describe release 2.0, the six-tap derivative. You connect it as you connect release 1.3, with the same
ports, pin edges, clocks, constraints and handshakes, and `Release 2.0 against release 1.3`_ lists what differs.
Every measured table below comes from the derivative's own layout in run cut-pass, ``make signoff`` on a clean
checkout of commit 8edfaa4.

Pins
----

=======================  ========================================
edge                     ports
=======================  ========================================
west                     fe_i, fe_q, fe_valid
east                     out_i, out_q, out_band, out_valid, out_epoch, clk_core_out
south, west end          rst_core_n, rst_fe_n, rst_ring_n, pwr_lp_sel, pwr_lp_active, test_mode, scan_en
south, east of the logs  ring_in_valid, ring_in_sop, ring_in_data, ring_out_valid, ring_out_sop, ring_out_data
southwest corner         clk_sys, clk_lp, clk_fe, clk_ring, clk_test
north                    scan_in, scan_out
=======================  ========================================

Signals use M1 to M7, and M8 and M9 carry power. Every input is modelled as driven by a BUFx4 and every output as
loading 5 fF.

Clocks
------

========  ===========  ========================================
clock     frequency    must run
========  ===========  ========================================
clk_sys   1063.92 MHz  in wide mode, and during every switch until pwr_lp_active has risen
clk_lp    613.8 MHz    in low-power mode, and during every switch until pwr_lp_active has fallen
clk_fe    102.3 MHz    whenever bands are enabled
clk_ring  50 MHz       whenever the ring is used
clk_test  100 MHz      in shift mode
========  ===========  ========================================

The five clocks are asynchronous to each other, and no port is on a divided clock. The mux synchronizers have no
reset, so after power-up clk_core is clean only once clk_sys and clk_lp have each run three cycles. Hold rst_core_n
asserted until then.

Port timing
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers behind the ports.

=======================  ========  ===========  ============
ports                    clock     input delay  output delay
=======================  ========  ===========  ============
fe_i, fe_q, fe_valid     clk_fe    4.4 ns       none
ring_in_*                clk_ring  9 ns         none
ring_out_*               clk_ring  none         9 ns
out_* in wide mode       clk_core  none         425 ps
out_* in low-power mode  clk_core  none         735 ps
scan_in, scan_out        clk_core  half period  half period
=======================  ========  ===========  ============

Every minimum delay is 0, so a port's hold is checked against the same mean arrival. In shift mode clk_test drives
every tree and the budgets stay as above against it, with out_* at 2 ns. The resets, pwr_lp_sel and pwr_lp_active
carry no budget and are only bounded to one clk_sys period of wire (see the exceptions below).

Timing exceptions
~~~~~~~~~~~~~~~~~

Each mode adds a few exceptions to its clock and port constraints. Every asynchronous input, clock-domain crossing and
the pwr_lp_active output gets a max delay, which ignores clock latency, in place of the single-cycle check, and no hold
check. The table lists every exception with its written reason and the endpoints that it matches in the finished
layout of run cut-pass at SS. The counts come from the run's exception report, which ``make exception-report``
writes into ``build/reports/exceptions.txt``. An endpoint is a register data or asynchronous pin or an output port
that the exception's start points reach, and in run cut-pass every one of them has a timed path that the exception
governs. The report fails on an exception that matches no timed path, has no written reason or can't be counted.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 42

   * - modes
     - exception
     - endpoints
     - reason
   * - wide, low-power, shift
     - from rst_core_n, rst_fe_n, rst_ring_n and pwr_lp_sel, max delay 939.92 ps
     - 16 (14 in shift)
     - The resets reach the asynchronous reset pin of the first stage and the set pin of the second stage of every
       reset synchronizer, and pwr_lp_sel reaches only the first stages of the two clock-mux synchronizers. Their
       wires are bounded to one clk_sys period to keep each capture window short.
   * - wide, low-power, shift
     - from the same inputs, no hold check
     - 16 (14 in shift)
     - No hold check applies, because their edges keep no phase to any clock.
   * - wide, low-power, shift
     - to pwr_lp_active, max delay 939.92 ps
     - 1
     - Only the wire is bounded, because pwr_lp_active leaves a clk_lp register for a receiver that synchronizes it.
   * - wide, low-power, shift
     - to pwr_lp_active, no hold check
     - 1
     - No hold check applies, because the receiver is asynchronous to clk_lp.
   * - wide, low-power
     - from clk_fe to clk_core, max delay 939.92 ps (wide) or 1629.19 ps (low-power)
     - 65
     - Every crossing is a synchronizer, a Gray pointer or a toggle handshake. A bound of the shorter period keeps each
       bit inside one capture window and a Gray word inside one code step.
   * - wide, low-power
     - from clk_fe to clk_core, no hold check
     - 65
     - No hold check applies, because the two clocks keep no phase.
   * - wide, low-power
     - from clk_core to clk_fe, max delay 939.92 ps (wide) or 1629.19 ps (low-power)
     - 57
     - As for clk_fe to clk_core.
   * - wide, low-power
     - from clk_core to clk_fe, no hold check
     - 57
     - As for clk_fe to clk_core.
   * - wide, low-power
     - from clk_ring to clk_core, max delay 939.92 ps (wide) or 1629.19 ps (low-power)
     - 80
     - As for clk_fe to clk_core.
   * - wide, low-power
     - from clk_ring to clk_core, no hold check
     - 80
     - As for clk_fe to clk_core.
   * - wide, low-power
     - from clk_core to clk_ring, max delay 939.92 ps (wide) or 1629.19 ps (low-power)
     - 67
     - As for clk_fe to clk_core.
   * - wide, low-power
     - from clk_core to clk_ring, no hold check
     - 67
     - As for clk_fe to clk_core.
   * - wide, low-power
     - from clk_sys to clk_lp, max delay 939.92 ps
     - 1
     - As for clk_fe to clk_core.
   * - wide, low-power
     - from clk_sys to clk_lp, no hold check
     - 1
     - As for clk_fe to clk_core.
   * - wide, low-power
     - from clk_lp to clk_sys, max delay 939.92 ps
     - 1
     - As for clk_fe to clk_core.
   * - wide, low-power
     - from clk_lp to clk_sys, no hold check
     - 1
     - As for clk_fe to clk_core.
   * - wide, shift
     - from clk_lp to clk_core, max delay 939.92 ps (wide) or 1629.19 ps (shift)
     - 1
     - As for clk_fe to clk_core.
   * - wide, shift
     - from clk_lp to clk_core, no hold check
     - 1
     - As for clk_fe to clk_core.
   * - low-power
     - from u_clock_mux.u_lp_active to u_lp_active_sync.u_first/D, max delay 1629.19 ps
     - 1
     - clk_core runs from clk_lp in this mode, but u_clock_mux.u_lp_active changes only while the mux moves between its
       sources, and the core reads it through the two-flop synchronizer u_lp_active_sync as in wide mode. This one path
       is bounded like the crossings, because the mux and the trunk put the core tree a few hundred ps behind the clk_lp
       register. Every other path from clk_lp to clk_core is timed as a path inside one clock.
   * - low-power
     - from u_clock_mux.u_lp_active to u_lp_active_sync.u_first/D, no hold check
     - 1
     - No hold check applies, because the synchronizer takes the flag one cycle early or late without harm.

The 16 endpoints of the asynchronous inputs are the set and reset pins of both stages of the seven reset synchronizers
and the first stages of the two mux synchronizers, which pwr_lp_sel drives. In shift mode the held test_mode stops
pwr_lp_sel at two gates before the mux synchronizers, so only the reset pins remain. Each crossing between clk_core
and clk_fe or clk_ring also counts one scan-chain hop (an SI pin behind a lockup latch, or the scan_out port), which
is timed in the functional modes even though scan_en is low.

The low-power flag's exception is the only one inside one clock, because clk_core is derived from clk_lp in low-power
mode. It is safe because u_clock_mux.u_lp_active changes only while the mux moves between its sources, and its only
path into clk_core is into the first stage of u_lp_active_sync. The checks of the placed design (``make place``) fail
on any other path from clk_lp to clk_core, and on this one if it loses its max delay or keeps its hold check.

Forwarded clock
~~~~~~~~~~~~~~~

Clock the correlator bank from clk_core_out, which leaves the core tree near the east edge. Its edge at the pin comes
0 to 120 ps after the mean clock arrival at the out_* registers, at every corner in both functional modes. In run
cut-pass it comes 18.5 ps (FF) to 33.4 ps (SS) after that mean, in all three modes. out_* is timed against
clk_core_out as well as against clk_core, with the same output delays. Sample out_* on the next rising edge of
clk_core_out. The data change no earlier than 8 ps after the clk_core_out edge that launched them, and leave 425 ps
(wide) or 735 ps (low-power) before the next edge. ``make handoff`` measures the window on the routed block for each
mode and corner and writes it, with the insertion delay and skew, into ``build/handoff/clocks.txt``.
``make clock-report`` writes the same window into ``build/reports/clock_report.txt``, with the core insertion delay and
skew with and without derates and the clk_fe and clk_ring arrivals at the registers behind their ports.

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

The table gives the clock report of run cut-pass (``make clock-report``), in ps from the clock port. Insertion is the
latest arrival at a clk_core sink and skew the spread of arrivals over all 15,053 sinks, the 5,929 gated flip-flops and
the 35 spare flip-flops included. The derated figures take the latest sink with the 5% late derate and the earliest with
the early one, and are held to the limits of 350 ps and 80 ps. clk_core_out is given against the mean arrival at the
out_* registers, and clk_fe and clk_ring as the mean arrival at the registers behind their ports and the largest offset
from it, without derates.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion / skew as built
     - insertion / skew derated
     - out_* registers, clk_core_out (offset)
     - clk_fe registers (offset)
     - clk_ring registers (offset)
   * - wide
     - SS
     - 310.7 / 42.9
     - 326.2 / 71.8
     - 304.2, 337.6 (33.4)
     - 154.7 (5.0)
     - 140.4 (1.7)
   * - wide
     - TT
     - 241.2 / 34.6
     - 253.2 / 57.0
     - 235.6, 259.6 (24.0)
     - 118.5 (4.1)
     - 109.5 (1.6)
   * - wide
     - FF
     - 205.9 / 31.9
     - 216.2 / 50.9
     - 200.4, 218.9 (18.5)
     - 99.2 (3.7)
     - 93.2 (1.5)
   * - low-power
     - SS
     - 315.8 / 41.7
     - 331.6 / 71.2
     - 309.3, 342.7 (33.4)
     - 154.7 (5.0)
     - 140.4 (1.7)
   * - low-power
     - TT
     - 245.0 / 33.7
     - 257.2 / 56.5
     - 239.4, 263.4 (24.0)
     - 118.5 (4.1)
     - 109.5 (1.6)
   * - low-power
     - FF
     - 208.9 / 30.9
     - 219.3 / 50.2
     - 203.4, 221.9 (18.5)
     - 99.2 (3.7)
     - 93.2 (1.5)

The second table, from the same report, splits the derated arrivals into the 9,124 sinks behind no register gate
(SRAM gates and their macros among them) and the 5,929 flip-flops behind the 168 register gates, and gives the delay
of the gate stage from each gate's clock pin to its output.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ungated: earliest / mean / latest
     - ungated skew
     - gated: earliest / mean / latest
     - gated skew
     - gate stage, least to most
   * - wide
     - SS
     - 255.6 / 313.8 / 326.2
     - 70.7
     - 254.4 / 316.8 / 326.0
     - 71.6
     - 17.3 to 42.7
   * - wide
     - TT
     - 199.0 / 243.6 / 252.8
     - 53.9
     - 196.2 / 244.9 / 253.2
     - 57.0
     - 12.7 to 29.2
   * - wide
     - FF
     - 168.9 / 207.4 / 215.4
     - 46.5
     - 165.3 / 207.8 / 216.2
     - 50.9
     - 10.1 to 22.2
   * - low-power
     - SS
     - 261.6 / 319.1 / 331.6
     - 70.0
     - 260.4 / 322.2 / 331.3
     - 70.9
     - 17.3 to 42.7
   * - low-power
     - TT
     - 203.5 / 247.6 / 256.8
     - 53.4
     - 200.7 / 248.9 / 257.2
     - 56.5
     - 12.7 to 29.2
   * - low-power
     - FF
     - 172.8 / 210.6 / 218.5
     - 45.8
     - 169.1 / 211.0 / 219.3
     - 50.2
     - 10.1 to 22.2

The clock ports carry the modelled BUFx4 driver here. The hand-off views are written without it, so the latencies in
``clocks.txt`` of the hand-off folder are shorter, by about 4 ps at FF to 9 ps at SS in run cut-pass. In shift mode
clk_test reaches the core, fe and ring registers through one tree each, and a delay of seven SLVT buffers ahead of the
fe and ring test clock gates brings their arrival to that of the core tree, so that the paths between the trees need few
hold buffers in test mode.

Resets
------

Each reset is asserted asynchronously and can be asserted alone at any time, in any order with the others. Its
release is synchronized inside the block, so you need no phase relation to any clock. A domain's own logic leaves
reset two edges of its clock after the port rises, and the copies in the other domains four edges of their clocks
after it. What each reset alone does is in :doc:`interface`. After rst_fe_n alone you must restart the bands that
were running, because their FIFOs lose what they held. STATUS.fe_reset marks each of them.

Keep clk_fe running for at least three edges while rst_fe_n is asserted. The FIFO write pointers are cleared on a
clk_fe edge, so a reset while clk_fe is stopped leaves them until the clock returns, after the read sides have left
their hold, and a band enabled in between would take the old words as samples with no flag raised.

Change test_mode and scan_en only while rst_core_n is asserted. test_mode opens the scan bypass of the clock mux
without synchronization, so a change while the core runs can cut a clock pulse. After test_mode rises, keep the
source that drove clk_core running for three more cycles, and after a power-up run both clk_sys and clk_lp for three
cycles. Each branch of the mux closes only on an edge of its own clock, so a branch left open with its clock stopped
high holds clk_core high and no clk_test pulse reaches the core. Once both branches have closed, clk_sys and clk_lp
can stop at either level.

Power-controller handshake
--------------------------

The power controller selects the core clock with pwr_lp_sel. The block answers on pwr_lp_active, which leaves a clk_lp
register, so the controller must synchronize it. After each change of pwr_lp_sel, wait until pwr_lp_active equals it
before you change pwr_lp_sel again.

Entering low-power mode:

1. Keep the system PLL running, then raise pwr_lp_sel.
2. The clk_sys branch closes 0.5 to 2.5 clk_sys periods later, after a whole high phase.
3. The clk_lp branch opens 0.5 to 2.5 clk_lp periods after that. pwr_lp_active rises with the first clk_lp edge that
   reaches clk_core.
4. Once you see pwr_lp_active high, you can stop the PLL.

Returning to wide mode:

1. Start the PLL and wait for lock, then lower pwr_lp_sel.
2. The clk_lp branch closes 0.5 to 2.5 clk_lp periods later, and pwr_lp_active falls at the next clk_lp edge.
3. The clk_sys branch opens 0.5 to 2.5 clk_sys periods after that. Keep clk_lp running until pwr_lp_active has
   fallen.

Every switch sets STATUS.mode_switch, so software sees a switch that fell between two reads of STATUS. clk_core
stops for at most about 6.4 ns at a switch, less than one grid tick. Its low phase at the switch is never
shorter than half a period of the new source, and no high phase is cut. The core follows at the next grid tick, and
the output is aligned again within 64 core cycles of the first edge of the new source. The slip of the grid against
clk_fe at each switch is taken up by the occupancy bounds.

Register ring
-------------

The block is one node of a daisy chain. Give it the hop count of its position, counted from 0 at the first node after
the host, and keep one packet at a time on the ring (see :doc:`interface`). To start the block:

1. Write OCC_BOUNDS and EPOCH_TICKS if the reset values do not suit.
2. Write RATE, COARSE, PILOT_F1 and PILOT_F2 for every band to be used.
3. Write CONTROL last, with the band enables, the kept bands, the dump length, the gains and loop_enable.
4. Wait 16 clk_fe cycles after the answer to the CONTROL write, then start the front-end samples of the new bands.

The coarse delay must also cover that wait, because a band's position advances from its start whether or not
samples arrive.

Power
-----

The block has one supply pair. The M9 mesh is fed from the chip's bumps, one per rail every 50 um, each over its 16 um
pad. Because the block is one flat level, it takes the whole 3% static drop of each rail. The SRAMs draw 28 mW
(1 mW per 64-word and 2 mW per 256-word macro) on top of the logic, and their clocks are gated by access.

Spare cells
-----------

The layout carries 35 clusters of spare cells for later fixes in the metal layers alone. Each holds two INVx1, two
NAND2x1, two NOR2x1, an AO22x1 (a 2:1 multiplexer with one of the inverters), a DFFHQNx1 flip-flop, a TIEHIx1 and a
TIELOx1. The gates and ties are LVT and the flip-flops RVT. The clusters stand on a grid of 7 by 5 across the core,
about 33 um apart in x and 31 um in y, so a fix anywhere in the core finds a cluster within about 16 um in each
direction. A grid point over a macro moves east until it is clear of it. The gates' inputs are tied to the cluster's
tie-low cell and their outputs are open. The flip-flop's data input is tied low too, and its clock pin is on the core
clock net, because a register without a clock is unconstrained in every mode. The spare flip-flops stay off the scan
chains, so that a fix can use one without breaking a chain and the chain list. A fix that uses one stitches it into a
chain in metal, behind an AO22x1 on scan_en and its inverse, as release 1.3's metal ECO did with two of them.

The base flow places the clusters at placement, before the clock tree is built, so the tree reaches the spare
flip-flops as any other sink. ``make spare-table`` writes each cluster's span, the place of its flip-flop and that
flip-flop's clock net from the finished layout into ``build/reports/spare_cells.rst``. In run cut-pass the floorplan
check finds all 35 clusters at placement and in the finished layout, but the run does not write the table, so run
``make spare-table`` on the layout that you take.

Decap cells
-----------

Part of the free sites carries the kit's decap cells (DECAPx1 to DECAPx10 of each flavour), placed before detailed
routing. Within 5 um of a clock mux cell, a trunk driver or a clock gate every free site takes a decap, because those
cells switch the largest loads on every edge. Elsewhere the decaps keep a fifth of the free area, spread evenly along
the rows, so that the routed ECO and a later patch still find free sites beside any cell. Plain fillers close the rest
of the rows at the finish. The decaps are spacer cells like the fillers, so every stage that takes the fill out
(the routed ECO and the finish) removes cells by their master name (FILLER*) and leaves the decaps
in place. ``scripts/decap_count.py`` prints their count from the finished layout's ``final.def``, and the finish stage
fails without any. The kit's Liberty has no decap cell, so their leakage is not in the power figures, which are
estimates on that account too.

Building the block
------------------

The Makefile builds the block from its own checkout with the tools that the tool notes in ``tools/`` name and the
ASAP7 platform in ``$FLOW_HOME``. A stage is redone only when the content of its inputs or its command changes.

======================  ========================================================================================
target                  what it does
======================  ========================================================================================
``synth``               synthesizes the RTL into ``build/synth/`` and prints the cell count
``floorplan``           builds the floorplan and the power grid
``place``               places the design and the spare cells, stitches the scan chains and checks the placed
                        database (the default)
``cts``                 builds the clock tree, orders the scan chains by leaf net and repairs timing
``route``               routes the design, and stops before detailed routing when the first global route reports
                        any overflow
``congestion-picture``  draws the congestion map of the global route
``eco``                 extracts the routed design, slows the earliest clock leaf drivers by threshold voltage
                        and repairs its last timing misses on the routed wires
``finish``              adds fill and runs the final checks
``gds``                 merges the GDS of the finished layout in ``build/flow/``
``handoff``             writes the hand-off views and the clock table into ``build/handoff/``
``equiv``               proves the placed netlist equal to the RTL
``routed-equiv``        proves the netlist of the finished layout equal to the RTL
``early``               runs the early sign-off on the placed design
``check``               holds the placed design to the floorplan, scan and SLVT targets
``placed-timing``       times the placed design alone in wide mode at SS with ideal clocks and fails below -5% of
                        the period
``routed-check``        holds the finished layout to the same targets, with utilization judged at its placement
``spare-table``         writes the spare cell table of the finished layout
``clock-report``        measures the clocks of the finished layout in both functional modes at SS, TT and FF,
                        with the registers behind the register gates apart (``CLOCK_REPORT_STAGE=cts`` reads the
                        tree stage with the placement estimate and holds it 10 ps inside the limits)
``hold-report``         counts the hold buffers by the stage that inserted them, and those whose fan-out reaches a
                        gated register
``exception-report``    counts the endpoints of every timing exception on the finished layout in each mode at SS
``switch-test``         simulates a netlist through wide, low-power and wide mode under traffic
``four-state``          checks that no control output of a netlist is unknown after reset
``scan-shift``          traces every scan chain of the placed netlist and shifts patterns through it
``routed-simulations``  runs the three netlist simulations on the routed netlist
``picture``             draws the floorplan of the finished layout into ``build/layout.png``
``signoff``             builds the layout, runs the project's checks on it (``gds``, ``check``, ``placed-timing``,
                        ``routed-check``, ``clock-report``, ``exception-report``, ``equiv``, ``routed-equiv``,
                        ``routed-simulations`` and ``handoff``), then the whole sign-off of
                        ``signoff/ammolite_fdr.toml`` and the power on the low-power workload
``power-report``        prints the power of each unit and cell class from the instance power of the last whole
                        sign-off run into ``build/reports/power_by_unit.txt``
``lock``                compares the locked limits file with its reference
``ci``                  runs the continuous integration script
``clean``               removes the build folders of every stage
======================  ========================================================================================

The netlist simulations take ``SIM_NETLIST=FILE`` (the synthesized netlist by default), and ``scan-shift`` takes
``SCAN_NETLIST`` and ``SCAN_CHAINS``. ``SIGNOFF_ARGS`` passes ``--record`` or ``--release`` to the sign-off run. The
testbench runs on the RTL with ``bash tb/run.sh``. The clock report, the exception report, the netlist simulations of
the routed netlist, the hand-off views and the picture read the finished layout in ``build/flow/``.

The project's main branch builds release 2.0 alone. To build a signed-off release, check out its release commit
beside your checkout and run the sign-off there, as :doc:`releases` describes. For release 1.3::

    git worktree add ../ammolite-1.3 662735d
    cd ../ammolite-1.3
    make signoff

Release 2.0 against release 1.3
-------------------------------

Release 2.0 has release 1.3's function with six Farrow taps instead of four. Its ports, pin edges, clocks, port
budgets, timing exceptions, resets and power-controller handshake are those of release 1.3, and so is its output
stream, 34 core cycles after each issue with the same group delay in input samples. What differs for you:

- ID reads 0x0602_414D_4D4F_4644 (taps 6, revision 0x02) against 0x0001_414D_4D4F_4644 for release 1.3. Let your
  software tell the parts apart by it.
- OCC_BOUNDS resets to 17 and 301 against 16 and 300, and the usable coarse range stays 284 samples. Software that
  writes release 1.3's bounds to release 2.0 leaves one sample less margin at the lower bound, so write the bounds
  that match the part.
- The interpolation error at 0.10 cycles per sample lies about 55 dB below the signal, against about 40 dB.
- The outline is larger, a die of 237.6 x 159.8 um (37,978 um2) in run cut-pass against 233.6 x 157.1 um
  (36,700 um2). The pins stay on the same edges, and the southwest corner with the clock ports stays where it is.
  Take the LEF and the spare cell table from the derivative's own layout.
- The wide workload draws 57.78 mW in run cut-pass, against 55.01 mW on release 1.3 (run release-1.3), and the goal
  is at most 58.5 mW.
- STATUS.mode_switch and the ID revision are part of the design. Release 1.3 added them to release 1.2's layout as a
  metal ECO on spare cells, and in release 2.0 every spare cell is free and every spare flip-flop is off the chains.

Hand-off views
--------------

``make handoff`` writes every view from the one routed database on which all three modes sign off into
``build/handoff/``, and checks them on the way out. The folder's ``README.txt`` lists each file. In the names below,
MODE is wide, lowpower or shift and CORNER is tt, ss or ff.

================================  ====================================================================================
file                              contents
================================  ====================================================================================
``ammolite_fdr.gds``              the merged layout that DRC and LVS check, with the SRAMs as empty cells
``ammolite_fdr.lef``              the abstract, with the pins on the edges above, VDD and VSS pins on the M8 and M9
                                  straps, and obstructions on M1 to M7
``ammolite_fdr.v``                the routed netlist with scan stitched
``ammolite_fdr_pg.v``             the same netlist with its VDD and VSS connections
``ammolite_fdr_MODE_CORNER.lib``  the timing view of a mode at a corner
``ammolite_fdr_CORNER.spef``      the parasitics of the routed layout, the same extraction for every corner, because
                                  ASAP7 has one set of extraction rules
``ammolite_fdr_MODE_CORNER.sdc``  the constraints of a mode as the timing session of that corner read them
``ammolite_fdr_MODE_source.sdc``  the constraint files of a mode in one file, with the reason of each exception
``clocks.txt``                    the clock window of `Forwarded clock`_ with the core insertion delay and skew
``checks.txt``                    the output of the checks
================================  ====================================================================================

Each timing view is written in a session of its own mode and corner, from the constraints without their
set_driving_cell lines, so add your own drivers at the ports. The delay arcs (clock to output and the clock tree)
carry no derate, so apply the block's 0.95 early and 1.05 late to them as its constraints do. The setup and hold
constraints already include the derates. The views leave out exceptions that end with -to, so pwr_lp_active has plain
clock-to-output arcs, and the resets and pwr_lp_sel, which sign-off only bounds, have setup arcs.

The constraint files in ``constraints/`` source the sign-off helper, which picks the register at the mean clock
arrival of each tree that the port delays count from. It picks on the extracted layout at each corner anew. The
hand-off files name these registers instead and read without the helper. The written file of each corner holds its
own registers, and the ``_source`` file names those of TT and gives the others in comments.

The target fails unless every check passes:

- The pins of the LEF and of every timing view equal the netlist's ports in name and direction, and VDD and VSS are
  pins on M8 and M9.
- Each view's clock-to-output arcs, with the derates applied, and its setup constraints agree within 2 ps with the
  timing session of the same mode and corner, at that session's load and slew. The 2 ps cover the linear
  interpolation of the views' tables between their load points.
- Each ``_source`` file reads back to exactly the commands of the TT written file.
- The GDS, netlists and SPEF files equal those of the layout.
- A view whose arcs pass an SRAM is marked as an estimate in its header and in ``README.txt``.

Every figure that rests on the SRAM views is an estimate, because those views are typical-only abstracts.

Known weaknesses and open items
-------------------------------

- Run cut-pass measures release 2.0's size, outline, timing exceptions, clock insertion and power on its own layout.
  It writes no spare cell table, so the clusters are checked there but not listed.
- The placed timing misses its target in run cut-pass: -53.1 ps in wide mode at SS with ideal clocks, against -47.0 ps
  (``make placed-timing``). The routed layout meets setup in every mode.
- The block is about 1.7 times the planned 50,000 cells (86,616 cells in the finished layout of run cut-pass, 82,048
  in release 1.3).
- The SRAM views are typical-only abstracts, so every timing and power figure that touches a macro is an estimate.
- rst_fe_n alone leaves the running bands one FIFO's worth out of step until you restart them. STATUS.fe_reset names
  them, but a reset while clk_fe is stopped is not flagged (see Resets).
- Scan capture is not timed as a mode of its own. The shift mode checks the functional D pins of the scan flops with
  clk_test on every tree, which stands in for it.
- The scan step keeps only the clock-mux and reset synchronizers and the spare flip-flops off the chains. The data
  synchronizers (fdr_sync_cell and fdr_sync_bus, which carry the FIFO pointers, the ring handshake and the low-power
  flag) are scanned like any other flip-flop.
- Five mutants of the draw survive the testbench in run cut-pass. Mutant 19 changes nothing that the ports show, and
  unit benches in ``tests/unit/survivors/`` catch the other four (see the testbench notes).
- A move back is cut where a delay line no longer holds the samples, so a band that leaves the lower bound far below
  its COARSE can stop short of it (at 277 from an occupancy of 31 with a COARSE of 286 in the testbench). No flag marks
  a cut move, so read OCC after STATUS.recentre to see where the band stopped (see :doc:`interface`, Re-centre). A
  second move back within about 140 ticks of the first can be cut earlier, and no testbench run covers that case.
- A move forward to an occupancy below about 55 outputs zero for up to about 10 ticks in wide mode and 17 in
  low-power mode, while the FIFO refills the window from the samples that it holds back.
- The FIFO of a stopped band drains within 200 core cycles, which two ring packets at the rated clk_ring outlast. A
  ring driven faster than 50 MHz must wait for it (see :doc:`interface`, FIFO full and empty). No check of its own
  covers the drain time.
- A dump whose last count a move's own steps pass over ends with no log record, so the log then holds one record
  fewer than the band's dumps (see :doc:`interface`, Re-centre).
- The tree builder balances the leaves on estimated wires, and the routed ECO moves early clock leaf drivers to slower
  threshold voltages where the routed skew needs it (43 cells in run release-1.2b). In run cut-pass it moves none,
  because every sink of the 391 leaf drivers lies within 71.9 ps of the latest at SS, inside the ECO's 74 ps. A later
  layout can need a set again, so read the skew from its clock report.
- The low-power workload has no power goal. Release 1.3 drew 51.00 mW on it over the whole run (run release-1.3), which
  starts in wide mode. Release 2.0 reports it over the part of the run in low-power mode, 56.93 mW in run cut-pass.
- The decap cells have no Liberty view, so their leakage is missing from the power figures.
