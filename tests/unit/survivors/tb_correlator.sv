// Pilot correlator bench for re-centre moves

module tb_correlator;
  import fdr_pkg::*;

  localparam int LATENCY = ISSUE_TO_CORRELATOR;
  localparam int DUMP_TICKS = 64;
  localparam int COARSE = 40;
  localparam real PI = 3.14159265358979;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [7:0] cfg_band_enable = '0;
  logic [7:0][39:0] cfg_rate;
  logic [7:0][8:0] cfg_coarse;
  logic [7:0][31:0] cfg_pilot_f1;
  logic [7:0][31:0] cfg_pilot_f2;
  logic [7:0][15:0] band_received;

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

  fdr_scheduler u_scheduler (
    .clk(clk), .rst_n(rst_n), .lp_active(1'b0), .cfg_lp_bands(8'h3F),
    .cfg_epoch_ticks(20'd99), .recentre(recentre), .recentre_back(recentre_back),
    .tick(tick), .tick_next(tick_next), .lp_mode(lp_mode), .epoch_start(epoch_start),
    .slot_valid(slot_valid), .slot_band(slot_band),
    .park_slot_valid(park_slot_valid), .park_slot_band(park_slot_band)
  );

  // Report delay lines that have not yet written 256 samples, so no move back is cut
  logic [7:0][9:0] line_reach;

  assign line_reach = {8{10'd1023}};

  fdr_band_state u_band_state (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .tick(tick), .tick_next(tick_next), .lp_mode(lp_mode),
    .epoch_start(epoch_start), .slot_valid(slot_valid), .slot_band(slot_band),
    .park_slot_valid(park_slot_valid), .park_slot_band(park_slot_band),
    .cfg_band_enable(cfg_band_enable), .cfg_rate(cfg_rate), .cfg_coarse(cfg_coarse),
    .cfg_occ_low(9'd16), .cfg_occ_high(9'd100), .band_received(band_received),
    .band_refilling(8'd0), .line_reach(line_reach), .delta_valid(1'b0), .delta_band(3'd0), .delta(32'd0),
    .issue_valid(issue_valid), .issue_band(issue_band), .issue_pos(issue_pos),
    .issue_next_pos(issue_next_pos), .issue_epoch(issue_epoch), .issue_moving(issue_moving),
    .park_valid(park_valid), .park_band(park_band), .park_next_pos(park_next_pos),
    .band_start(band_start), .occupancy(occupancy), .flag_recentre(flag_recentre),
    .flag_bound(flag_bound), .recentre(recentre), .recentre_back(recentre_back)
  );

  fdr_pilot_correlator u_pilot_correlator (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .tick(tick), .lp_mode(lp_mode), .band_start(band_start),
    .recentre(recentre), .recentre_back(recentre_back),
    .issue_valid(issue_valid), .issue_band(issue_band), .issue_moving(issue_moving),
    .cfg_pilot_f1(cfg_pilot_f1), .cfg_pilot_f2(cfg_pilot_f2), .cfg_dump_log2(4'd0),
    .corr_valid(corr_valid), .corr_band(corr_band), .corr_i(corr_i), .corr_q(corr_q),
    .dump_valid(dump_valid), .dump_band(dump_band), .dump_keep(dump_keep),
    .dump_index(dump_index), .dump_value(dump_value), .loop_clear(loop_clear)
  );

  always #1 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int shown = 0;
  int ticks [8];
  int samples [8];
  int shift [8];
  int bias [8];
  int window_start [8];
  int window_end [8];
  int last_tick [8];
  int dumps [8];
  int checked_dumps = 0;
  int kept_dumps = 0;
  longint sums [8][4];
  int move_steps = 0;
  bit move_back;
  bit moving = 1'b0;

  // Count the checks and name the first failures
  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (shown < 10) begin
        $display("failed: %s", name);
        shown++;
      end
    end
  endfunction

  // Tone table, the sine at the centre of each of 256 phase bins
  function automatic longint sine(input int index);
    real value;
    value = 2047.0 * $sin(2.0 * PI * (real'(index % 256) + 0.5) / 256.0);
    return longint'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5));
  endfunction

  // Table index of a tone in tick t
  function automatic int tone_index(input logic [31:0] frequency, input int t);
    logic [31:0] phase;
    phase = 32'(t) * frequency;
    return int'(phase[31:24]);
  endfunction

  // Stand-in datapath, random samples 34 cycles after each issue
  logic [LATENCY-1:0] pipe_valid;
  logic [LATENCY-1:0][2:0] pipe_band;
  logic [LATENCY-1:0][27:0] pipe_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LATENCY-2:0], issue_valid};
      pipe_band <= {pipe_band[LATENCY-2:0], issue_band};
      pipe_sample <= {pipe_sample[LATENCY-2:0], 14'(int'($urandom_range(0, 12000)) - 6000),
                      14'(int'($urandom_range(0, 12000)) - 6000)};
    end
  end

  assign corr_valid = pipe_valid[LATENCY-1];
  assign corr_band = pipe_band[LATENCY-1];
  assign corr_i = pipe_sample[LATENCY-1][13:0];
  assign corr_q = pipe_sample[LATENCY-1][27:14];

  // Keep each band's received count at its COARSE occupancy plus a bias
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      band_received[b] = 16'(ticks[b] + shift[b] + bias[b]);
    end
  end

  // Count ticks from each band's start
  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (band_start[b]) begin
        ticks[b] = 0;
      end else if (tick && cfg_band_enable[b]) begin
        ticks[b]++;
      end
    end
  end

  // Measure each move and shift the bands' tick index by it
  always @(posedge clk) begin
    if (recentre) begin
      if (!moving) begin
        for (int b = 0; b < 8; b++) begin
          window_start[b] = samples[b] - 1;
          window_end[b] = 1 << 30;
        end
        move_steps = 0;
        move_back = recentre_back;
      end
      moving = 1'b1;
      move_steps++;
      check(recentre_back == move_back, "one direction in a move");
    end
    if (flag_recentre != '0) begin
      $display("move by %s%0d ticks, set by band %0d", move_back ? "-" : "+", move_steps, $clog2(flag_recentre));
      check(moving, "move built over at least one cycle");
      for (int b = 0; b < 8; b++) begin
        shift[b] += move_back ? -move_steps : move_steps;
        bias[b] = 0;
        window_end[b] = samples[b] + 8;
      end
      moving = 1'b0;
    end
  end

  // Accumulate the expected products of every sample
  always @(posedge clk) begin
    if (corr_valid) begin
      int b;
      int t;
      int index1;
      int index2;
      longint i;
      longint q;
      b = int'(corr_band);
      t = samples[b] + shift[b];
      if (t % DUMP_TICKS == 0) begin
        sums[b] = '{default: 0};
      end
      index1 = tone_index(cfg_pilot_f1[b], t);
      index2 = tone_index(cfg_pilot_f2[b], t);
      i = longint'($signed(corr_i));
      q = longint'($signed(corr_q));
      sums[b][0] += i * sine(index1 + 64) + q * sine(index1);
      sums[b][1] += q * sine(index1 + 64) - i * sine(index1);
      sums[b][2] += i * sine(index2 + 64) + q * sine(index2);
      sums[b][3] += q * sine(index2 + 64) - i * sine(index2);
      last_tick[b] = samples[b];
      samples[b]++;
    end
  end

  // Check each dump's tick, index, kept flag and products outside the moves
  always @(posedge clk) begin
    if (dump_valid) begin
      int b;
      int t;
      b = int'(dump_band);
      t = last_tick[b];
      check(dump_index == 12'(dumps[b]), $sformatf("band %0d: dump index %0d, want %0d", b, dump_index, dumps[b]));
      dumps[b]++;
      if (t < window_start[b] || t > window_end[b]) begin
        checked_dumps++;
        check((t + shift[b]) % DUMP_TICKS == DUMP_TICKS - 1,
              $sformatf("band %0d: dump at tick %0d, the tick index is shifted by %0d", b, t, shift[b]));
        if (t - DUMP_TICKS + 1 > window_end[b] || window_end[b] == 0) begin
          kept_dumps++;
          check(dump_keep, $sformatf("band %0d: dump at tick %0d kept", b, t));
          for (int k = 0; k < 4; k++) begin
            check(longint'($signed(dump_value[k])) == sums[b][k],
                  $sformatf("band %0d: dump at tick %0d, product %0d %0d, want %0d", b, t, k,
                            longint'($signed(dump_value[k])), sums[b][k]));
          end
        end else if (t - DUMP_TICKS + 1 <= window_start[b]) begin
          check(!dump_keep, $sformatf("band %0d: dump at tick %0d across the move discarded", b, t));
        end
      end
    end
  end

  // Run a number of ticks
  task automatic run_ticks(input int count);
    repeat (count) begin
      @(posedge tick);
    end
  endtask

  initial begin
    for (int b = 0; b < 8; b++) begin
      cfg_rate[b] = 40'h01_0000_0000;
      cfg_coarse[b] = 9'(COARSE);
      cfg_pilot_f1[b] = 32'hF900_0000 + 32'(b) * 32'h0013_5000;
      cfg_pilot_f2[b] = 32'h0500_0000 + 32'(b) * 32'h0021_7000;
      ticks[b] = 0;
      samples[b] = 0;
      shift[b] = 0;
      bias[b] = 0;
      window_start[b] = 0;
      window_end[b] = 0;
      last_tick[b] = 0;
      dumps[b] = 0;
      sums[b] = '{default: 0};
    end
    $display("correlator bench");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    cfg_band_enable = 8'hFF;
    run_ticks(150);

    // Drop band 2 below the lower bound, so every band moves back
    @(negedge clk);
    bias[2] = -27;
    $display("band 2 under its lower bound");
    run_ticks(220);

    // Raise band 5 over the upper bound, so every band moves forward
    @(negedge clk);
    bias[5] = 64;
    $display("band 5 over its upper bound");
    run_ticks(220);

    $display("%0d dumps checked, %0d of them kept and compared", checked_dumps, kept_dumps);
    check(checked_dumps > 50 && kept_dumps > 40, "dumps checked");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
