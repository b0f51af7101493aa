tree-skew: the core tree's skew after the RTL changes
=====================================================

The first layout of the changed RTL (commit e4e8d68, built from a clean folder
with ``make signoff``) failed the routed clock report at SS in both functional
modes, so the sign-off run never started::

   clock report: wide      ss      13749     334.8    55.3     351.6    86.0  ...  FAIL
   clock report: lowpower  ss      13749     339.8    54.3     356.8    85.6  ...  FAIL

The columns are the insertion and skew of the tree as built, then the
derated figures that are held to 350 ps and 80 ps. The latest sink was a delay
line register behind a leaf of 49 loads at the end of a branch with an extra
level (a BUFx6f of fanout 1 under the root), and the earliest an SRAM clock pin
behind its gate. The tree builder's own report showed the cause. Its skew in
the core tree had grown from 17 ps on the earlier netlist to 44 ps::

   [INFO CTS-0901]  Latency 147.1 - 164.2 ps, skew 17.1 ps   (earlier netlist)
   [INFO CTS-0901]  Latency 137.1 - 180.9 ps, skew 43.8 ps   (e4e8d68)

Left without a bound, the tree builder spends skew on the data paths where it
finds setup to gain, and on this netlist it found some. The tree builder now
gets a bound of 20 ps on skew (``LAYOUT_CTS_ARGS`` in the tools' make include).
Nothing else changed, and the whole layout was built again from a clean folder
(commit ab81b7c)::

   [INFO CTS-0901]  Latency 150.5 - 165.0 ps, skew 14.5 ps

.. list-table:: Routed clock report at SS, in ps
   :header-rows: 1

   * - layout
     - mode
     - insertion as built
     - skew as built
     - insertion derated
     - skew derated
   * - e4e8d68
     - wide
     - 334.8
     - 55.3
     - 351.6
     - 86.0
   * - e4e8d68
     - lowpower
     - 339.8
     - 54.3
     - 356.8
     - 85.6
   * - ab81b7c
     - wide
     - 321.8
     - 41.3
     - 337.8
     - 71.4
   * - ab81b7c
     - lowpower
     - 326.2
     - 40.1
     - 342.6
     - 70.8

Wide-mode setup after the tree's repair was +23.3 ps on e4e8d68 and +24.4 ps
on ab81b7c, so the bound cost no slack that the repair could not win back. The
derated skew counts the 5% derate on the common trunk, which sign-off removes
when it times a path, so it stands about 30 ps above the skew as built.
