port-hold: one hold miss at an fe input in shift mode
=====================================================

The whole sign-off of the layout of commit ab81b7c was stopped once every check
but the clock, constraint and record checks had run, because one item had
failed::

   FAIL  slack        71 of 72 items passed, 1300 s
           fail hold/shift/FF: -8.6e-05 ns (at least 0), fe_q[48] to g_band[4].u_input_fifo.fe_data_q[12]$_DFF_P_/D;
           1 of 28491 endpoints miss, by 8.6e-05 ns in all

The layout's own routed timing gave that endpoint +5.7 ps (shift mode at FF,
all six scenes in one session), and a session of shift mode at FF alone gave
+2.6 ps. The port budgets count from the register nearest the mean clock
arrival of the fe registers. A session with several corners picks one register
for all of them, while sign-off, which times one corner at a time, picks its own
at each. The test clock's delay ahead of the fe tree (`shift-hold
<shift-hold.rst>`_) puts 145 ps more latency under the 5% derates on that tree
in shift mode, so the fe inputs there sit closest to the hold limit.

The hold repair of the earlier stages, run on the extracted routed wires with
a margin of 10 ps and then 8 ps, added 1,532 and then 1,125 buffers, nearly all
on scan paths that sign-off passes, because that repair aims past its margin.
The ECO stage (``flow/eco.tcl``), now between routing and finishing, extracts
the routed design and puts one BUFx2 in front of each endpoint under 8 ps of
hold in any scene::

   hold: padded g_band[4].u_input_fifo.fe_data_q[12]$_DFF_P_/D
   hold: padded g_band[4].u_input_fifo.fe_data_q[13]$_DFF_P_/D
   hold: padded g_band[4].u_input_fifo.fe_data_q[15]$_DFF_P_/D
   hold: padded g_band[5].u_input_fifo.fe_data_q[22]$_DFF_P_/D
   hold: 4 endpoints under 8.0 ps padded

.. list-table:: Worst hold slack of shift mode at FF, in ps
   :header-rows: 1

   * - layout
     - layout session, six scenes
     - sign-off
   * - ab81b7c
     - 5.7
     - -0.086 (fe_q[48])
   * - 9a93c76, after the ECO
     - 8.4
     - 3.6 (fe_q[69])

The ECO left setup where it was (wide SS +21.6 ps at sign-off) and routed its 22
nets without a marker. The sign-off of the new layout is recorded in `closure
<closure.rst>`_.
