// Loop units bench
`timescale 1ns/1ps
module tb_loops;
  import fdr_pkg::*;

  localparam real PI = 3.14159265358979;
  parameter int LATENCY = ISSUE_TO_CORRELATOR;
  parameter bit DELTA_LATE = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lp_active = 1'b0;
  int lowpower;
  int dumps_wanted;
  int cycle_count;
  int log_file;
  string log_name;

  // Configuration
  logic [7:0] cfg_band_enable;
  logic [7:0] cfg_lp_bands;
  logic [7:0][39:0] cfg_rate;
  logic [7:0][8:0] cfg_coarse;
  logic [7:0][31:0] cfg_pilot_f1;
  logic [7:0][31:0] cfg_pilot_f2;

  // Scheduler and band state
  logic tick;
  logic tick_next;
  logic lp_mode;
  logic epoch_start;
  logic slot_valid;
  logic [2:0] slot_band;
  logic park_slot_valid;
  logic [2:0] park_slot_band;
  logic recentre;
  logic recentre_back;
  logic issue_valid;
  logic [2:0] issue_band;
  logic [39:0] issue_pos;
  logic [39:0] issue_next_pos;
  logic issue_epoch;
  logic issue_moving;
  logic park_valid;
  logic [2:0] park_band;
  logic [39:0] park_next_pos;
  logic [7:0] band_start;
  logic [7:0][15:0] occupancy;
  logic [7:0] flag_recentre;
  logic [7:0] flag_bound;
  logic [7:0][15:0] band_received;

  // Correlator and loops
  logic corr_valid;
  logic [2:0] corr_band;
  logic [13:0] corr_i;
  logic [13:0] corr_q;
  logic dump_valid;
  logic [2:0] dump_band;
  logic dump_keep;
  logic [11:0] dump_index;
  logic [3:0][41:0] dump_value;
  logic [7:0] loop_clear;
  logic delta_valid;
  logic [2:0] delta_band;
  logic [31:0] delta;
  logic state_delta_valid;
  logic [2:0] state_delta_band;
  logic [31:0] state_delta;
  logic [7:0][15:0] phase_angle;
  logic [7:0][31:0] gd_est;
  logic [7:0][31:0] gd_avg;
  logic [7:0][31:0] ph_est;
  logic [7:0][31:0] ph_avg;
  logic log_valid;
  logic [2:0] log_band;
  logic [63:0] log_delay_record;
  logic [63:0] log_phase_record;

  // Stand-in datapath
  logic [LATENCY-1:0] pipe_valid;
  logic [LATENCY-1:0][2:0] pipe_band;
  logic [LATENCY-1:0][13:0] pipe_i;
  logic [LATENCY-1:0][13:0] pipe_q;
  int band_count [8];
  int dumps_seen;
  int deltas_seen;

  always #0.47 clk = ~clk;

  fdr_scheduler u_scheduler (
    .clk(clk), .rst_n(rst_n), .lp_active(lp_active), .cfg_lp_bands(cfg_lp_bands),
    .cfg_epoch_ticks(20'd99), .recentre(recentre), .recentre_back(recentre_back),
    .tick(tick), .tick_next(tick_next), .lp_mode(lp_mode), .epoch_start(epoch_start),
    .slot_valid(slot_valid), .slot_band(slot_band),
    .park_slot_valid(park_slot_valid), .park_slot_band(park_slot_band)
  );

  // Report delay lines that have not yet written 256 samples, so no move back is cut
  logic [7:0][9:0] line_reach;

  assign line_reach = {8{10'd1023}};

  fdr_band_state u_band_state (
    .clk(clk), .rst_n(rst_n), .tick(tick), .tick_next(tick_next), .lp_mode(lp_mode),
    .epoch_start(epoch_start), .slot_valid(slot_valid), .slot_band(slot_band),
    .park_slot_valid(park_slot_valid), .park_slot_band(park_slot_band),
    .cfg_band_enable(cfg_band_enable), .cfg_rate(cfg_rate), .cfg_coarse(cfg_coarse),
    .cfg_occ_low(9'd16), .cfg_occ_high(9'd300), .band_received(band_received),
    .band_refilling(8'd0), .line_reach(line_reach),
    .delta_valid(state_delta_valid), .delta_band(state_delta_band), .delta(state_delta),
    .issue_valid(issue_valid), .issue_band(issue_band), .issue_pos(issue_pos),
    .issue_next_pos(issue_next_pos), .issue_epoch(issue_epoch), .issue_moving(issue_moving),
    .park_valid(park_valid), .park_band(park_band), .park_next_pos(park_next_pos),
    .band_start(band_start), .occupancy(occupancy), .flag_recentre(flag_recentre),
    .flag_bound(flag_bound), .recentre(recentre), .recentre_back(recentre_back)
  );

  fdr_pilot_correlator u_pilot_correlator (
    .clk(clk), .rst_n(rst_n), .tick(tick), .lp_mode(lp_mode), .band_start(band_start),
    .recentre(recentre), .recentre_back(recentre_back),
    .issue_valid(issue_valid), .issue_band(issue_band), .issue_moving(issue_moving),
    .cfg_pilot_f1(cfg_pilot_f1), .cfg_pilot_f2(cfg_pilot_f2), .cfg_dump_log2(4'd0),
    .corr_valid(corr_valid), .corr_band(corr_band), .corr_i(corr_i), .corr_q(corr_q),
    .dump_valid(dump_valid), .dump_band(dump_band), .dump_keep(dump_keep),
    .dump_index(dump_index), .dump_value(dump_value), .loop_clear(loop_clear)
  );

  fdr_bias_loops u_bias_loops (
    .clk(clk), .rst_n(rst_n), .cfg_gd_shift(4'd7), .cfg_ph_shift(4'd6), .cfg_avg_shift(4'd2),
    .cfg_loop_enable(1'b1), .loop_clear(loop_clear),
    .dump_valid(dump_valid), .dump_band(dump_band), .dump_keep(dump_keep),
    .dump_index(dump_index), .dump_value(dump_value),
    .delta_valid(delta_valid), .delta_band(delta_band), .delta(delta),
    .phase_angle(phase_angle), .gd_est(gd_est), .gd_avg(gd_avg), .ph_est(ph_est), .ph_avg(ph_avg),
    .log_valid(log_valid), .log_band(log_band),
    .log_delay_record(log_delay_record), .log_phase_record(log_phase_record)
  );

  // Hold the delta back a cycle to break the loop bound on purpose
  if (DELTA_LATE) begin : g_late
    always_ff @(posedge clk) begin
      state_delta_valid <= rst_n && delta_valid;
      state_delta_band <= delta_band;
      state_delta <= delta;
    end
  end else begin : g_direct
    assign state_delta_valid = delta_valid;
    assign state_delta_band = delta_band;
    assign state_delta = delta;
  end

  // Make a two-tone sample at the issued position
  // Each band sees its own group delay and phase bias, rotated by its current angle.
  function automatic logic [27:0] pilot_sample(input int band, input logic [39:0] position);
    real samples;
    real bias;
    real angle;
    real re;
    real im;
    real phase1;
    real phase2;
    real amplitude;
    samples = real'(position) / 4294967296.0;
    bias = 0.1 + 0.05 * band;
    amplitude = 1500.0 + 400.0 * band;
    angle = 0.3 * band - 1.0 + 2.0 * PI * real'(phase_angle[band]) / 65536.0;
    phase1 = 2.0 * PI * (-5.0 / 256.0) * (samples + 100.0 - bias) + angle;
    phase2 = 2.0 * PI * (7.0 / 256.0) * (samples + 100.0 - bias) + angle;
    re = amplitude * ($cos(phase1) + $cos(phase2));
    im = amplitude * ($sin(phase1) + $sin(phase2));
    return {14'($rtoi(im >= 0.0 ? im + 0.5 : im - 0.5)), 14'($rtoi(re >= 0.0 ? re + 0.5 : re - 0.5))};
  endfunction

  always_ff @(posedge clk) begin
    logic [27:0] sample;
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      sample = pilot_sample(int'(issue_band), issue_pos);
      pipe_valid <= {pipe_valid[LATENCY-2:0], issue_valid};
      pipe_band <= {pipe_band[LATENCY-2:0], issue_band};
      pipe_i <= {pipe_i[LATENCY-2:0], sample[13:0]};
      pipe_q <= {pipe_q[LATENCY-2:0], sample[27:14]};
    end
  end

  assign corr_valid = pipe_valid[LATENCY-1];
  assign corr_band = pipe_band[LATENCY-1];
  assign corr_i = pipe_i[LATENCY-1];
  assign corr_q = pipe_q[LATENCY-1];

  // Keep the received count level with the position
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      band_received[b] = 16'(band_count[b]);
    end
  end

  // Log samples, dumps, deltas and records for the model replay
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycle_count <= cycle_count + 1;
      for (int b = 0; b < 8; b++) begin
        if (band_start[b])
          band_count[b] = 0;
      end
      if (tick) begin
        for (int b = 0; b < 8; b++) begin
          if (cfg_band_enable[b] && !band_start[b])
            band_count[b] = band_count[b] + 1;
        end
      end
      if (corr_valid)
        $fdisplay(log_file, "S %0d %0d %0d", corr_band, $signed(corr_i), $signed(corr_q));
      if (park_valid)
        $fdisplay(log_file, "P %0d", park_band);
      if (dump_valid) begin
        dumps_seen <= dumps_seen + 1;
        $fdisplay(log_file, "D %0d %0d %0d %0d %0d %0d %0d", dump_band, dump_index, dump_keep,
                  $signed(dump_value[0]), $signed(dump_value[1]), $signed(dump_value[2]), $signed(dump_value[3]));
      end
      if (delta_valid) begin
        deltas_seen <= deltas_seen + 1;
        $fdisplay(log_file, "C %0d %0d", delta_band, $signed(delta));
      end
      if (log_valid)
        $fdisplay(log_file, "L %0d %h %h", log_band, log_delay_record, log_phase_record);
      if (flag_recentre != '0 || flag_bound != '0)
        $fdisplay(log_file, "F %b %b", flag_recentre, flag_bound);
    end
  end

  initial begin
    if (!$value$plusargs("lowpower=%d", lowpower))
      lowpower = 0;
    if (!$value$plusargs("dumps=%d", dumps_wanted))
      dumps_wanted = 400;
    if (!$value$plusargs("log=%s", log_name))
      log_name = "loops.log";
    log_file = $fopen(log_name, "w");
    cycle_count = 0;
    dumps_seen = 0;
    deltas_seen = 0;
    for (int b = 0; b < 8; b++) begin
      band_count[b] = 0;
      cfg_rate[b] = 40'h01_0000_0000;
      cfg_coarse[b] = 9'd100;
      cfg_pilot_f1[b] = 32'hFB00_0000;
      cfg_pilot_f2[b] = 32'h0700_0000;
    end
    cfg_band_enable = 8'h00;
    cfg_lp_bands = 8'b1101_0111;
    lp_active = lowpower[0];
    $display("loops bench: %s mode, %0d dumps", lowpower ? "low-power" : "wide", dumps_wanted);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (100) @(posedge clk);
    cfg_band_enable <= 8'hFF;
    $display("bands enabled at cycle %0d", cycle_count);
    while (dumps_seen < dumps_wanted) begin
      repeat (10000) @(posedge clk);
      $display("cycle %0d: %0d dumps, %0d deltas, band 0 gd_avg %0d ph_avg %h",
               cycle_count, dumps_seen, deltas_seen, $signed(gd_avg[0]), ph_avg[0]);
    end
    $fdisplay(log_file, "E %0d", cycle_count);
    for (int b = 0; b < 8; b++)
      $fdisplay(log_file, "R %0d %h %h", b, {gd_avg[b], gd_est[b]}, {ph_avg[b], ph_est[b]});
    $fclose(log_file);
    $display("done after %0d cycles", cycle_count);
    $finish;
  end

endmodule
