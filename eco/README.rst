ECO sets of earlier releases
============================

Releases 1.1 and 1.3 were made by ECOs on the finished layout of the release before them. The layout of release 2.0
is built from its own RTL, so no target, CI step or sign-off run at this commit reads the files here. They are kept as
they were, and they run only in a checkout of the commit named for their set, where the Makefile, the flow scripts
and the sign-off configuration call them from their original paths.

===========  ================  =============================================================================
set          run at commit     targets at that commit
===========  ================  =============================================================================
release 1.3  064c1a1           ``make eco-rtl``, ``metal-eco``, ``eco-gds``, ``eco-check``, ``eco-equiv``,
                               ``eco-bench`` and ``signoff``
release 1.1  77de337           ``make eco-rtl``, ``eco-synth``, ``functional-eco``, ``eco-gds`` and ``signoff``
===========  ================  =============================================================================

To run a set, check out its commit in a work tree of its own (``git worktree add ../eco-1.3 064c1a1``) and use the
targets there. That checkout also builds the base layout that its ECO starts from.

Release 1.3, a metal-only ECO on spare cells, is in ``release-1.3/``:

- ``release-1.3.patch``, ``release-1.3.tcl``, ``release-1.2.fingerprint`` and ``design.json`` (from ``eco/``): the RTL
  and testbench patch, the netlist patch, the fingerprint of the base layout and the sources of the patched copy
- ``metal_eco.tcl`` (from ``flow/``): the metal-only ECO stage
- ``base_fingerprint.py`` and ``rerouted_nets.py`` (from ``scripts/``), with their tests ``test_base_fingerprint.py``
  and ``test_rerouted_nets.py`` (from ``tests/scripts/``)
- ``ammolite_fdr_eco.toml`` and ``ammolite_fdr_eco.limits.toml`` (from ``signoff/``): the sign-off of the ECO layout

Release 1.1, a functional ECO, is in ``release-1.1/``:

- ``release-1.1.patch``, ``release-1.1.tcl`` and ``design.json`` (from ``eco/``): the RTL patch, the netlist patch and
  the sources of the patched copy
- ``functional_eco.tcl`` and ``patch_netlist.tcl`` (from ``flow/``): the ECO stage and its netlist edit
