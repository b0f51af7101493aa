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

Global-route overflow
---------------------

Global routing of this layout ended with 708 tracks over the adjusted capacity on 659 gcell edges (456 tracks on 430
edges in run release-1.2), and the route stage went on to detailed routing. The rule is that detailed routing starts
only without overflow, but the stage does not enforce it. The router accepted the overflow because every edge still had
free tracks in the share that the layer adjustments hold back, and ``flow/route.tcl`` does not look at the result. The
incremental routes after the repairs left 652 tracks on 619 edges, which is the state that
``global_route_congestion.rpt`` holds (493 gcells of 0.57 um). Detailed routing still ended without a marker, so the
layout itself is clean, but in these gcells it used up the margin that the adjustments keep for it.

By layer, from the router's final congestion table of the first global route (M5 and M7 had none in any run):

=============================  ===================  ===================  ===================
figure                         release 1.1          release-1.2          release-1.2b
=============================  ===================  ===================  ===================
tracks over, M2                0                    253                  428
tracks over, M3                0                    2                    5
tracks over, M4                0                    169                  223
tracks over, M6                0                    32                   52
tracks over, total             0                    456                  708
demand on M2 / M4 / M6         90,852 / 197,743 /   108,727 / 238,146 /  116,430 / 250,600 /
                               127,717              167,144              177,599
wirelength (um)                699,508              769,798              776,108
=============================  ===================  ===================  ===================

.. image:: ../doc/images/congestion_1.2.png

Every overflowing gcell of the report lies in the standard cells east of the dump log's SRAMs, between x 145 and
182 um and y 11 and 102 um of the die, and 490 of the 493 are horizontal. None is near a macro (the nearest,
u_dump_log.u_log_phase.u_macro, ends at x 137.8 um and y 44.2 um), a macro channel, the clock trunk (it ends at
x 87 um), the clock mux corner or a pin edge, and only 38 of them carry a clock net. They form three narrow columns
where the configuration registers meet the units that they feed. The cell density is the area of the cells within
2 um of each column:

==============================  ======================================================  ======  ======  =======
region (die coordinates, um)    cells under it                                          gcells  tracks  density
==============================  ======================================================  ======  ======  =======
x 144.8 to 150.5, y 51 to 102   u_config_regs cfg_rate, cfg_pilot_f1 and cfg_pilot_f2,  219     274     80%
                                u_band_state move
x 150.5 to 154.5, y 35 to 71    u_bias_loops ph_est and gd_est, u_config_regs           111     167     78%
                                cfg_pilot_f1, cfg_pilot_f2, access_bank, response_data
x 157.3 to 166.4, y 54 to 102   u_pilot_correlator tone1_phase and tone2_phase,         148     196     88%
                                u_config_regs cfg_rate, cfg_pilot_f1 and cfg_pilot_f2,
                                u_band_state move
x 169 to 182, y 11 to 84        u_pilot_correlator, u_bias_loops                        15      15      64%
total                                                                                   493     652
==============================  ======================================================  ======  ======  =======

The worst gcell lies on the register ring's captured request and response flops (u_config_regs.access_bank[27],
u_config_regs.response_data[18] and their neighbours)::

   violation type: Horizontal congestion
           comment: capacity:15 usage:20 congestion:5
           bbox = (153.3300, 57.5700) - (153.9000, 58.1400) on Layer -

The demand comes from wide buses. cfg_rate (8 x 40 bits), cfg_pilot_f1 and cfg_pilot_f2 (8 x 32 bits each) run east
into the move accumulators of u_band_state and the tone1_phase and tone2_phase accumulators of u_pilot_correlator, and
the bias loops' gd_est and ph_est run west into the register block's read mux. About 2,090 nets cross the line
x = 147.9 um between y 40 and 112 um, 16.5 for each gcell row, while the gcells there have mostly 15 to 19 horizontal
tracks. The cells in x 145 to 170 um, y 40 to 115 um fill 79% of that area, and 38 of its 75 windows of 5 um reach
85%, against 47% and 47 of 919 windows in the rest of the core, where the placer aimed at 60%.

The horizontal layers are the short side. After the adjustments (M2 50%, M3 35%, M4 to M7 20%) they offer 1.92
million tracks against 2.47 million vertical ones, while their demand is the larger (545,000 against 494,000 tracks).
M2, whose 50% is kept for pin access, takes 428 of the 708 tracks. The M6 straps cost about four tracks in the gcell
rows that they cross, but the hot gcells meet them no more often than other rows (24% against 22%), so they are not
the cause. Macro blockages and halos play no part.

The density arose after the placer's last look at routing. Global placement saw no hot spot (its routing estimate put
the top 1% of gcells at 0.785 of the target), and the register bank step after it then drew 4,637 flops to within 8 um
of their gate, the farthest of them from 71.9 um out. The placement's HPWL rose from 402,654 um at the end of global
placement to 547,450 um before legalization, against 406,066 to 468,696 um in release 1.1, which had no register gates
and ended global routing without overflow. The rise against release-1.2 came with u_band_state's move registers, whose
nets make 159 of the crossings at x = 147.9 um, against 34 in release-1.2.

The fix belongs to the next placement, because the metal ECO under way moves no cell:

- Pad the flops of cfg_rate, cfg_pilot_f1 and cfg_pilot_f2, of tone1_phase and tone2_phase and of u_band_state's move by
  one site on each side (``set_placement_padding``), which detailed placement also keeps after the bank step, and cap
  global placement in x 143 to 168 um, y 33 to 113 um with a partial blockage (``create_blockage -region ...
  -max_density 50``). - Estimate routing again after the bank step, and let the route stage stop when the congestion
  report of the first global route lists any gcell. - Keep the layer adjustments. A lower M2 adjustment would hand the
  router the tracks that pin access in these rows needs most, and M4 and M6 at 10% would clear the one-track edges only
  by moving the bar. No channel is involved, so the channel blockages stay as they are.

The report gives only the direction of each gcell, so the split by layer above is that of the first global route,
not of the report's 652 tracks. No database is written between global placement and the bank step, so its share of
the density is inferred from the HPWL and the placer's estimate, not measured. Why the move registers moved between
release-1.2 and release-1.2b was not traced, and no trial placement with the padding or the blockage was run. The
picture shows the report's gcells (orange to red by tracks over) on the cell density of ``global_route.def`` in 3 um
bins, with the SRAMs in blue.

What is open
------------

- Power on the low-power workload (above).
- Global-route overflow where the configuration registers meet their loads (above), for the next placement.
- The worst hold slack is +2.5 ps at FF in the functional modes, thin as in every release.
