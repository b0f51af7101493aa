// Register ring bench
`timescale 1ns / 1ps

module tb_register_ring;

  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_core_rst_n = 1'b0;
  logic core_ring_rst_n = 1'b0;

  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [7:0] ring_out_data;

  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [39:0] request_data;
  logic acknowledge;
  logic [63:0] response_data;
  logic response_error;

  logic [7:0] flag_recentre = 8'h00;
  logic [7:0] flag_bound = 8'h00;
  logic [7:0] flag_overflow = 8'h00;
  logic fe_in_reset = 1'b0;
  logic [7:0][31:0] gd_est;
  logic [7:0][31:0] gd_avg;
  logic [7:0][31:0] ph_est;
  logic [7:0][31:0] ph_avg;
  logic [7:0][15:0] occupancy;

  logic log_valid = 1'b0;
  logic [63:0] log_delay_record = 64'd0;
  logic [63:0] log_phase_record = 64'd0;
  logic log_read_request;
  logic log_read_select;
  logic [7:0] log_read_address;
  logic log_read_valid;
  logic [63:0] log_read_data;
  logic [7:0] log_write_pointer;
  logic log_wrapped;

  logic [7:0] cfg_band_enable;
  logic [7:0] cfg_lp_bands;
  logic [3:0] cfg_dump_log2;
  logic [3:0] cfg_gd_shift;
  logic [3:0] cfg_ph_shift;
  logic [3:0] cfg_avg_shift;
  logic cfg_loop_enable;
  logic cfg_log_enable;
  logic [19:0] cfg_epoch_ticks;
  logic [8:0] cfg_occ_low;
  logic [8:0] cfg_occ_high;
  logic [7:0][39:0] cfg_rate;
  logic [7:0][8:0] cfg_coarse;
  logic [7:0][31:0] cfg_pilot_f1;
  logic [7:0][31:0] cfg_pilot_f2;

  int passes = 0;
  int failures = 0;
  logic [7:0] answer [11];
  logic [63:0] answer_data;
  bit log_burst = 1'b0;
  int core_cycle = 0;
  int ack_cycle = -1;
  bit ack_last = 1'b0;

  // Drive the clocks
  always #10 clk_ring = ~clk_ring;
  always #0.47 clk_core = ~clk_core;

  // Give every status input its own value
  for (genvar b = 0; b < 8; b++) begin : g_status
    assign gd_est[b] = 32'h1000_0000 + b;
    assign gd_avg[b] = 32'h2000_0000 + b;
    assign ph_est[b] = 32'h3000_0000 + b;
    assign ph_avg[b] = 32'h4000_0000 + b;
    assign occupancy[b] = 16'h0100 + 16'(b);
  end

  fdr_ring_node u_ring_node (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .rst_core_n(core_ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  fdr_config_regs u_config_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .rst_ring_n(ring_core_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .lp_active(1'b1),
    .flag_recentre(flag_recentre),
    .flag_bound(flag_bound),
    .flag_overflow(flag_overflow),
`ifdef FE_RESET_FLAG
    .fe_in_reset(fe_in_reset),
