// Clock gate
module fdr_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_gated
);

  // Leave the test enable low: the macros are not clocked during scan shift.
  ICGx1_ASAP7_75t_SL u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(clk_gated)
  );

endmodule
