closure: the signed-off layout of commit 9a93c76
================================================

This run built the layout with ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 9a93c76 and ran the project's own checks and the whole
sign-off on it (``signoff run signoff/ammolite_fdr.toml -D build=build -j 12
--record``). The layout reached routing in a clean folder at commit ab81b7c.
The commits between change only the ECO stage and the stages after it, so the
same folder took up the ECO, finishing and every check. A second clean folder
built the whole chain at 9a93c76 on its own, and its ``final.def`` is
byte-identical (sha256 217aa419...5634178). Its GDS differs only in the time
stamps of the library and structure headers (1,602 bytes).

Layout: synthesis 80,270 cells, 86,208 cells at placement and 89,517 in the
finished layout (fill and taps excluded), core 229.2 x 152.8 um (width over
height 1.500), die 233.6 x 157.1 um (36,700 um2, goal at most 37,300), 54.1%
utilization at placement and 55% after routing, design area 19,281 um2 of
which 6,086 um2 are macros. Global routing ended with no overflow, detailed
routing with no marker, and the ECO routed its 22 nets clean.

Sign-off verdict
----------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  bench        19 of 19 items passed, 144 s
   PASS  placement    4 of 4 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  crossings    16 of 16 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 763 s
   PASS  parasitics   3 of 3 items passed, 1239 s
   PASS  electrical   19 of 19 items passed, 1239 s
   PASS  slack        72 of 72 items passed, 1247 s
   PASS  corners      14 of 14 items passed, 1248 s
   PASS  power        7 of 7 items passed, 1268 s
   PASS  macros       15 of 15 items passed, 1490 s
   PASS  gatesim      24 of 24 items passed, 1531 s
   PASS  drc          3 of 3 items passed, 1749 s
   PASS  mutants      2 of 2 items passed, 1759 s
   PASS  rtl          7 of 7 items passed, 1927 s
   PASS  ir           2 of 2 items passed, 2012 s
   PASS  routing      6 of 6 items passed, 2573 s
   PASS  exceptions   3 of 3 items passed, 3466 s
   PASS  constrained  26 of 26 items passed, 3466 s
   PASS  clocks       30 of 30 items passed, 3467 s
   PASS  sdc          33 of 33 items passed, 3467 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_wide_msps=818.4 bench_lowpower_msps=613.8 bench_switch_align_cycles=55
     bench_settle_dumps_64=13.12 bench_settle_dumps_128=12.75 synth_cells=80270 die_area_um2=36700
     core_area_um2=35031 cell_area_um2=12994 wire_length_um=5.2583e+05 power_mw=63.784 period_ns=0.93992
     setup_slack_ns=0.021648 hold_slack_ns=0.003646 timed_endpoints=87210 exceptions=18 excepted_endpoints=1076
     max_delays_ns=2.5691
   SIGNOFF PASS ammolite_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power and IR drop from the same run (estimates, because the SRAM power is the
specification's figure per macro)::

   total: 63.78 mW on the run test=wide +ring_period_fs=20000000, mode wide, corner TT
   drop/VDD: 0.72443 % (at most 3), 5.07 mV at g_band[4].u_delay_line.u_sram.u_macro (45.06, 134.112)
   drop/VSS: 0.99414 % (at most 3), 6.96 mV at g_band[0].u_input_fifo.u_sram.u_macro (6.34, 140.88)

scripts/drop_map.py drew doc/images/drop_vdd.png and drop_vss.png from the
check's voltage files.

Timing
------

Worst slack in ps, from the sign-off's reports of this layout (extracted
parasitics, 5% OCV):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - wide
     - 21.6 / 247.5 / 295.6
     - 21.4 / 13.8 / 8.8
   * - lowpower
     - 391.0 / 401.9 / 411.5
     - 21.4 / 13.8 / 8.8
   * - shift
     - 391.0 / 401.9 / 411.5
     - 21.4 / 13.8 / 3.6

