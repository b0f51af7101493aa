// Mode switch netlist bench

`timescale 1fs/1fs

module switch_tb;

  localparam int NUM_BANDS = 8;
  localparam int INPUT_DEPTH = 8192;
  localparam int OUTPUT_DEPTH = 4096;
  localparam int LOOP_DEPTH = 64;
  localparam int ALIGN_LIMIT = 64;
  localparam int FIFO_WORDS = 64;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_GD_EST = 8'h30;
  localparam logic [7:0] REG_PH_EST = 8'h38;

  longint sys_period = 939920;
  longint lp_period = 1629190;
  longint fe_period = 9775170;
  // The ring runs at 400 MHz, eight times its own rate, so that the reads of a kept and a parked band fit
  // between the end of a dump and the switch window.
  longint ring_period = 2500000;
  longint test_period = 10000000;
  bit sys_running = 1'b1;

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

  // Generate the clocks
  // clk_sys stops and starts with whole phases, as a PLL behind a clean gate does.
  initial forever begin
    #(sys_period - sys_period / 2);
    if (sys_running)
      clk_sys = 1'b1;
    #(sys_period / 2);
    clk_sys = 1'b0;
  end

  always #(lp_period / 2) clk_lp = ~clk_lp;
  always #(fe_period / 2) clk_fe = ~clk_fe;
  always #(ring_period / 2) clk_ring = ~clk_ring;
  always #(test_period / 2) clk_test = ~clk_test;

  // Watch the mux output net and the FIFO macros
  bit monitor_on = 1'b0;

  pulse_monitor u_pulses (
    .clk(dut.\u_clock_mux.u_merge .Y),
    .clk_sys(clk_sys),
    .clk_lp(clk_lp),
    .clk_test(clk_test),
    .enable(monitor_on)
  );

  fifo_probe #(.BAND(0)) u_fifo_0 (
    .wclk(dut.\g_band[0].u_input_fifo.u_sram.u_macro .wclk),
    .wen_in(dut.\g_band[0].u_input_fifo.u_sram.u_macro .wen_in),
    .waddr_in(dut.\g_band[0].u_input_fifo.u_sram.u_macro .waddr_in),
    .wdata_in(dut.\g_band[0].u_input_fifo.u_sram.u_macro .wdata_in),
    .rclk(dut.\g_band[0].u_input_fifo.u_sram.u_macro .rclk),
    .ren_in(dut.\g_band[0].u_input_fifo.u_sram.u_macro .ren_in),
    .raddr_in(dut.\g_band[0].u_input_fifo.u_sram.u_macro .raddr_in)
  );

  fifo_probe #(.BAND(1)) u_fifo_1 (
    .wclk(dut.\g_band[1].u_input_fifo.u_sram.u_macro .wclk),
    .wen_in(dut.\g_band[1].u_input_fifo.u_sram.u_macro .wen_in),
    .waddr_in(dut.\g_band[1].u_input_fifo.u_sram.u_macro .waddr_in),
    .wdata_in(dut.\g_band[1].u_input_fifo.u_sram.u_macro .wdata_in),
    .rclk(dut.\g_band[1].u_input_fifo.u_sram.u_macro .rclk),
    .ren_in(dut.\g_band[1].u_input_fifo.u_sram.u_macro .ren_in),
    .raddr_in(dut.\g_band[1].u_input_fifo.u_sram.u_macro .raddr_in)
  );

  fifo_probe #(.BAND(2)) u_fifo_2 (
    .wclk(dut.\g_band[2].u_input_fifo.u_sram.u_macro .wclk),
    .wen_in(dut.\g_band[2].u_input_fifo.u_sram.u_macro .wen_in),
    .waddr_in(dut.\g_band[2].u_input_fifo.u_sram.u_macro .waddr_in),
    .wdata_in(dut.\g_band[2].u_input_fifo.u_sram.u_macro .wdata_in),
    .rclk(dut.\g_band[2].u_input_fifo.u_sram.u_macro .rclk),
    .ren_in(dut.\g_band[2].u_input_fifo.u_sram.u_macro .ren_in),
    .raddr_in(dut.\g_band[2].u_input_fifo.u_sram.u_macro .raddr_in)
  );

  fifo_probe #(.BAND(3)) u_fifo_3 (
    .wclk(dut.\g_band[3].u_input_fifo.u_sram.u_macro .wclk),
    .wen_in(dut.\g_band[3].u_input_fifo.u_sram.u_macro .wen_in),
    .waddr_in(dut.\g_band[3].u_input_fifo.u_sram.u_macro .waddr_in),
    .wdata_in(dut.\g_band[3].u_input_fifo.u_sram.u_macro .wdata_in),
    .rclk(dut.\g_band[3].u_input_fifo.u_sram.u_macro .rclk),
    .ren_in(dut.\g_band[3].u_input_fifo.u_sram.u_macro .ren_in),
    .raddr_in(dut.\g_band[3].u_input_fifo.u_sram.u_macro .raddr_in)
  );

  fifo_probe #(.BAND(4)) u_fifo_4 (
    .wclk(dut.\g_band[4].u_input_fifo.u_sram.u_macro .wclk),
    .wen_in(dut.\g_band[4].u_input_fifo.u_sram.u_macro .wen_in),
    .waddr_in(dut.\g_band[4].u_input_fifo.u_sram.u_macro .waddr_in),
    .wdata_in(dut.\g_band[4].u_input_fifo.u_sram.u_macro .wdata_in),
    .rclk(dut.\g_band[4].u_input_fifo.u_sram.u_macro .rclk),
    .ren_in(dut.\g_band[4].u_input_fifo.u_sram.u_macro .ren_in),
    .raddr_in(dut.\g_band[4].u_input_fifo.u_sram.u_macro .raddr_in)
  );

  fifo_probe #(.BAND(5)) u_fifo_5 (
    .wclk(dut.\g_band[5].u_input_fifo.u_sram.u_macro .wclk),
    .wen_in(dut.\g_band[5].u_input_fifo.u_sram.u_macro .wen_in),
    .waddr_in(dut.\g_band[5].u_input_fifo.u_sram.u_macro .waddr_in),
    .wdata_in(dut.\g_band[5].u_input_fifo.u_sram.u_macro .wdata_in),
    .rclk(dut.\g_band[5].u_input_fifo.u_sram.u_macro .rclk),
    .ren_in(dut.\g_band[5].u_input_fifo.u_sram.u_macro .ren_in),
    .raddr_in(dut.\g_band[5].u_input_fifo.u_sram.u_macro .raddr_in)
  );

  fifo_probe #(.BAND(6)) u_fifo_6 (
    .wclk(dut.\g_band[6].u_input_fifo.u_sram.u_macro .wclk),
    .wen_in(dut.\g_band[6].u_input_fifo.u_sram.u_macro .wen_in),
    .waddr_in(dut.\g_band[6].u_input_fifo.u_sram.u_macro .waddr_in),
    .wdata_in(dut.\g_band[6].u_input_fifo.u_sram.u_macro .wdata_in),
    .rclk(dut.\g_band[6].u_input_fifo.u_sram.u_macro .rclk),
    .ren_in(dut.\g_band[6].u_input_fifo.u_sram.u_macro .ren_in),
    .raddr_in(dut.\g_band[6].u_input_fifo.u_sram.u_macro .raddr_in)
  );

  fifo_probe #(.BAND(7)) u_fifo_7 (
    .wclk(dut.\g_band[7].u_input_fifo.u_sram.u_macro .wclk),
    .wen_in(dut.\g_band[7].u_input_fifo.u_sram.u_macro .wen_in),
    .waddr_in(dut.\g_band[7].u_input_fifo.u_sram.u_macro .waddr_in),
    .wdata_in(dut.\g_band[7].u_input_fifo.u_sram.u_macro .wdata_in),
    .rclk(dut.\g_band[7].u_input_fifo.u_sram.u_macro .rclk),
    .ren_in(dut.\g_band[7].u_input_fifo.u_sram.u_macro .ren_in),
    .raddr_in(dut.\g_band[7].u_input_fifo.u_sram.u_macro .raddr_in)
  );

  task automatic fifo_counts(input int band, output int writes, output int reads, output int wrong);
    case (band)
      0: begin writes = u_fifo_0.writes; reads = u_fifo_0.reads; wrong = u_fifo_0.errors(); end
      1: begin writes = u_fifo_1.writes; reads = u_fifo_1.reads; wrong = u_fifo_1.errors(); end
      2: begin writes = u_fifo_2.writes; reads = u_fifo_2.reads; wrong = u_fifo_2.errors(); end
      3: begin writes = u_fifo_3.writes; reads = u_fifo_3.reads; wrong = u_fifo_3.errors(); end
      4: begin writes = u_fifo_4.writes; reads = u_fifo_4.reads; wrong = u_fifo_4.errors(); end
      5: begin writes = u_fifo_5.writes; reads = u_fifo_5.reads; wrong = u_fifo_5.errors(); end
      6: begin writes = u_fifo_6.writes; reads = u_fifo_6.reads; wrong = u_fifo_6.errors(); end
      default: begin writes = u_fifo_7.writes; reads = u_fifo_7.reads; wrong = u_fifo_7.errors(); end
    endcase
  endtask

  task automatic fifo_expect(input int band, input int index, input logic [23:0] sample);
    case (band)
      0: u_fifo_0.expect_sample(index, sample);
      1: u_fifo_1.expect_sample(index, sample);
      2: u_fifo_2.expect_sample(index, sample);
      3: u_fifo_3.expect_sample(index, sample);
      4: u_fifo_4.expect_sample(index, sample);
      5: u_fifo_5.expect_sample(index, sample);
      6: u_fifo_6.expect_sample(index, sample);
      default: u_fifo_7.expect_sample(index, sample);
    endcase
  endtask

  // Case data
  string case_folder = "";
  logic [63:0] params [24];
  logic [71:0] setup_writes [64];
  logic [24:0] input_samples [NUM_BANDS * INPUT_DEPTH];
  logic [31:0] expected_samples [NUM_BANDS * OUTPUT_DEPTH];
  logic [127:0] expected_loop [NUM_BANDS * LOOP_DEPTH];
  int input_count [NUM_BANDS];
  int expected_count [NUM_BANDS];
  int loop_count [NUM_BANDS];
  int setup_count = 0;
  logic [7:0] case_bands = '0;
  logic [63:0] case_control = '0;
  logic [7:0] wide_set = '0;
  logic [7:0] lowpower_set = '0;
  logic [7:0] parked_mask = '0;
  int dump_length = 64;
  int failures = 0;

  task automatic fail(input string check, input string message);
    failures++;
    $display("FAIL %s %s", check, message);
  endtask

  task automatic load_case();
    for (int k = 0; k < 24; k++)
      params[k] = '0;
    $readmemh({case_folder, "/params.hex"}, params);
    if (params[0] !== 64'd1) begin
      fail("case", $sformatf("%s/params.hex has format %0h, expected 1", case_folder, params[0]));
      $finish;
    end
    case_bands = params[1][7:0];
    setup_count = int'(params[4]);
    dump_length = int'(params[11]);
    $readmemh({case_folder, "/setup.hex"}, setup_writes, 0, setup_count - 1);
    for (int b = 0; b < NUM_BANDS; b++) begin
      input_count[b] = case_bands[b] ? int'(params[2]) : 0;
      expected_count[b] = case_bands[b] && !params[14][b] ? int'(params[3]) : 0;
      loop_count[b] = case_bands[b] && !params[14][b] ? int'(params[5]) : 0;
      for (int n = 0; n < INPUT_DEPTH; n++)
        input_samples[b * INPUT_DEPTH + n] = 25'h100_0000;
      if (input_count[b] > 0) begin
        $readmemh({case_folder, $sformatf("/band%0d_in.hex", b)}, input_samples, b * INPUT_DEPTH,
                  b * INPUT_DEPTH + input_count[b] - 1);
        while (input_count[b] > 0 && input_samples[b * INPUT_DEPTH + input_count[b] - 1][24])
          input_count[b]--;
      end
      if (expected_count[b] > 0)
        $readmemh({case_folder, $sformatf("/band%0d_out.hex", b)}, expected_samples, b * OUTPUT_DEPTH,
                  b * OUTPUT_DEPTH + expected_count[b] - 1);
      if (loop_count[b] > 0)
        $readmemh({case_folder, $sformatf("/band%0d_loop.hex", b)}, expected_loop, b * LOOP_DEPTH,
                  b * LOOP_DEPTH + loop_count[b] - 1);
    end
    for (int k = 0; k < setup_count; k++)
      if (setup_writes[k][71:64] == REG_CONTROL)
        case_control = setup_writes[k][63:0];
    wide_set = case_bands & ~params[14][7:0];
    lowpower_set = wide_set & case_control[15:8];
    parked_mask = wide_set & ~case_control[15:8];
    $display("INFO case %s: bands %02h, %0d ticks, dump %0d, low-power from tick %0d to %0d, wide from %0d to %0d",
             case_folder, case_bands, params[3], dump_length, params[7], params[8], params[9], params[10]);
  endtask

  // Ring master, one packet at a time
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [63:0] data,
                             output logic [63:0] answer, output bit done);
    logic [87:0] packet;
    int received;
    int waited;
    packet = {8'h00, data, address, write, 7'd0};
    for (int k = 0; k < 11; k++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_sop = k == 0;
      ring_in_data = packet[8 * k +: 8];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
    received = 0;
    waited = 0;
    while (received < 11 && waited < 400) begin
      @(negedge clk_ring);
      waited++;
      if (ring_out_valid === 1'b1) begin
        packet[8 * received +: 8] = ring_out_data;
        received++;
      end
    end
    answer = packet[79:16];
    done = received == 11 && packet[87:80] === 8'h01;
    if (!done)
      fail("ring", $sformatf("access of 0x%02h got %0d bytes, status %02h", address, received, packet[87:80]));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [63:0] value);
    logic [63:0] answer;
    bit done;
    ring_access(1'b1, address, value, answer, done);
  endtask

  // Drive each band at its own rate
  logic [39:0] fe_step [NUM_BANDS];
  logic [39:0] fe_phase [NUM_BANDS];
  bit fe_on [NUM_BANDS];
  int fe_sent [NUM_BANDS];

  always @(negedge clk_fe) begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      logic [39:0] next_phase;
      logic [23:0] sample;
      next_phase = fe_phase[b] + fe_step[b];
      fe_valid[b] = 1'b0;
      fe_i[12 * b +: 12] = 12'($urandom);
      fe_q[12 * b +: 12] = 12'($urandom);
      if (fe_on[b] && next_phase[39:32] != fe_phase[b][39:32] && fe_sent[b] < input_count[b]) begin
        sample = input_samples[b * INPUT_DEPTH + fe_sent[b]][23:0];
        fe_i[12 * b +: 12] = sample[11:0];
        fe_q[12 * b +: 12] = sample[23:12];
        fe_valid[b] = 1'b1;
        fifo_expect(b, fe_sent[b], sample);
        fe_sent[b]++;
      end
      if (fe_on[b])
        fe_phase[b] = next_phase;
    end
  end

  // Output scoreboard
  // Ticks are counted per band from its first output. Band 0 comes first in every tick of both modes, so
  // the band 0 outputs between two outputs of a band tell how many ticks it was parked.
  bit band_started [NUM_BANDS];
  int band_tick [NUM_BANDS];
  int band_reference [NUM_BANDS];
  int band_matched [NUM_BANDS];
  int band_unvalued [NUM_BANDS];
  int band_skipped [NUM_BANDS];
  int band_gaps [NUM_BANDS];
  int band_repeats [NUM_BANDS];
  int band_mismatches [NUM_BANDS];
  int band_first_mismatch [NUM_BANDS];
  int reference_outputs = 0;
  int total_outputs = 0;
  int unknown_outputs = 0;

  // Ticks of the output stream as seen at the port, for the alignment
  logic [7:0] tick_bands = '0;
  longint tick_first_cycle = -1;
  longint tick_last_cycle = -1;
  longint previous_cycle = -1;
  bit tick_consecutive = 1'b1;
  int tick_number = 0;
  longint tick_starts [$];
  int tick_numbers [$];
  logic [7:0] tick_sets [$];
  longint tick_ends [$];
  bit tick_steady [$];

  always @(negedge clk_core_out) begin
    if (monitor_on && out_valid === 1'b1)
      check_output(int'(out_band), {out_q, out_i});
    else if (monitor_on && $isunknown(out_valid))
      unknown_outputs++;
  end

  task automatic check_output(input int band, input logic [27:0] sample);
    longint core_cycles;
    int tick;
    int between;
    logic [31:0] line;
    total_outputs++;
    core_cycles = u_pulses.cycles;
    if ($isunknown(out_band) || $isunknown(sample)) begin
      unknown_outputs++;
      return;
    end

    // Close the stream tick at each band 0 output
    if (band == 0) begin
      if (tick_first_cycle >= 0) begin
        tick_starts.push_back(tick_first_cycle);
        tick_numbers.push_back(tick_number);
        tick_sets.push_back(tick_bands);
        tick_ends.push_back(tick_last_cycle);
        tick_steady.push_back(tick_consecutive);
      end
      tick_bands = '0;
      tick_first_cycle = core_cycles;
      tick_number = band_started[0] ? band_tick[0] + 1 : 0;
      tick_consecutive = 1'b1;
    end
    else if (previous_cycle + 1 != core_cycles)
      tick_consecutive = 1'b0;
    tick_bands[band] = 1'b1;
    tick_last_cycle = core_cycles;
    previous_cycle = core_cycles;

    // Place the sample in its band's ticks
    if (band == 0)
      reference_outputs++;
    if (!band_started[band]) begin
      band_started[band] = 1'b1;
      tick = 0;
    end
    else begin
      between = band == 0 ? 1 : reference_outputs - band_reference[band];
      if (between < 1) begin
        band_repeats[band]++;
        between = 1;
      end
      if (between > 1) begin
        band_gaps[band]++;
        band_skipped[band] += between - 1;
      end
      tick = band_tick[band] + between;
    end
    band_tick[band] = tick;
    band_reference[band] = reference_outputs;

    // Compare with the model
    if (tick >= expected_count[band])
      return;
    line = expected_samples[band * OUTPUT_DEPTH + tick];
    if (line[30]) begin
      band_unvalued[band]++;
      return;
    end
    if (sample !== line[27:0]) begin
      if (band_mismatches[band] == 0) begin
        band_first_mismatch[band] = tick;
        $display("INFO band %0d tick %0d: expected I %0d Q %0d, seen I %0d Q %0d", band, tick,
                 $signed(line[13:0]), $signed(line[27:14]), $signed(sample[13:0]), $signed(sample[27:14]));
      end
      band_mismatches[band]++;
    end
    else
      band_matched[band]++;
  endtask

  task automatic wait_tick(input int band, input int tick);
    while (!band_started[band] || band_tick[band] < tick)
      @(negedge clk_core_out);
  endtask

  // Read the estimates of some bands
  logic [63:0] estimates [2][2][NUM_BANDS][2];

  task automatic read_estimates(input int switch_index, input int slot, input logic [7:0] bands);
    bit done;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (bands[b]) begin
        ring_access(1'b0, REG_GD_EST + 8'(b), '0, estimates[switch_index][slot][b][0], done);
        ring_access(1'b0, REG_PH_EST + 8'(b), '0, estimates[switch_index][slot][b][1], done);
      end
    end
  endtask

  // Judge the estimates across one switch
  // The dump that spans the switch is discarded, so every read from the end of the dump before it to the
  // end of the first whole dump after it returns the model's state after the dump before it.
  task automatic check_held(input string check, input int switch_index, input int interval,
                            input logic [7:0] bands);
    int errors;
    errors = 0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (!bands[b])
        continue;
      if (loop_count[b] <= interval || interval < 1) begin
        fail(check, $sformatf("band %0d has no model state for dump interval %0d", b, interval));
        errors++;
        continue;
      end
      if (expected_loop[b * LOOP_DEPTH + interval] !== expected_loop[b * LOOP_DEPTH + interval - 1]) begin
        fail(check, $sformatf("the model of band %0d changes in interval %0d, so the case shows no hold", b,
                              interval));
        errors++;
      end
      for (int r = 0; r < 2; r++) begin
        logic [63:0] model;
        model = r == 0 ? expected_loop[b * LOOP_DEPTH + interval - 1][127:64]
                       : expected_loop[b * LOOP_DEPTH + interval - 1][63:0];
        if (estimates[switch_index][0][b][r] !== model || estimates[switch_index][1][b][r] !== model) begin
          fail(check, $sformatf("band %0d %s before %h, after %h, model %h", b, r == 0 ? "GD_EST" : "PH_EST",
                                estimates[switch_index][0][b][r], estimates[switch_index][1][b][r], model));
          errors++;
        end
      end
    end
    if (errors == 0)
      $display("PASS %s GD_EST and PH_EST of bands %02h equal before and after, %s %0d", check, bands,
               "and equal to the model after dump interval", interval - 1);
  endtask

  // Find when the output is aligned after a switch
  // Aligned means the last output of the first stream tick that holds exactly the new mode's bands in
  // consecutive cycles, counted from the first rising edge of the new source at the mux output.
  task automatic check_alignment(input string check, input int switch_index, input logic [7:0] bands,
                                input int earliest, input int latest);
    longint first_edge;
    if (u_pulses.switch_cycle.size() <= switch_index) begin
      fail(check, $sformatf("the mux output never followed the new source (%0d source changes seen)",
                            u_pulses.switch_cycle.size()));
      return;
    end
    first_edge = u_pulses.switch_cycle[switch_index];
    for (int k = 0; k < tick_starts.size(); k++) begin
      if (tick_ends[k] > first_edge && tick_sets[k] == bands && tick_steady[k]) begin
        longint cycles;
        cycles = tick_ends[k] - first_edge;
        $display("FIGURE %s_cycles %0d", check, cycles);
        if (tick_numbers[k] < earliest || tick_numbers[k] > latest)
          fail(check, $sformatf("the new mode starts at band 0 tick %0d, outside the window %0d to %0d",
                                tick_numbers[k], earliest, latest));
        else if (cycles <= ALIGN_LIMIT)
          $display("PASS %s bands %02h out again %0d core cycles after the first edge of %s (limit %0d), %s %0d",
                   check, bands, cycles, u_pulses.source_name(u_pulses.switch_source[switch_index]), ALIGN_LIMIT,
                   "from band 0 tick", tick_numbers[k]);
        else
          fail(check, $sformatf("bands %02h out again only %0d core cycles after the first edge of the new source",
                                bands, cycles));
        return;
      end
    end
    fail(check, $sformatf("no tick with bands %02h after core cycle %0d", bands, first_edge));
  endtask

  // Switch modes as the power controller does
  // The system PLL runs until pwr_lp_active rises, and it is running and locked before pwr_lp_sel drops.
  task automatic enter_lowpower();
    pwr_lp_sel = 1'b1;
    wait (pwr_lp_active === 1'b1);
    sys_running = 1'b0;
    $display("INFO pwr_lp_active rose at %0.3f ns, system PLL stopped", real'($time) / 1.0e6);
  endtask

  task automatic leave_lowpower();
    sys_running = 1'b1;
    repeat (20) @(posedge clk_sys);
    pwr_lp_sel = 1'b0;
    wait (pwr_lp_active === 1'b0);
    $display("INFO pwr_lp_active fell at %0.3f ns", real'($time) / 1.0e6);
  endtask

  // Cut one clk_sys high phase by forcing the mux's select
  task automatic force_select();
    @(posedge clk_sys);
    #(sys_period / 5);
    force dut.\u_clock_mux.u_sys_gate .B = 1'b0;
    $display("INFO select of clk_sys forced low at %0.3f ns", real'($time) / 1.0e6);
    #(sys_period * 3 + sys_period / 7);
    release dut.\u_clock_mux.u_sys_gate .B;
  endtask

  // One switch, with the estimates read on both sides
  task automatic switch_mode(input string name, input int switch_index, input bit to_lowpower, input int earliest,
                             input int latest, input logic [7:0] read_bands);
    int interval;
    int advance;
    interval = earliest / dump_length;
    if (latest / dump_length != interval)
      fail(name, $sformatf("the window %0d to %0d crosses a dump boundary", earliest, latest));

    // Read after the last dump before the switch has updated the estimates
    wait_tick(0, interval * dump_length + 2);
    read_estimates(switch_index, 0, read_bands);
    $display("INFO %s: estimates read before the switch by band 0 tick %0d", name, band_tick[0]);

    // Start the switch so that it lands in its window
    advance = to_lowpower ? 6 : 8;
    if (band_tick[0] > latest - advance)
      fail(name, $sformatf("the reads ended at tick %0d, too late for the window that ends at %0d", band_tick[0],
                           latest));
    wait_tick(0, (earliest + latest) / 2 - advance);
    if (to_lowpower)
      enter_lowpower();
    else
      leave_lowpower();

    // Read again before the first whole dump after the switch ends
    wait_tick(0, band_tick[0] + 12);
    read_estimates(switch_index, 1, read_bands);
    $display("INFO %s: estimates read after the switch by band 0 tick %0d", name, band_tick[0]);
    if (band_tick[0] >= (interval + 2) * dump_length - 1)
      fail(name, $sformatf("the reads ended at tick %0d, after the first dump that follows the switch", band_tick[0]));
  endtask

  // Run the test
  initial begin
    logic [7:0] enter_bands;
    logic [7:0] return_bands;
    bit glitch;
    int check_ticks;
    if (!$value$plusargs("case=%s", case_folder)) begin
      fail("case", "no +case= folder given");
      $finish;
    end
    glitch = $test$plusargs("force_select");
    enter_bands = 8'h41;
    return_bands = 8'h41;
    void'($value$plusargs("enter_bands=%h", enter_bands));
    void'($value$plusargs("return_bands=%h", return_bands));
    void'($value$plusargs("ring_period=%d", ring_period));
    for (int b = 0; b < NUM_BANDS; b++) begin
      fe_step[b] = '0;
      fe_phase[b] = '0;
      fe_on[b] = 1'b0;
      fe_sent[b] = 0;
      band_started[b] = 1'b0;
      band_tick[b] = 0;
      band_reference[b] = 0;
      band_matched[b] = 0;
      band_unvalued[b] = 0;
      band_skipped[b] = 0;
      band_gaps[b] = 0;
      band_repeats[b] = 0;
      band_mismatches[b] = 0;
      band_first_mismatch[b] = -1;
    end
    load_case();
    if (params[7] == 0 || params[9] == 0) begin
      fail("case", "the case has no switch windows");
      $finish;
    end

    // Reset every domain from an unknown start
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
    monitor_on = 1'b1;
    $display("INFO resets released at %0.3f ns", real'($time) / 1.0e6);

    // Set up the case, then start the bands
    // CONTROL is written without the enables first, because lp_bands is taken at the switch.
    for (int k = 0; k < setup_count; k++) begin
      if (setup_writes[k][71:64] != REG_CONTROL)
        ring_write(setup_writes[k][71:64], setup_writes[k][63:0]);
      if (setup_writes[k][71:64] >= 8'h10 && setup_writes[k][71:64] < 8'h18)
        fe_step[setup_writes[k][66:64]] = setup_writes[k][39:0];
    end
    ring_write(REG_CONTROL, case_control & ~64'hFF);
    ring_write(REG_CONTROL, case_control);
    repeat (2) @(posedge clk_fe);
    for (int b = 0; b < NUM_BANDS; b++)
      fe_on[b] = case_control[b];
    $display("INFO bands %02h started at %0.3f ns, %02h kept and %02h parked in low-power mode", wide_set,
             real'($time) / 1.0e6, lowpower_set, parked_mask);

    if (glitch) begin
      wait_tick(0, 100);
      force_select();
    end

    // Switch to low-power mode and back
    switch_mode("estimates_enter", 0, 1'b1, int'(params[7]), int'(params[8]), enter_bands);
    switch_mode("estimates_return", 1, 1'b0, int'(params[9]), int'(params[10]), return_bands);
    check_ticks = int'(params[3]) - 1;
    wait_tick(0, check_ticks);
    $display("INFO band 0 reached tick %0d, stopping the samples", check_ticks);

    // Let the last samples through the FIFOs
    for (int b = 0; b < NUM_BANDS; b++)
      fe_on[b] = 1'b0;
    repeat (4) @(posedge clk_fe);
    repeat (64) @(negedge clk_core_out);
    monitor_on = 1'b0;

    // Mux output pulses
    if (u_pulses.passed())
      $display("PASS pulses %s", u_pulses.report());
    else
      fail("pulses", u_pulses.report());

    // Alignment after each switch
    check_alignment("align_enter", 1, lowpower_set, int'(params[7]), int'(params[8]));
    check_alignment("align_return", 2, wide_set, int'(params[9]), int'(params[10]));

    // Estimates held through each switch
    check_held("estimates_enter", 0, int'(params[7]) / dump_length, enter_bands);
    check_held("estimates_return", 1, int'(params[9]) / dump_length, return_bands);

    // FIFO writes and reads
    begin
      int errors;
      int total_written;
      errors = 0;
      total_written = 0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        int writes;
        int reads;
        int wrong;
        if (!wide_set[b])
          continue;
        fifo_counts(b, writes, reads, wrong);
        total_written += writes;
        $display("INFO band %0d: %0d samples sent, %0d written, %0d read", b, fe_sent[b], writes, reads);
        if (wrong > 0 || writes != fe_sent[b] || reads > writes || writes - reads > FIFO_WORDS) begin
          fail("fifo", $sformatf("band %0d sent %0d, wrote %0d, read %0d, %0d out of order or unknown", b,
                                 fe_sent[b], writes, reads, wrong));
          errors++;
        end
      end
      if (errors == 0)
        $display("PASS fifo %0d samples written in the order sent and read in the order written, %s", total_written,
                 "none lost or repeated");
    end

    // Output samples against the model
    begin
      int errors;
      int matched;
      errors = 0;
      matched = 0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        int expected_gaps;
        if (!wide_set[b])
          continue;
        expected_gaps = parked_mask[b] ? 1 : 0;
        matched += band_matched[b];
        $display("INFO band %0d: %0d outputs match the model, %0d parked ticks, %0d lines without a value", b,
                 band_matched[b], band_skipped[b], band_unvalued[b]);
        if (band_mismatches[b] > 0 || band_repeats[b] > 0 || band_gaps[b] != expected_gaps ||
            band_matched[b] + band_skipped[b] + band_unvalued[b] < check_ticks + 1) begin
          fail("outputs", $sformatf("band %0d: %0d differ from the model (first at tick %0d), %0d repeated, %0d gaps, %s",
                                    b, band_mismatches[b], band_first_mismatch[b], band_repeats[b], band_gaps[b],
                                    $sformatf("%0d of %0d ticks matched", band_matched[b], check_ticks + 1)));
          errors++;
        end
      end
      if (unknown_outputs > 0) begin
        fail("outputs", $sformatf("%0d output cycles with unknown bits", unknown_outputs));
        errors++;
      end
      if (errors == 0)
        $display("PASS outputs %0d samples bit-exact with the model, parked bands each out for one stretch only",
                 matched);
    end

    $display("SUMMARY %0d failed checks, %0d output samples, %0d core cycles", failures, total_outputs,
             u_pulses.cycles);
    if (failures > 0)
      $fatal(1, "%0d checks failed", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd200_000_000_000);
    $display("FAIL watchdog: the run did not finish");
    $finish;
  end

endmodule
