// Reset synchronizer
module fdr_reset_sync #(
  parameter bit FAR_SIDE = 1'b0
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_n;
  logic released;
  logic synchronized;

  // Assert asynchronously, release through two stages
  DFFASRHQNx1_ASAP7_75t_SL u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_async_n),
    .SETN(1'b1),
    .QN(first_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_second (
    .CLK(clk),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(rst_async_n),
    .QN(released)
  );

  // Retime a far-side copy
  // A reset that comes from another domain passes two more plain flops, so that its
  // assertion as well as its release is a clean edge of the receiving clock.
  if (FAR_SIDE) begin : g_far_side
    logic third_n;
    logic fourth;

    DFFHQNx1_ASAP7_75t_SL u_third (
      .CLK(clk),
      .D(released),
      .QN(third_n)
    );

    DFFHQNx1_ASAP7_75t_SL u_fourth (
      .CLK(clk),
      .D(third_n),
      .QN(fourth)
    );

    assign synchronized = fourth;
  end else begin : g_own
    assign synchronized = released;
  end

  // Release during scan
  // Scan patterns load every functional flop through its scan input, so the
  // synchronized reset is held inactive while test_mode is set.
  assign rst_n = synchronized | test_mode;

endmodule
