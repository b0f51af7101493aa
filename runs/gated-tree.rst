gated-tree: the core clock tree with register gates
===================================================

Release 1.2 puts 160 register gates into the core tree, each the leaf driver of a bank of at most 48 flip-flops.
Release 1.1 had left 7.3 ps of derated insertion and 8.7 ps of skew (342.7 ps and 71.3 ps), so every trial tree
was judged with ``make clock-report CLOCK_REPORT_STAGE=cts`` on the tree stage's database with the placement
estimate, and the promising ones again after routing. All figures are derated, at SS, in ps.

Trials
------

The first trial lifted each gate, after the tree builder had taken it as a leaf, from its leaf buffer to that
buffer's input net. The search for leaf buffers took every ``clkbuf_*`` cell, those of the clk_fe and clk_ring trees
among them, and some ungated registers ended 515 ps after the clock port. It was stopped before the hold repair.

The second trial gave the gates to the tree builder as leaves (``set_cts_config -leaf_gates``, now in the tools'
hook), with each gate sized at placement to 38 ps, a leaf buffer's delay at SS. The builder hung each gate's clock
pin early by the gate's delay and balanced the gated banks with the rest::

   [INFO CTS-0901]  Latency 159.2 - 178.5 ps, skew 19.2 ps, largest slew at a register 152.5 ps, wire 20750 um
   [WARNING CTS-0927] net6413 reaches a clock gate or divider 75.6 ps before its last register.

The third trial sized the gates to 28 ps, which bought larger gates and no faster ones, and the builder then padded
the tree with chains of fanout-one buffers (latency 205.0 to 225.1 ps, path depth 7 to 9 against 4 to 6). Routed, it
reached 408.3 ps and 87.9 ps.

The fourth trial took the gates off the clock while the tree was built, so that the builder balanced the ungated
registers alone, and then hung each gate on the input net of its nearest leaf buffer. Its first version took leaf
buffers of the clk_fe tree too, which would have clocked a core bank from clk_fe (a gate's clock pin at 136 ps). With
the core tree alone, the gates found only 13 nets above the 341 leaf buffers, up to 19 gates a net and 128.6 um
away, and the worst bank arrived 114.8 ps after the ungated mean. The tree builder's own repair of the standing tree
made it worse (ungated registers 328.2 to 508.7 ps). The method was dropped.

A control run took release 1.1's RTL through the same flow, to tell the gates' share from the flow's: its placement
figures come from a run to the tree stage, its routed ones from a whole build of the same RTL and scripts. A routed
build of the second trial gave 364.0 ps and 75.5 ps, but another job wrote into its folder while it ran, so it is
not counted.

.. list-table:: Clock report, lowpower mode at SS (wide mode within 5 ps of it)
   :header-rows: 1

   * - run
     - tree
     - insertion, placement estimate
     - skew, placement estimate
     - insertion, routed
     - skew, routed
   * - control, release 1.1 RTL
     - no register gates
     - 371.3
     - 66.3
     - 353.5
     - 71.9
   * - second trial
     - leaves, gates at 38 ps
     - 373.8
     - 78.3
     - --
     - --
   * - third trial
     - leaves, gates at 28 ps
     - 384.8
     - 78.4
     - 408.3
     - 86.9
   * - fourth trial
     - gates hung on the leaf level
     - worst bank 114.8 ps late
     - --
     - --
     - --
   * - release-1.2
     - leaves, gates ICGx4 and up, tree without data paths
     - 362.0
     - 70.7
     - 355.0
     - 72.0

The control run already misses 350 ps after routing, 10.8 ps above release 1.1, with the spare flip-flops on the
tree and the decaps in the rows. Its latest path spends 36 ps in the LVT BUFx4 at the clk_lp port, ahead of the mux.

The tree of release 1.2
-----------------------

Two causes were taken out for the release build. The LVT BUFx4 at each clock port became an SLVT BUFx4f (18 to 21 ps
in place of 31 to 36 ps), and gates below ICGx4 were left out of the sizing, because the one ICGx1 that the sizing had
picked took 78 ps in the built tree and the builder hung it that much early. The tree builder's own padding of
branches for the data paths made its latency swing by 19 ps between two builds of one netlist, so the tree is now
built without the data paths (``-no_timing``), with the same skew bound of 20 ps. The tree stage's hold repair pads
only the ends that miss its margin. On the first placement this gave::

   [INFO CTS-0901]  Latency 163.1 - 179.3 ps, skew 16.2 ps, largest slew at a register 77.1 ps, wire 21063 um

and after routing (``make clock-report`` of run release-1.2)::

   wide      ss      13860     334.2    41.6     351.0    72.9  ...  FAIL
   lowpower  ss      13860     338.1    40.2     355.0    72.0  ...  FAIL

   mode      corner  sinks earliest     mean   latest   skew  sinks earliest     mean   latest   skew gates  least   most
   lowpower  ss       8011    283.7    339.7    351.4   67.7   5849    283.0    343.9    355.0   72.0   160   20.1   42.1

Skew meets its limit in every mode and corner, and insertion misses 350 ps at SS by 1.0 ps in wide mode and 5.0 ps in
low-power mode. The ungated registers alone reach 351.4 ps, and the gated banks arrive 4.2 ps later on the mean,
because the gate stage (20.1 to 42.1 ps) is slower than the leaf buffers beside it. The miss stands in
``signoff/pending``. What is left to try is a faster common path (the mux output drives the first trunk piece at 68 to
75 ps of slew) and gates on smaller banks where the gate stage exceeds the leaf buffer's.
