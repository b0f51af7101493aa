// Shared sizes
package fdr_pkg;

  // interpolator size
  localparam int FARROW_TAPS = 4;

  // bands
  localparam int NUM_BANDS = 8;
  localparam int BAND_BITS = 3;

  // sample formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int INTERP_WIDTH = 16;
  localparam int OUT_WIDTH = 14;
  localparam int ANGLE_WIDTH = 16;

  // phase accumulator
  localparam int ACC_WIDTH = 40;
  localparam int MU_WIDTH = 12;

  // issue edge to correlator input
  localparam int ISSUE_TO_CORRELATOR = 34;

endpackage
