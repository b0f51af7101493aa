// Two-flop synchronizer
module fdr_sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_n;

  // Instantiate both stages as cells so that synthesis keeps them as a pair. The scan step swaps
  // them for scan flops like any other register; only the clock mux and reset synchronizers stay
  // off the chains. Each stage inverts, so the pair passes the bit through unchanged.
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
