// Bias loop bench against the model

module tb_bias_loops;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic cfg_loop_enable = 1'b0;
  logic [7:0] loop_clear = '0;
  logic dump_valid = 1'b0;
  logic [2:0] dump_band = '0;
  logic dump_keep = 1'b0;
  logic [11:0] dump_index = '0;
  logic [3:0][41:0] dump_value = '0;
  logic delta_valid;
  logic [2:0] delta_band;
  logic [31:0] delta;
  logic [7:0][15:0] phase_angle;
  logic [7:0][31:0] gd_est;
  logic [7:0][31:0] gd_avg;
  logic [7:0][31:0] ph_est;
  logic [7:0][31:0] ph_avg;
  logic log_valid;
  logic [2:0] log_band;
  logic [63:0] log_delay_record;
  logic [63:0] log_phase_record;

  fdr_bias_loops u_bias_loops (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .cfg_gd_shift(4'd5), .cfg_ph_shift(4'd4), .cfg_avg_shift(4'd2),
    .cfg_loop_enable(cfg_loop_enable), .loop_clear(loop_clear),
    .dump_valid(dump_valid), .dump_band(dump_band), .dump_keep(dump_keep),
    .dump_index(dump_index), .dump_value(dump_value),
    .delta_valid(delta_valid), .delta_band(delta_band), .delta(delta),
    .phase_angle(phase_angle), .gd_est(gd_est), .gd_avg(gd_avg), .ph_est(ph_est), .ph_avg(ph_avg),
    .log_valid(log_valid), .log_band(log_band),
    .log_delay_record(log_delay_record), .log_phase_record(log_phase_record)
  );

  always #1 clk = ~clk;

  logic [186:0] stimulus [$];
  logic [288:0] expected [$];
  logic [7:0][127:0] state;
  int passed = 0;
  int failed = 0;
  int shown = 0;
  int held_dumps = 0;
  int deltas_seen;
  int records_seen;
  logic [31:0] delta_seen;
  logic [2:0] delta_band_seen;
  logic [127:0] record_seen;
  logic [2:0] record_band_seen;
  string folder;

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

  // Catch the delta and the log record of each dump
  always @(posedge clk) begin
    if (delta_valid) begin
      deltas_seen++;
      delta_seen = delta;
      delta_band_seen = delta_band;
    end
    if (log_valid) begin
      records_seen++;
      record_seen = {log_delay_record, log_phase_record};
      record_band_seen = log_band;
    end
  end

  // Compare the loop state of every band with the expected words
  task automatic check_state(input int number);
    for (int b = 0; b < 8; b++) begin
      check({gd_avg[b], gd_est[b], ph_avg[b], ph_est[b]} == state[b],
            $sformatf("dump %0d: band %0d GD_EST %h_%h PH_EST %h_%h, model %h_%h %h_%h", number, b,
                      gd_avg[b], gd_est[b], ph_avg[b], ph_est[b],
                      state[b][127:96], state[b][95:64], state[b][63:32], state[b][31:0]));
      check(phase_angle[b] == ph_avg[b][31:16], $sformatf("dump %0d: band %0d angle", number, b));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    begin
      int handle;
      logic [288:0] word;
      handle = $fopen({folder, "/loops_in.hex"}, "r");
      while (handle != 0 && $fscanf(handle, "%h", word) == 1) begin
        stimulus.push_back(187'(word));
      end
      handle = $fopen({folder, "/loops_out.hex"}, "r");
      while (handle != 0 && $fscanf(handle, "%h", word) == 1) begin
        expected.push_back(word);
      end
    end
    check(stimulus.size() > 0 && expected.size() == stimulus.size(), "vectors read");
    $display("bias loop bench: %0d dumps", stimulus.size());

    // Drive every input at the falling edge, away from the gated clock edges
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    state = '0;
    check_state(-1);

    for (int v = 0; v < stimulus.size(); v++) begin
      logic [186:0] dump;
      logic [288:0] answer;
      logic [2:0] band;
      bit used;
      dump = stimulus[v];
      answer = expected[v];
      band = dump[183:181];
      used = answer[288];
      if (v == stimulus.size() / 4) begin
        $display("dump %0d: loops off with kept dumps", v);
      end else if (v == stimulus.size() / 2) begin
        $display("dump %0d: loops switched at random, with band restarts", v);
      end

      // Restart the band
      if (dump[186]) begin
        @(negedge clk);
        loop_clear[band] <= 1'b1;
        @(negedge clk);
        loop_clear <= '0;
        state[band] = '0;
        repeat (2) @(negedge clk);
        check_state(v);
      end

      // Send the dump with its loop_enable held around it
      @(negedge clk);
      cfg_loop_enable <= dump[185];
      repeat (2) @(negedge clk);
      deltas_seen = 0;
      records_seen = 0;
      dump_valid <= 1'b1;
      dump_keep <= dump[184];
      dump_band <= band;
      dump_index <= dump[180:169];
      dump_value <= dump[167:0];
      @(negedge clk);
      dump_valid <= 1'b0;
      dump_value <= '1;
      repeat (10) @(negedge clk);
      if (dump[184] && !dump[185]) begin
        held_dumps++;
      end

      // Check the delta, the records and the state of every band
      state[band] = answer[127:0];
      check(deltas_seen == int'(used), $sformatf("dump %0d: %0d deltas, want %0d", v, deltas_seen, used));
      if (used && deltas_seen == 1) begin
        check(delta_band_seen == band && delta_seen == answer[287:256],
              $sformatf("dump %0d: delta %h of band %0d, model %h", v, delta_seen, delta_band_seen,
                        answer[287:256]));
      end
      check(records_seen == 1 && record_band_seen == band && record_seen == answer[255:128],
            $sformatf("dump %0d: records %h, model %h", v, record_seen, answer[255:128]));
      check_state(v);
    end

    $display("%0d kept dumps with the loops off", held_dumps);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
