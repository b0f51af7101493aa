release-1.0: the release bars on the signed-off layout
======================================================

Release 1.0 is the layout of commit 9a93c76 (run `closure <closure.rst>`_) with
the documents and records of the commits after it, none of which changes an
input of the layout. This run applied the release bars to that layout, with
the record of the closure run in ``runs/signoff.csv``
(``signoff run signoff/ammolite_fdr.toml -D build=build/rel -j 12 --release``
from the checkout at commit 4b06de7)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 86 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 98 s
   PASS  bench        19 of 19 items passed, 134 s
   PASS  placement    4 of 4 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 255 s
   PASS  grid         7 of 7 items passed, 268 s
   PASS  crossings    16 of 16 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  lvs          7 of 7 items passed, 816 s
   PASS  electrical   19 of 19 items passed, 1280 s
   PASS  parasitics   3 of 3 items passed, 1284 s
   PASS  slack        72 of 72 items passed, 1294 s
   PASS  corners      14 of 14 items passed, 1296 s
   PASS  gatesim      24 of 24 items passed, 1462 s
   PASS  macros       15 of 15 items passed, 1465 s
   PASS  power        7 of 7 items passed, 1724 s
   PASS  mutants      2 of 2 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 1834 s
   PASS  rtl          7 of 7 items passed, 2274 s
   PASS  ir           2 of 2 items passed, 2361 s
   PASS  routing      6 of 6 items passed, 2780 s
   PASS  exceptions   3 of 3 items passed, 3556 s
   PASS  constrained  26 of 26 items passed, 3556 s
   PASS  clocks       30 of 30 items passed, 3556 s
   PASS  sdc          33 of 33 items passed, 3557 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_wide_msps=818.4 bench_lowpower_msps=613.8 bench_switch_align_cycles=55
     bench_settle_dumps_64=13.12 bench_settle_dumps_128=12.75 synth_cells=80270 die_area_um2=36700
     core_area_um2=35031 cell_area_um2=12994 wire_length_um=5.2583e+05 power_mw=63.784 period_ns=0.93992
     setup_slack_ns=0.021648 hold_slack_ns=0.003646 timed_endpoints=87210 exceptions=18 excepted_endpoints=1076
     max_delays_ns=2.5691
   SIGNOFF PASS ammolite_fdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A new user's path was tried on clean checkouts of 9a93c76: ``bash tb/run.sh``
passed its 12 runs (build 112 s, runs 28 s), ``make signoff`` built the layout,
passed the project's checks and the hand-off views' 22 checks, and gave
``SIGNOFF PASS``, and CI passed its 10 steps in 761 s. The README's figures were
compared with those runs and all come from them. The README then gained the
times of each step, the hand-off folder and the note that the lock check needs
the locked limits beside the checkout.
