release-1.2b: the closed layout of release 1.2
==============================================

Run release-1.2b is ``make -k signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d6c2234 with an empty build
folder. It builds the layout, runs the project's checks and then the whole sign-off (``signoff run
signoff/ammolite_fdr.toml -D build=build -j 12 --record``). It took 84 min on 15 cores, 23 of them for the sign-off's
inputs and checks while other jobs shared the machine, and 61 min for the sign-off::

   PASS  slack        72 of 72 items passed, 1417 s
   PASS  power        7 of 7 items passed, 1798 s
   PASS  ir           2 of 2 items passed, 2177 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ammolite_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed on the same layout: floorplan and scan targets (18 of 18, utilization 53.1%, 12 chains of
1,195 flops), SLVT share (7.6% of 80,747 cells), the clock report (six rows), the exception report, equivalence of
the placed netlist, the switch test, the four-state check and the scan flush of all 12 chains on the routed netlist
with the chain order of the tree stage, and the 22 hand-off checks. The changes against run release-1.2 are those of
run clock-closure, and the layout repeats its trial h exactly (same placement DEF, same clock report).

Figures
-------

==========================================  ================  ================  ================
figure                                      release 1.1       release-1.2       release-1.2b
==========================================  ================  ================  ================
power, wide workload (power_mw)             63.86             55.73             55.01
without the SRAMs (logic_power_mw)          31.45             23.32             22.60
sequential                                  19.77             12.37             12.44
clock network                               6.92              6.57              5.77
combinational                               4.76              4.38              4.39
leakage                                     2.46              2.49              2.52
SRAMs (macro_power_mw)                      32.41             32.41             32.41
cells after synthesis                       80,348            75,145            75,145
placed cells (sign-off)                     89,935            84,652            82,048
standard cell area (cell_area_um2)          13,037            12,674            12,455
hold buffers, tree stage                    1,951             2,824             893
hold buffers, repair at global route        1,179             361               112
hold buffers, routed ECO                    4                 25                22
hold buffers, in the finished layout        3,134             3,210             1,027
of them into gated banks                    --                1,054             25
insertion and skew, wide SS, derated        338.1 / 71.3      351.0 / 72.9      332.3 / 74.1
insertion and skew, lowpower SS, derated    342.7 / 70.7      355.0 / 72.0      336.3 / 72.9
worst setup slack, wide SS                  +21.6 ps          +37.0 ps          +42.2 ps
worst hold slack                            +2.3 (shift FF)   +2.5 (shift FF)   +2.5 (wide FF)
die                                         233.6 x 157.1 um  230.7 x 155.3 um  233.6 x 157.1 um
utilization at placement (make check)       54.1%             54.4%             53.1%
static IR drop, worst rail                  0.99%             1.08%             1.06%
decap cells                                 0                 26,368            28,050
early leaf drivers on slower flavors        --                --                43
==========================================  ================  ================  ================

Power is in mW. The hold buffers count from ``make hold-report``, the clock figures from ``make clock-report`` and the
rest from the sign-off's figures. Worst slack by mode at SS and FF: setup wide +42.2 and +298.0 ps, low-power and
shift +389.0 and +411.7 ps; hold wide and low-power +23.0 and +2.5 ps, shift +16.6 and +6.1 ps.

By unit, from ``make power-report`` on each run's instance power:

==========================  ===========  ===========  ============
unit (mW)                   release 1.1  release-1.2  release-1.2b
==========================  ===========  ===========  ============
pilot correlator            6.14         3.10         3.11
band state file             2.91         1.43         1.46
bias loops                  2.05         0.64         0.65
configuration registers     1.53         0.17         0.17
dump log (with its SRAMs)   0.38         0.29         0.29
clock tree                  6.88         6.21         5.40
Farrow                      3.88         3.85         3.87
CORDIC                      2.69         2.70         2.70
tap windows                 2.30         2.29         2.29
hold buffers, all units     --           0.04         0.03
==========================  ===========  ===========  ============

The clock tree draws 0.81 mW less than in release-1.2. Its trunk no longer carries the 72 ps slew from the mux, and
the tree was built anew on another outline. The share of each was not traced.

Low-power workload
------------------

Run release-1.2b-lowpower tried the power check with the low-power workload on the same layout
(``signoff run ... --only power -D power_mode=lowpower -D 'power_workload=test=lowpower +ring_period_fs=20000000'``).
The check failed as before::

   ERROR power        0 of 1 items passed, 761 s
        error run: the workload test=lowpower +ring_period_fs=20000000 fails on the final netlist: BENCH FAIL 8 errors
        in run lowpower, after: [   33.633 us] error: late in the workload: band 5 GD_EST 0115e311011c0a19 PH_EST
        d88a1cd6d787e498 match no model state after dumps 13 to 17

It stays in ``signoff/pending``.

Release bars
------------

``signoff run signoff/ammolite_fdr.toml -D build=build -j 12 --release --out build/signoff/release`` ran on the same
layout from the sources of commit b4c4e00, whose flow, constraints, RTL and bench equal d6c2234's (later commits
changed documents, records, ``signoff/pending`` and the order of the CI steps). It took 64 min::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ammolite_fdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What is open
------------

- Power on the low-power workload (above).
- The worst hold slack is +2.5 ps at FF in the functional modes, thin as in every release.
