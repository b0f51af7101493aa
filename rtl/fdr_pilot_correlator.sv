// Pilot correlator
module fdr_pilot_correlator
  import fdr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             tick,
  input  logic             lp_mode,
  input  logic [7:0]       band_start,
  input  logic             recentre,
  input  logic             recentre_back,
  input  logic             issue_valid,
  input  logic [2:0]       issue_band,
  input  logic             issue_moving,
  input  logic [7:0][31:0] cfg_pilot_f1,
  input  logic [7:0][31:0] cfg_pilot_f2,
  input  logic [3:0]       cfg_dump_log2,
  input  logic             corr_valid,
  input  logic [2:0]       corr_band,
  input  logic [13:0]      corr_i,
  input  logic [13:0]      corr_q,
  output logic             dump_valid,
  output logic [2:0]       dump_band,
  output logic             dump_keep,
  output logic [11:0]      dump_index,
  output logic [3:0][41:0] dump_value,
  output logic [7:0]       loop_clear
);

  localparam int DUMP_WIDTH = 42;
  localparam int PRODUCT_WIDTH = 26;
  localparam int LOOKAHEAD = ISSUE_TO_CORRELATOR - 2;
  localparam int MAX_DUMP_LOG2 = 10;
  localparam int RECENTRE_LAG = 3;
  localparam int RECENTRE_WAIT = LOOKAHEAD - RECENTRE_LAG;

  // Delayed grid events
  logic [LOOKAHEAD-1:0] tick_delay;
  logic [LOOKAHEAD-1:0] mode_delay;
  logic [LOOKAHEAD-1:0] start_delay;
  logic [7:0] start_mask;
  logic step;
  logic step_mode;
  logic mode_last;
  logic mode_changed;
  logic [7:0] start_now;
  logic signed [9:0] recentre_due;
  logic signed [9:0] recentre_due_next;
  logic recentre_forward;
  logic recentre_reverse;
  logic [NUM_BANDS-1:0] reverse_oscillator;
  logic recentre_busy;
  logic [4:0] recentre_wait;
  logic [4:0] recentre_wait_next;
  logic recentre_release_next;
  logic recentre_spoil;
  logic oscillator_step;

  // Issue lookahead
  logic [LOOKAHEAD-1:0] ahead_valid;
  logic [LOOKAHEAD-1:0][2:0] ahead_band;
  logic [LOOKAHEAD-1:0] ahead_moving;
  logic select_valid;
  logic [2:0] select_band;
  logic select_moving;

  // Band dump state
  logic [7:0][31:0] tone1_phase;
  logic [7:0][31:0] tone2_phase;
  logic [7:0][15:0] dump_count;
  logic [7:0][15:0] dump_last;
  logic [7:0][15:0] next_dump_last;
  logic [7:0] spoiled;
  logic [7:0] sampled;
  logic [7:0][11:0] band_dump_index;
  logic [3:0] dump_log2_limited;

  // Pipeline toward the sample
  logic s_valid;
  logic [2:0] s_band;
  logic [7:0] s_phase1;
  logic [7:0] s_phase2;
  logic s_first;
  logic s_last;
  logic s_keep;
  logic [11:0] s_index;
  logic [11:0] sin1_value;
  logic [11:0] cos1_value;
  logic [11:0] sin2_value;
  logic [11:0] cos2_value;
  logic t_valid;
  logic [2:0] t_band;
  logic t_first;
  logic t_last;
  logic t_keep;
  logic [11:0] t_index;
  logic signed [11:0] t_sin1;
  logic signed [11:0] t_cos1;
  logic signed [11:0] t_sin2;
  logic signed [11:0] t_cos2;

  // Mixing and accumulation
  logic m_valid;
  logic m_dump;
  logic [7:0] accumulate;
  logic [2:0] m_band;
  logic m_first;
  logic m_last;
  logic m_keep;
  logic [11:0] m_index;
  logic signed [PRODUCT_WIDTH-1:0] i_cos1;
  logic signed [PRODUCT_WIDTH-1:0] q_sin1;
  logic signed [PRODUCT_WIDTH-1:0] q_cos1;
  logic signed [PRODUCT_WIDTH-1:0] i_sin1;
  logic signed [PRODUCT_WIDTH-1:0] i_cos2;
  logic signed [PRODUCT_WIDTH-1:0] q_sin2;
  logic signed [PRODUCT_WIDTH-1:0] q_cos2;
  logic signed [PRODUCT_WIDTH-1:0] i_sin2;
  logic [7:0][3:0][DUMP_WIDTH-1:0] accumulator;
  logic [3:0][DUMP_WIDTH-1:0] previous;
  logic [3:0][DUMP_WIDTH-1:0] sum;
  logic [4*DUMP_WIDTH+15:0] dump_next;
  logic [4*DUMP_WIDTH+15:0] dump_bank;

  // Delay the tick and the starts to the lookahead stage
  // Every band's oscillators and dump counters step at the same edge, LOOKAHEAD cycles after
  // the tick start. The lookup of a tick's samples falls between two such edges in both modes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_delay <= '0;
      mode_delay <= '0;
      start_delay <= '0;
      start_mask <= '0;
    end else begin
      tick_delay <= {tick_delay[LOOKAHEAD-2:0], tick};
      mode_delay <= {mode_delay[LOOKAHEAD-2:0], lp_mode};
      start_delay <= {start_delay[LOOKAHEAD-2:0], band_start != '0};
      if (band_start != '0) begin
        start_mask <= band_start;
      end
    end
  end

  assign step = tick_delay[LOOKAHEAD-1];
  assign step_mode = mode_delay[LOOKAHEAD-1];
  assign mode_changed = step && (step_mode != mode_last);
  assign start_now = (step && start_delay[LOOKAHEAD-1]) ? start_mask : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_last <= 1'b0;
      loop_clear <= '0;
    end else begin
      if (step) begin
        mode_last <= step_mode;
      end
      loop_clear <= start_now;
    end
  end

  // Queue the re-centre steps
  // The band state starts a move's build RECENTRE_LAG cycles after the tick whose occupancy check found a bound
  // crossed, the re-centre's tick. The steps wait until that tick's own step, LOOKAHEAD cycles after the tick, so
  // every sample of the earlier ticks is counted before them, and from then on they wait for cycles without a tick
  // step. From the re-centre's tick step until the last step, every band's dump in progress is spoiled. Both step
  // flags and the oscillator enable are registered from the next count, because they open the oscillators' clock
  // gates. Each band's oscillators and dump counter take the reverse step from a copy of their own, which keeps the
  // flag's fan-out of about 600 loads off their adders.
  assign recentre_busy = recentre || (recentre_due != 10'sd0);
  assign recentre_due_next = recentre_due
                             + (recentre && !recentre_back ? 10'sd1 : 10'sd0)
                             - (recentre && recentre_back ? 10'sd1 : 10'sd0)
                             - (recentre_forward ? 10'sd1 : 10'sd0)
                             + (recentre_reverse ? 10'sd1 : 10'sd0);

  always_comb begin
    if (!recentre_busy) begin
      recentre_wait_next = 5'd0;
    end else if (recentre_wait == 5'(RECENTRE_WAIT)) begin
      recentre_wait_next = recentre_wait;
    end else begin
      recentre_wait_next = recentre_wait + 5'd1;
    end
  end

  assign recentre_release_next = recentre_wait_next == 5'(RECENTRE_WAIT);
  assign recentre_spoil = recentre_busy && (recentre_wait == 5'(RECENTRE_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recentre_due <= 10'sd0;
      recentre_wait <= 5'd0;
      recentre_forward <= 1'b0;
      recentre_reverse <= 1'b0;
      reverse_oscillator <= '0;
      oscillator_step <= 1'b0;
    end else begin
      recentre_due <= recentre_due_next;
      recentre_wait <= recentre_wait_next;
      recentre_forward <= !tick_delay[LOOKAHEAD-2] && recentre_release_next && (recentre_due_next > 10'sd0);
      recentre_reverse <= !tick_delay[LOOKAHEAD-2] && recentre_release_next && (recentre_due_next < 10'sd0);
      reverse_oscillator <= {NUM_BANDS{!tick_delay[LOOKAHEAD-2] && recentre_release_next
                                       && (recentre_due_next < 10'sd0)}};
      oscillator_step <= tick_delay[LOOKAHEAD-2] || (recentre_release_next && (recentre_due_next != 10'sd0));
    end
  end

  // Announce each sample two cycles ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= '0;
      ahead_band <= '0;
      ahead_moving <= '0;
    end else begin
      ahead_valid <= {ahead_valid[LOOKAHEAD-2:0], issue_valid};
      ahead_band <= {ahead_band[LOOKAHEAD-2:0], issue_band};
      ahead_moving <= {ahead_moving[LOOKAHEAD-2:0], issue_moving};
    end
  end

  assign select_valid = ahead_valid[LOOKAHEAD-1];
  assign select_band = ahead_band[LOOKAHEAD-1];
  assign select_moving = ahead_valid[LOOKAHEAD-1] && ahead_moving[LOOKAHEAD-1];

  // Step the oscillators and dump counters
  assign dump_log2_limited = (cfg_dump_log2 > 4'(MAX_DUMP_LOG2)) ? 4'(MAX_DUMP_LOG2) : cfg_dump_log2;

  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      next_dump_last[b] = 16'((32'd1 << (6 + dump_log2_limited)) - 32'd1);
    end
  end

  // Gate each band's oscillators and dump counters
  // All of them move together on a tick step or a re-centre step, so one enable serves
  // every band. A band start falls on a tick step.
  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_oscillator
    logic clk_tone1;
    logic clk_tone2;

    fdr_register_gate u_cg_tone1 (
      .clk(clk),
      .enable(oscillator_step),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_tone1)
    );

    fdr_register_gate u_cg_tone2 (
      .clk(clk),
      .enable(oscillator_step),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_tone2)
    );

    // Count both ways ahead of the direction select
    // The re-centre direction reaches every band's counter, so it only picks between the two counts.
    logic [15:0] count_forward;
    logic [15:0] count_back;

    assign count_forward = (dump_count[b] == dump_last[b]) ? '0 : dump_count[b] + 16'd1;
    assign count_back = (dump_count[b] == '0) ? dump_last[b] : dump_count[b] - 16'd1;

    always_ff @(posedge clk_tone1) begin
      if (!rst_n) begin
        tone1_phase[b] <= '0;
        dump_count[b] <= '0;
      end else if (start_now[b]) begin
        tone1_phase[b] <= '0;
        dump_count[b] <= '0;
      end else if (reverse_oscillator[b]) begin
        tone1_phase[b] <= tone1_phase[b] - cfg_pilot_f1[b];
        dump_count[b] <= count_back;
      end else begin
        tone1_phase[b] <= tone1_phase[b] + cfg_pilot_f1[b];
        dump_count[b] <= count_forward;
      end
    end

    always_ff @(posedge clk_tone2) begin
      if (!rst_n) begin
        tone2_phase[b] <= '0;
        dump_last[b] <= '0;
      end else begin
        if (start_now[b]) begin
          tone2_phase[b] <= '0;
        end else if (reverse_oscillator[b]) begin
          tone2_phase[b] <= tone2_phase[b] - cfg_pilot_f2[b];
        end else begin
          tone2_phase[b] <= tone2_phase[b] + cfg_pilot_f2[b];
        end
        // Load the dump length only at a start or a dump's end, behind the oscillator gate
        if (start_now[b] || (step && dump_count[b] == dump_last[b])) begin
          dump_last[b] <= next_dump_last[b];
        end
      end
    end
  end

  // Track the dump flags and indices
  // A sample of a band's move, from its first issue after the re-centre's tick to its first issue at the new position,
  // spoils the dump that holds it, so a dump that holds samples of both positions, or that the counter and tones
  // reach before the band's own samples do, is discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spoiled <= '1;
      sampled <= '0;
      band_dump_index <= '0;
    end else begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (start_now[b]) begin
          spoiled[b] <= 1'b0;
          sampled[b] <= 1'b0;
          band_dump_index[b] <= '0;
        end else if (step) begin
          sampled[b] <= 1'b0;
          if (dump_count[b] == dump_last[b]) begin
            spoiled[b] <= recentre_spoil;
          end else begin
            spoiled[b] <= spoiled[b] || mode_changed || recentre_spoil
                          || !(sampled[b] || (select_valid && select_band == 3'(b)))
                          || (select_moving && select_band == 3'(b));
          end
        end else if (recentre_forward || recentre_reverse) begin
          spoiled[b] <= 1'b1;
        end else if (select_valid && select_band == 3'(b)) begin
          sampled[b] <= 1'b1;
          if (select_moving) begin
            spoiled[b] <= 1'b1;
          end
        end

        if (!start_now[b] && select_valid && select_band == 3'(b) && dump_count[b] == dump_last[b]) begin
          band_dump_index[b] <= band_dump_index[b] + 12'd1;
        end
      end
    end
  end

  // Read the band state for the coming sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_band <= 3'd0;
      s_phase1 <= '0;
      s_phase2 <= '0;
      s_first <= 1'b0;
      s_last <= 1'b0;
      s_keep <= 1'b0;
      s_index <= '0;
    end else begin
      s_valid <= select_valid;
      s_band <= select_band;
      s_phase1 <= tone1_phase[select_band][31:24];
      s_phase2 <= tone2_phase[select_band][31:24];
      s_first <= (dump_count[select_band] == '0);
      s_last <= (dump_count[select_band] == dump_last[select_band]);
      s_keep <= !spoiled[select_band] && !select_moving;
      s_index <= band_dump_index[select_band];
    end
  end

  // Look up both tones
  fdr_sincos_table u_tone1_table (
    .index(s_phase1),
    .sin_value(sin1_value),
    .cos_value(cos1_value)
  );

  fdr_sincos_table u_tone2_table (
    .index(s_phase2),
    .sin_value(sin2_value),
    .cos_value(cos2_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_band <= 3'd0;
      t_first <= 1'b0;
      t_last <= 1'b0;
      t_keep <= 1'b0;
      t_index <= '0;
      t_sin1 <= '0;
      t_cos1 <= '0;
      t_sin2 <= '0;
      t_cos2 <= '0;
    end else begin
      t_valid <= s_valid;
      t_band <= s_band;
      t_first <= s_first;
      t_last <= s_last;
      t_keep <= s_keep;
      t_index <= s_index;
      t_sin1 <= sin1_value;
      t_cos1 <= cos1_value;
      t_sin2 <= sin2_value;
      t_cos2 <= cos2_value;
    end
  end

  // Mix the sample with both tones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_dump <= 1'b0;
      accumulate <= '0;
      m_band <= 3'd0;
      m_first <= 1'b0;
      m_last <= 1'b0;
      m_keep <= 1'b0;
      m_index <= '0;
      i_cos1 <= '0;
      q_sin1 <= '0;
      q_cos1 <= '0;
      i_sin1 <= '0;
      i_cos2 <= '0;
      q_sin2 <= '0;
      q_cos2 <= '0;
      i_sin2 <= '0;
    end else begin
      m_valid <= corr_valid && t_valid;
      m_dump <= corr_valid && t_valid && t_last;
      accumulate <= (corr_valid && t_valid) ? 8'(1 << corr_band) : '0;
      m_band <= corr_band;
      m_first <= t_first;
      m_last <= t_last;
      m_keep <= t_keep;
      m_index <= t_index;
      i_cos1 <= $signed(corr_i) * t_cos1;
      q_sin1 <= $signed(corr_q) * t_sin1;
      q_cos1 <= $signed(corr_q) * t_cos1;
      i_sin1 <= $signed(corr_i) * t_sin1;
      i_cos2 <= $signed(corr_i) * t_cos2;
      q_sin2 <= $signed(corr_q) * t_sin2;
      q_cos2 <= $signed(corr_q) * t_cos2;
      i_sin2 <= $signed(corr_i) * t_sin2;
    end
  end

  // Accumulate, and register the dump at the last sample
  always_comb begin
    previous = m_first ? '0 : accumulator[m_band];
    sum[0] = previous[0] + DUMP_WIDTH'(i_cos1) + DUMP_WIDTH'(q_sin1);
    sum[1] = previous[1] + DUMP_WIDTH'(q_cos1) - DUMP_WIDTH'(i_sin1);
    sum[2] = previous[2] + DUMP_WIDTH'(i_cos2) + DUMP_WIDTH'(q_sin2);
    sum[3] = previous[3] + DUMP_WIDTH'(q_cos2) - DUMP_WIDTH'(i_sin2);
  end

  // Gate each band's accumulators, one gate per product
  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_accumulator
    for (genvar k = 0; k < 4; k++) begin : g_product
      logic clk_accumulator;

      fdr_register_gate u_cg_accumulator (
        .clk(clk),
        .enable(accumulate[b]),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clk_gated(clk_accumulator)
      );

      always_ff @(posedge clk_accumulator) begin
        if (!rst_n) begin
          accumulator[b][k] <= '0;
        end else begin
          accumulator[b][k] <= sum[k];
        end
      end
    end
  end

  // Register the dump at the last sample, in four gated slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= m_dump;
    end
  end

  assign dump_next = {m_index, m_keep, m_band, sum};
  assign {dump_index, dump_keep, dump_band, dump_value} = dump_bank;

  for (genvar g = 0; g < 4; g++) begin : g_dump
    localparam int SLICE = (4 * DUMP_WIDTH + 16) / 4;
    logic clk_dump;

    fdr_register_gate u_cg_dump (
      .clk(clk),
      .enable(m_dump),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_dump)
    );

    always_ff @(posedge clk_dump) begin
      if (!rst_n) begin
        dump_bank[SLICE*g +: SLICE] <= '0;
      end else begin
        dump_bank[SLICE*g +: SLICE] <= dump_next[SLICE*g +: SLICE];
      end
    end
  end

  // Check that the lookahead matches the arriving samples
  assert property (@(posedge clk) disable iff (!rst_n)
    corr_valid == t_valid && (!corr_valid || corr_band == t_band));

  // Check that a move's build starts RECENTRE_LAG cycles after its tick
  logic recentre_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recentre_last <= 1'b0;
    end else begin
      recentre_last <= recentre;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(recentre && !recentre_last) || tick_delay[RECENTRE_LAG-1]);

endmodule
