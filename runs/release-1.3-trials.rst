release-1.3 trials: the frozen base, the fingerprint and the metal ECO
=====================================================================

These runs prepared release 1.3, the metal ECO of STATUS.mode_switch and the ID revision on the finished layout of
release 1.2. Each decided a step of the build that run release-1.3 then made from a clean folder.

Rebuild of release 1.2 (run release-1.2-rebuild)
------------------------------------------------

``make gds`` on a clean clone of commit f1d5108 with an empty build folder took 14.3 min on 15 cores. Its
``final.def``, ``final.v`` and every other stage output equal those of run release-1.2b byte for byte, and the
fingerprint that ``scripts/base_fingerprint.py`` wrote from release-1.2b's ``final.def`` (which the build folder of
that run still held) passes on it::

   480728 instances: 82048 cells, 28050 decaps, 363730 fillers, 6882 taps, 18 macros
   PASS base layers equal the fingerprint (all d23844480a32fb614fbd7bc6d1d72a5b70b1239c06a710737382afa0913f0bc4)

The counts equal the run record of release-1.2b (82,048 placed cells, 28,050 decaps). The flow repeats exactly at
its fixed thread counts, so the ECO can start from a rebuild.

Fingerprint on a moved cell (run fingerprint-fault)
---------------------------------------------------

A copy of release-1.2b's ``final.def`` with one spare gate (``spare_r2_c3_nand2_2``) moved by one site, 54 nm east,
fails the check, which names the row::

   expected: row 78570 728 cf5fc7d881251db463e04387
   found:    row 78570 728 3b798dfddc5c89f454bbd065
   FAIL base layers differ from the fingerprint: 2 of 579 lines differ

The same check passes on the ECO's own ``final.def``, so the ECO keeps the base layers too. The unit tests in
``tests/scripts/test_base_fingerprint.py`` repeat the moved cell and a swapped filler on a small layout in CI.

The testbench copy on the patched RTL (runs eco-bench0 and eco-bench)
---------------------------------------------------------------------

The unchanged bench on the patched RTL failed only the ID check of the reset_ring run::

   fail run/test=reset_ring: BENCH FAIL 1 errors in run reset_ring, after: [   13.973 us] error: ID read fails
   after the ring resets

With the copy that ``eco/release-1.3.patch`` gives, all 12 runs pass with the figures of release 1.2
(``signoff run signoff/ammolite_fdr_eco.toml --only lock,design,bench``, 19 of 19 items). The faults that the copy
and the unit bench were seen to fail on are in the testbench notes.

Coverage and mutants on the patched RTL (run eco-coverage-mutants)
-------------------------------------------------------------------

``signoff run signoff/ammolite_fdr_eco.toml -j 4 --only coverage,mutants``: lines 99.1%, branches 98.7%, mutants
26 of 30 and 17 of 20, in 140 s and 299 s. The draw is that of release 1.2, and none of the 50 mutants lies in the
new logic. The survivors are the seven of release 1.2 (5, 9, 19, 28, 92, 101, 104), and the survivor unit benches
catch 9, 28, 101 and 104 as before. The proof model again stopped on the two drivers of ``cfg_coarse`` (see the
testbench notes), so no survivor was tried for equivalence.

Metal ECO, plain and held routing (run eco-route)
-------------------------------------------------

The patch took 20 spare cells. With the changed nets routed by ``detailed_route`` in the stage's own session, the
router also moved the wires of seven neighbouring nets (``_000227_ _007193_ _070748_ _080545_ _080608_ net2604
net3511``), none of them a clock net, so 46 nets were rerouted. Routed in a second session in which every other net
is special wiring, only the 39 changed nets were rerouted, and no special net changed. The stage keeps the second
way. Setup and hold of every new and changed endpoint, at the global-route estimate and after extraction, are in the
record of run release-1.3.

The first frozen check (run eco-frozen)
----------------------------------------

``signoff run signoff/ammolite_fdr_eco.toml --only frozen,goals`` on the ECO layout passed base layers, ports,
pins, pin order, outline and the clock tree, and counted 0 cells added, removed, resized or moved and 39 nets
rerouted. It failed the layer M1, which the configuration had named untouched::

   fail layer/M1: 37 changes: _000234_ (VIA12 new at 151.011 80.379), _002337_ (VIA12 new at 148.581 48.249), ...

The new wires land on the cells' M1 pins through V1 vias, whose M1 pads count as changes of M1. The configuration now
names V7, M8, V8 and M9, the layers above the signal routing, which carry only the supply straps. The goals that rest
on other checks' figures had nothing to read in a run with ``--only``.

The first project checks on the ECO layout (run eco-checks)
-----------------------------------------------------------

- The floorplan check lost chains 2 and 3 at the new flops (``chain 2 breaks after 1041 flops at net _003182_``).
  The scan multiplexers take scan_en from ``net501``, the end of a string of twelve inverters from the port, and the
  trace followed buffers alone. It now follows the tree through inverters with their polarity, and the check passed:
  12 chains of 1,195 to 1,196 flops, 14,342 scan flops, 2 of them plain flops behind a scan multiplexer.
- ``make handoff`` found no GDS: the ECO stage had run again and emptied its folder after make had already seen the
  GDS there. The stage no longer empties the folder, and the hand-off passed its 22 checks.
- The picture script called a method that the database lacks, and now tests the clock pin by name.

The clock report, the exception report, the switch test, the four-state check, the scan flush of all 12 chains and
the equivalence of the ECO netlist with the patched RTL passed on this layout as they did in run release-1.3.
