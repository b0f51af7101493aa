// Group-delay and phase loops
module fdr_bias_loops
  import fdr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       cfg_gd_shift,
  input  logic [3:0]       cfg_ph_shift,
  input  logic [3:0]       cfg_avg_shift,
  input  logic             cfg_loop_enable,
  input  logic [7:0]       loop_clear,
  input  logic             dump_valid,
  input  logic [2:0]       dump_band,
  input  logic             dump_keep,
  input  logic [11:0]      dump_index,
  input  logic [3:0][41:0] dump_value,
  output logic             delta_valid,
  output logic [2:0]       delta_band,
  output logic [31:0]      delta,
  output logic [7:0][15:0] phase_angle,
  output logic [7:0][31:0] gd_est,
  output logic [7:0][31:0] gd_avg,
  output logic [7:0][31:0] ph_est,
  output logic [7:0][31:0] ph_avg,
  output logic             log_valid,
  output logic [2:0]       log_band,
  output logic [63:0]      log_delay_record,
  output logic [63:0]      log_phase_record
);

  localparam int DUMP_WIDTH = 42;
  localparam int NORMAL_WIDTH = 16;
  localparam int INCREMENT_LIMIT = 1 << 22;

  // Normalization (loop cycle 3)
  logic [5:0] tone1_zeros;
  logic [5:0] tone2_zeros;
  logic [NORMAL_WIDTH-1:0] tone1_re_shifted;
  logic [NORMAL_WIDTH-1:0] tone1_im_shifted;
  logic [NORMAL_WIDTH-1:0] tone2_re_shifted;
  logic [NORMAL_WIDTH-1:0] tone2_im_shifted;
  logic n_valid;
  logic [2:0] n_band;
  logic n_keep;
  logic [11:0] n_index;
  logic signed [NORMAL_WIDTH-1:0] a1r;
  logic signed [NORMAL_WIDTH-1:0] a1i;
  logic signed [NORMAL_WIDTH-1:0] a2r;
  logic signed [NORMAL_WIDTH-1:0] a2i;

  // Cross products (loop cycle 4)
  logic c_valid;
  logic [2:0] c_band;
  logic c_keep;
  logic [11:0] c_index;
  logic signed [31:0] cross_p;
  logic signed [31:0] cross_r;

  // LMS update (loop cycle 5)
  logic use_dump;
  logic signed [33:0] gd_sum;
  logic signed [31:0] gd_next;
  logic [31:0] ph_next;
  logic e_valid;
  logic [2:0] e_band;
  logic e_use;
  logic e_keep;
  logic [11:0] e_index;
  logic signed [31:0] e_gd;
  logic [31:0] e_ph;
  logic [15:0] e_gd_error;
  logic [15:0] e_ph_error;
  logic [3:0] e_avg_shift;

  // Averager and correction (loop cycles 6 to 8)
  logic signed [32:0] gd_difference;
  logic signed [32:0] gd_step;
  logic signed [23:0] gd_increment;
  logic signed [31:0] ph_difference;
  logic signed [31:0] ph_increment;
  logic a_valid;
  logic [2:0] a_band;
  logic signed [23:0] a_gd_increment;
  logic signed [31:0] a_ph_increment;
  logic p_valid;
  logic [2:0] p_band;
  logic signed [31:0] p_ph_increment;

  // Gate enables, one bit per band
  logic [7:0] estimate_hit;
  logic [7:0] average_hit;
  logic [7:0] phase_hit;
  logic [127:0] log_next;
  logic [127:0] log_bank;

  // Count the leading sign bits of each tone's dump
  function automatic logic [5:0] leading_zeros(input logic [DUMP_WIDTH-1:0] re, input logic [DUMP_WIDTH-1:0] im);
    logic [DUMP_WIDTH-2:0] magnitude;
    logic [5:0] count;
    magnitude = (re[DUMP_WIDTH-2:0] ^ {(DUMP_WIDTH-1){re[DUMP_WIDTH-1]}})
                | (im[DUMP_WIDTH-2:0] ^ {(DUMP_WIDTH-1){im[DUMP_WIDTH-1]}});
    count = 6'(DUMP_WIDTH - 1);
    for (int k = 0; k < DUMP_WIDTH - 1; k++) begin
      if (magnitude[k]) begin
        count = 6'(DUMP_WIDTH - 2 - k);
      end
    end
    return count;
  endfunction

  // Normalize each tone by its own leading one
  // The shift removes the dump length and the pilot level from the loop gain.
  assign tone1_zeros = leading_zeros(dump_value[0], dump_value[1]);
  assign tone2_zeros = leading_zeros(dump_value[2], dump_value[3]);
  assign tone1_re_shifted = NORMAL_WIDTH'((dump_value[0] << tone1_zeros) >> (DUMP_WIDTH - NORMAL_WIDTH));
  assign tone1_im_shifted = NORMAL_WIDTH'((dump_value[1] << tone1_zeros) >> (DUMP_WIDTH - NORMAL_WIDTH));
  assign tone2_re_shifted = NORMAL_WIDTH'((dump_value[2] << tone2_zeros) >> (DUMP_WIDTH - NORMAL_WIDTH));
  assign tone2_im_shifted = NORMAL_WIDTH'((dump_value[3] << tone2_zeros) >> (DUMP_WIDTH - NORMAL_WIDTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_valid <= 1'b0;
      n_band <= 3'd0;
      n_keep <= 1'b0;
      n_index <= '0;
      a1r <= '0;
      a1i <= '0;
      a2r <= '0;
      a2i <= '0;
    end else begin
      n_valid <= dump_valid;
      n_band <= dump_band;
      n_keep <= dump_keep;
      n_index <= dump_index;
      a1r <= tone1_re_shifted;
      a1i <= tone1_im_shifted;
      a2r <= tone2_re_shifted;
      a2i <= tone2_im_shifted;
    end
  end

  // Form the two cross products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      estimate_hit <= '0;
      c_band <= 3'd0;
      c_keep <= 1'b0;
      c_index <= '0;
      cross_p <= '0;
      cross_r <= '0;
    end else begin
      c_valid <= n_valid;
      estimate_hit <= (n_valid && n_keep) ? 8'(1 << n_band) : '0;
      c_band <= n_band;
      c_keep <= n_keep;
      c_index <= n_index;
      cross_p <= a1i * a2r;
      cross_r <= a1r * a2i;
    end
  end

  // Update the LMS estimates
  // The step is shifted per product, so the update is one three-input add. Every loop gain is read in this cycle,
  // the averager's too, so a CONTROL write never gives one dump gains of two values.
  assign use_dump = c_valid && c_keep && cfg_loop_enable;
  assign gd_sum = 34'($signed(gd_est[c_band])) + 34'(cross_p >>> cfg_gd_shift) - 34'(cross_r >>> cfg_gd_shift);
  assign ph_next = ph_est[c_band] - 32'(cross_p >>> cfg_ph_shift) - 32'(cross_r >>> cfg_ph_shift);

  always_comb begin
    if (gd_sum > 34'sh0_7FFF_FFFF) begin
      gd_next = 32'sh7FFF_FFFF;
    end else if (gd_sum < -34'sh0_8000_0000) begin
      gd_next = -32'sh8000_0000;
    end else begin
      gd_next = gd_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_band <= 3'd0;
      e_use <= 1'b0;
      e_keep <= 1'b0;
      e_index <= '0;
      e_gd <= '0;
      e_ph <= '0;
      e_gd_error <= '0;
      e_avg_shift <= '0;
      e_ph_error <= '0;
    end else begin
      e_valid <= c_valid;
      e_band <= c_band;
      e_use <= use_dump;
      e_keep <= c_keep;
      e_index <= c_index;
      e_gd <= use_dump ? gd_next : $signed(gd_est[c_band]);
      e_ph <= use_dump ? ph_next : ph_est[c_band];
      e_gd_error <= 16'((33'(cross_p) - 33'(cross_r)) >>> 17);
      e_avg_shift <= cfg_avg_shift;
      e_ph_error <= 16'((33'sd0 - 33'(cross_p) - 33'(cross_r)) >>> 17);
    end
  end

  // Gate each band's estimates
  // The gate opens for a kept dump of the band with the loop enabled, or for the band's clear.
  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_estimate
    logic clk_gd_est;
    logic clk_ph_est;

    fdr_register_gate u_cg_gd_est (
      .clk(clk),
      .enable(loop_clear[b] || (estimate_hit[b] && cfg_loop_enable)),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_gd_est)
    );

    fdr_register_gate u_cg_ph_est (
      .clk(clk),
      .enable(loop_clear[b] || (estimate_hit[b] && cfg_loop_enable)),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_ph_est)
    );

    always_ff @(posedge clk_gd_est) begin
      if (!rst_n || loop_clear[b]) begin
        gd_est[b] <= '0;
      end else begin
        gd_est[b] <= gd_next;
      end
    end

    always_ff @(posedge clk_ph_est) begin
      if (!rst_n || loop_clear[b]) begin
        ph_est[b] <= '0;
      end else begin
        ph_est[b] <= ph_next;
      end
    end
  end

  // Form the averager step and the correction delta
  // The increment is limited to a quarter sample, so an issue never steps the position back.
  assign gd_difference = 33'(e_gd) - 33'($signed(gd_avg[e_band]));
  assign gd_step = gd_difference >>> e_avg_shift;
  assign ph_difference = $signed(e_ph - ph_avg[e_band]);
  assign ph_increment = ph_difference >>> e_avg_shift;

  always_comb begin
    if (gd_step > 33'(INCREMENT_LIMIT)) begin
      gd_increment = 24'(INCREMENT_LIMIT);
    end else if (gd_step < -33'(INCREMENT_LIMIT)) begin
      gd_increment = -24'(INCREMENT_LIMIT);
    end else begin
      gd_increment = gd_step[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_band <= 3'd0;
      delta <= '0;
      a_valid <= 1'b0;
      average_hit <= '0;
      a_band <= 3'd0;
      a_gd_increment <= '0;
      a_ph_increment <= '0;
    end else begin
      delta_valid <= e_valid && e_use;
      delta_band <= e_band;
      delta <= {gd_increment, 8'd0};
      a_valid <= e_valid && e_use;
      average_hit <= (e_valid && e_use) ? 8'(1 << e_band) : '0;
      a_band <= e_band;
      a_gd_increment <= gd_increment;
      a_ph_increment <= ph_increment;
    end
  end

  // Move the group-delay average a cycle after the delta
  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_gd_average
    logic clk_gd_avg;

    fdr_register_gate u_cg_gd_avg (
      .clk(clk),
      .enable(loop_clear[b] || average_hit[b]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_gd_avg)
    );

    always_ff @(posedge clk_gd_avg) begin
      if (!rst_n || loop_clear[b]) begin
        gd_avg[b] <= '0;
      end else begin
        gd_avg[b] <= gd_avg[b] + 32'(a_gd_increment);
      end
    end
  end

  // Move the phase average in loop cycle 8
  // The rotator takes a sample's angle 10 cycles after its issue, so the new angle lands 32
  // cycles after the dump's last sample took the old one. Below 32 the wide-mode lag follows
  // the 10, 10, 11, 10, 11 tick pattern, and above 35 the low-power lag grows by a tick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      phase_hit <= '0;
      p_band <= 3'd0;
      p_ph_increment <= '0;
    end else begin
      p_valid <= a_valid;
      phase_hit <= average_hit;
      p_band <= a_band;
      p_ph_increment <= a_ph_increment;
    end
  end

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_ph_average
    logic clk_ph_avg;

    fdr_register_gate u_cg_ph_avg (
      .clk(clk),
      .enable(loop_clear[b] || phase_hit[b]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_ph_avg)
    );

    always_ff @(posedge clk_ph_avg) begin
      if (!rst_n || loop_clear[b]) begin
        ph_avg[b] <= '0;
      end else begin
        ph_avg[b] <= ph_avg[b] + p_ph_increment;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      phase_angle[b] = ph_avg[b][31:16];
    end
  end

  // Log every dump, kept or not
  // The records load only with a dump, which is the only cycle whose record the log writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_band <= 3'd0;
    end else begin
      log_valid <= e_valid;
      log_band <= e_band;
    end
  end

  assign log_next = {{e_band, e_keep, e_index, e_gd_error, e_gd}, {e_band, e_keep, e_index, e_ph_error, e_ph}};
  assign {log_delay_record, log_phase_record} = log_bank;

  for (genvar g = 0; g < 4; g++) begin : g_log
    logic clk_log;

    fdr_register_gate u_cg_log (
      .clk(clk),
      .enable(e_valid),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_log)
    );

    always_ff @(posedge clk_log) begin
      if (!rst_n) begin
        log_bank[32*g +: 32] <= '0;
      end else begin
        log_bank[32*g +: 32] <= log_next[32*g +: 32];
      end
    end
  end

endmodule
