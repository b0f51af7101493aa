// Ammolite-FDR top-level testbench

`timescale 1fs/1fs

module ammolite_fdr_tb;

  localparam int NUM_BANDS = 8;
  localparam int INPUT_DEPTH = 8192;
  localparam int OUTPUT_DEPTH = 4096;
  localparam int LOOP_DEPTH = 64;
  localparam int RING_TIMEOUT_CYCLES = 400;
  localparam int OUTPUT_LATENCY = 34;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_EPOCH_TICKS = 8'h03;
  localparam logic [7:0] REG_OCC_BOUNDS = 8'h04;
  localparam logic [7:0] REG_LOG_READ = 8'h05;
  localparam logic [7:0] REG_LOG_PTR = 8'h06;
  localparam logic [7:0] REG_RATE = 8'h10;
  localparam logic [7:0] REG_COARSE = 8'h18;
  localparam logic [7:0] REG_PILOT_F1 = 8'h20;
  localparam logic [7:0] REG_PILOT_F2 = 8'h28;
  localparam logic [7:0] REG_GD_EST = 8'h30;
  localparam logic [7:0] REG_PH_EST = 8'h38;
  localparam logic [7:0] REG_OCC = 8'h40;
  localparam logic [63:0] ID_VALUE = 64'h0000_414D_4D4F_4644;
  localparam logic [63:0] OVERFLOW_MASK = 64'h0000_0000_03FC_0000;

  // clock periods in fs
  longint sys_period = 939920;
  longint lp_period = 1629190;
  longint fe_period = 9775170;
  // The ring runs at 200 MHz to save simulated time, unless +ring_period_fs sets it. The ring run and the
  // resets of the reset_ring run use its own 50 MHz.
  longint ring_period = 5000000;
  longint test_period = 10000000;
  bit sys_running = 1'b1;

  // design ports
  logic clk_sys = 1'b0;
  logic clk_lp = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fe_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic pwr_lp_sel = 1'b0;
  logic pwr_lp_active;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [95:0] fe_i = '0;
  logic [95:0] fe_q = '0;
  logic [7:0] fe_valid = '0;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic [2:0] out_band;
  logic out_valid;
  logic out_epoch;
  logic clk_core_out;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [7:0] ring_out_data;

  ammolite_fdr dut (.*);

  // run state
  // Loops over variables, not constants, keep Verilator from unrolling the long run process.
  int band_total = NUM_BANDS;
  int settle_reads = 4;
  int pair = 2;
  string test_name = "wide";
  int error_count = 0;
  int errors_shown = 12;
  int check_ticks = OUTPUT_DEPTH;
  longint watchdog_fs = 64'd80_000_000_000;

  // case data from tests/cases
  logic [63:0] params [24];
  logic [71:0] setup_writes [64];
  logic [24:0] input_samples [NUM_BANDS * INPUT_DEPTH];
  logic [31:0] expected_samples [NUM_BANDS * OUTPUT_DEPTH];
  logic [127:0] expected_loop [NUM_BANDS * LOOP_DEPTH];
  int input_count [NUM_BANDS];
  int expected_count [NUM_BANDS];
  int loop_count [NUM_BANDS];
  int setup_count = 0;
  string case_folder = "tests/cases";
  logic [7:0] case_bands = '0;
  logic [63:0] case_control = '0;
  int dump_length = 64;

  // front-end drivers
  logic [39:0] fe_step [NUM_BANDS];
  logic [39:0] fe_phase [NUM_BANDS];
  bit fe_on [NUM_BANDS];
  int fe_sent [NUM_BANDS];
  int fe_forced = 0;
  logic [7:0] fe_follow = '0;
  int fe_pause [NUM_BANDS];

  // output scoreboard
  bit monitor_on = 1'b0;
  bit band_live [NUM_BANDS];
  bit band_checked [NUM_BANDS];
  bit band_started [NUM_BANDS];
  int band_tick [NUM_BANDS];
  int band_matched [NUM_BANDS];
  int band_reference [NUM_BANDS];
  int band_skipped [NUM_BANDS];
  int band_gaps [NUM_BANDS];
  int band_unchecked [NUM_BANDS];
  int band_mismatches [NUM_BANDS];
  int band_first_mismatch [NUM_BANDS];
  int band_last_cycle [NUM_BANDS];
  int band_stop_cycle [NUM_BANDS];
  logic [7:0] parked_mask = '0;
  logic [7:0] moved_bands = '0;
  int total_valid = 0;
  longint epoch_fs [$];
  int epoch_valid [$];
  int epoch_band = 0;
  int reference_outputs = 0;
  int corrections_matched = 0;
  longint checked_until_fs = 0;
  int log_records_checked = 0;
  int log_next [NUM_BANDS];
  int core_cycles = 0;
  int epoch_ticks [$];

  // bench-made stimulus, checked by sample index
  bit own_stimulus = 1'b0;
  int own_coarse [NUM_BANDS];
  int own_offset [NUM_BANDS];
  int own_start [NUM_BANDS];
  bit own_seen [NUM_BANDS];
  bit own_move_open [NUM_BANDS];
  int own_move [NUM_BANDS];
  int own_moves [NUM_BANDS];
  int own_drop_floor [NUM_BANDS];
  int own_dropped [NUM_BANDS];
  int own_first_drop [NUM_BANDS];
  int own_first_resume [NUM_BANDS];
  int own_checked [NUM_BANDS];
  int own_zero_reference = 0;

  // ring master state
  logic [63:0] shadow [256];
  logic [87:0] ring_replies [$];
  logic [87:0] ring_rx_packet = '0;
  int ring_rx_length = 0;
  bit ring_watch = 1'b0;
  int ring_accesses = 0;
  int answer_cycle = 0;

  // Report progress and errors
  function automatic real now_us();
    return $realtime / 1.0e9;
  endfunction

  task automatic note(input string message);
    $display("[%9.3f us] %s", now_us(), message);
  endtask

  task automatic error(input string message);
    error_count++;
    if (error_count <= errors_shown)
      $display("[%9.3f us] error: %s", now_us(), message);
    else if (error_count == errors_shown + 1)
      $display("[%9.3f us] error: further errors not shown", now_us());
  endtask

  task automatic finish_run();
    $display("run %s: %0d ring accesses, %0d output samples, %0d errors", test_name, ring_accesses, total_valid,
             error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // Generate the clocks
  initial forever begin
    #(sys_period - sys_period / 2);
    if (sys_running)
      clk_sys = 1'b1;
    #(sys_period / 2);
    clk_sys = 1'b0;
  end

  initial forever begin
    #(lp_period - lp_period / 2);
    clk_lp = 1'b1;
    #(lp_period / 2);
    clk_lp = 1'b0;
  end

  initial forever begin
    #(fe_period - fe_period / 2);
    clk_fe = 1'b1;
    #(fe_period / 2);
    clk_fe = 1'b0;
  end

  initial forever begin
    #(ring_period - ring_period / 2);
    clk_ring = 1'b1;
    #(ring_period / 2);
    clk_ring = 1'b0;
  end

  initial forever begin
    #(test_period - test_period / 2);
    clk_test = 1'b1;
    #(test_period / 2);
    clk_test = 1'b0;
  end

  // Stop a hung run
  initial begin
    #1;
    #(watchdog_fs);
    $display("[%9.3f us] error: watchdog expired in run %s", now_us(), test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Count core cycles
  always @(posedge clk_core_out)
    core_cycles <= core_cycles + 1;

  // Collect ring replies
  always @(negedge clk_ring) begin
    if (ring_watch) begin
      if ($isunknown({ring_out_valid, ring_out_sop}))
        error("ring_out_valid or ring_out_sop unknown");
      else if (ring_out_valid) begin
        if (ring_out_sop) begin
          answer_cycle = core_cycles;
          if (ring_rx_length != 0)
            error($sformatf("ring packet cut short after %0d bytes", ring_rx_length));
          ring_rx_length = 0;
        end
        else if (ring_rx_length == 0)
          error("ring byte outside a packet");
        if (ring_rx_length < 11) begin
          ring_rx_packet[8 * ring_rx_length +: 8] = ring_out_data;
          ring_rx_length++;
        end
        if (ring_rx_length == 11) begin
          ring_replies.push_back(ring_rx_packet);
          ring_rx_length = 0;
        end
      end
    end
  end

  // Send ring packets
  task automatic ring_send(input logic [87:0] packet);
    ring_send_from(packet, 1'b0);
  endtask

  task automatic ring_send_from(input logic [87:0] packet, input bit at_once);
    for (int k = 0; k < 11; k++) begin
      if (k > 0 || !at_once)
        @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_sop = k == 0;
      ring_in_data = packet[8 * k +: 8];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait_reply(output logic [87:0] reply, output bit received);
    int waited;
    waited = 0;
    received = 1'b0;
    reply = '0;
    while (ring_replies.size() == 0 && waited < RING_TIMEOUT_CYCLES) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_replies.size() > 0) begin
      reply = ring_replies.pop_front();
      received = 1'b1;
    end
  endtask

  // Serve every access from this one process, so that callers stay small.
  logic [87:0] ring_request = '0;
  logic [87:0] ring_answer = '0;
  int ring_requests = 0;
  int ring_answers = 0;

  initial forever begin
    logic [87:0] reply;
    bit received;
    wait (ring_requests != ring_answers);
    ring_send(ring_request);
    ring_wait_reply(reply, received);
    if (!received)
      error($sformatf("ring: no reply to the %s of 0x%02h", ring_request[7] ? "write" : "read", ring_request[15:8]));
    else if (reply[15:8] !== ring_request[15:8] || reply[7] !== ring_request[7])
      error($sformatf("ring: reply header %02h %02h to the access of 0x%02h", reply[7:0], reply[15:8],
                      ring_request[15:8]));
    else if (reply[80] !== 1'b1)
      error($sformatf("ring: access of 0x%02h returned status %02h, not done", ring_request[15:8], reply[87:80]));
    ring_answer = received ? reply : '0;
    ring_answers++;
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [63:0] data_in,
                             output logic [63:0] data_out, output logic [7:0] status);
    ring_accesses++;
    ring_request = {8'h00, data_in, address, write, 7'd0};
    ring_requests++;
    wait (ring_answers == ring_requests);
    data_out = ring_answer[79:16];
    status = ring_answer[87:80];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [63:0] value);
    logic [63:0] unused;
    logic [7:0] status;
    ring_access(1'b1, address, value, unused, status);
    if (status == 8'h01)
      shadow[address] = value;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [63:0] value);
    logic [7:0] status;
    ring_access(1'b0, address, '0, value, status);
    if ($isunknown(value))
      error($sformatf("ring: read of 0x%02h returned unknown bits %h", address, value));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [63:0] value, input logic [63:0] mask,
                             input string what);
    logic [63:0] seen;
    ring_read(address, seen);
    if ((seen & mask) !== (value & mask))
      error($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", what, address, seen, value, mask));
  endtask

  // Fail on any overflow flag
  task automatic check_no_overflow(input string what);
    logic [63:0] status;
    ring_read(REG_STATUS, status);
    if (status[25:18] !== 8'h00)
      error($sformatf("STATUS.overflow %02h %s, expected no band to have dropped a sample (STATUS %h)",
                      status[25:18], what, status));
    else
      note($sformatf("STATUS.overflow clear %s (STATUS %h)", what, status));
  endtask

  // Drive each band at its own rate
  always @(negedge clk_fe) begin
    if (fe_forced > 0) begin
      fe_forced--;
      fe_valid = '1;
      for (int b = 0; b < NUM_BANDS; b++) begin
        fe_i[12 * b +: 12] = 12'h7FF;
        fe_q[12 * b +: 12] = 12'h800;
        if (fe_forced == 0)
          fe_on[b] = fe_follow[b];
      end
    end
    else for (int b = 0; b < NUM_BANDS; b++) begin
      logic [39:0] next_phase;
      logic [23:0] sample;
      next_phase = fe_phase[b] + fe_step[b];
      fe_valid[b] = 1'b0;
      fe_i[12 * b +: 12] = 12'($urandom);
      fe_q[12 * b +: 12] = 12'($urandom);
      if (fe_on[b] && fe_pause[b] > 0)
        fe_pause[b]--;
      else if (fe_on[b]) begin
        if (next_phase[39:32] != fe_phase[b][39:32]) begin
          if (fe_sent[b] < input_count[b]) begin
            sample = input_samples[b * INPUT_DEPTH + fe_sent[b]];
            fe_i[12 * b +: 12] = sample[11:0];
            fe_q[12 * b +: 12] = sample[23:12];
            fe_valid[b] = 1'b1;
            fe_sent[b]++;
          end
          else begin
            note($sformatf("band %0d sent all its %0d input samples", b, fe_sent[b]));
            fe_on[b] = 1'b0;
          end
        end
        fe_phase[b] = next_phase;
      end
    end
  end

  // Watch the output stream
  always @(negedge clk_core_out) begin
    if (monitor_on) begin
      if ($isunknown({out_valid, out_epoch}))
        error("out_valid or out_epoch unknown");
      else if (out_epoch && !out_valid)
        error("out_epoch without out_valid");
      else if (out_valid)
        check_output(int'(out_band), {out_q, out_i}, out_epoch);
    end
  end

  // stream mode and alignment
  logic [7:0] tick_set = '0;
  logic [7:0] wide_set = '0;
  logic [7:0] lowpower_set = '0;
  bit stream_lowpower = 1'b0;
  int lowpower_from_tick = -1;
  int wide_from_tick = -1;
  int switch_edge_count = -1;
  int align_cycles = 0;
  int enter_cycles = 0;
  logic [7:0] align_pending = '0;

  task automatic check_output(input int band, input logic [27:0] sample, input bit epoch);
    int tick;
    int between;
    logic [31:0] line;
    total_valid++;
    if (band == 0)
      reference_outputs++;
    if (epoch) begin
      epoch_fs.push_back($time);
      epoch_valid.push_back(total_valid - 1);
      if (band != epoch_band && band_started[epoch_band])
        error($sformatf("out_epoch came with band %0d, expected band %0d", band, epoch_band));
    end
    if ($isunknown(sample) || $isunknown(out_band)) begin
      error($sformatf("band %0d output has unknown bits", band));
      return;
    end
    if (band_stop_cycle[band] >= 0 && core_cycles > band_stop_cycle[band]) begin
      error($sformatf("output of band %0d %0d core cycles after the answer to the write that cleared its enable", band,
                      core_cycles - band_stop_cycle[band] + OUTPUT_LATENCY));
      return;
    end
    if (!band_live[band]) begin
      error($sformatf("output of band %0d, which is not running", band));
      return;
    end
    band_last_cycle[band] = core_cycles;

    // Place the sample in its band's tick count
    if (!band_started[band]) begin
      tick = 0;
      band_started[band] = 1'b1;
    end
    else begin
      between = (band == 0) ? 1 : reference_outputs - band_reference[band];
      if (between < 1) begin
        error($sformatf("band %0d repeated in tick %0d", band, band_tick[band]));
        between = 1;
      end
      if (between > 1) begin
        band_gaps[band]++;
        band_skipped[band] += between - 1;
        if (!parked_mask[band])
          error($sformatf("band %0d lost %0d ticks after tick %0d", band, between - 1, band_tick[band]));
      end
      tick = band_tick[band] + between;
    end
    band_tick[band] = tick;
    band_reference[band] = reference_outputs;
    if (epoch)
      epoch_ticks.push_back(band_tick[0]);

    // Follow the mode of the stream in band 0 ticks
    if (band == 0) begin
      if (tick_set == lowpower_set && lowpower_set != wide_set && !stream_lowpower) begin
        stream_lowpower = 1'b1;
        lowpower_from_tick = tick - 1;
        enter_cycles = core_cycles - switch_edge_count;
        note($sformatf("low-power ticks seen from band 0 tick %0d, %0d core cycles after the new source",
                       lowpower_from_tick, enter_cycles));
      end
      else if (tick_set == wide_set && stream_lowpower) begin
        stream_lowpower = 1'b0;
        wide_from_tick = tick - 1;
        note($sformatf("wide ticks seen from band 0 tick %0d", wide_from_tick));
      end
      tick_set = '0;
    end
    tick_set[band] = 1'b1;
    if (align_pending[band]) begin
      align_pending[band] = 1'b0;
      if (align_pending == '0) begin
        align_cycles = core_cycles - switch_edge_count;
        note($sformatf("every band out again %0d core cycles after the new source", align_cycles));
      end
    end

    if (own_stimulus) begin
      check_own(band, tick, sample);
      return;
    end

    // Compare with the model
    if (!band_checked[band] || tick > last_checked_tick(band))
      return;
    line = expected_samples[band * OUTPUT_DEPTH + tick];

    // A line parked under the nominal switch holds no value, because the actual switch may land elsewhere in its
    // window.
    if (line[30]) begin
      band_unchecked[band]++;
      return;
    end
    if (sample !== line[27:0]) begin
      if (band_mismatches[band] == 0)
        band_first_mismatch[band] = tick;
      band_mismatches[band]++;
      error($sformatf("band %0d tick %0d: expected I %0d Q %0d, seen I %0d Q %0d", band, tick,
                      $signed(line[13:0]), $signed(line[27:14]), $signed(sample[13:0]), $signed(sample[27:14])));
    end
    else begin
      band_matched[band]++;
      if (line[29])
        corrections_matched++;
    end
  endtask

  // Load a case
  task automatic load_params(input string name, output logic [63:0] values [24]);
    for (int k = 0; k < 24; k++)
      values[k] = '0;
    $readmemh({case_folder, "/", name, "/params.hex"}, values);
    if (values[0] !== 64'd1)
      error($sformatf("case %s: params.hex has format %0h, expected 1", name, values[0]));
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {case_folder, "/", name, "/"};
    load_params(name, params);
    case_bands = params[1][7:0];
    setup_count = int'(params[4]);
    dump_length = int'(params[11]);
    if (setup_count < 1 || setup_count > 64) begin
      error($sformatf("case %s: %0d setup writes", name, setup_count));
      setup_count = 0;
    end
    else
      $readmemh({folder, "setup.hex"}, setup_writes, 0, setup_count - 1);
    for (int b = 0; b < band_total; b++) begin
      input_count[b] = 0;
      expected_count[b] = 0;
      loop_count[b] = 0;
      if (case_bands[b]) begin
        input_count[b] = int'(params[2]);
        expected_count[b] = params[14][b] ? 0 : int'(params[3]);
        loop_count[b] = params[14][b] ? 0 : int'(params[5]);
      end
      if (input_count[b] > INPUT_DEPTH || expected_count[b] > OUTPUT_DEPTH || loop_count[b] > LOOP_DEPTH) begin
        error($sformatf("case %s band %0d exceeds the bench's arrays", name, b));
        input_count[b] = 0;
        expected_count[b] = 0;
        loop_count[b] = 0;
      end
      // Mark unused entries with bit 24, because the files of slow bands are shorter than the longest.
      for (int n = 0; n < INPUT_DEPTH; n++)
        input_samples[b * INPUT_DEPTH + n] = 25'h100_0000;
      if (input_count[b] > 0) begin
        $readmemh({folder, $sformatf("band%0d_in.hex", b)}, input_samples, b * INPUT_DEPTH,
                  b * INPUT_DEPTH + input_count[b] - 1);
        while (input_count[b] > 0 && input_samples[b * INPUT_DEPTH + input_count[b] - 1][24])
          input_count[b]--;
      end
      if (expected_count[b] > 0)
        $readmemh({folder, $sformatf("band%0d_out.hex", b)}, expected_samples, b * OUTPUT_DEPTH,
                  b * OUTPUT_DEPTH + expected_count[b] - 1);
      if (loop_count[b] > 0)
        $readmemh({folder, $sformatf("band%0d_loop.hex", b)}, expected_loop, b * LOOP_DEPTH,
                  b * LOOP_DEPTH + loop_count[b] - 1);
    end
    case_control = '0;
    for (int k = 0; k < setup_count; k++)
      if (setup_writes[k][71:64] == REG_CONTROL)
        case_control = setup_writes[k][63:0];
    note($sformatf("case %s: bands %02h, %0d inputs and %0d outputs a band, dump %0d, control %h", name, case_bands,
                   params[2], params[3], dump_length, case_control));
  endtask

  // Assert the resets with a falling edge at 1 ps, before the first clock edge, so that the asynchronous
  // assertion acts on a random start state too.
  task automatic power_on();
    #1000;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (8) @(posedge clk_fe);
    #(ring_period / 3);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring_watch = 1'b1;
    monitor_on = 1'b1;
    note("resets released");
  endtask

  // Clear a band's state
  task automatic clear_band(input int band);
    band_live[band] = 1'b0;
    band_checked[band] = 1'b0;
    band_started[band] = 1'b0;
    band_tick[band] = 0;
    band_matched[band] = 0;
    band_reference[band] = 0;
    band_skipped[band] = 0;
    band_gaps[band] = 0;
    band_unchecked[band] = 0;
    band_mismatches[band] = 0;
    band_first_mismatch[band] = 0;
    band_last_cycle[band] = 0;
    band_stop_cycle[band] = -1;
    fe_on[band] = 1'b0;
    fe_sent[band] = 0;
    fe_phase[band] = '0;
    fe_pause[band] = 0;
    own_offset[band] = -own_coarse[band];
    own_start[band] = 0;
    own_seen[band] = 1'b0;
    own_move_open[band] = 1'b0;
    own_move[band] = 0;
    own_moves[band] = 0;
    own_dropped[band] = 0;
    own_first_drop[band] = -1;
    own_first_resume[band] = -1;
    own_checked[band] = 0;
  endtask

  // Configure a case up to its CONTROL write
  task automatic configure(input int epoch_ticks);
    for (int k = 0; k < setup_count; k++) begin
      if (setup_writes[k][71:64] != REG_CONTROL)
        ring_write(setup_writes[k][71:64], setup_writes[k][63:0]);
      if (setup_writes[k][71:64] >= REG_RATE && setup_writes[k][71:64] < REG_RATE + NUM_BANDS)
        fe_step[setup_writes[k][66:64]] = setup_writes[k][39:0];
    end
    ring_write(REG_EPOCH_TICKS, 64'(epoch_ticks));

    // Write CONTROL without the band enables first, because lp_bands is taken at the switch into low-power mode.
    ring_write(REG_CONTROL, case_control & ~64'hFF);
    wide_set = case_bands & ~params[14][7:0];
    lowpower_set = wide_set & case_control[15:8];
    parked_mask = case_bands & ~case_control[15:8];
  endtask

  // Start the bands with the CONTROL write
  task automatic start_bands_quiet();
    for (int b = 0; b < band_total; b++) begin
      clear_band(b);
      band_live[b] = case_control[b] && !params[14][b];
      band_checked[b] = band_live[b] && expected_count[b] > 0 && !moved_bands[b];
    end
    epoch_band = 0;
    while (epoch_band < NUM_BANDS - 1 && !(params[6][0] ? lowpower_set[epoch_band] : wide_set[epoch_band]))
      epoch_band++;
    ring_write(REG_CONTROL, case_control);
    note("bands started");
  endtask

  // Start the samples two clk_fe cycles after the reply, because the position runs from the start and the coarse
  // delays of the cases leave little room above the lower occupancy bound.
  task automatic start_bands();
    start_bands_quiet();
    repeat (2) @(posedge clk_fe);
    for (int b = 0; b < band_total; b++)
      fe_on[b] = case_control[b];
  endtask

  // Switch modes as the power controller does
  task automatic enter_lowpower();
    pwr_lp_sel = 1'b1;
    wait (pwr_lp_active === 1'b1);
    switch_edge_count = core_cycles;
    sys_running = 1'b0;
    note("clk_lp drives the core, system PLL stopped");
  endtask

  task automatic leave_lowpower();
    sys_running = 1'b1;
    repeat (20) @(posedge clk_sys);
    pwr_lp_sel = 1'b0;
    wait (pwr_lp_active === 1'b0);
    switch_edge_count = core_cycles;
    note("clk_sys drives the core again");
  endtask

  // Wait on the output stream
  task automatic wait_tick(input int band, input int tick);
    while (band_tick[band] < tick || !band_started[band])
      @(negedge clk_core_out);
  endtask

  function automatic int last_checked_tick(input int band);
    return (expected_count[band] < check_ticks ? expected_count[band] : check_ticks) - 1;
  endfunction

  task automatic wait_all_checked();
    for (int b = 0; b < band_total; b++)
      if (band_checked[b])
        wait_tick(b, last_checked_tick(b));
    checked_until_fs = $time;
    repeat (40) @(negedge clk_core_out);
  endtask

  // Check that every line was compared
  task automatic check_complete();
    for (int b = 0; b < band_total; b++) begin
      if (band_checked[b]) begin
        if (band_mismatches[b] > 0)
          note($sformatf("band %0d: %0d outputs differ from the model, the first in tick %0d", b, band_mismatches[b],
                         band_first_mismatch[b]));
        if (band_matched[b] + band_skipped[b] + band_unchecked[b] < last_checked_tick(b) + 1)
          error($sformatf("band %0d: %0d of %0d lines matched, %0d parked ticks", b, band_matched[b],
                          last_checked_tick(b) + 1, band_skipped[b]));
        else
          note($sformatf("band %0d: %0d lines matched, %0d parked ticks, %0d lines without a value", b,
                         band_matched[b], band_skipped[b], band_unchecked[b]));
      end
    end
  endtask

  // Compare estimates with the model's state after each dump
  function automatic int find_state(input int band, input int low, input int high, input logic [63:0] value,
                                    input bit phase);
    logic [63:0] model;
    for (int k = low; k <= high; k++) begin
      if (k < 0)
        model = '0;
      else if (k < loop_count[band])
        model = phase ? expected_loop[band * LOOP_DEPTH + k][63:0] : expected_loop[band * LOOP_DEPTH + k][127:64];
      else
        continue;
      if (value == model)
        return k;
    end
    return -2;
  endfunction

  task automatic check_estimates(input int band, input string what);
    logic [63:0] delay_word;
    logic [63:0] phase_word;
    int low;
    int high;
    int delay_dump;
    int phase_dump;
    if (loop_count[band] == 0)
      return;
    low = (band_tick[0] - 2) / dump_length - 3;
    ring_read(REG_GD_EST + 8'(band), delay_word);
    ring_read(REG_PH_EST + 8'(band), phase_word);
    high = (band_tick[0] + 8) / dump_length - 1;
    delay_dump = find_state(band, low, high, delay_word, 1'b0);
    phase_dump = find_state(band, delay_dump < low ? low : delay_dump, high, phase_word, 1'b1);
    if (delay_dump < -1 || phase_dump < -1) begin
      error($sformatf("%s: band %0d GD_EST %h PH_EST %h match no model state after dumps %0d to %0d", what, band,
                      delay_word, phase_word, low, high));
      if (high >= 0 && high < loop_count[band])
        $display("    model after dump %0d: GD_EST %h PH_EST %h", high,
                 expected_loop[band * LOOP_DEPTH + high][127:64], expected_loop[band * LOOP_DEPTH + high][63:0]);
    end
    else
      note($sformatf("%s: band %0d estimates match the model after dump %0d (GD_EST %h)", what, band, delay_dump,
                     delay_word));
  endtask

  // Measure throughput over whole epochs
  task automatic report_throughput(input string figure, input int bands_per_tick, input int epoch_ticks,
                                   input real target);
    real rate;
    int first;
    int last;
    first = epoch_fs.size() > 3 ? 1 : 0;
    last = epoch_fs.size() - 1;
    while (last > first && epoch_fs[last] > checked_until_fs)
      last--;
    if (last - first < 2) begin
      error($sformatf("only %0d epoch strobes seen", epoch_fs.size()));
      return;
    end
    for (int k = first + 1; k <= last; k++)
      if (epoch_valid[k] - epoch_valid[k - 1] != bands_per_tick * (epoch_ticks + 1))
        error($sformatf("epoch %0d held %0d samples, expected %0d", k, epoch_valid[k] - epoch_valid[k - 1],
                        bands_per_tick * (epoch_ticks + 1)));
    rate = real'(epoch_valid[last] - epoch_valid[first]) * 1.0e9 / real'(epoch_fs[last] - epoch_fs[first]);
    $display("FIGURE %s %.2f", figure, rate);
    note($sformatf("%s %.2f MS/s over %0d epochs (target %.1f)", figure, rate, last - first, target));
    if (rate < target * 0.9999)
      error($sformatf("%s %.2f MS/s is below %.1f", figure, rate, target));
  endtask

  // Make and recognise the bench's own samples
  function automatic logic [23:0] own_sample(input int band, input int index);
    logic [31:0] mix;
    mix = 32'(index) * 32'h9E37_79B1 + 32'(band + 1) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 13);
    return {mix[23:1], 1'b1};
  endfunction

  // At mu 0 and angle 0 the output is the input at twice its scale.
  function automatic logic [27:0] own_output(input int band, input int index);
    logic [23:0] sample;
    sample = own_sample(band, index);
    return {sample[23], sample[23:12], 1'b0, sample[11], sample[11:0], 1'b0};
  endfunction

  function automatic int find_own(input int band, input logic [27:0] sample, input int around);
    for (int k = around; k < around + 700; k++)
      if (k >= 0 && own_output(band, k) == sample)
        return k;
    for (int k = around - 1; k >= around - 300 && k >= 0; k--)
      if (own_output(band, k) == sample)
        return k;
    return -1000000;
  endfunction

  // Check an output against the sample at the band's position
  // Every band runs at RATE 1.0 with no correction, so tick t interpolates sample t - COARSE exactly. A jump of the
  // index is a re-centre while one is expected, or samples dropped at a full FIFO, and an error otherwise.
  task automatic check_own(input int band, input int tick, input logic [27:0] sample);
    int index;
    int found;
    int step;
    if (!own_seen[band] && tick == 0) begin
      if (band == 0)
        own_zero_reference = reference_outputs;
      own_start[band] = reference_outputs - own_zero_reference;
    end
    index = tick + own_offset[band];
    if (sample == '0) begin
      if (index >= 1 && !own_move_open[band])
        error($sformatf("band %0d tick %0d: zero output where sample %0d was due", band, tick, index));
      return;
    end
    own_checked[band]++;
    if (sample == own_output(band, index)) begin
      own_seen[band] = 1'b1;
      return;
    end
    found = find_own(band, sample, index);
    if (found < 0) begin
      error($sformatf("band %0d tick %0d: output I %0d Q %0d is no sample of the band, sample %0d was due", band,
                      tick, $signed(sample[13:0]), $signed(sample[27:14]), index));
      return;
    end
    step = found - index;
    own_offset[band] += step;
    own_seen[band] = 1'b1;
    if (own_move_open[band]) begin
      own_move_open[band] = 1'b0;
      own_move[band] = step;
      own_moves[band]++;
      note($sformatf("band %0d moved by %0d samples at tick %0d", band, step, tick));
    end
    else if (step > 0 && own_drop_floor[band] >= 0 && index >= own_drop_floor[band]) begin
      if (own_first_drop[band] < 0) begin
        own_first_drop[band] = index;
        own_first_resume[band] = found;
      end
      own_dropped[band] += step;
    end
    else if (step > 0)
      error($sformatf("band %0d tick %0d: samples %0d to %0d lost", band, tick, index, found - 1));
    else
      error($sformatf("band %0d tick %0d: sample %0d came again where sample %0d was due", band, tick, found,
                      index));
  endtask

  // Set up every band at RATE 1.0 with the bench's own samples
  task automatic configure_own(input logic [63:0] control, input logic [63:0] bounds);
    own_stimulus = 1'b1;
    case_control = control;
    case_bands = control[7:0];
    wide_set = case_bands;
    lowpower_set = case_bands & control[15:8];
    parked_mask = case_bands & ~control[15:8];
    params[6] = '0;
    params[14] = '0;
    for (int b = 0; b < band_total; b++) begin
      input_count[b] = INPUT_DEPTH;
      expected_count[b] = 0;
      loop_count[b] = 0;
      fe_step[b] = 40'h01_0000_0000;
      own_drop_floor[b] = -1;
      for (int n = 0; n < INPUT_DEPTH; n++)
        input_samples[b * INPUT_DEPTH + n] = {1'b0, own_sample(b, n)};
      ring_write(REG_COARSE + 8'(b), 64'(own_coarse[b]));
    end
    ring_write(REG_OCC_BOUNDS, bounds);
    ring_write(REG_EPOCH_TICKS, 64'd59);
    ring_write(REG_CONTROL, control & ~64'hFF);
  endtask

  // Read every band's occupancy
  task automatic read_occupancy(output int values [NUM_BANDS]);
    logic [63:0] value;
    for (int b = 0; b < band_total; b++) begin
      ring_read(REG_OCC + 8'(b), value);
      values[b] = int'(value[15:0]);
    end
  endtask

  // Compare the occupancies of bands fed alike
  // Every band takes a sample in the same clk_fe cycles, so OCC minus COARSE minus the start tick is common to all
  // bands. It may step by one between reads, as the tick and the sample count pass each other.
  task automatic check_occupancy(input string what, input logic [7:0] bands);
    int values [NUM_BANDS];
    int common;
    int low;
    int high;
    string text;
    low = 1 << 30;
    high = -(1 << 30);
    text = "";
    repeat (2) begin
      read_occupancy(values);
      for (int b = 0; b < band_total; b++) begin
        if (!bands[b])
          continue;
        common = values[b] - own_coarse[b] - own_start[b];
        text = {text, $sformatf(" %0d:%0d", b, values[b])};
        if (common < low)
          low = common;
        if (common > high)
          high = common;
      end
    end
    note($sformatf("%s: occupancies%s", what, text));
    if (high - low > 1)
      error($sformatf("%s: OCC less COARSE spans %0d to %0d over the bands, expected within one sample", what, low,
                      high));
  endtask

  // Fill two FIFOs past their capacity
  // Bands 0 and 1 hold more coarse delay than a band can store, so their FIFOs are full from about sample 320 until
  // the window starts to take samples, and stay full after that. The upper bound is raised out of the way.
  task automatic run_full();
    int coarse [NUM_BANDS] = '{400, 420, 24, 60, 100, 150, 200, 250};
    int last_tick;
    int values [NUM_BANDS];
    logic [63:0] status;
    logic [7:0] first_flags;
    logic [7:0] dropped_bands;
    int sent;
    int poll_sent;
    int clear_sent;
    int set_sent;
    int pause_sent;
    last_tick = 860;
    for (int b = 0; b < band_total; b++)
      own_coarse[b] = coarse[b];
    configure_own(64'h4666_3FFF, 64'h01FF_0008);

    // Send band 0 its first 84 samples while it is off, which its FIFO passes on to be dropped at the delay line.
    // Its read pointer then stops at 85 once the band is full, whose Gray code has every bit set, while band 1
    // stops at 1. A FIFO that misjudges a pointer bit in a long stop writes over samples that it still holds.
    fe_on[0] = 1'b1;
    while (fe_sent[0] < 84)
      @(posedge clk_fe);
    fe_on[0] = 1'b0;
    repeat (4) @(posedge clk_fe);

    start_bands();
    for (int b = 0; b < 2; b++)
      own_drop_floor[b] = 300;
    wait_tick(0, 40);
    check_occupancy("before the FIFOs fill", 8'hFF);

    // Run clk_fe 1 % fast from here, so that a full FIFO stays full while its read pointer passes every value
    fe_period = 9677418;
    note($sformatf("clk_fe period %0d fs, 1 %% fast", fe_period));

    // Poll STATUS across the first drop
    // Each read spans about 15 samples. The sample counts at the start of the last clear read and at the end of the
    // first set read must enclose the first sample that the output shows dropped.
    poll_sent = fe_sent[0];
    clear_sent = -1;
    set_sent = -1;
    first_flags = '0;
    for (int k = 0; k < 8 && set_sent < 0; k++) begin
      sent = fe_sent[0];
      ring_read(REG_STATUS, status);
      if (status[25:18] == 8'h00)
        clear_sent = sent;
      else begin
        set_sent = fe_sent[0];
        first_flags = status[25:18];
      end
    end
    note($sformatf("STATUS.overflow read from sample %0d, clear at the read from sample %0d, %02h by sample %0d",
                   poll_sent, clear_sent, first_flags, set_sent));
    if (clear_sent < 0)
      error($sformatf("STATUS.overflow %02h at the first read, which began at sample %0d", first_flags, sent));
    if (set_sent < 0)
      error($sformatf("STATUS.overflow still clear at sample %0d", fe_sent[0]));

    // Hold back the samples of both bands, so that nothing can be dropped, and clear the flags meanwhile. The
    // windows take no sample before about tick 400, so the FIFOs are still full when the samples resume.
    pause_sent = fe_sent[0];
    fe_pause[0] = 40;
    fe_pause[1] = 40;
    repeat (3) @(posedge clk_fe);
    ring_write(REG_STATUS, OVERFLOW_MASK);
    ring_expect(REG_STATUS, 64'd0, OVERFLOW_MASK, "STATUS.overflow after its clearing write with no sample sent");
    if (fe_pause[0] == 0)
      error("the samples resumed before STATUS.overflow was read after its clearing write");
    while (fe_pause[0] > 0)
      @(negedge clk_fe);
    repeat (4) @(posedge clk_fe);
    ring_read(REG_STATUS, status);
    note($sformatf("samples held back from sample %0d, STATUS.overflow %02h after they resumed", pause_sent,
                   status[25:18]));
    if (status[25:18] !== first_flags)
      error($sformatf("STATUS.overflow %02h after the samples resumed at full FIFOs, expected %02h", status[25:18],
                      first_flags));

    wait_tick(0, last_tick);
    dropped_bands = '0;
    for (int b = 0; b < band_total; b++) begin
      if (own_dropped[b] == 0)
        note($sformatf("band %0d: %0d samples compared, none dropped", b, own_checked[b]));
      else
        note($sformatf("band %0d: %0d samples compared, %0d dropped, the first run from sample %0d to %0d", b,
                       own_checked[b], own_dropped[b], own_first_drop[b], own_first_resume[b] - 1));
      if (own_checked[b] < last_tick - own_coarse[b] - 20)
        error($sformatf("band %0d: only %0d samples compared", b, own_checked[b]));
      if (b < 2 && own_dropped[b] == 0)
        error($sformatf("band %0d: no sample dropped, although COARSE %0d exceeds a band's capacity", b,
                        own_coarse[b]));
      if (own_dropped[b] == 0)
        continue;
      dropped_bands[b] = 1'b1;

      // Tie the flags to the drops that the output shows
      if (own_first_drop[b] < clear_sent - 2 || own_first_drop[b] >= set_sent)
        error($sformatf("band %0d dropped sample %0d first, but STATUS.overflow rose between samples %0d and %0d",
                        b, own_first_drop[b], clear_sent, set_sent));
      if (own_first_resume[b] <= pause_sent)
        error($sformatf("band %0d took sample %0d after the pause, so no drop set STATUS.overflow again", b,
                        own_first_resume[b]));
    end
    if (first_flags !== dropped_bands)
      error($sformatf("STATUS.overflow rose as %02h, but bands %02h dropped samples", first_flags, dropped_bands));
    if (own_first_drop[0] != own_first_drop[1])
      error($sformatf("bands 0 and 1 dropped samples %0d and %0d first, expected the same capacity",
                      own_first_drop[0], own_first_drop[1]));
    ring_read(REG_STATUS, status);
    if (status[15:0] !== 16'h0)
      error($sformatf("STATUS %h shows a bound or re-centre flag, expected none below an upper bound of 511",
                      status));
    if (status[25:18] !== dropped_bands)
      error($sformatf("STATUS.overflow %02h at the end, but bands %02h dropped samples", status[25:18],
                      dropped_bands));

    // Check that both overfed bands hold exactly a band's capacity, which they do only if every sample was
    // dropped at a full FIFO and at no other time
    repeat (2) begin
      read_occupancy(values);
      note($sformatf("bands 0 and 1 hold %0d and %0d samples", values[0], values[1]));
      if (values[0] - values[1] > 1 || values[1] - values[0] > 1)
        error($sformatf("bands 0 and 1 hold %0d and %0d samples, expected the same capacity", values[0],
                        values[1]));
    end

    // Check that a front-end reset leaves the flags as they are. The bands are stopped first, so that none can
    // re-centre the others past their capacity once the FIFOs have lost their samples.
    monitor_on = 1'b0;
    ring_write(REG_CONTROL, case_control & ~64'hFF);
    note("front-end reset with STATUS.overflow set");
    @(posedge clk_fe);
    #(fe_period / 3);
    rst_fe_n = 1'b0;
    repeat (8) @(posedge clk_fe);
    rst_fe_n = 1'b1;
    repeat (16) @(posedge clk_fe);
    ring_read(REG_STATUS, status);
    if (status[25:18] !== dropped_bands)
      error($sformatf("STATUS.overflow %02h after the front-end reset, expected %02h as before", status[25:18],
                      dropped_bands));

    // Check that a core reset clears them
    note("core reset with STATUS.overflow set");
    @(posedge clk_sys);
    #(sys_period / 3);
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_fe);
    @(negedge clk_ring);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_ring);
    ring_expect(REG_STATUS, 64'd0, '1, "STATUS after the core reset");
  endtask

  // Send no samples to one band until it leaves the lower bound
  // The band leaves at one sample below the bound, or two when the check meets a sample edge, and every band must
  // then move by the same whole number of ticks, so that the band that left is back at its COARSE.
  task automatic recentre_on(input int band, input string what);
    int earlier [NUM_BANDS];
    int later [NUM_BANDS];
    int low;
    int high;
    int target;
    int pause;
    int move;
    int first_epoch;
    int difference;
    int interval;
    int odd_intervals;
    logic [63:0] status;
    low = int'(shadow[REG_OCC_BOUNDS][8:0]);
    high = int'(shadow[REG_OCC_BOUNDS][24:16]);
    target = own_coarse[band];
    ring_expect(REG_STATUS, 64'd0, 64'hFFFF, $sformatf("STATUS flags before the re-centre %s", what));
    read_occupancy(earlier);
    pause = earlier[band] - low + 2;
    note($sformatf("band %0d gets no samples for %0d ticks %s, occupancy %0d, bounds %0d to %0d", band, pause, what,
                   earlier[band], low, high));
    for (int b = 0; b < band_total; b++) begin
      own_move_open[b] = band_live[b];
      own_moves[b] = 0;
    end
    first_epoch = epoch_ticks.size() - 1;
    fe_pause[band] = pause;
    wait_tick(0, band_tick[0] + pause + 130);
    read_occupancy(later);
    ring_read(REG_STATUS, status);

    // Check the flags and the move of every band
    if (status[7:0] !== 8'(1 << band) || status[15:8] !== 8'h00)
      error($sformatf("re-centre %s: STATUS %h, expected only re-centre bit %0d", what, status, band));
    move = own_move[band];
    for (int b = 0; b < band_total; b++) begin
      if (!band_live[b])
        continue;
      if (band_started[b] && !parked_mask[b] && (own_moves[b] != 1 || own_move[b] != move))
        error($sformatf("re-centre %s: band %0d moved %0d times, last by %0d, band %0d by %0d", what, b,
                        own_moves[b], own_move[b], band, move));
      difference = later[b] - earlier[b] + (b == band ? pause : 0) + move;
      if (difference < -1 || difference > 1)
        error($sformatf("re-centre %s: band %0d occupancy %0d before and %0d after, expected a move of %0d", what, b,
                        earlier[b], later[b], move));
    end
    if (move < low - 2 - target || move > low - 1 - target)
      error($sformatf("re-centre %s: the bands moved by %0d samples, expected %0d to bring band %0d from %0d to %0d",
                      what, move, low - 1 - target, band, low - 1, target));
    else
      note($sformatf("re-centre %s: every band moved by %0d samples", what, move));

    // Check that the epoch count moved with the bands
    // The count wraps every 60 ticks, so the epoch that holds the move is shorter or longer by a multiple of 60.
    odd_intervals = 0;
    for (int k = first_epoch < 0 ? 1 : first_epoch + 1; k < epoch_ticks.size(); k++) begin
      interval = epoch_ticks[k] - epoch_ticks[k - 1];
      if (interval != 60) begin
        odd_intervals++;
        if ((interval + move + 600) % 60 != 0)
          error($sformatf("re-centre %s: an epoch of %0d ticks, expected %0d less a multiple of 60", what, interval,
                          120 - move));
      end
    end
    if (odd_intervals != 1)
      error($sformatf("re-centre %s: %0d epochs differ from 60 ticks, expected one", what, odd_intervals));

    ring_write(REG_STATUS, 64'hFFFF);
    ring_expect(REG_STATUS, 64'd0, 64'hFFFF, $sformatf("STATUS after clearing the re-centre %s", what));
  endtask

  // Re-centre in both modes
  // In low-power mode band 6 is issued last in its tick, so its move lands just before the next occupancy check.
  task automatic run_recentre();
    for (int b = 0; b < band_total; b++)
      own_coarse[b] = 40;
    configure_own(64'h4666_5FFF, 64'h0047_0009);
    start_bands();
    wait_tick(0, 80);
    recentre_on(6, "in wide mode");
    sweep_stops(case_bands, 10, "wide");

    note("restart the bands in low-power mode");
    enter_lowpower();
    start_bands();
    wait_tick(0, 80);
    recentre_on(6, "in low-power mode");

    // Lower the bound to 1, so that band 6 has too few samples for its window some ticks before its move applies.
    // Its window must then restart its fill and output zero, never a sample that it has already passed. The other
    // bands hold 22 samples more than band 6 since the last move, so the upper bound goes to 200.
    ring_write(REG_OCC_BOUNDS, 64'h00C8_0001);
    recentre_on(6, "with the window run dry");
    sweep_stops(lowpower_set, 6, "low-power");
    check_no_overflow("at the end of the run");
  endtask

  // Clear every band enable and check the outputs that follow
  // The write takes effect before its answer leaves, and an output leaves 34 core cycles after its issue edge, so
  // no output may come more than 34 cycles after the answer's first byte. Issues stop at once, so the bands out in
  // the last tick lead the tick's order and the others ended with the tick before. The task returns the number of
  // bands out in the last tick.
  task automatic stop_bands(input logic [7:0] order, input string what, output int cut);
    logic [7:0] stopped;
    int first;
    int last_tick;
    int latest;
    bit leading;
    for (int b = 0; b < band_total; b++)
      stopped[b] = band_live[b];
    ring_write(REG_CONTROL, case_control & ~64'hFF);
    for (int b = 0; b < band_total; b++) begin
      if (!stopped[b])
        continue;
      band_stop_cycle[b] = answer_cycle + OUTPUT_LATENCY;
      if (band_last_cycle[b] > band_stop_cycle[b])
        error($sformatf("%s: output of band %0d %0d core cycles after the answer to the write that cleared its enable",
                        what, b, band_last_cycle[b] - answer_cycle));
    end

    // Watch for one more pipeline length, so that a late output is seen before the bands restart
    while (core_cycles <= answer_cycle + 2 * OUTPUT_LATENCY)
      @(posedge clk_core_out);

    // Find where the last tick ends
    cut = 0;
    first = -1;
    last_tick = 0;
    latest = 0;
    leading = 1'b1;
    for (int b = 0; b < band_total; b++) begin
      if (!order[b] || !stopped[b])
        continue;
      if (!band_started[b]) begin
        error($sformatf("%s: band %0d had no output before its enable fell", what, b));
        continue;
      end
      if (first < 0) begin
        first = b;
        last_tick = band_tick[b];
      end
      if (band_last_cycle[b] > latest)
        latest = band_last_cycle[b];
      if (leading && band_tick[b] == last_tick)
        cut++;
      else if (band_tick[b] == last_tick - 1)
        leading = 1'b0;
      else
        error($sformatf("%s: band %0d ended with tick %0d and band %0d with tick %0d, not in one cycle", what, b,
                        band_tick[b], first, last_tick));
    end
    for (int b = 0; b < band_total; b++)
      if (stopped[b])
        band_live[b] = 1'b0;
    note($sformatf("%s: %0d bands out in the last tick, the last output %0d core cycles after the answer began", what,
                   cut, latest - answer_cycle));
  endtask

  function automatic int band_in_place(input logic [7:0] order, input int place);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (order[b] && place == 0)
        return b;
      if (order[b])
        place--;
    end
    return -1;
  endfunction

  function automatic int first_missing(input logic [8:0] seen, input int needed);
    for (int c = 1; c <= needed; c++)
      if (!seen[c])
        return c;
    return needed + 1;
  endfunction

  // Clear the enables in each cycle of a tick
  // Every band falls in the same core cycle, so the bands out in the last tick place the fall. When the first c bands
  // of the order are out, the enables fell in the cycle after the slot of the next band was read, in which that
  // band's issue must be dropped. In wide mode the cycles without a slot hide the fall that drops band 0, so only
  // low-power mode covers it. The write leaves a set number of core cycles after an output of band 0, and the sweep
  // adjusts that number from the counts that it sees. The bands restart between two falls.
  task automatic sweep_stops(input logic [7:0] order, input int tick_cycles, input string mode);
    int count;
    int needed;
    int phase;
    int offset;
    int waited;
    int cut;
    logic [8:0] seen;
    count = $countones(order);
    needed = (count == tick_cycles) ? count : count - 1;
    seen = '0;
    offset = -1;
    for (int attempt = 0; attempt < 2 * tick_cycles && first_missing(seen, needed) <= needed; attempt++) begin
      if (offset < 0)
        phase = attempt % tick_cycles;
      else
        phase = (first_missing(seen, needed) - offset + tick_cycles) % tick_cycles;
      if (attempt > 0) begin
        start_bands();
        wait_tick(0, own_coarse[0] + 4);
      end

      // Send the write a set number of core cycles after an output of band 0
      waited = 0;
      do begin
        @(posedge clk_ring);
        waited++;
      end while (core_cycles - band_last_cycle[0] != phase && waited < 200);
      stop_bands(order, $sformatf("fall %0d in %s mode, %0d core cycles after band 0", attempt + 1, mode, phase), cut);
      seen[cut] = 1'b1;
      if (cut >= 1 && cut < count)
        offset = (cut - phase + tick_cycles) % tick_cycles;
    end
    for (int c = 1; c <= needed; c++)
      if (!seen[c])
        error($sformatf("no fall in %s mode came between the slot and the issue of band %0d", mode,
                        band_in_place(order, c % count)));
  endtask

  // Hold one band between two close bounds until a correction is clamped
  // The bounds are common to all bands, so the other bands are stopped first, and the output stream is no longer
  // watched. A band below 102.3 MS/s moves between two occupancies, so the bounds lie one sample outside both.
  task automatic check_bound_flag(input int band);
    logic [63:0] value;
    logic [63:0] status;
    int low;
    int high;
    monitor_on = 1'b0;
    ring_write(REG_CONTROL, case_control & ~64'hFF | 64'(1 << band));
    low = 1 << 30;
    high = 0;
    repeat (2) begin
      ring_read(REG_OCC + 8'(band), value);
      if (int'(value[15:0]) < low)
        low = int'(value[15:0]);
      if (int'(value[15:0]) > high)
        high = int'(value[15:0]);
    end
    note($sformatf("band %0d alone, occupancy %0d to %0d, bounds set to %0d and %0d", band, low, high, low - 1,
                   high + 1));
    ring_write(REG_OCC_BOUNDS, 64'((high + 1) << 16 | (low - 1)));
    ring_write(REG_STATUS, 64'hFFFF);
    status = '0;
    for (int k = 0; k < 3 && status[15:8] == 8'h00; k++) begin
      repeat (dump_length * 11) @(posedge clk_core_out);
      ring_read(REG_STATUS, status);
    end
    if (status[15:0] !== 16'(1 << (8 + band)))
      error($sformatf("STATUS %h after three dumps between close bounds, expected the bound flag of band %0d alone",
                      status, band));
    else
      note($sformatf("STATUS %h with band %0d held between the bounds", status, band));
  endtask

  // Run the selected test
  initial begin
    real period_ns;
    for (int b = 0; b < band_total; b++) begin
      clear_band(b);
      fe_step[b] = '0;
      input_count[b] = 0;
      expected_count[b] = 0;
      loop_count[b] = 0;
    end
    for (int k = 0; k < 24; k++)
      params[k] = '0;
    reset_shadow();
    if ($value$plusargs("period_ns=%f", period_ns))
      sys_period = longint'(period_ns * 1.0e6);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("errors=%d", errors_shown));
    void'($value$plusargs("ring_period_fs=%d", ring_period));
    note($sformatf("run %s, clk_sys period %0d fs", test_name, sys_period));
    power_on();
    case (test_name)
      "wide": run_wide();
      "lowpower": run_lowpower();
      "switch": run_switch();
      "ring": run_ring();
      "reset_ring": run_reset_ring();
      "reset_core": run_reset_core();
      "reset_fe": run_reset_fe();
      "fill": run_fill();
      "full": run_full();
      "recentre": run_recentre();
      "settle64": run_settle("loop_dump64", "loop_dump128");
      "settle128": run_settle("loop_dump128", "loop_dump64");
      default: error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // Run the wide-mode workload
  task automatic run_wide();
    load_case("wide_workload");
    configure(59);
    start_bands();
    // Read fewer bands on a slower ring, so that the reads end before the vectors do.
    wait_tick(0, last_checked_tick(0) - 300);
    for (int b = 0; b < (ring_period > 5000000 ? 2 : band_total); b++)
      check_estimates(b, "late in the workload");
    wait_all_checked();
    check_complete();
    report_throughput("wide_msps", 8, 59, 818.4);
    check_no_overflow("at the end of the run");
    note($sformatf("%0d compared samples carried a loop correction", corrections_matched));
    if (params[5] != 0 && corrections_matched == 0)
      error("no loop correction was seen in the compared samples");
  endtask

  // Run the low-power workload from reset
  task automatic run_lowpower();
    load_case("lowpower_workload");
    configure(59);
    enter_lowpower();
    ring_expect(REG_STATUS, 64'h1_0000, 64'h1_0000, "STATUS.lp_active in low-power mode");
    start_bands();
    wait_tick(0, last_checked_tick(0) - 300);
    for (int b = 0; b < band_total; b++)
      check_estimates(b, "late in the workload");
    wait_all_checked();
    check_complete();
    report_throughput("lowpower_msps", 6, 59, 613.8);
    check_no_overflow("at the end of the run");
    note($sformatf("%0d compared samples carried a loop correction", corrections_matched));
    if (params[5] != 0 && corrections_matched == 0)
      error("no loop correction was seen in the compared samples");
  endtask

  // Switch to low-power mode and back under traffic
  task automatic run_switch();
    int enter_tick;
    int leave_tick;
    load_case("parked_bands");
    configure(59);
    start_bands();
    enter_tick = int'(params[7] + params[8]) / 2;
    leave_tick = int'(params[9] + params[10]) / 2;
    wait_tick(0, enter_tick - 150);
    for (int b = 0; b < band_total; b++)
      if (parked_mask[b] || b == 0)
        check_estimates(b, "before the switch");
    wait_tick(0, enter_tick - 6);
    enter_lowpower();
    wait_tick(0, leave_tick - 8);
    leave_lowpower();
    align_pending = wide_set;
    wait_tick(0, leave_tick + 20);
    if (align_pending != '0)
      error($sformatf("bands %02h not out again after the return", align_pending));
    $display("FIGURE switch_align_cycles %0d", enter_cycles > align_cycles ? enter_cycles : align_cycles);
    if (enter_cycles > 64 || align_cycles > 64)
      error($sformatf("aligned only %0d core cycles after the switch to clk_lp and %0d after the return",
                      enter_cycles, align_cycles));
    for (int b = 0; b < band_total; b++)
      if (parked_mask[b] || b == 0)
        check_estimates(b, "after the return");
    if (lowpower_from_tick < int'(params[7]) || lowpower_from_tick > int'(params[8]))
      error($sformatf("low-power mode took effect at tick %0d, outside %0d to %0d", lowpower_from_tick, params[7],
                      params[8]));
    if (wide_from_tick < int'(params[9]) || wide_from_tick > int'(params[10]))
      error($sformatf("wide mode took effect again at tick %0d, outside %0d to %0d", wide_from_tick, params[9],
                      params[10]));
    wait_tick(0, last_checked_tick(0) - 300);
    for (int b = 0; b < band_total; b++)
      check_estimates(b, "late in the run");
    wait_all_checked();
    check_complete();
    for (int b = 0; b < band_total; b++) begin
      if (parked_mask[b] && band_gaps[b] != 1)
        error($sformatf("parked band %0d returned %0d times", b, band_gaps[b]));
    end
    check_no_overflow("at the end of the run");
  endtask

  // Give writable bits and reset values
  function automatic logic [63:0] register_mask(input logic [7:0] address);
    if (address == REG_CONTROL)
      return 64'h3_FFFF_FFFF;
    if (address == REG_EPOCH_TICKS)
      return 64'hF_FFFF;
    if (address == REG_OCC_BOUNDS)
      return 64'h01FF_01FF;
    if (address >= REG_RATE && address < REG_RATE + NUM_BANDS)
      return 64'hFF_FFFF_FFFF;
    if (address >= REG_COARSE && address < REG_COARSE + NUM_BANDS)
      return 64'h1FF;
    if (address >= REG_PILOT_F1 && address < REG_PILOT_F2 + NUM_BANDS)
      return 64'hFFFF_FFFF;
    return '0;
  endfunction

  task automatic reset_shadow();
    for (int a = 0; a < 256; a++)
      shadow[a] = '0;
    shadow[REG_ID] = ID_VALUE;
    shadow[REG_CONTROL] = 64'h0000_0000_4666_3F00;
    shadow[REG_EPOCH_TICKS] = 64'd1023;
    shadow[REG_OCC_BOUNDS] = 64'h012C_0010;
    for (int b = 0; b < band_total; b++)
      shadow[REG_RATE + b] = 64'h01_0000_0000;
  endtask

  task automatic check_register(input logic [7:0] address, input string what);
    ring_expect(address, shadow[address], register_mask(address), what);
  endtask

  logic [7:0] sample_registers [7] = '{REG_CONTROL, REG_EPOCH_TICKS, REG_OCC_BOUNDS, REG_RATE, REG_COARSE + 8'd7,
                                        REG_PILOT_F1 + 8'd3, REG_PILOT_F2 + 8'd5};
  int sample_count = 7;

  task automatic check_some_registers(input string what);
    for (int k = 0; k < sample_count; k++)
      check_register(sample_registers[k], what);
  endtask

  // Pass a packet for another node
  task automatic check_forwarding(input logic [6:0] hop);
    logic [87:0] packet;
    logic [87:0] reply;
    bit received;
    packet = {8'h5A, 64'h0123_4567_89AB_CDEF, 8'h10, 1'b1, hop};
    ring_send(packet);
    ring_wait_reply(reply, received);
    if (received && reply !== {packet[87:7], (hop == 7'h7F) ? hop : hop - 7'd1})
      error($sformatf("packet with hop %02h came back as %h", hop, reply));
  endtask

  // Access each kind of register
  task automatic run_registers();
    logic [63:0] value;
    logic [63:0] unused;
    logic [7:0] status;
    ring_period = 20000000;
    note("reset values");
    check_register(REG_ID, "reset value");
    ring_expect(REG_STATUS, 64'd0, '1, "STATUS after reset");
    ring_write(REG_STATUS, OVERFLOW_MASK);
    ring_expect(REG_STATUS, 64'd0, '1, "STATUS after writing 1 to the clear overflow bits");
    ring_expect(REG_LOG_PTR, 64'd0, '1, "LOG_PTR after reset");
    check_some_registers("reset value");

    note("write and read back one register of each kind");
    ring_write(REG_CONTROL, 64'h2_5A9C_C000);
    ring_write(REG_EPOCH_TICKS, 64'hFFFF_FFFF_FFFA_5A5A);
    ring_write(REG_OCC_BOUNDS, 64'hFFFF_FEAB_FF55);
    ring_write(REG_RATE + 8'd3, 64'h9E37_79B9_7F4A_7C15);
    ring_write(REG_COARSE + 8'd7, 64'hFFFF_FFFF_FFFF_FEAA);
    ring_write(REG_PILOT_F1 + 8'd3, 64'h0123_4567_A5C3_3C5A);
    ring_write(REG_PILOT_F2 + 8'd5, 64'hFEDC_BA98_5A3C_C3A5);
    check_some_registers("written value");
    check_register(REG_RATE + 8'd3, "written value");

    note("read-only and unmapped addresses");
    ring_access(1'b1, REG_ID, 64'hFFFF, unused, status);
    ring_access(1'b1, REG_GD_EST + 8'd2, '1, unused, status);
    check_register(REG_ID, "ID after a write");
    ring_expect(REG_GD_EST + 8'd2, 64'd0, '1, "GD_EST[2] after a write");
    ring_expect(REG_STATUS, 64'd0, 64'h2_0000, "STATUS.bad_address before an unmapped access");
    ring_access(1'b0, 8'h07, '0, value, status);
    if (status !== 8'h03 || value !== 64'd0)
      error($sformatf("read of unmapped 0x07 returned %h with status %02h", value, status));
    ring_access(1'b1, 8'h50, '1, value, status);
    if (status !== 8'h03)
      error($sformatf("write of unmapped 0x50 returned status %02h", status));
    ring_access(1'b0, 8'hFF, '0, value, status);
    ring_expect(REG_STATUS, 64'h2_0000, 64'h2_0000, "STATUS.bad_address after an unmapped access");
    ring_write(REG_STATUS, 64'h2_0000);
    ring_expect(REG_STATUS, 64'd0, 64'h2_0000, "STATUS.bad_address after its clearing write");
    check_some_registers("after unmapped writes");

    note("packets for other nodes");
    check_forwarding(7'd3);
    check_forwarding(7'd1);
    check_forwarding(7'h7F);
    check_register(REG_RATE + 8'd3, "RATE[3] after passing packets");

    note("restore reset values");
    ring_write(REG_CONTROL, 64'h0000_0000_4666_3F00);
    ring_write(REG_OCC_BOUNDS, 64'h012C_0010);
  endtask

  // Stream the dump log while the dumps end together
  task automatic run_log_stream();
    logic [63:0] record;
    logic [63:0] pointer;
    int records_read;
    int dumps;
    bit flags_checked;
    load_case("lowpower_workload");
    case_control[33] = 1'b1;
    configure(59);
    enter_lowpower();
    start_bands();
    wait_tick(0, dump_length + 4);
    ring_write(REG_LOG_READ, 64'h000);
    ring_write(REG_EPOCH_TICKS, 64'd59);
    records_read = 0;
    dumps = 3;
    note("stream LOG_READ across the dump ends");
    for (int b = 0; b < band_total; b++)
      log_next[b] = 0;
    flags_checked = 1'b0;
    while (records_read < dumps * $countones(lowpower_set)) begin
      ring_read(REG_LOG_READ, record);
      check_log_record(0, records_read, record);
      records_read++;

      // Read STATUS while every band still has samples. A band that has sent its last one falls below the lower
      // bound, and its re-centres soon move the other bands past their capacity.
      if (!flags_checked && samples_ending(150)) begin
        check_no_overflow("before the first band runs out of samples");
        flags_checked = 1'b1;
      end
    end
    check_log_counts("delay", dumps);
    ring_read(REG_LOG_PTR, pointer);
    note($sformatf("%0d delay records read, LOG_PTR %h", records_read, pointer));
    if (pointer[7:0] < records_read)
      error($sformatf("LOG_PTR %0d is behind the %0d records read", pointer[7:0], records_read));
    ring_write(REG_LOG_READ, 64'h100);
    ring_write(REG_OCC_BOUNDS, 64'h012C_0008);
    for (int k = 0; k < $countones(lowpower_set); k++) begin
      ring_read(REG_LOG_READ, record);
      check_log_record(1, k, record);
    end
    check_log_counts("phase", 1);
    note($sformatf("%0d log records agree with the model", log_records_checked));
    if (!flags_checked)
      check_no_overflow("at the end of the log stream");
  endtask

  // Tell whether a running band is about to send its last sample
  function automatic bit samples_ending(input int margin);
    for (int b = 0; b < band_total; b++)
      if (fe_on[b] && fe_sent[b] + margin >= input_count[b])
        return 1'b1;
    return 1'b0;
  endfunction

  // Check log records in order per band

  task automatic check_log_record(input bit phase_log, input int index, input logic [63:0] record);
    int band;
    int dump;
    logic [31:0] estimate;
    string name;
    name = phase_log ? "phase" : "delay";
    band = int'(record[63:61]);
    dump = log_next[band];
    if (index < 2 * $countones(lowpower_set))
      note($sformatf("%s record %0d: %h", name, index, record));
    if (!lowpower_set[band] || record[60] !== 1'b1 || record[59:48] != 12'(dump)) begin
      error($sformatf("%s record %0d is %h, expected a kept record of one of the bands %02h, band %0d next at dump %0d",
                      name, index, record, lowpower_set, band, dump));
      return;
    end
    log_next[band]++;
    if (dump >= loop_count[band])
      return;
    estimate = phase_log ? expected_loop[band * LOOP_DEPTH + dump][31:0]
                         : expected_loop[band * LOOP_DEPTH + dump][95:64];
    if (record[31:0] != estimate)
      error($sformatf("%s record %0d: band %0d dump %0d estimate %h, the model has %h", name, index, band, dump,
                      record[31:0], estimate));
    else
      log_records_checked++;
  endtask

  task automatic check_log_counts(input string name, input int dumps);
    for (int b = 0; b < band_total; b++) begin
      if (lowpower_set[b] && log_next[b] != dumps)
        error($sformatf("%s log: band %0d has %0d records, expected %0d", name, b, log_next[b], dumps));
      log_next[b] = 0;
    end
  endtask

  task automatic run_ring();
    run_registers();
    run_log_stream();

    note("test mode selects clk_test");
    test_mode = 1'b1;
    scan_en = 1'b1;
    monitor_on = 1'b0;
    repeat (4) @(posedge clk_test);
    begin
      longint rise;
      @(posedge clk_core_out);
      rise = $time;
      @(posedge clk_core_out);
      if ($time - rise != test_period)
        error($sformatf("clk_core_out period %0d fs in test mode, expected %0d", $time - rise, test_period));
    end
  endtask

  // Reset the ring mid-write and send right after release
  task automatic run_reset_ring();
    logic [63:0] value;
    logic [63:0] unused;
    logic [7:0] status;
    bit received;
    logic [87:0] reply;
    check_ticks = 700;
    load_case("wide_workload");
    configure(59);
    start_bands();
    ring_period = 20000000;
    wait_tick(0, 200);

    note("ring reset in the middle of a write");
    fork
      ring_send({8'h00, 64'd119, REG_EPOCH_TICKS, 1'b1, 7'd0});
      begin
        repeat (6) @(posedge clk_ring);
        #(ring_period / 4);
        rst_ring_n = 1'b0;
      end
    join
    check_ring_quiet("the ring reset");
    ring_wait_quiet(reply, received);
    if (received)
      error($sformatf("a packet cut by the ring reset was answered with status %02h", reply[87:80]));

    // Release just after a falling edge and drive the first byte at once, so that it meets the first rising edge.
    note("packet from the first ring cycle after release");
    @(negedge clk_ring);
    #(ring_period / 8);
    rst_ring_n = 1'b1;
    ring_send_from({8'h00, 64'd179, REG_EPOCH_TICKS, 1'b1, 7'd0}, 1'b1);
    ring_wait_quiet(reply, received);
    if (received)
      error($sformatf("a packet that began in the first ring cycle after reset was answered with status %02h",
                      reply[87:80]));
    check_register(REG_EPOCH_TICKS, "EPOCH_TICKS after the ring reset");

    note("ring reset while the node waits for the core");
    fork
      ring_send({8'h00, 64'd239, REG_EPOCH_TICKS, 1'b1, 7'd0});
      begin
        repeat (11) @(posedge clk_ring);
        #(ring_period / 4);
        rst_ring_n = 1'b0;
      end
    join
    check_ring_quiet("the ring reset");
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_wait_quiet(reply, received);
    if (received)
      error($sformatf("a packet held by the node at the ring reset was answered with status %02h", reply[87:80]));

    // Return the ring to 200 MHz, so that the checks below end before the first band has sent its last sample
    ring_period = 5000000;
    ring_read(REG_EPOCH_TICKS, value);
    if (value != shadow[REG_EPOCH_TICKS] && value != 64'd239)
      error($sformatf("EPOCH_TICKS reads %0d after a write cut by reset", value));
    shadow[REG_EPOCH_TICKS] = value;
    ring_write(REG_EPOCH_TICKS, 64'd59);
    check_some_registers("after the ring resets");
    check_no_overflow("after the ring resets");
    ring_access(1'b0, REG_ID, '0, value, status);
    if (value !== ID_VALUE)
      error("ID read fails after the ring resets");

    note("the datapath ran on through the ring resets");
    wait_all_checked();
    check_complete();
    check_no_overflow("at the end of the run");
  endtask

  task automatic check_ring_quiet(input string what);
    repeat (2) begin
      @(negedge clk_ring);
      if (ring_out_valid !== 1'b0)
        error($sformatf("ring_out_valid is %b during %s", ring_out_valid, what));
    end
  endtask

  task automatic ring_wait_quiet(output logic [87:0] reply, output bit received);
    received = 1'b0;
    reply = '0;
    repeat (60) @(negedge clk_ring);
    if (ring_replies.size() > 0) begin
      reply = ring_replies.pop_front();
      received = 1'b1;
    end
  endtask

  // Reset the core under traffic and send right after release
  task automatic run_reset_core();
    logic [87:0] reply;
    bit received;
    check_ticks = 700;
    load_case("wide_workload");
    configure(59);
    start_bands();
    wait_tick(0, 300);

    note("core reset under traffic");
    @(posedge clk_sys);
    #(sys_period / 3);
    rst_core_n = 1'b0;
    @(posedge clk_core_out);
    for (int b = 0; b < band_total; b++)
      band_live[b] = 1'b0;
    for (int b = 0; b < band_total; b++)
      fe_on[b] = 1'b0;

    note("packet while the core is in reset");
    ring_send({8'h00, 64'd77, REG_EPOCH_TICKS, 1'b1, 7'd0});
    ring_wait_quiet(reply, received);
    if (!received)
      error("no answer to a packet sent during the core reset");
    else if (reply[87:80] != 8'h02)
      error($sformatf("a packet sent during the core reset was answered with status %02h, expected 02",
                      reply[87:80]));

    note("packet from the first ring cycle after release");
    @(negedge clk_ring);
    #(ring_period / 8);
    rst_core_n = 1'b1;
    reset_shadow();
    ring_send_from({8'h00, 64'd59, REG_EPOCH_TICKS, 1'b1, 7'd0}, 1'b1);
    ring_wait_quiet(reply, received);
    if (!received)
      error("no answer to the packet sent right after the core reset");
    else if (reply[87:80] != 8'h01)
      error($sformatf("the packet sent right after the core reset was answered with status %02h, expected 01",
                      reply[87:80]));
    else
      shadow[REG_EPOCH_TICKS] = 64'd59;
    ring_expect(REG_STATUS, 64'd0, '1, "STATUS after the core reset");
    ring_expect(REG_LOG_PTR, 64'd0, '1, "LOG_PTR after the core reset");
    check_some_registers("after the core reset");

    note("restart every band from its first sample");
    configure(59);
    start_bands();
    wait_all_checked();
    check_complete();
    check_no_overflow("at the end of the run");
  endtask

  // Reset the front end under traffic and restart the bands
  task automatic run_reset_fe();
    check_ticks = 700;
    load_case("wide_workload");
    configure(59);
    start_bands();
    wait_tick(0, 300);

    note("front-end reset under traffic");
    @(posedge clk_fe);
    #(fe_period / 3);
    rst_fe_n = 1'b0;
    for (int b = 0; b < band_total; b++)
      band_checked[b] = 1'b0;
    repeat (8) @(posedge clk_fe);
    for (int b = 0; b < band_total; b++)
      fe_on[b] = 1'b0;
    check_some_registers("during the front-end reset");
    check_no_overflow("during the front-end reset");

    // Restart the bands while the front end is still in reset. The samples at the first two clk_fe edges after
    // release must be ignored, so the case's first sample goes to the third.
    note("restart every band during the reset");
    ring_write(REG_CONTROL, case_control & ~64'hFF);
    start_bands_quiet();
    @(posedge clk_fe);
    #(fe_period / 3);
    rst_fe_n = 1'b1;
    fe_follow = case_control[7:0];
    fe_forced = 2;
    note("samples from the first clk_fe edge after release, the first two to be ignored");
    repeat (16) @(posedge clk_fe);
    check_no_overflow("after the front-end reset");
    wait_all_checked();
    check_complete();
    check_no_overflow("at the end of the run");
  endtask

  // Hold the fill bounds with clk_fe off the grid
  task automatic run_fill();
    fe_period = 9775170 + 489;
    load_case("parked_bands");
    note($sformatf("clk_fe period %0d fs, 50 ppm slow", fe_period));
    configure(59);
    ring_write(REG_COARSE + 8'd6, 64'd40);
    ring_write(REG_COARSE + 8'd7, 64'd296);
    moved_bands = 8'hC0;
    start_bands();
    wait_tick(0, int'(params[7] + params[8]) / 2 - 150);
    check_fill("before the switch");
    wait_tick(0, int'(params[7] + params[8]) / 2 - 6);
    enter_lowpower();
    wait_tick(0, int'(params[9] + params[10]) / 2 - 8);
    leave_lowpower();
    wait_tick(0, int'(params[9] + params[10]) / 2 + 40);
    check_fill("after the return");
    wait_all_checked();
    check_complete();
    ring_expect(REG_STATUS, 64'd0, 64'hFFFF | OVERFLOW_MASK, "STATUS bound, re-centre and overflow flags");
  endtask

  task automatic check_fill(input string what);
    logic [63:0] occupancy [2];
    int apart;
    ring_read(REG_OCC + 8'd6, occupancy[0]);
    ring_read(REG_OCC + 8'd7, occupancy[1]);
    note($sformatf("%s: occupancy of bands 6 and 7 is %0d and %0d", what, occupancy[0][15:0], occupancy[1][15:0]));
    for (int k = 0; k < 2; k++)
      if (occupancy[k][15:0] < 16 || occupancy[k][15:0] > 300)
        error($sformatf("%s: band %0d occupancy %0d outside 16 to 300", what, 6 + k, occupancy[k][15:0]));
    apart = int'(occupancy[1][15:0]) - int'(occupancy[0][15:0]);
    if (apart < 254 || apart > 258)
      error($sformatf("%s: bands 6 and 7 lie %0d samples apart, expected 256", what, apart));
  endtask

  function automatic real mean_settle(input logic [63:0] values [24], input int first);
    return real'(values[16 + first] + values[17 + first] + values[18 + first] + values[19 + first]) / 4.0;
  endfunction

  // Settle the loops at one dump length
  task automatic run_settle(input string name, input string other);
    logic [63:0] other_params [24];
    int settled;
    real high_level;
    real low_level;
    real here;
    real there;
    load_case(name);
    settled = 0;
    for (int b = 0; b < band_total; b++)
      if (case_bands[b] && int'(params[16 + b]) > settled)
        settled = int'(params[16 + b]);
    check_ticks = (settled + 2) * dump_length + int'(params[13]);
    configure(59);
    start_bands();
    for (int k = 1; k <= settle_reads; k++) begin
      wait_tick(0, k * (last_checked_tick(0) / 5));
      check_estimates(0, "settling");
      check_estimates(1, "settling");
    end
    wait_tick(0, last_checked_tick(0) - 300);
    for (int b = 0; b < band_total; b++)
      check_estimates(b, "late in the run");
    wait_all_checked();
    check_complete();
    if (dump_length == 128)
      check_bound_flag(3);
    check_no_overflow("at the end of the run");

    // Compare the mean settling over the bands, across pilot levels (bands 0 to 3 against 4 to 7) and across
    // dump lengths. A single band varies by up to three dumps with the noise on its estimate.
    load_params(other, other_params);
    for (int b = 0; b < band_total; b++)
      if (case_bands[b] && params[16 + b] == 64'hFFFF)
        error($sformatf("band %0d never settles", b));
    high_level = mean_settle(params, 0);
    low_level = mean_settle(params, 4);
    here = (high_level + low_level) / 2.0;
    there = (mean_settle(other_params, 0) + mean_settle(other_params, 4)) / 2.0;
    note($sformatf("mean settling %.2f dumps at the high pilot level, %.2f at the low, %.2f in %s", high_level,
                   low_level, there, other));
    if (high_level - low_level > 1.0 || low_level - high_level > 1.0)
      error($sformatf("settling differs between pilot levels: %.2f and %.2f dumps", high_level, low_level));
    if (here - there > 1.0 || there - here > 1.0)
      error($sformatf("settling differs between dump lengths: %.2f dumps here, %.2f in %s", here, there, other));
    $display("FIGURE settle_dumps_%0d %.2f", dump_length, here);
  endtask

endmodule
