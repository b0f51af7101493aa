// Shared sizes
package fdr_pkg;

  // interpolator size
  localparam int FARROW_TAPS = 6;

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

  // sample path stages from the issue
  // The rotator takes a band's angle as a sample enters it, at the issue plus WINDOW_LATENCY + FARROW_LATENCY + 1,
  // which the delay-correction loop and the model's angle lag count on.
  localparam int WINDOW_LATENCY = 1;
  localparam int FARROW_LATENCY = 8;
  localparam int CORDIC_LATENCY = 20;

endpackage
