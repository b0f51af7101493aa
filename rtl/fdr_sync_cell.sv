// Two-flop synchronizer
module fdr_sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_n;

  // Keep both stages as plain cells so that they stay off the scan chains.
  // Each stage inverts, so the pair passes the bit through unchanged.
  DFFHQNx1_ASAP7_75t_SL u_first (
    .CLK(clk),
    .D(data_in),
    .QN(first_n)
  );

  DFFHQNx1_ASAP7_75t_SL u_second (
    .CLK(clk),
    .D(first_n),
    .QN(data_out)
  );

endmodule
