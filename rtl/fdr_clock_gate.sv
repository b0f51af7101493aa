// Clock gate
module fdr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);

  logic enable_functional;

  // Stop the macro clock in test mode
  // The access enable comes from scan flops, so during shift it would clock the macro at random.
  // The test enable stays low for the same reason.
  assign enable_functional = enable & ~test_mode;

  ICGx1_ASAP7_75t_SL u_icg (
    .CLK(clk),
    .ENA(enable_functional),
    .SE(1'b0),
    .GCLK(clk_gated)
  );

endmodule
