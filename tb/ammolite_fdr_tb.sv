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
  localparam logic [63:0] ID_VALUE = 64'h0602_414D_4D4F_4644;
  localparam logic [63:0] OVERFLOW_MASK = 64'h0000_0000_03FC_0000;
  localparam logic [63:0] FE_RESET_MASK = 64'h0000_0003_FC00_0000;
  localparam logic [63:0] MODE_SWITCH_MASK = 64'h0000_0004_0000_0000;
  localparam int TICK_CYCLES_MAX = 11;
  // core cycles from a band's stop to its restart, for its FIFO to drain, as the interface asks when clk_ring runs
  // faster than its rated 50 MHz
  localparam int RESTART_CYCLES = 200;

  // clock periods in fs
  longint sys_period = 939920;
  longint lp_period = 1629190;
  longint fe_period = 9775170;
  // The ring runs at 200 MHz to save simulated time, unless +ring_period_fs sets it. The ring run and the
  // resets of the reset_ring run use its own 50 MHz.
  longint ring_period = 5000000;
  longint test_period = 10000000;
  bit sys_running = 1'b1;
  longint ring_rise_at = 0;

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
  longint reference_fs [16];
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
  int own_move_tick [NUM_BANDS];
  int own_drop_floor [NUM_BANDS];
  int own_dropped [NUM_BANDS];
  int own_first_drop [NUM_BANDS];
  int own_first_resume [NUM_BANDS];
  int own_checked [NUM_BANDS];
  int own_zero_reference = 0;
  int epoch_wide_offset = 28;
  int epoch_wide_tries = 8;
  int epoch_lowpower_offset = 26;
  int epoch_lowpower_tries = 8;

  // moved bands against the model, line t + shift for tick t
  bit shift_check = 1'b0;
  logic [63:0] phase_bounds = '0;
  bit move_open = 1'b0;
  int move_low [$];
  int move_high [$];
  int shift_ticks [NUM_BANDS];
  int shift_stage [NUM_BANDS];
  int shift_pick [NUM_BANDS];
  bit shift_gap [NUM_BANDS];
  int shift_zeros [NUM_BANDS];
  int shift_least_zeros [NUM_BANDS];
  int shift_taken [NUM_BANDS];
  int shift_faults [NUM_BANDS];
  int shift_compared [NUM_BANDS];

  // gain writes against the two outcomes of the model
  bit variant_check = 1'b0;
  int variant_until = 0;
  logic [1:0] variant_left [NUM_BANDS];
  bit variant_failed [NUM_BANDS];
  logic [31:0] expected_late [NUM_BANDS * OUTPUT_DEPTH];
  logic [63:0] case_change = '0;

  // ring master state
  logic [63:0] shadow [256];
  logic [87:0] ring_replies [$];
  logic [87:0] ring_rx_packet = '0;
  int ring_rx_length = 0;
  bit ring_watch = 1'b0;
  int ring_accesses = 0;
  int answer_cycle = 0;
  int request_end_cycle = 0;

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
`ifdef BENCH_PROBES
    probe_report();
`endif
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

  // A set ring_rise_at holds the next rising edge of clk_ring until that time, once.
  initial forever begin
    #(ring_period - ring_period / 2);
    if (ring_rise_at > $time)
      #(ring_rise_at - $time);
    ring_rise_at = 0;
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