`endif
    .gd_est(gd_est),
    .gd_avg(gd_avg),
    .ph_est(ph_est),
    .ph_avg(ph_avg),
    .occupancy(occupancy),
    .log_read_request(log_read_request),
    .log_read_select(log_read_select),
    .log_read_address(log_read_address),
    .log_read_valid(log_read_valid),
    .log_read_data(log_read_data),
    .log_write_pointer(log_write_pointer),
    .log_wrapped(log_wrapped),
    .cfg_band_enable(cfg_band_enable),
    .cfg_lp_bands(cfg_lp_bands),
    .cfg_dump_log2(cfg_dump_log2),
    .cfg_gd_shift(cfg_gd_shift),
    .cfg_ph_shift(cfg_ph_shift),
    .cfg_avg_shift(cfg_avg_shift),
    .cfg_loop_enable(cfg_loop_enable),
    .cfg_log_enable(cfg_log_enable),
    .cfg_epoch_ticks(cfg_epoch_ticks),
    .cfg_occ_low(cfg_occ_low),
    .cfg_occ_high(cfg_occ_high),
    .cfg_rate(cfg_rate),
    .cfg_coarse(cfg_coarse),
    .cfg_pilot_f1(cfg_pilot_f1),
    .cfg_pilot_f2(cfg_pilot_f2)
  );

  fdr_dump_log u_dump_log (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .log_enable(cfg_log_enable),
    .log_valid(log_valid),
    .log_delay_record(log_delay_record),
    .log_phase_record(log_phase_record),
    .read_request(log_read_request),
    .read_select(log_read_select),
    .read_address(log_read_address),
    .read_valid(log_read_valid),
    .read_data(log_read_data),
    .write_pointer(log_write_pointer),
    .wrapped(log_wrapped)
  );

  // Count core edges, and note the edge that performs an access
  // acknowledge rises on the edge that registers the access, which is the edge at which a write to STATUS clears
  // its flags.
  always @(posedge clk_core)
    core_cycle++;

  always @(negedge clk_core) begin
    if (acknowledge && !ack_last)
      ack_cycle = core_cycle;
    ack_last = acknowledge;
  end

  // Compare one value
  task automatic check(input string name, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %s: got %h, want %h", name, got, want);
    end
  endtask

  // Send one packet byte by byte
  task automatic send(input bit write, input logic [6:0] hop, input logic [7:0] address, input logic [63:0] data);
    for (int n = 0; n < 11; n++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_sop = (n == 0);
      case (n)
        0: ring_in_data = {write, hop};
        1: ring_in_data = address;
        10: ring_in_data = 8'h00;
        default: ring_in_data = data[8*(n-2) +: 8];
      endcase
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
  endtask

  // Collect the next packet from the ring output
  task automatic receive(output bit ok);
    int cycles;
    int count;
    ok = 1'b0;
    cycles = 0;
    count = 0;
    while (count < 11 && cycles < 400) begin
      @(posedge clk_ring);
      cycles++;
      if (ring_out_valid && (ring_out_sop || count > 0)) begin
        answer[count] = ring_out_data;
        count++;
      end
    end
    ok = (count == 11);
    answer_data = {answer[9], answer[8], answer[7], answer[6], answer[5], answer[4], answer[3], answer[2]};
  endtask

  // Send a packet for this node and check the answer
  task automatic access(input string name, input bit write, input logic [7:0] address, input logic [63:0] data,
                        input logic [63:0] want, input logic [7:0] want_status);
    bit ok;
    fork
      send(write, 7'd0, address, data);
      receive(ok);
    join
    if (!ok) begin
      failures++;
      $display("FAIL %s: no answer", name);
    end else begin
      check({name, " header"}, {56'd0, answer[0]}, {56'd0, write, 7'h7F});
      check({name, " address"}, {56'd0, answer[1]}, {56'd0, address});
      check({name, " data"}, answer_data, want);
      check({name, " status"}, {56'd0, answer[10]}, {56'd0, want_status});
    end
  endtask

  // Write a burst of log records, one per core cycle
  task automatic write_log(input int count, input int first);
    for (int n = 0; n < count; n++) begin
      @(negedge clk_core);
      log_valid = 1'b1;
      log_delay_record = 64'hD000_0000_0000_0000 + 64'(first + n);
      log_phase_record = 64'hE000_0000_0000_0000 + 64'(first + n);
    end
    @(negedge clk_core);
    log_valid = 1'b0;
  endtask

  // Drive one flag input for the next core edge alone, from a falling edge
  task automatic pulse_flag(input int kind, input int bit_index);
    case (kind)
      0: flag_recentre[bit_index] = 1'b1;
      1: flag_bound[bit_index - 8] = 1'b1;
      default: flag_overflow[bit_index - 18] = 1'b1;
    endcase
    @(negedge clk_core);
    flag_recentre = 8'h00;
    flag_bound = 8'h00;
    flag_overflow = 8'h00;
  endtask

  // Sweep a one-edge flag across the edge of its clearing write
  // The pulse is registered by the edge after it is driven, and the write by the edge on which acknowledge rises,
  // a few edges after request rises, as the synchronizer meets it. The flag must be set after the write
  // when the pulse's edge is the write's edge or a later one, and clear when it is earlier. Eight trials step the
  // pulse from one to eight edges after the request, and more trials then aim at the write's edge of the trial
  // before until two have landed on it.
  task automatic flag_against_clear(input string name, input int kind, input int bit_index);
    int request_edge;
    int write_offset;
    int target;
    int pulse_edge;
    int landed;
    bit expected;
    logic [63:0] mask;
    mask = 64'd1 << bit_index;
    landed = 0;
    target = 1;
    for (int trial = 0; trial < 24 && (trial < 8 || landed < 2); trial++) begin
      ack_cycle = -1;
      fork
        access({name, " clearing write"}, 1'b1, 8'h02, mask, mask, 8'h01);
        begin
          @(posedge request);
          request_edge = core_cycle;
          @(negedge clk_core);
          while (core_cycle + 1 < request_edge + target)
            @(negedge clk_core);
          pulse_edge = core_cycle + 1;
          pulse_flag(kind, bit_index);
        end
      join
      write_offset = ack_cycle - request_edge;
      expected = pulse_edge >= ack_cycle;
      if (pulse_edge == ack_cycle)
        landed++;
      $display("- %s pulse on edge %0d, write on edge %0d", name, pulse_edge - request_edge,
               ack_cycle - request_edge);
      access({name, " after the clearing write"}, 1'b0, 8'h02, 64'd0, expected ? mask | 64'h1_0000 : 64'h1_0000,
             8'h01);
      if (expected)
        access({name, " clear"}, 1'b1, 8'h02, mask, mask, 8'h01);
      target = (trial < 7) ? trial + 2 : write_offset;
    end
    $display("    %s: %0d pulses on the edge of the clearing write", name, landed);
    check({name, " pulses on the clearing edge"}, 64'(landed >= 2), 64'd1);
  endtask

  // Check the front-end reset flags
  // A flag is raised in every edge in which fe_in_reset is 1 and the band's enable is 1, so a clearing write while
  // fe_in_reset lasts leaves it set, and a band whose enable is 0 is not flagged. The sweep drops fe_in_reset around
  // the write's edge as above: the flag must stay set when its last raise is that edge or a later one.
  task automatic fe_reset_flags();
    int request_edge;
    int write_offset;
    int target;
    int last_edge;
    int landed;
    bit expected;
    access("CONTROL bands 1 and 6", 1'b1, 8'h01, 64'h4666_3F42, 64'h4666_3F42, 8'h01);
    @(negedge clk_core);
    fe_in_reset = 1'b1;
    repeat (3) @(negedge clk_core);
    access("fe_reset while held", 1'b0, 8'h02, 64'd0, 64'h1_0000 | (64'h42 << 26), 8'h01);
    access("fe_reset clearing write while held", 1'b1, 8'h02, 64'hFF << 26, 64'hFF << 26, 8'h01);
    access("fe_reset after the clearing write while held", 1'b0, 8'h02, 64'd0, 64'h1_0000 | (64'h42 << 26), 8'h01);
    access("CONTROL band 6 alone", 1'b1, 8'h01, 64'h4666_3F40, 64'h4666_3F40, 8'h01);
    access("fe_reset clearing write of band 1", 1'b1, 8'h02, 64'h02 << 26, 64'h02 << 26, 8'h01);
    access("fe_reset of a band off while held", 1'b0, 8'h02, 64'd0, 64'h1_0000 | (64'h40 << 26), 8'h01);
    landed = 0;
    target = 1;
    for (int trial = 0; trial < 24 && (trial < 8 || landed < 2); trial++) begin
      @(negedge clk_core);
      fe_in_reset = 1'b1;
      ack_cycle = -1;
      fork
        access("fe_reset clearing write at the release", 1'b1, 8'h02, 64'h40 << 26, 64'h40 << 26, 8'h01);
        begin
          @(posedge request);
          request_edge = core_cycle;
          @(negedge clk_core);
          while (core_cycle < request_edge + target)
            @(negedge clk_core);
          last_edge = core_cycle;
          fe_in_reset = 1'b0;
        end
      join
      write_offset = ack_cycle - request_edge;
      expected = last_edge >= ack_cycle;
      if (last_edge == ack_cycle)
        landed++;
      $display("- fe_reset last raised on edge %0d, write on edge %0d", last_edge - request_edge,
               ack_cycle - request_edge);
      access("fe_reset after the release", 1'b0, 8'h02, 64'd0, 64'h1_0000 | (expected ? 64'h40 << 26 : 64'd0),
             8'h01);
      if (expected)
        access("fe_reset clear", 1'b1, 8'h02, 64'h40 << 26, 64'h40 << 26, 8'h01);
      target = (trial < 7) ? trial + 2 : write_offset;
    end
    $display("    fe_reset: %0d last raises on the edge of the clearing write", landed);
    check("fe_reset released on the clearing edge", 64'(landed >= 2), 64'd1);

    // Clear with the core reset
    fe_in_reset = 1'b1;
    repeat (3) @(negedge clk_core);
    fe_in_reset = 1'b0;
    access("fe_reset before the core reset", 1'b0, 8'h02, 64'd0, 64'h1_0000 | (64'h40 << 26), 8'h01);
    core_rst_n = 1'b0;
    repeat (3) @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk_ring);
    access("fe_reset after the core reset", 1'b0, 8'h02, 64'd0, 64'h1_0000, 8'h01);
  endtask

  // Release the resets in the order of the synchronizers
  task automatic release_resets();
    repeat (3) @(posedge clk_ring);
    @(negedge clk_ring);
    ring_rst_n = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (4) @(negedge clk_core);
    ring_core_rst_n = 1'b1;
    repeat (2) @(negedge clk_ring);
    core_ring_rst_n = 1'b1;
    repeat (2) @(negedge clk_ring);
  endtask

  initial begin
    bit ok;
    $display("register ring bench");
    release_resets();

    // Read the fixed and reset values
    $display("  reset values");
    access("ID", 1'b0, 8'h00, 64'd0, 64'h0602_414D_4D4F_4644, 8'h01);
    access("CONTROL reset", 1'b0, 8'h01, 64'd0, 64'h0000_0000_4666_3F00, 8'h01);
    access("EPOCH_TICKS reset", 1'b0, 8'h03, 64'd0, 64'd1023, 8'h01);
    access("OCC_BOUNDS reset", 1'b0, 8'h04, 64'd0, {39'd0, 9'd301, 7'd0, 9'd17}, 8'h01);
    access("RATE reset", 1'b0, 8'h13, 64'd0, 64'h01_0000_0000, 8'h01);

    // Write and read back
    $display("  writes");
    access("CONTROL write", 1'b1, 8'h01, 64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF, 8'h01);
    check("cfg_band_enable", {56'd0, cfg_band_enable}, 64'hFF);
    check("cfg_log_enable", {63'd0, cfg_log_enable}, 64'd1);
    access("CONTROL read", 1'b0, 8'h01, 64'd0, 64'h0000_0003_FFFF_FFFF, 8'h01);
    access("RATE[5] write", 1'b1, 8'h15, 64'h12_3456_789A, 64'h12_3456_789A, 8'h01);
    access("RATE[5] read", 1'b0, 8'h15, 64'd0, 64'h12_3456_789A, 8'h01);
    check("cfg_rate[5]", {24'd0, cfg_rate[5]}, 64'h12_3456_789A);
    check("cfg_rate[4]", {24'd0, cfg_rate[4]}, 64'h01_0000_0000);
    access("COARSE[7] write", 1'b1, 8'h1F, 64'h1FF, 64'h1FF, 8'h01);
    check("cfg_coarse[7]", {55'd0, cfg_coarse[7]}, 64'h1FF);
    access("PILOT_F2[2] write", 1'b1, 8'h2A, 64'hCAFE_F00D, 64'hCAFE_F00D, 8'h01);
    access("PILOT_F2[2] read", 1'b0, 8'h2A, 64'd0, 64'hCAFE_F00D, 8'h01);

    // Read the status registers
    $display("  status registers");
    access("GD_EST[3]", 1'b0, 8'h33, 64'd0, 64'h2000_0003_1000_0003, 8'h01);
    access("PH_EST[6]", 1'b0, 8'h3E, 64'd0, 64'h4000_0006_3000_0006, 8'h01);
    access("OCC[1]", 1'b0, 8'h41, 64'd0, 64'h0101, 8'h01);

    // Use an address outside the map
    $display("  bad address");
    access("bad read", 1'b0, 8'h48, 64'd0, 64'd0, 8'h03);
    access("bad write", 1'b1, 8'h07, 64'h55, 64'h55, 8'h03);
    @(negedge clk_core);
    flag_recentre = 8'h21;
    flag_bound = 8'h80;
    @(negedge clk_core);
    flag_recentre = 8'h00;
    flag_bound = 8'h00;
    access("STATUS flags", 1'b0, 8'h02, 64'd0, 64'h0003_8021, 8'h01);
    access("STATUS clear", 1'b1, 8'h02, 64'h0002_0001, 64'h0002_0001, 8'h01);
    access("STATUS after clear", 1'b0, 8'h02, 64'd0, 64'h0001_8020, 8'h01);

    // Pass packets for other nodes
    $display("  forwarding");
    fork
      send(1'b1, 7'd3, 8'h01, 64'h0);
      receive(ok);
    join
    check("forward hop", {56'd0, answer[0]}, {56'd0, 8'h82});
    check("forward status", {56'd0, answer[10]}, 64'd0);
    fork
      send(1'b0, 7'h7F, 8'h01, 64'h1234);
      receive(ok);
    join
    check("answered hop", {56'd0, answer[0]}, {56'd0, 8'h7F});
    check("answered data", answer_data, 64'h1234);
    check("CONTROL untouched", {56'd0, cfg_band_enable}, 64'hFF);

    // Send a packet while the node is busy
    // The second packet arrives during the access and must be dropped whole.
    $display("  packet during an access");
    fork
      access("busy first", 1'b1, 8'h03, 64'h99, 64'h99, 8'h01);
      begin
        @(posedge request);
        send(1'b1, 7'd0, 8'h04, 64'h0);
      end
    join
    repeat (30) @(negedge clk_ring);
    check("busy second dropped", {55'd0, cfg_occ_low}, 64'd17);
    check("busy first written", {44'd0, cfg_epoch_ticks}, 64'h99);
    access("EPOCH_TICKS restore", 1'b1, 8'h03, 64'd1023, 64'd1023, 8'h01);

    // Read the logs while they are written
    $display("  dump log");
    fork
      write_log(6, 0);
      access("LOG_READ select", 1'b1, 8'h05, 64'h000, 64'h000, 8'h01);
    join
    fork
      begin
        @(posedge request);
        repeat (2) @(posedge clk_core);
        write_log(6, 6);
      end
      access("LOG_READ delay 0", 1'b0, 8'h05, 64'd0, 64'hD000_0000_0000_0000, 8'h01);
    join
    access("LOG_READ delay 1", 1'b0, 8'h05, 64'd0, 64'hD000_0000_0000_0001, 8'h01);
    access("LOG_READ phase 9", 1'b1, 8'h05, 64'h109, 64'h109, 8'h01);
    access("LOG_READ phase 9 read", 1'b0, 8'h05, 64'd0, 64'hE000_0000_0000_0009, 8'h01);
    access("LOG_READ phase 10 read", 1'b0, 8'h05, 64'd0, 64'hE000_0000_0000_000A, 8'h01);
    access("LOG_PTR", 1'b0, 8'h06, 64'd0, 64'd12, 8'h01);

    // Reset the core during an access
    $display("  core reset during an access");
    fork
      access("core reset answer", 1'b1, 8'h01, 64'h0F, 64'h0F, 8'h02);
      begin
        @(posedge request);
        core_rst_n = 1'b0;
        @(negedge clk_ring);
        core_ring_rst_n = 1'b0;
        repeat (3) @(negedge clk_ring);
        core_rst_n = 1'b1;
        repeat (3) @(negedge clk_ring);
        core_ring_rst_n = 1'b1;
      end
    join
    check("CONTROL after core reset", {56'd0, cfg_band_enable}, 64'h00);
    access("first access after core reset", 1'b0, 8'h01, 64'd0, 64'h0000_0000_4666_3F00, 8'h01);

    // Reset the core briefly while the request is high
    // The core leaves reset before the ring sees its copy, so the old request must wait.
    $display("  short core reset during an access");
    fork
      access("short core reset answer", 1'b1, 8'h01, 64'h0F, 64'h0F, 8'h02);
      begin
        @(posedge request);
        core_rst_n = 1'b0;
        repeat (5) @(negedge clk_core);
        core_rst_n = 1'b1;
        repeat (2) @(negedge clk_ring);
        core_ring_rst_n = 1'b0;
        repeat (2) @(negedge clk_ring);
        core_ring_rst_n = 1'b1;
      end
    join
    check("no write after short core reset", {56'd0, cfg_band_enable}, 64'h00);

    // Reset the ring in the middle of a write packet
    $display("  ring reset during a packet");
    fork
      send(1'b1, 7'd0, 8'h03, 64'h777);
      begin
        repeat (6) @(negedge clk_ring);
        ring_rst_n = 1'b0;
        ring_core_rst_n = 1'b0;
        @(negedge clk_ring);
        check("ring_out_valid in reset", {63'd0, ring_out_valid}, 64'd0);
        ring_rst_n = 1'b1;
        repeat (2) @(negedge clk_ring);
        ring_core_rst_n = 1'b1;
      end
    join
    repeat (40) @(negedge clk_ring);
    check("no stray write", {44'd0, cfg_epoch_ticks}, 64'd1023);
    access("first access after ring reset", 1'b1, 8'h03, 64'h55, 64'h55, 8'h01);
    check("EPOCH_TICKS written", {44'd0, cfg_epoch_ticks}, 64'h55);

    // Raise a flag in the edges around the clearing write
    $display("  flag raised in the cycle of its clearing write");
    flag_against_clear("recentre", 0, 3);
    flag_against_clear("bound", 1, 14);
    flag_against_clear("overflow", 2, 20);
`ifdef FE_RESET_FLAG
    $display("  front-end reset flag");
    fe_reset_flags();
`endif

    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
