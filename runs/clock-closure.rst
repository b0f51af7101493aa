clock-closure: insertion, skew, hold buffers and outline of release 1.2
======================================================================

Run release-1.2 missed four of its own targets: the derated core insertion (355.0 ps at low-power SS, limit
350 ps), the hold buffers at global route (361, target at most 200) and in all (3,210, target under 3,134), and
utilization at placement (54.4%, outside 53 +/- 1%). These trials took the release-1.2 netlist from its floorplan
through the whole layout in clean clones, each in a build folder of its own, with 8 threads. They are named a to h
below. All clock figures come from ``make clock-report`` (derated, SS, in ps) and hold buffers from
``make hold-report``.

Outline
-------

The floorplan script had derived the core from the gated netlist's smaller area (226.4 x 150.9 um). The outline of
release 1.1 (566 rows of 4,245 sites, 229.2 x 152.8 um) now stays, and the same netlist placed at 53.1% in every
trial (``make check``: 12,500 um2 of cells and 6,086 um2 of macros).

Trunk
-----

The latest path of release-1.2 spent 38 ps in the mux's NAND3, which drove the first third of the trunk (10.9 fF) at
72 ps of slew, and 35 ps in the first trunk buffer because of that slew::

     1   10.9   71.7   38.3   75.9 ^ u_clock_mux.u_merge/Y (NAND3x2_ASAP7_75t_SL)
     1    9.6   17.4   35.2  111.1 ^ clk_core_trunk_17506/Y (BUFx16f_ASAP7_75t_SL)

Trial a put the first of the three trunk buffers at the mux and the others at one and two thirds of the way, so the
last one drives the last third to the tree's root. Trial e put them at the mux, half way and the centre, where the
tree builder puts its root.

Hold buffers
------------

Trial b let the hold repair use the kit's HB delay cells (barred with the other weak ``*xp*`` cells). On the same
tree it mended the same 1,991 ends at the tree stage with 1,998 cells in place of 2,544. Most of those ends were
shift paths: 1,289 of the ends padded at the tree stage and 260 of the 361 buffers at global route in release-1.2
were on SI pins. The chains had been stitched by location at placement, and 8,440 of their 14,328 shift paths joined
flops on different leaf nets. Trial c also ordered each chain by leaf net once the tree stood, which left 706 such
hops.

Skew
----

Trial c met insertion with room to spare but reached 80.0 ps of skew in wide mode. Comparing the tree stage with the
routed layout showed why: the branches to the SRAM gates and a few banks came out up to 16 ps faster than the tree
builder had planned (release-1.2 showed the same shift), while the latest banks moved by 4 ps. Trial d inserted a
buffer ahead of each early leaf driver in the routed ECO. With the parasitics of the touched nets gone, each round saw
the latest sink later and slowed more branches (140 buffers in four rounds), and it was stopped. Trials g and h moved
early leaf drivers to a slower threshold voltage, which keeps the footprint, the pins and the wires: trial g judged by
the spread of late arrivals (9 swaps), trial h by each driver's earliest sink in the SS scenes against the latest
sink, with 74 ps as the aim (43 swaps in three rounds). Trial f estimated clock wires on M6 in place of M5 and gave a
tree stage DEF identical to trial e's, because the estimate prices clock nets by their routing layers.

Results
-------

===========================================  ===========  ======  ======  ======  ======  ======  ======
figure                                       release-1.2  a       c       e       g       h
===========================================  ===========  ======  ======  ======  ======  ======  ======
insertion, low-power SS, tree stage          362.0        337.5   --      346.2   --      --
insertion, low-power SS, routed              355.0        --      336.3   347.5   336.3   336.3
insertion, wide SS, routed                   351.0        --      332.3   343.7   332.3   332.3
skew, wide SS, routed                        72.9         --      80.0    82.7    77.8    74.1
skew, low-power SS, routed                   72.0         --      78.8    81.7    76.6    72.9
hold buffers, tree stage                     2,824        2,636   893     915     893     893
hold buffers, global route                   361          --      112     119     112     112
hold buffers, routed ECO                     25           --      20      19      26      22
hold buffers in all                          3,210        --      1,025   1,053   1,031   1,027
utilization at placement                     54.4%        53.2%   53.1%   53.1%   53.1%   53.1%
===========================================  ===========  ======  ======  ======  ======  ======  ======

Trial a's tree stage count is from its own repair without the HB cells or the new chain order. Trials a, c, g and h
placed to the same DEF and the tree builder reported the same tree for them, and c, g and h share one global route. Trial h's layout met setup and hold in every scene at the flow's own timing
(wide SS +31.4 ps, worst hold +4.6 ps at FF), with 708 overflowing gcell edges left at global route (456 in
release-1.2) and no violation after detailed routing and the ECO. Its settings went into the flow: the outline of
release 1.1, the trunk of trial a, the HB cells, the chain order by leaf net and the threshold voltage swaps of early
leaf drivers. Trials d and f are not in the table because d was stopped and f equals e.
