Ammolite-FDR
============

Ammolite-FDR is the band fractional-delay resampler and interband bias calibrator of a multi-frequency GNSS receiver,
built on ASAP7 for 1063.92 MHz. Start with the specification, which holds the plan, the floorplan and the budgets.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   releases
   design_review
