// Farrow interpolator, one component

module fdr_farrow_lane #(
  parameter int FARROW_TAPS = 6
) (
  input  logic                          clk,
  input  logic [FARROW_TAPS-1:0][11:0]  samples,
  input  logic [11:0]                   mu,
  output logic signed [15:0]            result
);

  `include "fdr_farrow_coeffs.svh"

  localparam int CENTRE = FARROW_TAPS / 2 - 1;
  localparam int SUB_WIDTH = farrow_sub_width(FARROW_TAPS);
  localparam int HORNER_WIDTH = farrow_horner_width(FARROW_TAPS);
  localparam int SUB_SHIFT = FARROW_COEF_FRAC - FARROW_HORNER_FRAC;
  localparam int DIGITS = FARROW_COEF_FRAC + 4;
  localparam int PRODUCT_WIDTH = HORNER_WIDTH + 7;
  localparam int SUM_WIDTH = HORNER_WIDTH + 14;

  // Stage 1: constant products as signed-digit shift-and-add
  logic signed [SUB_WIDTH-1:0] product_q [1:3][FARROW_TAPS];
  logic signed [HORNER_WIDTH-1:0] c0_stage1_q;
  logic [11:0] mu_stage1_q;

  for (genvar k = 1; k <= 3; k++) begin : g_sub
    for (genvar j = 0; j < FARROW_TAPS; j++) begin : g_tap
      logic signed [SUB_WIDTH-1:0] sample_wide;
      logic signed [SUB_WIDTH-1:0] term;

      assign sample_wide = SUB_WIDTH'($signed(samples[j]));

      always_comb begin
        term = '0;
        for (int b = 0; b < DIGITS; b++) begin
          if (farrow_digit(FARROW_TAPS, k, j, b) > 0) begin
            term = term + (sample_wide <<< b);
          end else if (farrow_digit(FARROW_TAPS, k, j, b) < 0) begin
            term = term - (sample_wide <<< b);
          end
        end
      end

      always_ff @(posedge clk) begin
        product_q[k][j] <= term;
      end
    end
  end

  always_ff @(posedge clk) begin
    c0_stage1_q <= HORNER_WIDTH'($signed({samples[CENTRE], {FARROW_HORNER_FRAC{1'b0}}}));
    mu_stage1_q <= mu;
  end

  // Stage 2: sub-filter sums, truncated to the Horner precision
  logic signed [SUB_WIDTH-1:0] sub_sum [1:3];
  logic signed [HORNER_WIDTH-1:0] c1_q;
  logic signed [HORNER_WIDTH-1:0] c2_q;
  logic signed [HORNER_WIDTH-1:0] c3_q;
  logic signed [HORNER_WIDTH-1:0] c0_stage2_q;
  logic [11:0] mu_stage2_q;

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      sub_sum[k] = '0;
      for (int j = 0; j < FARROW_TAPS; j++) begin
        sub_sum[k] = sub_sum[k] + product_q[k][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    c1_q <= HORNER_WIDTH'(sub_sum[1] >>> SUB_SHIFT);
    c2_q <= HORNER_WIDTH'(sub_sum[2] >>> SUB_SHIFT);
    c3_q <= HORNER_WIDTH'(sub_sum[3] >>> SUB_SHIFT);
    c0_stage2_q <= c0_stage1_q;
    mu_stage2_q <= mu_stage1_q;
  end

  // Stage 3: c3 times mu, split at bit 6 of mu
  logic signed [PRODUCT_WIDTH-1:0] high3_q;
  logic signed [PRODUCT_WIDTH-1:0] low3_q;
  logic signed [HORNER_WIDTH-1:0] c2_stage3_q;
  logic signed [HORNER_WIDTH-1:0] c1_stage3_q;
  logic signed [HORNER_WIDTH-1:0] c0_stage3_q;
  logic [11:0] mu_stage3_q;

  always_ff @(posedge clk) begin
    high3_q <= PRODUCT_WIDTH'(c3_q * $signed({1'b0, mu_stage2_q[11:6]}));
    low3_q <= PRODUCT_WIDTH'(c3_q * $signed({1'b0, mu_stage2_q[5:0]}));
    c2_stage3_q <= c2_q;
    c1_stage3_q <= c1_q;
    c0_stage3_q <= c0_stage2_q;
    mu_stage3_q <= mu_stage2_q;
  end

  // Stage 4: first Horner sum
  logic signed [SUM_WIDTH-1:0] sum4;
  logic signed [HORNER_WIDTH-1:0] t2_q;
  logic signed [HORNER_WIDTH-1:0] c1_stage4_q;
  logic signed [HORNER_WIDTH-1:0] c0_stage4_q;
  logic [11:0] mu_stage4_q;

  assign sum4 = ((SUM_WIDTH'(high3_q) <<< 6) + SUM_WIDTH'(low3_q)) >>> 12;

  always_ff @(posedge clk) begin
    t2_q <= HORNER_WIDTH'(sum4 + SUM_WIDTH'(c2_stage3_q));
    c1_stage4_q <= c1_stage3_q;
    c0_stage4_q <= c0_stage3_q;
    mu_stage4_q <= mu_stage3_q;
  end

  // Stage 5: t2 times mu
  logic signed [PRODUCT_WIDTH-1:0] high5_q;
  logic signed [PRODUCT_WIDTH-1:0] low5_q;
  logic signed [HORNER_WIDTH-1:0] c1_stage5_q;
  logic signed [HORNER_WIDTH-1:0] c0_stage5_q;
  logic [11:0] mu_stage5_q;

  always_ff @(posedge clk) begin
    high5_q <= PRODUCT_WIDTH'(t2_q * $signed({1'b0, mu_stage4_q[11:6]}));
    low5_q <= PRODUCT_WIDTH'(t2_q * $signed({1'b0, mu_stage4_q[5:0]}));
    c1_stage5_q <= c1_stage4_q;
    c0_stage5_q <= c0_stage4_q;
    mu_stage5_q <= mu_stage4_q;
  end

  // Stage 6: second Horner sum
  logic signed [SUM_WIDTH-1:0] sum6;
  logic signed [HORNER_WIDTH-1:0] t1_q;
  logic signed [HORNER_WIDTH-1:0] c0_stage6_q;
  logic [11:0] mu_stage6_q;

  assign sum6 = ((SUM_WIDTH'(high5_q) <<< 6) + SUM_WIDTH'(low5_q)) >>> 12;

  always_ff @(posedge clk) begin
    t1_q <= HORNER_WIDTH'(sum6 + SUM_WIDTH'(c1_stage5_q));
    c0_stage6_q <= c0_stage5_q;
    mu_stage6_q <= mu_stage5_q;
  end

  // Stage 7: t1 times mu
  logic signed [PRODUCT_WIDTH-1:0] high7_q;
  logic signed [PRODUCT_WIDTH-1:0] low7_q;
  logic signed [HORNER_WIDTH-1:0] c0_stage7_q;

  always_ff @(posedge clk) begin
    high7_q <= PRODUCT_WIDTH'(t1_q * $signed({1'b0, mu_stage6_q[11:6]}));
    low7_q <= PRODUCT_WIDTH'(t1_q * $signed({1'b0, mu_stage6_q[5:0]}));
    c0_stage7_q <= c0_stage6_q;
  end

  // Stage 8: last Horner sum and rounding to 16 bits
  localparam int ROUND_SHIFT = FARROW_HORNER_FRAC - 3;

  logic signed [SUM_WIDTH-1:0] sum8;
  logic signed [15:0] rounded8;

  assign sum8 = ((SUM_WIDTH'(high7_q) <<< 6) + SUM_WIDTH'(low7_q)) >>> 12;
  assign rounded8 = 16'((sum8 + SUM_WIDTH'(c0_stage7_q) + SUM_WIDTH'(1 << (ROUND_SHIFT - 1))) >>> ROUND_SHIFT);

  always_ff @(posedge clk) begin
    result <= rounded8;
  end

endmodule
