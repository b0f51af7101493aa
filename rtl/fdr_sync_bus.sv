// Synchronizer for a bus
module fdr_sync_bus #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Only Gray-coded or otherwise single-change buses may pass here.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    fdr_sync_cell u_sync (
      .clk(clk),
      .data_in(data_in[i]),
      .data_out(data_out[i])
    );
  end

endmodule
