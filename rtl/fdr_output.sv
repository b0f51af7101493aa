// Output rounding and port registers

module fdr_output #(
  parameter int INPUT_LATENCY = 29,
  parameter int TOTAL_LATENCY = 34
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [2:0]  in_band,
  input  logic        in_epoch,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [2:0]  out_band,
  output logic        out_epoch,
  output logic [13:0] out_i,
  output logic [13:0] out_q,
  output logic        corr_valid,
  output logic [2:0]  corr_band,
  output logic        corr_epoch,
  output logic [13:0] corr_i,
  output logic [13:0] corr_q
);

  // rounding stage, delay stages, then the port registers
  localparam int DELAY_STAGES = TOTAL_LATENCY - INPUT_LATENCY - 2;
  localparam int DATA_WIDTH = 2 * 14;
  localparam int TAG_WIDTH = 1 + 3 + 1;

  function automatic logic [13:0] round14(input logic [15:0] value);
    logic signed [14:0] rounded;
    rounded = 15'(($signed({value[15], value}) + 17'sd2) >>> 2);
    if (rounded > 15'sd8191) begin
      return 14'h1FFF;
    end else if (rounded < -15'sd8192) begin
      return 14'h2000;
    end else begin
      return rounded[13:0];
    end
  endfunction

  // Round to 14 bits
  logic [TAG_WIDTH-1:0] tag_q [DELAY_STAGES+1];
  logic [DATA_WIDTH-1:0] data_q [DELAY_STAGES+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_q[0] <= '0;
    end else begin
      tag_q[0] <= {in_epoch & in_valid, in_band, in_valid};
    end
  end

  always_ff @(posedge clk) begin
    data_q[0] <= {round14(in_q), round14(in_i)};
  end

  // Pad to the fixed issue-to-output latency
  for (genvar s = 1; s <= DELAY_STAGES; s++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_q[s] <= '0;
      end else begin
        tag_q[s] <= tag_q[s-1];
      end
    end

    always_ff @(posedge clk) begin
      data_q[s] <= data_q[s-1];
    end
  end

  // Port registers and the correlator copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {out_epoch, out_band, out_valid} <= '0;
      {corr_epoch, corr_band, corr_valid} <= '0;
    end else begin
      {out_epoch, out_band, out_valid} <= tag_q[DELAY_STAGES];
      {corr_epoch, corr_band, corr_valid} <= tag_q[DELAY_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    {out_q, out_i} <= data_q[DELAY_STAGES];
    {corr_q, corr_i} <= data_q[DELAY_STAGES];
  end

endmodule
