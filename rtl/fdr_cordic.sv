// CORDIC phase rotator

module fdr_cordic (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [2:0]       in_band,
  input  logic             in_epoch,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic [7:0][15:0] phase_angle,
  output logic             out_valid,
  output logic [2:0]       out_band,
  output logic             out_epoch,
  output logic [15:0]      out_i,
  output logic [15:0]      out_q
);

  localparam int LATENCY = fdr_pkg::CORDIC_LATENCY;
  localparam int GUARD = 3;
  localparam int DATA_WIDTH = 21;
  localparam int ANGLE_FRAC = 4;
  localparam int ANGLE_WIDTH = 16 + ANGLE_FRAC;
  localparam int ITERATIONS = 16;
  localparam int GAIN_FRAC = 16;
  localparam int GAIN = 39797;
  localparam int PRODUCT_WIDTH = DATA_WIDTH + GAIN_FRAC + 1;

  // atan(2^-k) in units of 2 pi / 2^20
  function automatic int arctangent(input int k);
    case (k)
      0: return 131072;
      1: return 77376;
      2: return 40884;
      3: return 20753;
      4: return 10417;
      5: return 5213;
      6: return 2607;
      7: return 1304;
      8: return 652;
      9: return 326;
      10: return 163;
      11: return 81;
      12: return 41;
      13: return 20;
      14: return 10;
      15: return 5;
      default: return 0;
    endcase
  endfunction

  // Stage 1: select the band's angle, split off the quarter turns
  logic [15:0] angle;
  logic [1:0] quadrant;
  logic [1:0] quadrant_q;
  logic [15:0] residual_q;
  logic [15:0] i_stage1_q;
  logic [15:0] q_stage1_q;

  assign angle = phase_angle[in_band];
  assign quadrant = angle[15:14] + {1'b0, angle[13]};

  always_ff @(posedge clk) begin
    quadrant_q <= quadrant;
    residual_q <= angle - {quadrant, 14'd0};
    i_stage1_q <= in_i;
    q_stage1_q <= in_q;
  end

  // Stage 2: turn by whole quarters
  logic signed [DATA_WIDTH-1:0] x_wide;
  logic signed [DATA_WIDTH-1:0] y_wide;
  logic signed [DATA_WIDTH-1:0] x_q [ITERATIONS+1];
  logic signed [DATA_WIDTH-1:0] y_q [ITERATIONS+1];
  logic signed [ANGLE_WIDTH-1:0] z_q [ITERATIONS+1];

  assign x_wide = DATA_WIDTH'($signed({i_stage1_q, {GUARD{1'b0}}}));
  assign y_wide = DATA_WIDTH'($signed({q_stage1_q, {GUARD{1'b0}}}));

  always_ff @(posedge clk) begin
    case (quadrant_q)
      2'd1: begin
        x_q[0] <= -y_wide;
        y_q[0] <= x_wide;
      end
      2'd2: begin
        x_q[0] <= -x_wide;
        y_q[0] <= -y_wide;
      end
      2'd3: begin
        x_q[0] <= y_wide;
        y_q[0] <= -x_wide;
      end
      default: begin
        x_q[0] <= x_wide;
        y_q[0] <= y_wide;
      end
    endcase
    z_q[0] <= ANGLE_WIDTH'($signed({residual_q, {ANGLE_FRAC{1'b0}}}));
  end

  // Stages 3 to 18: one micro-rotation each
  // Two micro-rotations in one stage put two 21-bit adds behind the sign of z, which is over
  // the stage budget at SS, so each stage does one.
  for (genvar k = 0; k < ITERATIONS; k++) begin : g_step
    always_ff @(posedge clk) begin
      if (!z_q[k][ANGLE_WIDTH-1]) begin
        x_q[k+1] <= x_q[k] - (y_q[k] >>> k);
        y_q[k+1] <= y_q[k] + (x_q[k] >>> k);
        z_q[k+1] <= z_q[k] - ANGLE_WIDTH'(arctangent(k));
      end else begin
        x_q[k+1] <= x_q[k] + (y_q[k] >>> k);
        y_q[k+1] <= y_q[k] - (x_q[k] >>> k);
        z_q[k+1] <= z_q[k] + ANGLE_WIDTH'(arctangent(k));
      end
    end
  end

  // Stage 19: gain compensation, rounded
  localparam int DROP = GAIN_FRAC + GUARD;
  localparam int SHORT_WIDTH = PRODUCT_WIDTH - DROP;
  localparam logic signed [PRODUCT_WIDTH-1:0] HALF = PRODUCT_WIDTH'(1 << (DROP - 1));

  logic signed [SHORT_WIDTH-1:0] x_short;
  logic signed [SHORT_WIDTH-1:0] y_short;
  logic signed [SHORT_WIDTH-1:0] x_short_q;
  logic signed [SHORT_WIDTH-1:0] y_short_q;

  assign x_short = SHORT_WIDTH'((PRODUCT_WIDTH'(x_q[ITERATIONS]) * PRODUCT_WIDTH'(GAIN) + HALF) >>> DROP);
  assign y_short = SHORT_WIDTH'((PRODUCT_WIDTH'(y_q[ITERATIONS]) * PRODUCT_WIDTH'(GAIN) + HALF) >>> DROP);

  always_ff @(posedge clk) begin
    x_short_q <= x_short;
    y_short_q <= y_short;
  end

  // Stage 20: saturate to 16 bits
  always_ff @(posedge clk) begin
    out_i <= saturate(x_short_q);
    out_q <= saturate(y_short_q);
  end

  function automatic logic [15:0] saturate(input logic signed [SHORT_WIDTH-1:0] value);
    if (value > SHORT_WIDTH'(32767)) begin
      return 16'h7FFF;
    end else if (value < -SHORT_WIDTH'(32768)) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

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
