shift-hold: hold buffers of the shift mode
==========================================

The clock tree stage repairs hold in all three modes at once. Rebuilt from
the sources of the release run (commit 54c0a11's scripts with the RTL of
37f9026), it added 3,876 hold buffers (115 of them inside the setup
repair). Before the repair, 1,124 endpoints missed the 10 ps hold margin, the
worst at g_band[7].u_input_fifo.fe_data_q[2]/D by -185.7 ps in shift mode at
SS. This run traced each hold buffer to the endpoint it serves and sorted them
by the trees of launch and capture and by the scenes that missed there.

.. list-table:: Hold buffers of the rebuilt release by the paths they serve
   :header-rows: 1

   * - paths
     - scenes that missed
     - worst before repair (ps)
     - buffers
   * - input ports to fe and ring input registers (D)
     - functional and shift
     - -14.0 functional FF, -184.3 shift SS
     - 1,675
   * - fe and ring registers to core registers (D)
     - shift
     - -108.2 shift SS
     - 685
   * - last fe register of a chain to scan_out
     - shift
     - -28.3 shift FF
     - 5
   * - SRAM inputs
     - functional
     - -17.2 FF
     - 1,130
   * - scan shift within a tree (SI)
     - every mode
     - -1.0 FF
     - 351
   * - other paths within a tree (D)
     - every mode
     - 0.0
     - 30

Two causes lay in the flow rather than in the design. The layout stages read
the shift constraints before the shift mode has scenes, so the port budgets of
the fe and ring inputs found no clk_test register to count from and started at
the clk_test port. In shift mode the core registers run on clk_core, and the
clk_test registers are the fe and ring registers alone, whose mean arrival is
184 ps at SS. The flow thus saw the input ports 185 ps earlier than sign-off
does, and padded 210 port paths by that much. The second cause is the test
clock. In test mode the core tree reached its registers 140 ps (SS) and 93 ps
(FF) after the fe and ring trees, so the FIFO write pointers and the ring
node's request, address and data missed hold at their core registers by up to
108 ps. These paths are asynchronous in the functional modes, but scan capture
runs them on clk_test.

The clock tree stage now reads the later modes' constraints again once their
scenes exist, and puts a chain of BUFx4_ASAP7_75t_SL cells on clk_test ahead of
the test clock muxes of the fe and ring trees. The chain grows until it meets
the gap between the trees' mean arrivals at SS, and here took seven buffers::

   clk_test delay: 7 buffers add 145.5 ps at SS for a gap of 140.4 ps

Note that the delay stands ahead of the test muxes, so the functional clk_fe
and clk_ring trees are unchanged. A delay behind the muxes would cost the
functional modes too. An input delay counted from a reference register gets no
pessimism removal, so the 5% derates on the added latency cost every fe input
about 15 ps of hold in shift mode. Chain order and lockup latches caused no
miss. No scan shift path between trees failed, and the one chain that ends on
an fe register is mended by the balance.

.. list-table:: Clock tree stage before and after
   :header-rows: 1

   * - figure
     - release
     - this run
   * - hold buffers
     - 3,876
     - 2,132
   * - clk_test delay buffers
     - 0
     - 7
   * - cells (taps excluded)
     - 89,337
     - 87,660
   * - design area (um2)
     - 19,305
     - 19,127
   * - hold buffer area (um2)
     - 355.6
     - 176.6
   * - power, wide SS / FF (mW)
     - 64.5 / 98.6
     - 63.9 / 98.0
   * - hold buffer power, wide SS (mW)
     - 0.49
     - 0.30
   * - hold WNS after the tree, shift SS / FF (ps)
     - -185.7 / -124.3
     - -33.9 / -29.0
   * - hold TNS after the tree, shift SS / FF (ps)
     - -43,060 / -31,070
     - -4,430 / -4,268
   * - setup WNS after repair, wide SS / FF (ps)
     - 15.6 / 212.8
     - 19.3 / 216.7
   * - setup WNS after repair, lowpower SS / FF (ps)
     - 388.2 / 410.3
     - 388.2 / 410.3
   * - setup WNS after repair, shift SS (ps)
     - 249.1
     - 388.2
   * - hold WNS after repair, every mode SS / FF (ps)
     - 24.3 / 10.0
     - 24.3 / 10.0

Power is the layout tool's estimate with its default activity, in wide mode on
placement parasitics. Shift setup is read with each mode's own scenes in both
columns. In the release column its worst path ran from ring_in_data[4] through
eight hold buffers into the ring node, which took 330 ps of the 9 ns budget.
Wide and lowpower timing after the tree is the same in both runs. The mean
arrivals of the scan flops moved only in test mode.

.. list-table:: Mean clock arrival in shift mode, SS / FF (ps)
   :header-rows: 1

   * - tree
     - release
     - this run
   * - core
     - 324.7 / 206.9
     - 319.2 / 203.7
   * - fe
     - 185.1 / 114.1
     - 330.2 / 206.8
   * - ring
     - 182.1 / 116.8
     - 327.3 / 209.5

Of the 2,132 buffers left, 1,109 serve SRAM inputs, 477 the input ports, 348
the scan shift paths, 140 the paths between trees and 58 other paths. The SRAM
inputs carry the macros' 50 ps hold, and on a typical path the macro clock
comes through its wrapper clock gate 15 ps after the launching register's,
pessimism removed. The scan shift paths meet hold, and only the 10 ps margin
pads them. The paths between trees still lose about 30 ps to the derates on
two unshared trees. The input ports in shift mode miss by up to 32 ps at SS,
against 9 ps in wide mode, for the same reason.

The second reading now stands in the procedure that every layout stage uses to
read the modes, so routing and the ECO see the same budgets as the clock tree
stage. The figures above come from the clock tree stage alone (build/hold, 4
threads). The layout that followed is recorded in `closure <closure.rst>`_.
Capture was not timed as a mode of its own: the shift mode's checks at the
functional D pins stand in for it.
