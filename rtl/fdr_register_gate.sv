// Register bank clock gate
module fdr_register_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_gated
);

  logic enable_or_reset;

  // Open the gate while the synchronous reset is asserted
  // The bank's reset is synchronous, so it acts only on a clock edge that reaches the flops.
  assign enable_or_reset = enable | ~rst_n;

  // Gate the clock
  // scan_en opens the gate in shift, while capture sees the functional enable.
  ICGx1_ASAP7_75t_SL u_icg (
    .CLK(clk),
    .ENA(enable_or_reset),
    .SE(scan_en),
    .GCLK(clk_gated)
  );

endmodule