The five worst setup paths of wide mode at SS are all inside clk_core:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - what limits it
   * - u_pilot_correlator.t_cos2[2]
     - u_pilot_correlator.q_cos2[21]
     - 21.6
     - the tone-times-sample product of the correlator: partial products, a ripple of four full adders and the
       carry tree, 26 cells
   * - g_band[0].u_input_fifo.u_write_pointer_sync.g_bit[6].u_sync.u_second
     - g_band[0].u_input_fifo.received[15]
     - 23.5
     - the Gray decode of the synchronized write pointer and the 16-bit sum of the band's received count
   * - u_pilot_correlator.t_sin1[0]
     - u_pilot_correlator.q_sin1[24]
     - 24.7
     - the same product for the first tone
   * - u_pilot_correlator.t_sin1[0]
     - u_pilot_correlator.q_sin1[21]
     - 25.7
     - the same product, a lower bit
   * - u_bias_loops.a2i[15]
     - u_bias_loops.cross_r[30]
     - 26.2
     - the cross product of the phase loop

The worst hold paths at FF:

.. list-table::
   :header-rows: 1

   * - mode
     - start
     - end
     - slack (ps)
     - what limits it
   * - wide, lowpower
     - u_ring_node.u_acknowledge_sync.u_second
     - u_ring_node.byte_count[0] (scan input)
     - 8.8
     - a scan hop next to the synchronizer, held at the repair's margin
   * - wide, lowpower
     - g_band[0].u_input_fifo.u_write_pointer_sync.g_bit[4].u_sync.u_first
     - g_band[4].u_input_fifo.delivered_q[2] (scan input)
     - 8.9
     - a scan hop between two bands' FIFOs, held at the margin
   * - shift
     - fe_q[69]
     - g_band[5].u_input_fifo.fe_data_q[21]
     - 3.6
     - an fe input against the mean arrival of the fe registers, with the derates on a tree that carries the
       test clock's delay; the ECO padded the four that were closest
   * - shift
     - fe_q[71]
     - g_band[5].u_input_fifo.fe_data_q[23]
     - 3.7
     - the same

Clocks
------

The project's clock report on this layout (``make clock-report``, derated
figures held to 350 ps and 80 ps)::

   mode      corner  sinks insertion    skew insertion    skew out_mean  arrival  offset  ...
   wide      ss      13749     321.8    41.3     337.8    71.4    314.2    345.9    31.7  ... pass
   wide      tt      13749     248.1    30.5     260.5    53.8    243.4    267.4    24.0  ... pass
   wide      ff      13749     210.6    26.5     221.1    46.2    206.5    226.1    19.6  ... pass
   lowpower  ss      13749     326.2    40.1     342.6    70.8    318.7    350.4    31.7  ... pass
   lowpower  tt      13749     251.5    29.4     264.1    53.1    246.8    270.8    24.0  ... pass
   lowpower  ff      13749     213.7    25.4     224.4    45.5    209.6    229.2    19.6  ... pass

Project checks
--------------

On this layout ``make signoff`` passed each of the project's own checks before
the sign-off ran:

- floorplan and scan targets and the SLVT share (``make check``): 12 chains of
  1,188 and 1,189 flops, SLVT 7.9% of cells, every floorplan target;
- the clock report above and the exception report (every exception governs a
  timed path);
- equivalence of the placed netlist with the RTL, with the RTL's x values free;
- on the routed netlist: the switch test (shortest mux phase 469.96 ps, 9,054
  FIFO samples in order, aligned 49 core cycles after each switch, estimates
  held), the four-state check and the scan flush of all 12 chains;
- the hand-off views and their 22 checks.

Hold buffers
------------

The finished layout holds 3,134 hold buffers (261 um2), against 5,198
(462 um2) in a layout of the earlier scripts built on this machine
(`shift-hold <shift-hold.rst>`_). The clock tree stage added 1,951, the repair
at global route 1,179 and the ECO 4. The repair at global route sizes every cell
for slack and area before detailed routing, and the hold repair that follows
it pads the short paths that the sizing sped up.
