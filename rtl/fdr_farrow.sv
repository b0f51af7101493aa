// Farrow interpolator

module fdr_farrow #(
  parameter int FARROW_TAPS = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic [2:0]                    in_band,
  input  logic                          in_epoch,
  input  logic [11:0]                   in_mu,
  input  logic [FARROW_TAPS-1:0][11:0]  in_i,
  input  logic [FARROW_TAPS-1:0][11:0]  in_q,
  output logic                          out_valid,
  output logic [2:0]                    out_band,
  output logic                          out_epoch,
  output logic [15:0]                   out_i,
  output logic [15:0]                   out_q
);

  localparam int LATENCY = fdr_pkg::FARROW_LATENCY;

  // Interpolate I and Q
  fdr_farrow_lane #(
    .FARROW_TAPS(FARROW_TAPS)
  ) u_lane_i (
    .clk(clk),
    .samples(in_i),
    .mu(in_mu),
    .result(out_i)
  );

  fdr_farrow_lane #(
    .FARROW_TAPS(FARROW_TAPS)
  ) u_lane_q (
    .clk(clk),
    .samples(in_q),
    .mu(in_mu),
    .result(out_q)
  );

  // Carry the band tag alongside
  logic [LATENCY-1:0] valid_q;
  logic [LATENCY-1:0] epoch_q;
  logic [2:0] band_q [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      epoch_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
      epoch_q <= {epoch_q[LATENCY-2:0], in_epoch & in_valid};
    end
  end

  always_ff @(posedge clk) begin
    band_q[0] <= in_band;
    for (int s = 1; s < LATENCY; s++) begin
      band_q[s] <= band_q[s-1];
    end
  end

  assign out_valid = valid_q[LATENCY-1];
  assign out_epoch = epoch_q[LATENCY-1];
  assign out_band = band_q[LATENCY-1];

endmodule
