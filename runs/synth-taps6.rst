synth-taps6: first synthesis and the Farrow size
================================================

The first synthesis of the full RTL, with FARROW_TAPS = 6, gave 84,886 cells,
14,707 of them registers, and 17,814 um2 of cell area. The planned size is
about 50,000 placed cells, and FARROW_TAPS (even, 4 to 8) is the parameter
that sets it. A second synthesis with the hierarchy kept gave the share of each
unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - pilot correlator
     - 16,551
   * - band state
     - 14,927
   * - Farrow (two lanes)
     - 11,200
   * - tap windows
     - 10,900
   * - bias loops
     - 9,525
   * - CORDIC
     - 5,691
   * - configuration registers
     - 5,051

The Farrow and the tap windows together scale with the tap count, and the
rest does not. Synthesis at FARROW_TAPS = 4 gave 79,831 cells, so 4 taps comes
nearest the planned size and was set. The block stays about 1.6 times the
planned 50,000 cells. The cost is interpolation quality: the model's sine
check gives about 40 dB at 0.10 cycles per sample at 4 taps, against 55 dB at
6 taps (doc/specification.rst).

The synthesis estimate of the worst path was -111 ps at 6 taps (in the Farrow)
and -132 ps at 4 taps (the band state's base precompute), both before layout
repair. The worst stage of the CORDIC fell from -98 ps to -28 ps when it was
rebuilt with one micro-rotation a stage.

Not checked in this run: placement, timing with wires, and power.
