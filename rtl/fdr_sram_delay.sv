// Delay line memory
module fdr_sram_delay (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic clk_gated;

  // Gate the clock by access
  fdr_clock_gate u_gate (
    .clk(clk),
    .enable(ce_in),
    .clk_gated(clk_gated)
  );

  fakeram7_256x32 u_macro (
    .clk(clk_gated),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
