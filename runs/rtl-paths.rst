rtl-paths: placed timing of the six-tap RTL
===========================================

The first six-tap RTL (commit 8b9b4e6: release 1.3's function folded in, FARROW_TAPS = 6) was synthesized and placed
with release 1.2's flow and outline (``make place``), and its placement was timed at SS in each mode in a session of
its own, with ideal clocks, scan flops, register clock gates, the constraints' derates and uncertainty, and the
placement's wire estimate. The goal is within 5% of the 939.92 ps period in wide mode (-47 ps or better), with
lowpower and shift met, before the clock tree and any timing repair.

Synthesis counted 79,242 cells and 15,113 registers. Placed wide timing missed by 130.5 ps, on paths that the tap
count does not change. All of them start at a configuration register or at the correlator's re-centre direction,
whose fan-out reaches the far side of the core before the arithmetic starts::

   u_tap_window.g_band[0].u_band.base_q[8]   -130.51   from u_config_regs.cfg_coarse[0]
   u_band_state.pre_base[46]                  -97.91   from u_config_regs.cfg_band_enable[2]
   u_band_state.pending[239]                  -65.57   from u_config_regs.cfg_band_enable[5]
   u_pilot_correlator.dump_count[79]          -51.04   from u_pilot_correlator.recentre_reverse

Commit 590b0f3 changes the RTL at these four places without changing what the ports see:

- The tap window registers its start position and its count of samples before the start from COARSE every cycle,
  and a band start takes the registers. COARSE changes only by a ring write, which lands long before the start.
- The band state forms the running issue base without the start select, and the start sum beside it, and picks
  between the two at the end. A start takes no pending part and no move, so the sums are the same.
- The pending sums take the issue without the enable check, because a disabled band's pending value is cleared.
- Each dump counter forms its count up and its count down, and the re-centre direction picks one.

.. list-table::
   :header-rows: 1

   * - figure
     - 8b9b4e6
     - 590b0f3
   * - cells after synthesis
     - 79,242
     - 78,278
   * - registers
     - 15,113
     - 15,273
   * - wide SS, worst and total setup slack
     - -130.5 and -2,215.7 ps
     - -44.9 and -240.8 ps
   * - lowpower SS, shift SS
     - --
     - +360.0 and +389.4 ps
   * - worst hold, wide SS, ideal clocks
     - --
     - +17.4 ps

The worst wide path after the fix is a dump counter (-44.9 ps), whose synthesized up and down counts still share one
adder chain behind the re-centre direction. It is left to the layout's timing repair.

The Farrow was timed by stage on the same placement. The six-tap sub-filter sums meet their stage, so they are not
split, and the Farrow keeps 8 stages::

   stage 1, constant products (936 ends)      +36.6
   stage 2, sums c1, c2 and c3 (114 ends)      +23.6, +4.9, +7.3
   stage 3 to 8, Horner steps                  +20.4 or more

Not checked in this run: the clock tree, routing and the FF corner. The placement used release 1.2's outline, in
which the six-tap netlist fills 54.9% of the core. The outline of the derivative (576 rows of 4320 sites, 233.28 x
155.52 um) was taken from this placement's 13,146 um2 of cells and taps and 6,086 um2 of macros.
