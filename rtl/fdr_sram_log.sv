// Dump log memory
module fdr_sram_log (
  input  logic        test_mode,
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic clk_gated;

  // Gate the clock by access
  fdr_clock_gate u_gate (
    .clk(clk),
    .enable(ce_in),
    .test_mode(test_mode),
    .clk_gated(clk_gated)
  );

  fakeram_256x64 u_macro (
    .clk(clk_gated),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