`ifdef BENCH_PROBES
  // Probes inside the design
  // The correction loop and the angle lag can't be seen at the ports, so these checks follow signals of the RTL, all
  // of them named in this block. Only tb/run.sh defines BENCH_PROBES. The sign-off builds the bench without it,
  // because its netlist runs have none of these names and its rules keep the bench out of the design.
  localparam int LOOP_BOUND = 8;
  localparam int ISSUE_TO_ANGLE = 10;
  localparam int ANGLE_OFFSET_LOW = 32;
  localparam int ANGLE_OFFSET_HIGH = 35;
  localparam int ANGLE_LAG_WIDE = 4;
  localparam int ANGLE_LAG_LOWPOWER = 6;
  localparam int PLACES = 5;
  localparam int PLACE_LENGTHS [PLACES] = '{10, 10, 11, 10, 11};

  // Name the design signals
  // Each is read in the low phase of clk_core. A registered signal then shows the edge just passed, and a
  // combinational one the edge to come.
  wire probe_clock = dut.clk_core;
  wire probe_reset_n = dut.core_rst_n;
  wire probe_tick = dut.u_scheduler.tick;
  wire probe_lowpower = dut.u_scheduler.lp_mode;
  wire [7:0] probe_enable = dut.u_band_state.cfg_band_enable;
  wire [7:0] probe_issue = dut.u_band_state.issue_now;
  wire probe_forward_ok = dut.u_band_state.forward_ok;
  wire [31:0] probe_forward = dut.u_band_state.forward;
  wire probe_angle_take = dut.u_cordic.in_valid;
  wire [2:0] probe_angle_band = dut.u_cordic.in_band;
  wire probe_sample = dut.corr_valid;
  wire [2:0] probe_sample_band = dut.corr_band;
  wire probe_sample_last = dut.u_pilot_correlator.t_last;
  wire probe_delta_valid = dut.u_bias_loops.delta_valid;
  wire [2:0] probe_delta_band = dut.u_bias_loops.delta_band;
  wire [31:0] probe_delta = dut.u_bias_loops.delta;
  wire [7:0] probe_phase_write = dut.u_bias_loops.phase_hit;

  // probe state
  int probe_edge = 0;
  int tick_edge = 0;
  int tick_place = -1;
  bit mode_seen = 1'b0;
  int mode_edge = 0;
  int issue_queue [NUM_BANDS][$];
  int issue_place_queue [NUM_BANDS][$];
  int take_queue [NUM_BANDS][$];
  int take_index_queue [NUM_BANDS][$];
  int take_count [NUM_BANDS];
  int last_issue_edge [NUM_BANDS];
  bit dump_seen [NUM_BANDS];
  int dump_edge [NUM_BANDS];
  int dump_issue_edge [NUM_BANDS];
  int dump_place [NUM_BANDS];
  int dump_take_edge [NUM_BANDS];
  int dump_take_index [NUM_BANDS];
  bit delta_open [NUM_BANDS];
  logic [31:0] delta_value [NUM_BANDS];
  bit angle_open [NUM_BANDS];
  bit lag_open [NUM_BANDS];
  int lag_write_edge [NUM_BANDS];

  // probe results
  int loop_places [PLACES];
  int loop_latest [PLACES];
  int angle_places [PLACES];
  int angle_latest [PLACES];
  int loop_lowpower = 0;
  int angle_lowpower = 0;
  int loop_held = 0;
  int loop_pending = 0;
  int probe_exempt = 0;
  int samples_traced = 0;

  always @(negedge probe_clock) begin
    probe_edge++;
    if (probe_reset_n !== 1'b1)
      probe_clear();
    else
      probe_step();
  end

  // Forget the samples in flight at a core reset
  task automatic probe_clear();
    tick_place = -1;
    mode_seen = 1'b0;
    mode_edge = probe_edge;
    for (int b = 0; b < NUM_BANDS; b++) begin
      issue_queue[b].delete();
      issue_place_queue[b].delete();
      take_queue[b].delete();
      take_index_queue[b].delete();
      take_count[b] = 0;
      last_issue_edge[b] = -100;
      dump_seen[b] = 1'b0;
      delta_open[b] = 1'b0;
      angle_open[b] = 1'b0;
      lag_open[b] = 1'b0;
    end
  endtask

  task automatic probe_step();
    int band;
    int clock_edge;
    int issue;
    int take;
    int index;
    int place;
    int cycle;
    int offset;
    int lag;

    // Note the last change of mode
    if (probe_lowpower !== mode_seen) begin
      mode_seen = probe_lowpower;
      mode_edge = probe_edge;
    end

    // Follow the place in the wide tick pattern
    // The pattern starts again at its first tick after a reset and after low-power ticks.
    if (probe_tick === 1'b1) begin
      if (probe_lowpower === 1'b1) begin
        tick_place = -1;
      end else if (tick_place < 0) begin
        tick_place = 0;
      end else begin
        if (probe_edge - tick_edge != PLACE_LENGTHS[tick_place])
          error($sformatf("probe: wide tick at place %0d lasted %0d cycles, expected %0d", tick_place,
                          probe_edge - tick_edge, PLACE_LENGTHS[tick_place]));
        tick_place = (tick_place + 1) % PLACES;
      end
      tick_edge = probe_edge;
    end

    // Stop following a band that was disabled
    for (int b = 0; b < NUM_BANDS; b++)
      if (probe_enable[b] !== 1'b1) begin
        delta_open[b] = 1'b0;
        angle_open[b] = 1'b0;
        lag_open[b] = 1'b0;
      end

    // Match each sample at the correlator input with its issue and its angle
    if (probe_sample === 1'b1) begin
      band = probe_sample_band;
      if (issue_queue[band].size() == 0 || take_queue[band].size() == 0) begin
        error($sformatf("probe: band %0d sample at the correlator without an issue or an angle", band));
      end else begin
        issue = issue_queue[band].pop_front();
        place = issue_place_queue[band].pop_front();
        take = take_queue[band].pop_front();
        index = take_index_queue[band].pop_front();
        samples_traced++;
        if (probe_edge - issue != OUTPUT_LATENCY)
          error($sformatf("probe: band %0d sample reached the correlator %0d cycles after its issue, expected %0d",
                          band, probe_edge - issue, OUTPUT_LATENCY));
        if (take - issue != ISSUE_TO_ANGLE)
          error($sformatf("probe: band %0d sample took its angle %0d cycles after its issue, expected %0d", band,
                          take - issue, ISSUE_TO_ANGLE));
        if (probe_sample_last === 1'b1) begin
          dump_seen[band] = 1'b1;
          dump_edge[band] = probe_edge;
          dump_issue_edge[band] = issue;
          dump_place[band] = place;
          dump_take_edge[band] = take;
          dump_take_index[band] = index;
          angle_open[band] = 1'b1;
        end
      end
    end

    // Open the loop check at each delta
    if (probe_delta_valid === 1'b1) begin
      band = probe_delta_band;
      if (!dump_seen[band]) begin
        error($sformatf("probe: band %0d delta without a dump", band));
      end else begin
        delta_open[band] = 1'b1;
        delta_value[band] = probe_delta;
      end
    end

    // Check the issue that adds the delta
    // A band with no issue in the tick before the one that adds the delta was parked or stopped, and its delta was
    // held in the pending correction meanwhile.
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (probe_issue[b] !== 1'b1)
        continue;
      clock_edge = probe_edge + 1;
      if (delta_open[b]) begin
        cycle = clock_edge - dump_edge[b];
        delta_open[b] = 1'b0;
        if (mode_edge >= dump_issue_edge[b]) begin
          probe_exempt++;
        end else if (cycle <= LOOP_BOUND) begin
          if (probe_forward_ok !== 1'b1) begin
            loop_held++;
          end else if (probe_forward !== delta_value[b]) begin
            error($sformatf("probe: band %0d issue at loop cycle %0d added %h, the delta is %h", b, cycle,
                            probe_forward, delta_value[b]));
          end else if (dump_place[b] < 0) begin
            loop_lowpower++;
          end else begin
            loop_places[dump_place[b]]++;
            if (cycle > loop_latest[dump_place[b]])
              loop_latest[dump_place[b]] = cycle;
          end
        end else if (clock_edge - last_issue_edge[b] <= TICK_CYCLES_MAX + 1) begin
          error($sformatf("probe: band %0d delta added at loop cycle %0d, over the bound of %0d", b, cycle,
                          LOOP_BOUND));
          note($sformatf("probe: band %0d issue at loop cycle %0d came before its delta (dump at place %0d)", b,
                         last_issue_edge[b] - dump_edge[b], dump_place[b]));
        end else begin
          loop_pending++;
        end
      end
      issue_queue[b].push_back(clock_edge);
      issue_place_queue[b].push_back(tick_place);
      last_issue_edge[b] = clock_edge;
    end

    // Count the angles that the rotator takes
    if (probe_angle_take === 1'b1) begin
      band = probe_angle_band;
      clock_edge = probe_edge + 1;
      take_count[band]++;
      take_queue[band].push_back(clock_edge);
      take_index_queue[band].push_back(take_count[band]);
      if (lag_open[band] && clock_edge > lag_write_edge[band]) begin
        lag_open[band] = 1'b0;
        index = take_count[band] - dump_take_index[band];
        lag = dump_place[band] < 0 ? ANGLE_LAG_LOWPOWER : ANGLE_LAG_WIDE;
        if (index != lag)
          error($sformatf("probe: band %0d new angle first taken %0d ticks after the dump's last sample, not %0d%s",
                          band, index, lag, dump_place[band] < 0 ? "" : $sformatf(" (place %0d)", dump_place[band])));
      end
    end

    // Check when the new angle lands
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (probe_phase_write[b] !== 1'b1)
        continue;
      clock_edge = probe_edge + 1;
      if (!angle_open[b]) begin
        error($sformatf("probe: band %0d phase average written without a dump", b));
        continue;
      end
      angle_open[b] = 1'b0;
      offset = clock_edge - dump_take_edge[b];
      if (mode_edge >= dump_issue_edge[b]) begin
        probe_exempt++;
        continue;
      end
      lag_open[b] = 1'b1;
      lag_write_edge[b] = clock_edge;
      if (offset < ANGLE_OFFSET_LOW || offset > ANGLE_OFFSET_HIGH) begin
        error($sformatf("probe: band %0d angle changed %0d cycles after the dump's last sample took it, not %0d to %0d",
                        b, offset, ANGLE_OFFSET_LOW, ANGLE_OFFSET_HIGH));
      end else if (dump_place[b] < 0) begin
        angle_lowpower++;
      end else begin
        angle_places[dump_place[b]]++;
        if (offset > angle_latest[dump_place[b]])
          angle_latest[dump_place[b]] = offset;
      end
    end
  endtask

  // Report the places and fail a wide run that missed one
  task automatic probe_report();
    string loop_text;
    string angle_text;
    string missed;
    loop_text = "";
    angle_text = "";
    missed = "";
    for (int p = 0; p < PLACES; p++) begin
      loop_text = {loop_text, $sformatf(" %0d (cycle %0d)", loop_places[p], loop_latest[p])};
      angle_text = {angle_text, $sformatf(" %0d (%0d cycles)", angle_places[p], angle_latest[p])};
      if (loop_places[p] == 0 || angle_places[p] == 0)
        missed = {missed, $sformatf(" %0d", p)};
    end
    note($sformatf("probe: %0d samples traced from issue to correlator", samples_traced));
    note($sformatf("probe: deltas added at the wide places%s, %0d in low-power mode, %0d held back, %0d pending",
                   loop_text, loop_lowpower, loop_held, loop_pending));
    note($sformatf("probe: angles changed at the wide places%s, %0d in low-power mode", angle_text,
                   angle_lowpower));
    if (probe_exempt > 0)
      note($sformatf("probe: %0d dumps near a mode switch not checked", probe_exempt));
    if (missed != "" && (test_name == "wide" || test_name == "settle64" || test_name == "settle128"))
      error($sformatf("probe: no dump with a delta and a new angle at the wide places%s", missed));
  endtask
`endif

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
    request_end_cycle = core_cycles;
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
    if (status == 8'h01 && address == REG_STATUS)
      shadow[address] = shadow[address] & ~value;
    else if (status == 8'h01)
      shadow[address] = value;
  endtask

  // Every read of STATUS compares mode_switch with the bench's copy in shadow[REG_STATUS], which the mode switches
  // set and the clearing writes and core resets clear.
  task automatic ring_read(input logic [7:0] address, output logic [63:0] value);
    logic [7:0] status;
    ring_access(1'b0, address, '0, value, status);
    if ($isunknown(value))
      error($sformatf("ring: read of 0x%02h returned unknown bits %h", address, value));
    else if (address == REG_STATUS && status == 8'h01 && value[34] !== shadow[REG_STATUS][34])
      error($sformatf("STATUS.mode_switch reads %b, expected %b (STATUS %h)", value[34], shadow[REG_STATUS][34],
                      value));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [63:0] value, input logic [63:0] mask,
                             input string what);
    logic [63:0] seen;
    // Leave mode_switch to ring_read
    if (address == REG_STATUS)
      mask = mask & ~MODE_SWITCH_MASK;
    ring_read(address, seen);
    if ((seen & mask) !== (value & mask))
      error($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", what, address, seen, value, mask));
  endtask

  // Fail on any overflow flag, and on a front-end reset flag other than those given
  task automatic check_flags(input logic [7:0] fe_reset, input string what);
    logic [63:0] status;
    ring_read(REG_STATUS, status);
    if (status[25:18] !== 8'h00)
      error($sformatf("STATUS.overflow %02h %s, expected no band to have dropped a sample (STATUS %h)",
                      status[25:18], what, status));
    if (status[33:26] !== fe_reset)
      error($sformatf("STATUS.fe_reset %02h %s, expected %02h (STATUS %h)", status[33:26], what, fe_reset, status));
    if (status[25:18] === 8'h00 && status[33:26] === fe_reset)
      note($sformatf("STATUS.overflow clear and STATUS.fe_reset %02h %s (STATUS %h)", fe_reset, what, status));
  endtask

  task automatic check_no_overflow(input string what);
    check_flags(8'h00, what);
  endtask

  // Read STATUS for its mode_switch
  task automatic read_mode_switch(input string what);
    logic [63:0] status;
    ring_read(REG_STATUS, status);
    note($sformatf("STATUS %h %s, mode_switch expected %b", status, what, shadow[REG_STATUS][34]));
  endtask

  // Clear STATUS.mode_switch alone
  // ring_read checks the bit before and after the write, and every other bit must read as before it.
  task automatic clear_mode_switch(input string what, output logic [63:0] kept);
    logic [63:0] after;
    ring_read(REG_STATUS, kept);
    ring_write(REG_STATUS, MODE_SWITCH_MASK);
    ring_read(REG_STATUS, after);
    if (((after ^ kept) & ~MODE_SWITCH_MASK) != 64'd0)
      error($sformatf("STATUS %h before and %h after writing 1 to mode_switch alone %s", kept, after, what));
    else
      note($sformatf("STATUS %h before and %h after writing 1 to mode_switch alone %s", kept, after, what));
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
    if (band == 0)
      reference_fs[tick % 16] = $time;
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

    if (shift_check) begin
      check_shifted(band, tick, sample);
      return;
    end
    if (variant_check) begin
      check_variants(band, tick, sample);
      return;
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
    int controls;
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
      if (params[15] != 0 && expected_count[b] > 0)
        $readmemh({folder, $sformatf("band%0d_late.hex", b)}, expected_late, b * OUTPUT_DEPTH,
                  b * OUTPUT_DEPTH + expected_count[b] - 1);
    end

    // Take the first CONTROL write as the start and a later one as the gain change
    case_control = '0;
    case_change = '0;
    controls = 0;
    for (int k = 0; k < setup_count; k++)
      if (setup_writes[k][71:64] == REG_CONTROL) begin
        if (controls == 0)
          case_control = setup_writes[k][63:0];
        else
          case_change = setup_writes[k][63:0];
        controls++;
      end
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
    shadow[REG_STATUS] = shadow[REG_STATUS] | MODE_SWITCH_MASK;
    sys_running = 1'b0;
    note("clk_lp drives the core, system PLL stopped");
  endtask

  task automatic leave_lowpower();
    sys_running = 1'b1;
    repeat (20) @(posedge clk_sys);
    pwr_lp_sel = 1'b0;
    wait (pwr_lp_active === 1'b0);
    switch_edge_count = core_cycles;
    shadow[REG_STATUS] = shadow[REG_STATUS] | MODE_SWITCH_MASK;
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
      own_move_tick[band] = tick;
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

    reset_after_drops(dropped_bands);
  endtask

  // Reset the front end while bands 0 and 1 drop samples at their full FIFOs
  // The other bands are stopped first, so that none leaves the lower bound once the FIFOs have lost their samples.
  // Bands 0 and 1 keep their enables and their samples through the reset. STATUS.overflow must stay as it is and
  // STATUS.fe_reset must show these two bands alone. Their samples during the reset must raise no overflow flag, so
  // the overflow flags are cleared there and must stay clear. The two bands are then restarted with a short COARSE,
  // and their samples from the third clk_fe edge after release must come out in order from sample 0 with none
  // dropped, while the flags stay as they are. A core reset clears every flag.
  task automatic reset_after_drops(input logic [7:0] dropped_bands);
    logic [63:0] status;
    monitor_on = 1'b0;
    ring_write(REG_CONTROL, case_control & ~64'hFC);
    note("front-end reset with STATUS.overflow set while bands 0 and 1 drop samples");
    @(posedge clk_fe);
    #(fe_period / 3);
    rst_fe_n = 1'b0;
    repeat (8) @(posedge clk_fe);
    ring_read(REG_STATUS, status);
    if (status[25:18] !== dropped_bands)
      error($sformatf("STATUS.overflow %02h during the front-end reset, expected %02h as before", status[25:18],
                      dropped_bands));
    if (status[33:26] !== 8'h03)
      error($sformatf("STATUS.fe_reset %02h during the front-end reset, expected 03 for bands 0 and 1",
                      status[33:26]));
    ring_write(REG_STATUS, OVERFLOW_MASK);
    check_flags(8'h03, "after clearing the overflow flags during the front-end reset");

    // Restart bands 0 and 1 during the reset
    note("restart bands 0 and 1 during the reset");
    fe_period = 9775170;
    case_control = case_control & ~64'hFC;
    ring_write(REG_CONTROL, case_control & ~64'hFF);
    for (int b = 0; b < 2; b++) begin
      own_coarse[b] = 24;
      ring_write(REG_COARSE + 8'(b), 64'(own_coarse[b]));
    end
    for (int b = 0; b < 2; b++)
      own_drop_floor[b] = -1;
    monitor_on = 1'b1;
    start_bands_quiet();
    @(posedge clk_fe);
    #(fe_period / 3);
    rst_fe_n = 1'b1;
    fe_follow = case_control[7:0];
    fe_forced = 2;
    repeat (16) @(posedge clk_fe);
    check_flags(8'h03, "after the front-end reset");
    wait_tick(0, own_coarse[0] + 40);
    check_flags(8'h03, "with the restarted bands running");
    for (int b = 0; b < 2; b++)
      if (own_checked[b] < 38)
        error($sformatf("band %0d: only %0d samples compared after the restart", b, own_checked[b]));
      else
        note($sformatf("band %0d: %0d samples compared after the restart", b, own_checked[b]));

    note("core reset with STATUS.fe_reset set");
    monitor_on = 1'b0;
    pulse_core_reset();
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

  // Step the epoch count back through 0 in re-centres
  // Every running band is held back by the same number of samples, so band 6, which lies lowest after the first
  // re-centre, leaves the lower bound and each move brings it back to its COARSE. The count steps back with the
  // bands, so the epoch that holds a move lasts 60 ticks less the move, less a multiple of 60, and fewer than 60
  // exactly when the count went through 0. The count takes its steps one a cycle while the move is built, over the
  // ticks around band 0's move, so the hold starts one tick later each time and the count reaches 0 at another
  // place among those ticks. No tick among them may show a strobe that the whole move does not explain, and a move
  // that comes well inside the epoch's first |move| ticks must step the count through 0. The run fails when no move
  // did. The steps begin at most lead ticks before band 0 applies the move (5 in wide mode, 7 in low-power mode), so
  // the move's epoch is the one that ends with the first strobe after that tick.
  task automatic sweep_epoch_zero(input int first_offset, input int tries, input int lead, input string what);
    int pause;
    int strobe;
    int first_epoch;
    int moves [$];
    int move_ticks [$];
    int move;
    int waited;
    int through_zero;
    int interval;
    int hold_tick;
    int since;
    int previous;
    bit matched [$];
    logic [7:0] running;
    logic [63:0] occupancy;
    logic [63:0] kept;
    running = '0;
    for (int b = 0; b < band_total; b++)
      running[b] = band_live[b];
    ring_read(REG_OCC + 8'd6, occupancy);
    pause = int'(occupancy[15:0]) - int'(shadow[REG_OCC_BOUNDS][8:0]) + 2;
    note($sformatf("epoch sweep %s: every band gets no samples for %0d ticks, %0d times", what, pause, tries));
    first_epoch = epoch_ticks.size();
    for (int k = 0; k < tries; k++) begin
      // Start the hold a set number of ticks after a strobe seen since the last move
      waited = epoch_ticks.size();
      while (epoch_ticks.size() == waited)
        @(negedge clk_core_out);
      strobe = epoch_ticks[epoch_ticks.size() - 1];
      wait_tick(0, strobe + first_offset + k);
      for (int b = 0; b < band_total; b++) begin
        own_move_open[b] = running[b];
        own_moves[b] = 0;
        if (running[b])
          fe_pause[b] = pause;
      end
      hold_tick = band_tick[0];
      wait_tick(0, hold_tick + pause + 16);
      move = own_move[6];
      for (int b = 0; b < band_total; b++)
        if (running[b] && !parked_mask[b] && (own_moves[b] != 1 || own_move[b] != move))
          error($sformatf("epoch sweep %s, hold %0d: band %0d moved %0d times, last by %0d, band 6 by %0d", what, k,
                          b, own_moves[b], own_move[b], move));
      moves.push_back(move);
      move_ticks.push_back(own_move_tick[0]);
      note({$sformatf("epoch sweep %s, hold %0d: from band 0 tick %0d, %0d ticks after a strobe,", what, k, hold_tick,
                      hold_tick - strobe), $sformatf(" band 0 moved by %0d at tick %0d", move, own_move_tick[0])});
    end
    // Let the last move's epoch end
    waited = epoch_ticks.size();
    while (epoch_ticks.size() < waited + 2)
      @(negedge clk_core_out);

    // Give each move the epoch that ends with the first strobe after its steps began
    for (int k = first_epoch; k < epoch_ticks.size(); k++)
      matched.push_back(1'b0);
    through_zero = 0;
    for (int m = 0; m < moves.size(); m++) begin
      int found;
      found = -1;
      for (int k = first_epoch + 1; k < epoch_ticks.size() && found < 0; k++)
        if (epoch_ticks[k - 1] <= move_ticks[m] - lead && epoch_ticks[k] > move_ticks[m] - lead)
          found = k;
      if (found < 0) begin
        error($sformatf("epoch sweep %s: no epoch strobe around the move at band 0 tick %0d", what, move_ticks[m]));
        continue;
      end
      matched[found - first_epoch] = 1'b1;
      previous = epoch_ticks[found - 1];
      interval = epoch_ticks[found] - previous;
      since = move_ticks[m] - previous;
      if ((interval + moves[m] + 600) % 60 != 0 || interval == 60)
        error({$sformatf("epoch sweep %s: the epoch from band 0 tick %0d to %0d holds the move by %0d at tick %0d,",
                         what, previous, epoch_ticks[found], moves[m], move_ticks[m]),
               $sformatf(" but lasts %0d ticks, expected %0d less a multiple of 60", interval, -moves[m])});
      else if (since >= 10 && since <= -moves[m] - 10 && interval > 60)
        error($sformatf("epoch sweep %s: the move by %0d came %0d ticks into an epoch of %0d ticks, not through 0",
                        what, moves[m], since, interval));
      else if (interval < 60)
        through_zero++;
    end
    for (int k = first_epoch + 1; k < epoch_ticks.size(); k++)
      if (!matched[k - first_epoch] && epoch_ticks[k] - epoch_ticks[k - 1] != 60)
        error($sformatf("epoch sweep %s: an epoch of %0d ticks from band 0 tick %0d to %0d holds no move", what,
                        epoch_ticks[k] - epoch_ticks[k - 1], epoch_ticks[k - 1], epoch_ticks[k]));
    note($sformatf("epoch sweep %s: %0d moves, %0d of them stepped the count through 0", what, moves.size(),
                   through_zero));
    if (through_zero == 0)
      error($sformatf("epoch sweep %s: no move stepped the epoch count through 0", what));

    // Clear mode_switch alone while the re-centre flag is set, once after the switch into low-power mode
    if (shadow[REG_STATUS][34]) begin
      clear_mode_switch($sformatf("after the epoch sweep %s", what), kept);
      if (kept[7:0] === 8'h00)
        error($sformatf("no re-centre flag set after the epoch sweep %s (STATUS %h)", what, kept));
    end
    ring_write(REG_STATUS, 64'hFFFF);
    ring_expect(REG_STATUS, 64'd0, 64'hFFFF, $sformatf("STATUS after clearing the epoch sweep %s", what));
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
    sweep_epoch_zero(epoch_wide_offset, epoch_wide_tries, 5, "in wide mode");
    sweep_stops(case_bands, 10, "wide");

    note("restart the bands in low-power mode");
    enter_lowpower();
    start_bands();
    wait_tick(0, 80);
    recentre_on(6, "in low-power mode");
    sweep_epoch_zero(epoch_lowpower_offset, epoch_lowpower_tries, 7, "in low-power mode");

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
  // low-power mode covers it. The write leaves a set number of core cycles after an output of band 0. A wide tick
  // lasts 10 or 11 cycles, so that number runs from 0 to 10 there, and 10 waits for an 11-cycle tick. After each fall
  // the sweep steps the number towards the first count not yet seen, by the difference of the counts the shorter way
  // round the tick, so that it also passes from a fall after the last slot to one before the first. The bands restart
  // between two falls.
  task automatic sweep_stops(input logic [7:0] order, input int tick_cycles, input string mode);
    int count;
    int needed;
    int span;
    int phase;
    int step;
    int waited;
    int cut;
    logic [8:0] seen;
    count = $countones(order);
    needed = (count == tick_cycles) ? count : count - 1;
    span = (count == tick_cycles) ? tick_cycles : tick_cycles + 1;
    seen = '0;
    phase = 0;
    for (int attempt = 0; attempt < 2 * tick_cycles && first_missing(seen, needed) <= needed; attempt++) begin
      if (attempt > 0) begin
        repeat (RESTART_CYCLES) @(posedge clk_core_out);
        start_bands();
        wait_tick(0, own_coarse[0] + 4);
      end

      // Send the write a set number of core cycles after an output of band 0
      waited = 0;
      do begin
        @(posedge clk_ring);
        waited++;
      end while (core_cycles - band_last_cycle[0] != phase && waited < 400);
      stop_bands(order, $sformatf("fall %0d in %s mode, %0d core cycles after band 0", attempt + 1, mode, phase), cut);
      seen[cut] = 1'b1;
      step = (first_missing(seen, needed) - cut + count) % count;
      if (step > count / 2)
        step -= count;
      phase = (phase + step + span) % span;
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
    void'($value$plusargs("epoch_wide_offset=%d", epoch_wide_offset));
    void'($value$plusargs("epoch_wide_tries=%d", epoch_wide_tries));
    void'($value$plusargs("epoch_lowpower_offset=%d", epoch_lowpower_offset));
    void'($value$plusargs("epoch_lowpower_tries=%d", epoch_lowpower_tries));
    note($sformatf("run %s, clk_sys period %0d fs", test_name, sys_period));
    power_on();
    case (test_name)
      "wide": run_wide();
      "lowpower": run_lowpower();
      "switch": run_switch();
      "ring": run_ring();
      "reset_ring": run_reset_ring();
      "reset_core": begin
        run_reset_core();
        run_reset_after_read();
      end
      "reset_fe": run_reset_fe();
      "fill": begin
        run_fill();
        run_far_moves();
        run_back_reach();
        run_low_reach();
      end
      "full": begin
        run_full();
        run_limit_moves();
      end
      "recentre": run_recentre();
      "settle64": begin
        run_settle("loop_dump64", "loop_dump128");
        run_gain_write();
      end
      "settle128": begin
        run_settle("loop_dump128", "loop_dump64");
        run_move_dumps();
      end
      "far_moves": run_far_moves();
      "limit_moves": run_limit_moves();
      "gain_write": run_gain_write();
      "reset_after_read": run_reset_after_read();
      "back_reach": run_back_reach();
      "low_reach": run_low_reach();
      "move_dumps": run_move_dumps();
      default: error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // Run the wide-mode workload
  task automatic run_wide();
    // Take the wide workload's power over the whole run
    $display("FIGURE wide_from_ns 0.00");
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
    // Mark where the low-power part of the run begins
    $display("FIGURE lowpower_from_ns %.2f", $realtime / 1.0e6);
    ring_expect(REG_STATUS, 64'h1_0000, 64'h1_0000, "STATUS.lp_active in low-power mode");
    start_bands();
    // Read fewer bands on a slower ring, as in the wide run.
    wait_tick(0, last_checked_tick(0) - 300);
    for (int b = 0; b < (ring_period > 5000000 ? 2 : band_total); b++)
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
    logic [63:0] kept;
    load_case("parked_bands");
    configure(59);
    start_bands();
    enter_tick = int'(params[7] + params[8]) / 2;
    leave_tick = int'(params[9] + params[10]) / 2;
    wait_tick(0, enter_tick - 150);
    for (int b = 0; b < band_total; b++)
      if (parked_mask[b] || b == 0)
        check_estimates(b, "before the switch");
    read_mode_switch("before the switch");
    wait_tick(0, enter_tick - 6);
    enter_lowpower();
    clear_mode_switch("in low-power mode", kept);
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
    clear_mode_switch("after the return", kept);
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
    shadow[REG_OCC_BOUNDS] = 64'h012D_0011;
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
    ring_write(REG_STATUS, OVERFLOW_MASK | FE_RESET_MASK);
    ring_expect(REG_STATUS, 64'd0, '1, "STATUS after writing 1 to the clear overflow and front-end reset bits");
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
    ring_write(REG_OCC_BOUNDS, 64'h012D_0011);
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
  // Band 5 is stopped alone first, and the other bands must run on bit for bit until the reset. After the restart
  // the core is reset once more in low-power mode.
  task automatic run_reset_core();
    check_ticks = 700;
    load_case("wide_workload");
    configure(59);
    start_bands();
    wait_tick(0, 150);
    stop_alone(8'h20, "fall of band 5 alone");
    wait_tick(0, 300);
    check_complete_until(300, "before the core reset");
    reset_core_under_traffic(1'b0);

    note("restart every band from its first sample");
    configure(59);
    start_bands();
    wait_all_checked();
    check_complete();
    check_no_overflow("after the restart");

    note("switch to low-power mode under traffic");
    enter_lowpower();
    read_mode_switch("in low-power mode before the core reset");
    if (!stream_lowpower)
      error("no low-power tick seen before the core reset in low-power mode");
    reset_core_under_traffic(1'b1);
  endtask

  // Reset the core, send a packet during the reset and one from the first ring cycle after release
  // The mode's synchronizer and edge register have no reset and keep the mode, so STATUS must read its reset value
  // after release, lp_active aside, and mode_switch must stay clear in either mode. The STATUS read comes at least
  // ten core cycles after release, by which a flag raised by the release would be set.
  task automatic reset_core_under_traffic(input bit lowpower);
    logic [87:0] reply;
    bit received;
    int release_cycle;
    if (lowpower) begin
      note("core reset under traffic in low-power mode");
      @(posedge clk_lp);
      #(lp_period / 3);
    end
    else begin
      note("core reset under traffic in wide mode");
      @(posedge clk_sys);
      #(sys_period / 3);
    end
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
    release_cycle = core_cycles;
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
    ring_expect(REG_STATUS, lowpower ? 64'h1_0000 : 64'd0, '1, "STATUS after the core reset");
    if (request_end_cycle - release_cycle < 10)
      error($sformatf("STATUS read %0d core cycles after the core reset, expected ten or more",
                      request_end_cycle - release_cycle));
    else
      note($sformatf("STATUS read %0d core cycles after the core reset", request_end_cycle - release_cycle));
    ring_expect(REG_LOG_PTR, 64'd0, '1, "LOG_PTR after the core reset");
    check_some_registers("after the core reset");
  endtask

  // Reset the front end under traffic and restart the bands
  // Bands 2 and 5 are stopped before the reset, so that STATUS.fe_reset must show the six running bands alone. A
  // clearing write during the reset must leave them set. Band 2 is restarted during the reset and must be flagged
  // from then, while band 5 stays off and must stay clear. The flags must hold after release, clear with their
  // write and clear with a core reset.
  task automatic run_reset_fe();
    check_ticks = 700;
    load_case("wide_workload");
    configure(59);
    start_bands();
    wait_tick(0, 250);
    stop_alone(8'h24, "fall of bands 2 and 5 before the front-end reset");
    wait_tick(0, 300);

    note("front-end reset under traffic, bands 2 and 5 off");
    @(posedge clk_fe);
    #(fe_period / 3);
    rst_fe_n = 1'b0;
    for (int b = 0; b < band_total; b++)
      band_checked[b] = 1'b0;
    repeat (8) @(posedge clk_fe);
    for (int b = 0; b < band_total; b++)
      fe_on[b] = 1'b0;
    check_some_registers("during the front-end reset");
    check_flags(8'hDB, "during the front-end reset");
    ring_write(REG_STATUS, FE_RESET_MASK);
    check_flags(8'hDB, "after their clearing write during the front-end reset");

    // Restart the bands that ran, and band 2, while the front end is still in reset. The samples at the first two
    // clk_fe edges after release must be ignored, so the case's first sample goes to the third.
    note("restart every band but band 5 during the reset");
    ring_write(REG_CONTROL, case_control & ~64'hFF);
    case_control[5] = 1'b0;
    start_bands_quiet();
    @(posedge clk_fe);
    #(fe_period / 3);
    rst_fe_n = 1'b1;
    fe_follow = case_control[7:0];
    fe_forced = 2;
    note("samples from the first clk_fe edge after release, the first two to be ignored");
    repeat (16) @(posedge clk_fe);
    check_flags(8'hDF, "after the front-end reset");
    ring_write(REG_STATUS, 64'(8'h0F) << 26);
    check_flags(8'hD0, "after writing 1 to the flags of bands 0 to 3");
    wait_all_checked();
    check_complete();
    check_flags(8'hD0, "at the end of the run");

    note("core reset with STATUS.fe_reset set");
    monitor_on = 1'b0;
    pulse_core_reset();
    ring_expect(REG_STATUS, 64'd0, '1, "STATUS after the core reset");
  endtask

  // Pulse the core reset while the bands are stopped or unwatched
  task automatic pulse_core_reset();
    @(posedge clk_sys);
    #(sys_period / 3);
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_fe);
    @(negedge clk_ring);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_ring);
    reset_shadow();
  endtask

  // Clear some band enables while the other bands run
  // The write takes effect after the node has taken the packet's last byte and before the answer's first byte
  // leaves. A stopped band must therefore keep issuing up to that last byte, and it may have no output more than 34
  // core cycles after the answer began. The outputs that leave in between are still compared with the model, and
  // so is every output of the other bands, which must run on without a lost or repeated tick.
  task automatic stop_alone(input logic [7:0] bands, input string what);
    int others [NUM_BANDS];
    for (int b = 0; b < band_total; b++)
      others[b] = band_matched[b];
    ring_write(REG_CONTROL, shadow[REG_CONTROL] & ~64'(bands));
    for (int b = 0; b < band_total; b++)
      if (bands[b])
        band_stop_cycle[b] = answer_cycle + OUTPUT_LATENCY;

    // Watch for one more pipeline length and two more ticks
    while (core_cycles <= answer_cycle + 2 * OUTPUT_LATENCY + 2 * TICK_CYCLES_MAX)
      @(posedge clk_core_out);
    for (int b = 0; b < band_total; b++) begin
      if (bands[b]) begin
        if (band_last_cycle[b] + TICK_CYCLES_MAX < request_end_cycle + OUTPUT_LATENCY)
          error($sformatf("%s: band %0d out last %0d core cycles after the packet's last byte, so it stopped early",
                          what, b, band_last_cycle[b] - request_end_cycle));
        else
          note($sformatf("%s: band %0d out last %0d core cycles after the packet's last byte, %0d after the answer",
                         what, b, band_last_cycle[b] - request_end_cycle, band_last_cycle[b] - answer_cycle));
        band_live[b] = 1'b0;
        band_checked[b] = 1'b0;
      end
      else if (band_live[b] && band_matched[b] == others[b])
        error($sformatf("%s: band %0d had no output compared since the write", what, b));
    end
  endtask

  // Check that every line before a tick was compared
  task automatic check_complete_until(input int tick, input string what);
    for (int b = 0; b < band_total; b++)
      if (band_checked[b] && band_matched[b] + band_skipped[b] + band_unchecked[b] < tick)
        error($sformatf("%s: band %0d matched %0d of the %0d lines before tick %0d", what, b, band_matched[b], tick,
                        tick));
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
    ring_expect(REG_STATUS, 64'd0, 64'hFFFF | OVERFLOW_MASK | FE_RESET_MASK,
                "STATUS bound, re-centre, overflow and front-end reset flags");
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

  // Read the model's line of a moved band
  // Line k holds the output at position -COARSE + k * RATE, so a band moved by n ticks outputs line t + n at tick t.
  // A line before the first one lies wholly before sample 0, whose output is zero.
  function automatic logic [27:0] shifted_line(input int band, input int index);
    if (index < 0 || index >= expected_count[band])
      return '0;
    return expected_samples[band * OUTPUT_DEPTH + index][27:0];
  endfunction

  function automatic int find_line(input int band, input logic [27:0] sample, input int around);
    for (int d = 0; d <= 700; d++) begin
      if (around + d < expected_count[band] && shifted_line(band, around + d) == sample)
        return around + d;
      if (d > 0 && around - d >= 0 && shifted_line(band, around - d) == sample)
        return around - d;
    end
    return -1;
  endfunction

  // Report the first fault of a band in each move and count the others
  task automatic shift_fault(input int band, input string message);
    shift_faults[band]++;
    if (shift_faults[band] == 1)
      error(message);
  endtask

  // Check a band's output against the model at its shift
  // While a move is open, a band may output zero, the line of its old shift, or the line of a later stage of the
  // move. After a zero it takes the latest stage that matches, because a move and its return can give the old shift
  // again. Once the move is closed, every output must be its line, and a zero only where the line is zero.
  task automatic check_shifted(input int band, input int tick, input logic [27:0] sample);
    int base;
    int found;
    int low;
    int high;
    string allowed;
    logic [27:0] line;
    base = tick + shift_ticks[band];
    if (base + shift_pick[band] >= expected_count[band]) begin
      shift_fault(band, $sformatf("band %0d tick %0d: line %0d lies past the end of the case", band, tick,
                                  base + shift_pick[band]));
      return;
    end
    line = shifted_line(band, base + shift_pick[band]);
    if (sample == '0) begin
      if (line != '0 && !move_open)
        shift_fault(band, $sformatf("band %0d tick %0d: zero output where I %0d Q %0d (line %0d) was due", band, tick,
                                    $signed(line[13:0]), $signed(line[27:14]), base + shift_pick[band]));
      else if (line != '0)
        shift_zeros[band]++;
      shift_gap[band] = 1'b1;
      return;
    end

    // Take the latest matching stage after a zero, else the current one first
    if (move_open) begin
      for (int stage = move_low.size(); stage > shift_stage[band]; stage--) begin
        low = move_low[stage - 1];
        high = move_high[stage - 1];
        for (int n = low; n <= high; n++) begin
          if ((shift_gap[band] || sample != line) && sample == shifted_line(band, base + n)) begin
            shift_stage[band] = stage;
            shift_pick[band] = n;
            shift_taken[band] = tick;
            shift_gap[band] = 1'b0;
            shift_compared[band]++;
            return;
          end
        end
      end
    end
    shift_gap[band] = 1'b0;
    if (sample == line) begin
      shift_compared[band]++;
      return;
    end
    found = find_line(band, sample, base + shift_pick[band]);
    allowed = "";
    if (move_open)
      allowed = "zero, a moved line or ";
    shift_fault(band, {$sformatf("band %0d tick %0d: output I %0d Q %0d where %sI %0d Q %0d (line %0d) was due, ", band,
                                 tick, $signed(sample[13:0]), $signed(sample[27:14]), allowed, $signed(line[13:0]),
                                 $signed(line[27:14]), base + shift_pick[band]),
                       found < 0 ? "no line of the band"
                                 : $sformatf("the line of a shift by %0d ticks", found - tick)});
  endtask

  // Give the ticks that a re-centre moves every band, from an occupancy read just before it
  // The move is the occupancy less COARSE, divided by RATE and rounded, at most 511 ticks either way. The
  // occupancy may step by one before the check, and a half tick may round either way.
  task automatic move_range(input int band, input int occupancy, input int coarse, output int low, output int high);
    real ratio;
    ratio = real'(fe_step[band]) / 4294967296.0;
    low = int'($floor(real'(occupancy - 1 - coarse) / ratio));
    high = int'($ceil(real'(occupancy + 1 - coarse) / ratio));
    low = low < -511 ? -511 : (low > 511 ? 511 : low);
    high = high < -511 ? -511 : (high > 511 ? 511 : high);
  endtask

  task automatic open_move();
    for (int b = 0; b < band_total; b++) begin
      shift_stage[b] = 0;
      shift_pick[b] = 0;
      shift_gap[b] = 1'b0;
      shift_zeros[b] = 0;
      shift_least_zeros[b] = 0;
      shift_taken[b] = -1;
      shift_faults[b] = 0;
    end
    move_open = 1'b1;
  endtask

  // Close the move once every band must be exact again
  // Every running band must have taken the same move. A band that has output only zeros since its last exact
  // output, because its moved window lies before sample 0 or its samples have not arrived, takes the move of the
  // others, or the planned one when it is exact, and its later outputs are compared at that shift.
  task automatic close_move(input string what);
    int last;
    int common;
    bit known;
    string text;
    last = move_low.size();
    known = move_low[last - 1] == move_high[last - 1];
    common = move_low[last - 1];
    for (int b = 0; b < band_total; b++)
      if (band_live[b] && band_started[b] && shift_stage[b] == last && !known) begin
        common = shift_pick[b];
        known = 1'b1;
      end
    text = "";
    for (int b = 0; b < band_total; b++) begin
      if (!band_live[b] || !band_started[b])
        continue;
      if (shift_stage[b] == last) begin
        if (known && shift_pick[b] != common)
          error($sformatf("%s: band %0d moved by %0d ticks and the others by %0d", what, b, shift_pick[b], common));
      end
      else if (!shift_gap[b] || !known)
        shift_fault(b, $sformatf("%s: band %0d had no output at its moved position by band 0 tick %0d, %0d zeros %s",
                                 what, b, band_tick[0], shift_zeros[b], "where samples were due"));
      if (shift_stage[b] != last && known)
        shift_pick[b] = common;
      if (shift_zeros[b] < shift_least_zeros[b])
        error($sformatf("%s: band %0d output %0d zeros, expected at least %0d while its window had no samples", what,
                        b, shift_zeros[b], shift_least_zeros[b]));
      if (shift_faults[b] > 1)
        error($sformatf("%s: band %0d had %0d more faults", what, b, shift_faults[b] - 1));
      if (shift_taken[b] < 0)
        text = {text, $sformatf(", band %0d by %0d with no moved output before the close, %0d zeros", b,
                                shift_pick[b], shift_zeros[b])};
      else
        text = {text, $sformatf(", band %0d by %0d from tick %0d, %0d zeros", b, shift_pick[b], shift_taken[b],
                                shift_zeros[b])};
      shift_ticks[b] += shift_pick[b];
      shift_pick[b] = 0;
      shift_stage[b] = 0;
      shift_faults[b] = 0;
    end
    move_open = 1'b0;
    note($sformatf("%s: moved%s", what, text));
  endtask

  // Note every running band's occupancy
  task automatic note_occupancy(input string what);
    int value;
    string text;
    text = "";
    for (int b = 0; b < band_total; b++)
      if (band_live[b]) begin
        read_band_occupancy(b, value);
        text = {text, $sformatf(" %0d:%0d", b, value)};
      end
    note($sformatf("%s: occupancies%s", what, text));
  endtask

  // Read one band's occupancy
  task automatic read_band_occupancy(input int band, output int value);
    logic [63:0] word;
    ring_read(REG_OCC + 8'(band), word);
    value = int'($signed(word[15:0]));
  endtask

  // Check that the re-centre flag of the violating band is set, and clear every flag
  task automatic check_recentre_flags(input logic [7:0] bands, input string what);
    logic [63:0] status;
    ring_read(REG_STATUS, status);
    if ((status[7:0] & bands) !== bands)
      error($sformatf("%s: STATUS %h, expected re-centre bits %02h", what, status, bands));
    if (status[25:18] !== 8'h00)
      error($sformatf("%s: STATUS.overflow %02h", what, status[25:18]));
    ring_write(REG_STATUS, 64'hFFFF);
  endtask

  // Start bands of the loaded case while the others run on
  task automatic start_some(input logic [7:0] bands);
    logic [7:0] rising;
    rising = bands & ~shadow[REG_CONTROL][7:0];
    for (int b = 0; b < band_total; b++)
      if (rising[b]) begin
        clear_band(b);
        band_live[b] = 1'b1;
        shift_ticks[b] = 0;
        shift_pick[b] = 0;
        shift_stage[b] = 0;
      end
    ring_write(REG_CONTROL, case_control & ~64'hFF | 64'(bands));
    repeat (2) @(posedge clk_fe);
    for (int b = 0; b < band_total; b++)
      if (rising[b])
        fe_on[b] = 1'b1;
    note($sformatf("bands %02h started, %02h running", rising, bands));
  endtask

  // Stop every band and reset the core, then load a case for a phase of its own
  task automatic begin_phase(input string name);
    monitor_on = 1'b0;
    for (int b = 0; b < band_total; b++)
      clear_band(b);
    own_stimulus = 1'b0;
    shift_check = 1'b0;
    variant_check = 1'b0;
    fe_period = 9775170;
    ring_period = 5000000;
    pulse_core_reset();
    load_case(name);
    configure(59);
    phase_bounds = shadow[REG_OCC_BOUNDS];
    moved_bands = '0;
    for (int b = 0; b < band_total; b++)
      shift_compared[b] = 0;
    monitor_on = 1'b1;
  endtask

  task automatic end_phase(input string what);
    string text;
    text = "";
    for (int b = 0; b < band_total; b++)
      if (band_started[b])
        text = {text, $sformatf(" %0d:%0d", b, shift_compared[b])};
    note($sformatf("%s: outputs compared with the model%s", what, text));
    monitor_on = 1'b0;
    ring_write(REG_CONTROL, case_control & ~64'hFF);
    for (int b = 0; b < band_total; b++)
      clear_band(b);
    shift_check = 1'b0;
  endtask

  // Move bands at RATE 1.0 back over sample 0, back to near full and forward by 127 ticks
  // Bands 0, 3 and 5 start together, and band 5 is started again 300 ticks later, when every word of its delay line
  // holds a sample of its first start. Band 3 has COARSE 290, and its first 40 samples are held back, so that it
  // settles near 240. Band 0 then leaves the lower bound with COARSE 45 above its occupancy, so every band moves back
  // 45 ticks. That puts band 5 from about position 16, where its window has passed sample 0, wholly before sample 0
  // again, and band 3 back to near its COARSE, more samples than the delay line holds. Next band 0 leaves an upper
  // bound just under its occupancy with COARSE 127 below it, and every band moves 127 ticks forward, which with the
  // tick's own step is a jump of 128 samples. Band 3 lies above that bound too, and band 0, the lowest such band,
  // sets the move.
  task automatic run_far_moves();
    int occupancy;
    int low;
    int high;
    int trigger;
    note("phase far_moves: bands 0, 3 and 5 at RATE 1.0 moved back 45 and forward 127 ticks");
    begin_phase("recentre_fast");
    shift_check = 1'b1;
    start_some(8'h29);
    fe_pause[3] = 40;
    wait_tick(0, 300);

    // Stop band 5 once its line holds a sample in every word, and start it again
    ring_write(REG_CONTROL, case_control & ~64'hFF | 64'h09);
    repeat (RESTART_CYCLES) @(posedge clk_core_out);
    band_live[5] = 1'b0;
    start_some(8'h29);
    wait_tick(5, 88);

    // Move back 45 ticks
    read_band_occupancy(0, occupancy);
    ring_write(REG_COARSE, 64'(occupancy + 45));
    move_range(0, occupancy, occupancy + 45, low, high);
    move_low = '{low};
    move_high = '{high};
    open_move();
    ring_write(REG_OCC_BOUNDS, phase_bounds & ~64'h1FF | 64'(occupancy + 2));
    trigger = band_tick[0];
    note($sformatf("band 0 at occupancy %0d below the lower bound %0d, a move of %0d to %0d ticks, band 5 at tick %0d",
                   occupancy, occupancy + 2, low, high, band_tick[5]));
    wait_tick(0, trigger + 30);
    close_move("move back 45");
    ring_write(REG_OCC_BOUNDS, phase_bounds);
    check_recentre_flags(8'h01, "move back 45");
    note_occupancy("after the move back 45");
    wait_tick(0, band_tick[0] + 80);

    // Move forward 127 ticks
    read_band_occupancy(0, occupancy);
    ring_write(REG_COARSE, 64'(occupancy - 127));
    move_range(0, occupancy, occupancy - 127, low, high);
    move_low = '{low};
    move_high = '{high};
    open_move();
    ring_write(REG_OCC_BOUNDS, 64'(occupancy - 10) << 16 | phase_bounds & 64'h1FF);
    trigger = band_tick[0];
    note($sformatf("band 0 at occupancy %0d above the upper bound %0d, a move of %0d to %0d ticks", occupancy,
                   occupancy - 10, low, high));
    wait_tick(0, trigger + 40);
    close_move("move forward 127");
    ring_write(REG_OCC_BOUNDS, phase_bounds);
    check_recentre_flags(8'h01, "move forward 127");
    note_occupancy("after the move forward 127");
    wait_tick(0, band_tick[0] + 250);
    end_phase("far_moves");
  endtask

  // Move at the limit of 511 ticks, back at RATE 0.4 and forward with a band at RATE 1.0
  // Band 0 runs alone at RATE 0.4 until its position will be about 220 samples past sample 0 when the move applies.
  // With COARSE 290 it leaves the lower bound and moves back the most, 511 ticks or 204.4 samples, to an occupancy
  // of about 240. Band 3 then starts at RATE 1.0, and band 0 leaves an upper bound with COARSE 0, so every band
  // moves 511 ticks forward. That puts band 3 over 400 samples ahead of the last it has received, so its window stays
  // empty and it must output zero, at least for the 16 ticks that a new re-centre waits. Band 3 then leaves the
  // lower bound, and with its COARSE set above its old occupancy it moves every band back 511 ticks, to where each
  // band was before.
  task automatic run_limit_moves();
    int occupancy;
    int other;
    int low;
    int high;
    int trigger;
    note("phase limit_moves: band 0 at RATE 0.4 moved back 511 ticks, then with band 3 forward and back 511");
    begin_phase("recentre_slow");
    shift_check = 1'b1;
    start_some(8'h01);
    wait_tick(0, 560);

    // Move back 511 ticks
    read_band_occupancy(0, occupancy);
    ring_write(REG_COARSE, 64'd290);
    move_range(0, occupancy, 290, low, high);
    move_low = '{low};
    move_high = '{high};
    open_move();
    ring_write(REG_OCC_BOUNDS, phase_bounds & ~64'h1FF | 64'(occupancy + 2));
    trigger = band_tick[0];
    note($sformatf("band 0 at occupancy %0d below the lower bound %0d, a move of %0d to %0d ticks", occupancy,
                   occupancy + 2, low, high));
    wait_tick(0, trigger + 90);
    close_move("move back 511");
    ring_write(REG_OCC_BOUNDS, phase_bounds);
    check_recentre_flags(8'h01, "move back 511");
    note_occupancy("after the move back 511");

    // Move forward 511 ticks and back
    start_some(8'h09);
    wait_tick(3, 150);
    read_band_occupancy(0, occupancy);
    read_band_occupancy(3, other);
    ring_write(REG_COARSE + 8'd3, 64'(other + 5));
    ring_write(REG_COARSE, 64'd0);
    move_range(0, occupancy, 0, low, high);
    move_low = '{low, 0};
    move_high = '{high, 0};
    open_move();
    shift_least_zeros[3] = 16;
    ring_write(REG_OCC_BOUNDS, 64'(occupancy - 20) << 16 | phase_bounds & 64'h1FF);
    ring_write(REG_OCC_BOUNDS, phase_bounds);
    trigger = band_tick[0];
    note($sformatf("band 0 at occupancy %0d above the upper bound %0d, a move of %0d to %0d ticks, band 3 at %0d",
                   occupancy, occupancy - 20, low, high, other));
    wait_tick(0, trigger + 180);
    close_move("move forward 511 and back");
    check_recentre_flags(8'h09, "move forward 511 and back");
    note_occupancy("after the move forward 511 and back");
    wait_tick(0, band_tick[0] + 150);
    end_phase("limit_moves");
  endtask

  // Compare a band's output with both outcomes of a gain write
  // Line t of the early file has the new gains from the case's change dump on, and that of the late file from the
  // dump after it. A band must follow one of them over every tick compared.
  task automatic check_variants(input int band, input int tick, input logic [27:0] sample);
    logic [27:0] early;
    logic [27:0] late;
    if (tick > variant_until)
      return;
    early = expected_samples[band * OUTPUT_DEPTH + tick][27:0];
    late = expected_late[band * OUTPUT_DEPTH + tick][27:0];
    if (sample !== early)
      variant_left[band][0] = 1'b0;
    if (sample !== late)
      variant_left[band][1] = 1'b0;
    if (variant_left[band] == 2'b00 && !variant_failed[band]) begin
      variant_failed[band] = 1'b1;
      error({$sformatf("band %0d tick %0d: I %0d Q %0d, expected I %0d Q %0d (new gains from dump %0d)", band, tick,
                       $signed(sample[13:0]), $signed(sample[27:14]), $signed(early[13:0]), $signed(early[27:14]),
                       params[15]),
             $sformatf(" or I %0d Q %0d (from dump %0d)", $signed(late[13:0]), $signed(late[27:14]), params[15] + 1)});
    end
  endtask

  // Write the gains around the end of a dump until the write has fallen at every band's loop read
  // Each try restarts all eight bands with one CONTROL value and writes the other one near the end of dump 1. In
  // wide mode the bands end their dumps in consecutive cycles, so the count of bands that kept the old gains for
  // that dump places the write among their reads. The tries alternate the direction of the change. Each write's
  // last byte is taken a set number of core cycles from band 0's last output of the dump, which 10 ticks, two whole
  // wide patterns of 52 cycles, before it foretell exactly, and clk_ring is held once so that its edge falls there.
  // The sweep first steps back to a write that every band reads after it, and then steps on one core cycle at a time
  // until every band has read before it. Each step that raises the count by one has fallen just after the read of
  // one more band.
  task automatic run_gain_write();
    int last_tick;
    int aim;
    int kept;
    int lost;
    int previous;
    longint dump_end;
    longint last_byte;
    longint rise;
    logic [8:0] seen;
    string pattern;
    note("phase gain_write: gain writes swept over the loop reads at the end of dump 1");
    begin_phase("gains_faster");
    variant_check = 1'b1;
    last_tick = (int'(params[15]) + 1) * dump_length - 1;
    variant_until = last_tick + 16;
    aim = -12;
    previous = -1;
    seen = '0;
    for (int attempt = 0; attempt < 16 && previous < 8; attempt++) begin
      load_case(attempt % 2 == 0 ? "gains_faster" : "gains_slower");
      for (int b = 0; b < band_total; b++) begin
        variant_left[b] = 2'b11;
        variant_failed[b] = 1'b0;
      end
      monitor_on = 1'b1;
      start_bands();

      // Take the write's last byte a set number of core cycles from band 0's last output of the dump
      wait_tick(0, last_tick - 10);
      dump_end = reference_fs[(last_tick - 10) % 16] + 104 * sys_period;
      last_byte = dump_end + longint'(aim) * sys_period;
      rise = last_byte - 11 * ring_period;
      ring_rise_at = rise;
      @(posedge clk_ring);
      if ($time != rise)
        error($sformatf("gain write %0d: clk_ring rose at %0d fs, not at %0d fs", attempt, $time, rise));
      ring_write(REG_CONTROL, case_change);
      wait_tick(0, variant_until + 1);
      monitor_on = 1'b0;
      ring_write(REG_CONTROL, case_change & ~64'hFF);
      repeat (RESTART_CYCLES) @(posedge clk_core_out);

      // Count the bands that kept the old gains for the dump
      kept = 0;
      lost = 0;
      pattern = "";
      for (int b = 0; b < band_total; b++) begin
        kept += variant_left[b] == 2'b10;
        lost += variant_left[b] == 2'b00;
        pattern = {pattern, variant_left[b] == 2'b10 ? "o" : (variant_left[b] == 2'b01 ? "n" :
                                                              (variant_left[b] == 2'b00 ? "x" : "?"))};
      end
      kept += lost;
      note($sformatf("gain write %0d (%s): last byte taken %0d core cycles from the dump's end, bands %s, count %0d",
                     attempt, attempt % 2 == 0 ? "faster" : "slower", aim, pattern, kept));

      // Step back until no band has read first, then forward one cycle at a time
      if (previous < 0 && kept > 0) begin
        aim -= kept + 1;
        continue;
      end
      if (previous >= 0 && kept == previous + 1)
        seen[kept] = 1'b1;
      else if (previous >= 0 && kept != previous)
        error($sformatf("gain write %0d: the count went from %0d to %0d in one core cycle", attempt, previous, kept));
      previous = kept;
      aim++;
    end
    for (int c = 1; c <= 8; c++)
      if (!seen[c])
        error($sformatf("no gain write fell just after the loop read of band %0d", c - 1));
    variant_check = 1'b0;
    for (int b = 0; b < band_total; b++)
      clear_band(b);
  endtask

  // Reset the core just after it has performed a ring read
  // The read goes to the node at 50 MHz, and rst_core_n falls a set time after the clk_ring edge that takes the
  // packet's last byte and rises 100 ns later. Every answer must be 02, or the outcome of the read when the core
  // performed it: 01 with the ID, or 03 with 0 for an address outside the map.
  task automatic read_across_reset(input logic [7:0] address, input longint delay, output int outcome);
    logic [87:0] reply;
    bit received;
    ring_send({8'h00, 64'd0, address, 1'b0, 7'd0});
    #(delay - ring_period / 2);
    rst_core_n = 1'b0;
    fork
      begin
        #100000000;
        rst_core_n = 1'b1;
      end
      ring_wait_reply(reply, received);
    join
    repeat (6) @(posedge clk_ring);
    reset_shadow();
    outcome = -1;
    if (!received)
      error($sformatf("no answer to the read of 0x%02h with the core reset %0.1f ns after its last byte", address,
                      real'(delay) / 1.0e6));
    else if (reply[15:8] !== address || reply[7:0] !== 8'h7F)
      error($sformatf("answer header %02h %02h to the read of 0x%02h", reply[7:0], reply[15:8], address));
    else if (reply[87:80] === 8'h02)
      outcome = 0;
    else if (address == REG_ID && reply[87:80] === 8'h01 && reply[79:16] === ID_VALUE)
      outcome = 1;
    else if (address != REG_ID && reply[87:80] === 8'h03 && reply[79:16] === 64'd0)
      outcome = 1;
    else
      error($sformatf("read of 0x%02h with the core reset %0.1f ns after its last byte answered %02h with data %h",
                      address, real'(delay) / 1.0e6, reply[87:80], reply[79:16]));
  endtask

  // Sweep the reset in steps of 5 ns from 40 to 140 ns, from a reset that meets the request to one after the node has
  // taken the core's answer, so that each address must get both kinds of answer
  task automatic run_reset_after_read();
    logic [7:0] addresses [2] = '{REG_ID, 8'h07};
    int outcome;
    int counts [3];
    note("phase reset_after_read: core resets swept over a read of ID and of an unmapped address");
    if (pwr_lp_active === 1'b1)
      leave_lowpower();
    monitor_on = 1'b0;
    ring_period = 20000000;
    repeat (4) @(posedge clk_ring);
    for (int a = 0; a < 2; a++) begin
      counts = '{0, 0, 0};
      for (longint delay = 40000000; delay <= 140000000; delay += 5000000) begin
        read_across_reset(addresses[a], delay, outcome);
        counts[outcome + 1]++;
      end
      note($sformatf("read of 0x%02h across a core reset: %0d not performed, %0d performed, %0d wrong",
                     addresses[a], counts[1], counts[2], counts[0]));
      if (counts[1] == 0 || counts[2] == 0)
        error($sformatf("the resets missed the read of 0x%02h, %0d answers 02 and %0d performed", addresses[a],
                        counts[1], counts[2]));
    end
    ring_period = 5000000;
  endtask

  // Move back a band far above its COARSE
  // Bands 0 and 5 start together at RATE 1.0 with COARSE 150 and 120, and band 0's first 30 samples are held back,
  // so both settle near 111. With COARSE[0] raised by 174 just before the move, band 0 leaves a lower bound just above
  // its occupancy, and every band moves back 174 ticks. Both bands land near 285, band 5 over 160 samples above its
  // COARSE, so its window goes back over about 30 more words than the delay line keeps behind a band at its COARSE
  // occupancy. Band 5 must repeat the 174 samples before the move and stay aligned with band 0.
  task automatic run_back_reach();
    int occupancy;
    int low;
    int high;
    int trigger;
    note("phase back_reach: bands 0 and 5 at RATE 1.0 moved back 174 ticks, band 5 to over 160 above its COARSE");
    begin_phase("recentre_fast");
    shift_check = 1'b1;
    start_some(8'h21);
    fe_pause[0] = 30;
    wait_tick(0, 400);
    note_occupancy("before the move back 174");
    read_band_occupancy(0, occupancy);
    ring_write(REG_COARSE, 64'(occupancy + 174));
    move_range(0, occupancy, occupancy + 174, low, high);
    move_low = '{low};
    move_high = '{high};
    open_move();
    ring_write(REG_OCC_BOUNDS, phase_bounds & ~64'h1FF | 64'(occupancy + 2));
    trigger = band_tick[0];
    note($sformatf("band 0 at occupancy %0d below the lower bound %0d, a move of %0d to %0d ticks", occupancy,
                   occupancy + 2, low, high));
    wait_tick(0, trigger + 40);
    close_move("move back 174");
    ring_write(REG_OCC_BOUNDS, phase_bounds);
    check_recentre_flags(8'h01, "move back 174");
    note_occupancy("after the move back 174");
    wait_tick(0, band_tick[0] + 100);
    end_phase("back_reach");
  endtask

  // Move back a band more than 245 ticks from a low occupancy
  // Band 0 runs alone at RATE 1.0, and before each move back it is moved forward to COARSE 31. At that occupancy its
  // window needs samples that the FIFO would otherwise hold back, so the delay line keeps only the 248 samples behind
  // the window. A move back of 246 ticks must be taken whole, and one of 255 ticks may be cut to what the line holds,
  // but never below 246 ticks. From its first output at the new position the band must give the samples of that
  // position, never the samples 256 later that the words written over hold.
  localparam int LOW_REACH_COARSE = 31;
  localparam int LOW_REACH_KEPT = 246;

  task automatic run_low_reach();
    note("phase low_reach: band 0 at RATE 1.0 moved back 246 and 255 ticks from an occupancy near 31");
    begin_phase("recentre_fast");
    shift_check = 1'b1;
    start_some(8'h01);
    wait_tick(0, 450);

    // Move back 246 ticks
    move_to_low("move forward to COARSE 31");
    move_back_low(246, "move back 246");

    // Move back 255 ticks
    move_to_low("move forward to COARSE 31 again");
    move_back_low(255, "move back 255");
    end_phase("low_reach");
  endtask

  // Move every band forward until band 0 lies near its low COARSE
  task automatic move_to_low(input string what);
    int occupancy;
    int low;
    int high;
    int trigger;
    read_band_occupancy(0, occupancy);
    ring_write(REG_COARSE, 64'(LOW_REACH_COARSE));
    move_range(0, occupancy, LOW_REACH_COARSE, low, high);
    move_low = '{low};
    move_high = '{high};
    open_move();
    ring_write(REG_OCC_BOUNDS, 64'(occupancy - 10) << 16 | phase_bounds & 64'h1FF);
    trigger = band_tick[0];
    note($sformatf("%s: band 0 at occupancy %0d above the upper bound %0d, a move of %0d to %0d ticks", what,
                   occupancy, occupancy - 10, low, high));
    wait_tick(0, trigger + 60);
    close_move(what);
    ring_write(REG_OCC_BOUNDS, phase_bounds);
    check_recentre_flags(8'h01, what);
    wait_tick(0, band_tick[0] + 100);
    note_occupancy({"after the ", what});
  endtask

  // Move every band back from band 0's low occupancy
  // A move asked beyond LOW_REACH_KEPT ticks may be cut, so the bench then accepts every move from LOW_REACH_KEPT
  // ticks to the one asked.
  task automatic move_back_low(input int ticks, input string what);
    int occupancy;
    int after;
    int low;
    int high;
    int trigger;
    int shift_before;
    read_band_occupancy(0, occupancy);
    ring_write(REG_COARSE, 64'(occupancy + ticks));
    move_range(0, occupancy, occupancy + ticks, low, high);
    if (ticks > LOW_REACH_KEPT)
      high = -LOW_REACH_KEPT;
    move_low = '{low};
    move_high = '{high};
    open_move();
    shift_before = shift_ticks[0];
    ring_write(REG_OCC_BOUNDS, phase_bounds & ~64'h1FF | 64'(occupancy + 2));
    trigger = band_tick[0];
    note($sformatf("%s: band 0 at occupancy %0d below the lower bound %0d, COARSE %0d, a move of %0d to %0d ticks",
                   what, occupancy, occupancy + 2, occupancy + ticks, low, high));
    wait_tick(0, trigger + 60);
    close_move(what);
    ring_write(REG_OCC_BOUNDS, phase_bounds);
    check_recentre_flags(8'h01, what);
    read_band_occupancy(0, after);
    note($sformatf("%s: band 0 moved back %0d ticks of the %0d asked, its occupancy from %0d to %0d", what,
                   shift_before - shift_ticks[0], ticks, occupancy, after));
    wait_tick(0, band_tick[0] + 100);
  endtask

  // Discard every dump that holds a tick of a band's move
  // Band 0 runs alone at RATE 1.0 with its delay log on and is moved by 20, -50 and 20 ticks, each time by a bound
  // written just past its occupancy. After moves of S ticks in all, its dump counter wraps at the ticks t where t + S is
  // a multiple of 64. A move of n ticks is applied by the issue of the re-centre's tick T plus 3 (n = 20) or 6
  // (n = -50), so the issue after it is the band's first at its new position. Each bound is written so that the first
  // wrap after the move comes 3 or 5 ticks after T, between the build of the move and that first issue, where the old
  // position's samples meet the counter and tones of the new one, and the last wrap before T lies at least 40 ticks
  // before it.
  // LOG_PTR is read before T, after the last dump before T has ended, and again 24 ticks after the first wrap w' that
  // follows the band's first moved output. The records between the two reads are those of every dump that holds a tick
  // from T to w' - 1, which includes the first moved output, and each must be discarded. A dump whose last count the
  // counter's own steps pass over ends without a record, so the dumps are counted by the log and not by the ticks. The
  // dump from w' on, whose record comes before a third read, must be kept. The bound is written MOVE_DUMP_LEAD output
  // ticks of band 0 before T, the time that the write takes to reach the occupancy check, and the bench checks that the
  // first moved output comes 1 to 3 ticks after the planned wrap.
  localparam int MOVE_DUMP_LEAD = 11;
  localparam int MOVE_DUMP_STEP [3] = '{20, -50, 20};
  localparam int MOVE_DUMP_GAP [3] = '{3, 5, 3};

  task automatic run_move_dumps();
    int occupancy;
    int target;
    int low;
    int high;
    int recentre_tick [3];
    int wrap_tick [3];
    int first_moved [3];
    int next_wrap [3];
    int pointer [3][3];
    int shift;
    int shift_before;
    int discarded;
    string what;
    logic [63:0] record;
    logic [63:0] value;
    bit kept [256];
    note("phase move_dumps: band 0 at RATE 1.0 moved by 20, -50 and 20 ticks, its dump counter wrapping in each move");
    begin_phase("recentre_fast");
    case_control[33] = 1'b1;
    shift_check = 1'b1;
    start_some(8'h01);

    // Plan the re-centre's ticks
    shift = 0;
    for (int m = 0; m < 3; m++) begin
      recentre_tick[m] = (m == 0) ? 200 : recentre_tick[m - 1] + 260;
      while ((recentre_tick[m] + MOVE_DUMP_GAP[m] + shift + MOVE_DUMP_STEP[m]) % 64 != 0)
        recentre_tick[m]++;
      if ((recentre_tick[m] + shift) % 64 < 40)
        error($sformatf("move %0d: the last wrap lies %0d ticks before the re-centre's tick", m + 1,
                        (recentre_tick[m] + shift) % 64));
      shift += MOVE_DUMP_STEP[m];
    end

    shift = 0;
    for (int m = 0; m < 3; m++) begin
      what = $sformatf("move %0d by %0d", m + 1, MOVE_DUMP_STEP[m]);
      wait_tick(0, recentre_tick[m] - 80);
      read_band_occupancy(0, occupancy);
      target = occupancy - MOVE_DUMP_STEP[m];
      ring_write(REG_COARSE, 64'(target));
      move_range(0, occupancy, target, low, high);
      move_low = '{low};
      move_high = '{high};
      wait_tick(0, recentre_tick[m] - 36);
      ring_read(REG_LOG_PTR, value);
      pointer[m][0] = int'(value[7:0]);
      if (band_tick[0] >= recentre_tick[m] - MOVE_DUMP_LEAD)
        error($sformatf("%s: band 0 at tick %0d before the bound is written, %0d planned", what, band_tick[0],
                        recentre_tick[m] - MOVE_DUMP_LEAD));
      wait_tick(0, recentre_tick[m] - MOVE_DUMP_LEAD);
      open_move();
      shift_before = shift_ticks[0];
      if (MOVE_DUMP_STEP[m] > 0)
        ring_write(REG_OCC_BOUNDS, 64'(occupancy - 10) << 16 | phase_bounds & 64'h1FF);
      else
        ring_write(REG_OCC_BOUNDS, phase_bounds & ~64'h1FF | 64'(occupancy + 2));
      wait_tick(0, recentre_tick[m] + 30);
      first_moved[m] = shift_taken[0];
      close_move(what);
      ring_write(REG_OCC_BOUNDS, phase_bounds);
      check_recentre_flags(8'h01, what);
      if (shift_ticks[0] - shift_before != MOVE_DUMP_STEP[m])
        error($sformatf("%s: band 0 moved %0d ticks", what, shift_ticks[0] - shift_before));
      shift += shift_ticks[0] - shift_before;

      // Find the wrap planned inside the move and the first wrap after the first moved output
      wrap_tick[m] = recentre_tick[m] + 1;
      while ((wrap_tick[m] + shift) % 64 != 0)
        wrap_tick[m]++;
      next_wrap[m] = first_moved[m] + 1;
      while ((next_wrap[m] + shift) % 64 != 0)
        next_wrap[m]++;
      note($sformatf("%s: re-centre aimed at tick %0d, wrap at tick %0d, first moved output at tick %0d, %s", what,
                     recentre_tick[m], wrap_tick[m], first_moved[m],
                     $sformatf("first wrap after it at tick %0d", next_wrap[m])));
      if (first_moved[m] < wrap_tick[m] + 1 || first_moved[m] > wrap_tick[m] + 3)
        error($sformatf("%s: first moved output at tick %0d, not 1 to 3 ticks after the wrap at tick %0d, %s", what,
                        first_moved[m], wrap_tick[m], "so the re-centre did not come at the planned tick"));
      wait_tick(0, next_wrap[m] + 24);
      ring_read(REG_LOG_PTR, value);
      pointer[m][1] = int'(value[7:0]);
      wait_tick(0, next_wrap[m] + 64 + 24);
      ring_read(REG_LOG_PTR, value);
      pointer[m][2] = int'(value[7:0]);
    end
    end_phase("move_dumps");

    // Read band 0's delay log and judge the records of each move
    ring_write(REG_LOG_READ, 64'h000);
    for (int r = 0; r < pointer[2][2]; r++) begin
      ring_read(REG_LOG_READ, record);
      kept[r] = record[60];
      if (record[63:61] != 3'd0 || int'(record[59:48]) != r)
        error($sformatf("delay log record %0d is %h, expected band 0 dump %0d", r, record, r));
    end
    for (int m = 0; m < 3; m++) begin
      what = $sformatf("move %0d by %0d", m + 1, MOVE_DUMP_STEP[m]);
      discarded = 0;
      for (int r = pointer[m][0]; r < pointer[m][1]; r++)
        discarded += !kept[r];
      note($sformatf("%s: records %0d to %0d from the re-centre's tick %0d to the wrap at %0d, %0d discarded, %s", what,
                     pointer[m][0], pointer[m][1] - 1, recentre_tick[m], next_wrap[m], discarded,
                     $sformatf("record %0d after it kept %0d", pointer[m][1], kept[pointer[m][1]])));
      if (pointer[m][1] <= pointer[m][0])
        error($sformatf("%s: no record from the re-centre's tick to the wrap at tick %0d", what, next_wrap[m]));
      else if (discarded != pointer[m][1] - pointer[m][0])
        error($sformatf("%s: %0d of the records %0d to %0d, whose dumps hold ticks from %0d to the first moved %s",
                        what, pointer[m][1] - pointer[m][0] - discarded, pointer[m][0], pointer[m][1] - 1,
                        recentre_tick[m], $sformatf("output at tick %0d, are kept", first_moved[m])));
      if (pointer[m][2] != pointer[m][1] + 1)
        error($sformatf("%s: %0d records in the dump from tick %0d, expected one", what,
                        pointer[m][2] - pointer[m][1], next_wrap[m]));
      else if (!kept[pointer[m][1]])
        error($sformatf("%s: record %0d of the dump from tick %0d, after the move, is discarded", what,
                        pointer[m][1], next_wrap[m]));
    end
  endtask

endmodule
