release-1.2: register clock gating in a new layout
==================================================

Run release-1.2 is ``make -k signoff SIGNOFF_ARGS=--record`` on a clean clone of commit c32cebd with an empty build
folder, and the whole sign-off of the layout that it built (``signoff run signoff/ammolite_fdr.toml -j 10 --record``,
started by hand once the GDS stood, because the clock report failed and ``make`` then leaves the sign-off out). The
layout took 26 min and the sign-off 60 min on 15 cores. The sign-off gave::

   PASS  power        7 of 7 items passed, 1744 s
   PASS  slack        72 of 72 items passed, 1771 s
   PASS  mutants      2 of 2 items passed, 2540 s
   SIGNOFF PASS ammolite_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout except the clock report: floorplan and scan targets (18 of 18,
12 chains of 1,195 flops), SLVT share (5.4%), exception report, equivalence of the placed netlist, switch test,
four-state check and scan flush of all 12 chains on the routed netlist, and the 22 hand-off checks. The clock report
failed at SS in both functional modes (see gated-tree), and the hold buffer targets were missed.

Power
-----

The power goals of the release (at most 56.0 mW, and 23.6 mW without the SRAMs) both passed. By group, from the
sign-off's figures:

==================================  ================  ================
group (mW, wide workload)           release 1.1       release 1.2
==================================  ================  ================
total (power_mw)                    63.86             55.73
without the SRAMs                   31.45             23.32
sequential                          19.77             12.37
clock network                       6.92              6.57
combinational                       4.76              4.38
leakage                             2.46              2.49
SRAMs (macro_power_mw)              32.41             32.41
==================================  ================  ================

By unit, from ``make power-report`` on each run's instance power (registers, clock gates, hold buffers and logic of
each unit, with the clock tree apart):

==========================  ===========  ===========  ===========
unit (mW)                   release 1.1  release 1.2  change
==========================  ===========  ===========  ===========
pilot correlator            6.14         3.10         -3.04
band state file             2.91         1.43         -1.48
bias loops                  2.05         0.64         -1.41
configuration registers     1.53         0.17         -1.36
dump log (with its SRAMs)   0.38         0.29         -0.08
clock tree                  6.88         6.21         -0.66
Farrow                      3.88         3.85         -0.03
CORDIC                      2.69         2.70         0.01
tap windows                 2.30         2.29         -0.01
==========================  ===========  ===========  ===========

The specification derived about 8.9 mW before the layout, and the layout gave 8.1 mW. The registers of the gated
units drew 7.29 mW less, against the 7.7 mW derived. The clock tree gained less than the 1.7 mW derived for the leaf
nets, because the 160 register gates draw 0.31 mW of their own and the tree to the gates stands as before.

Layout
------

==========================================  ================  ================
figure                                      release 1.1       release 1.2
==========================================  ================  ================
cells after synthesis                       80,348            75,145
registers                                   14,299            14,367
gated flip-flops                            0                 5,849 (40.7%)
placed cells (sign-off)                     89,935            84,652
standard cell area (cell_area_um2)          13,037            12,674
hold buffers, tree stage                    1,951             2,824
hold buffers, repair at global route        1,179             361
hold buffers, routed ECO                    4                 25
hold buffers, in the finished layout        3,134             3,210
of them into gated banks                    --                1,054
insertion and skew, wide SS, derated        338.1 / 71.3      351.0 / 72.9
insertion and skew, lowpower SS, derated    342.7 / 70.7      355.0 / 72.0
worst setup slack, wide SS                  +21.6 ps          +37.0 ps
worst hold slack (shift FF)                 +2.3 ps           +2.5 ps
die                                         233.6 x 157.1 um  230.7 x 155.3 um
utilization at placement                    54.1%             54.4%
static IR drop, worst rail                  0.99%             1.08%
decap cells                                 0                 26,368
==========================================  ================  ================

The floorplan script derives the outline from the synthesized area, so the smaller netlist gave a core of 226.4 x
150.9 um (aspect 1.500) against 229.2 x 152.8 um. The macro and pin placement follow the same rules and the power grid
the same pitches. The feed points of the power check moved 0.81 um along their straps with the new outline; the whole
run used the old table, which still lay on the straps, and the table was written again from the new grid afterwards.
With it, ``signoff run --only power,ir`` on the same layout (run release-1.2-ir, commit bec785d) gave::

   PASS  power        7 of 7 items passed, 1196 s
   PASS  ir           2 of 2 items passed, 1692 s

at the same 55.73 mW, with a worst static drop of 1.02% (7.2 mV) against 1.08% with the old table.

What is open
------------

- Insertion delay misses 350 ps by 1.0 ps (wide SS) and 5.0 ps (lowpower SS). Skew meets 80 ps.
- The repair at global route added 361 hold buffers (target 200) and the finished layout holds 3,210 (target fewer
  than 3,134). The repair at global route no longer resizes passing paths, and on release 1.1's RTL the same flow
  gave 104 and 2,009. With the gates, the tree stage alone added 2,824, a third of them into gated banks.
- Utilization at placement is 54.4%, outside the 53 +/- 1% within which the outline is kept.
- Power on the low-power workload was not measured: the locked testbench's lowpower run fails with the ring at its
  signed-off 50 MHz, on the release 1.1 RTL as well, and the power check refuses a faster ring.
- The release bars (``--release``) were not run, because the items above stand open.
