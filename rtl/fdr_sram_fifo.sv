// Input FIFO memory
module fdr_sram_fifo (
  input  logic        test_mode,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic write_clk_gated;
  logic read_clk_gated;

  // Gate each port clock by its access
  fdr_clock_gate u_write_gate (
    .clk(wclk),
    .enable(wen_in),
    .test_mode(test_mode),
    .clk_gated(write_clk_gated)
  );

  fdr_clock_gate u_read_gate (
    .clk(rclk),
    .enable(ren_in),
    .test_mode(test_mode),
    .clk_gated(read_clk_gated)
  );

  fakeregfile_64x64 u_macro (
    .wclk(write_clk_gated),
    .wen_in(wen_in),
    .waddr_in(waddr_in),
    .wdata_in(wdata_in),
    .wmask_in(wmask_in),
    .rclk(read_clk_gated),
    .ren_in(ren_in),
    .raddr_in(raddr_in),
    .rdata_out(rdata_out)
  );

endmodule
