// Tap windows of all bands

module fdr_tap_window #(
  parameter int FARROW_TAPS = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          issue_valid,
  input  logic [2:0]                    issue_band,
  input  logic [11:0]                   issue_mu,
  input  logic [10:0]                   issue_sample,
  input  logic [10:0]                   issue_next_sample,
  input  logic                          issue_epoch,
  input  logic                          park_valid,
  input  logic [2:0]                    park_band,
  input  logic [10:0]                   park_next_sample,
  input  logic [7:0]                    band_start,
  input  logic [7:0]                    cfg_band_enable,
  input  logic [7:0][8:0]               cfg_coarse,
  input  logic [7:0][9:0]               write_index,
  input  logic [7:0]                    read_valid,
  input  logic [7:0][23:0]              read_data,
  output logic [7:0]                    read_request,
  output logic [7:0][7:0]               read_address,
  output logic [7:0][9:0]               fill_index,
  output logic [7:0][9:0]               window_base,
  output logic [7:0]                    band_refilling,
  output logic                          window_valid,
  output logic [2:0]                    window_band,
  output logic                          window_epoch,
  output logic [11:0]                   window_mu,
  output logic [FARROW_TAPS-1:0][11:0]  window_i,
  output logic [FARROW_TAPS-1:0][11:0]  window_q
);

  localparam int LEAD = FARROW_TAPS / 2 - 1;

  logic [7:0] ready;
  logic [7:0][10:0] base_index;
  logic [FARROW_TAPS-1:0][23:0] entries [8];

  // One window per band
  for (genvar b = 0; b < 8; b++) begin : g_band
    logic issue_hit;
    logic park_hit;
    logic [10:0] next_integer;

    assign issue_hit = issue_valid && (issue_band == 3'(b));
    assign park_hit = park_valid && (park_band == 3'(b));
    assign next_integer = issue_hit ? issue_next_sample : park_next_sample;

    fdr_tap_window_band #(
      .FARROW_TAPS(FARROW_TAPS)
    ) u_band (
      .clk(clk),
      .rst_n(rst_n),
      .band_enable(cfg_band_enable[b]),
      .band_start(band_start[b]),
      .coarse(cfg_coarse[b]),
      .update(issue_hit || park_hit),
      .next_integer(next_integer),
      .write_index(write_index[b]),
      .read_valid(read_valid[b]),
      .read_data(read_data[b]),
      .read_request(read_request[b]),
      .read_address(read_address[b]),
      .fill_index(fill_index[b]),
      .refilling(band_refilling[b]),
      .ready(ready[b]),
      .base_index(base_index[b]),
      .entries(entries[b])
    );

    assign window_base[b] = base_index[b][9:0];
  end

  // Select the issued band's taps, zero unless the window is in place
  logic aligned;

  assign aligned = ready[issue_band] && (base_index[issue_band] == issue_sample - 11'(LEAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_epoch <= 1'b0;
      window_band <= '0;
    end else begin
      window_valid <= issue_valid;
      window_epoch <= issue_valid && issue_epoch;
      window_band <= issue_band;
    end
  end

  always_ff @(posedge clk) begin
    window_mu <= issue_mu;
    for (int j = 0; j < FARROW_TAPS; j++) begin
      window_i[j] <= (issue_valid && aligned) ? entries[issue_band][j][11:0] : 12'd0;
      window_q[j] <= (issue_valid && aligned) ? entries[issue_band][j][23:12] : 12'd0;
    end
  end

endmodule
