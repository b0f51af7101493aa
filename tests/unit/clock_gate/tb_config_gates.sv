// Configuration register clock gate bench
`timescale 1ps / 1ps

package config_gates_pkg;

  int gates = 0;
  int edges = 0;
  bit counting = 1'b0;
  int checked = 0;
  int missed = 0;

endpackage

// Count the edges of one clock gate
module gate_edge_monitor (
  input logic clk,
  input logic clk_gated
);

  bit pulsed = 1'b0;

  initial
    config_gates_pkg::gates++;

  always @(posedge clk_gated) begin
    config_gates_pkg::edges++;
    pulsed = 1'b1;
  end

  // Note a clock edge held back while the bench counts
  always @(negedge clk) begin
    if (config_gates_pkg::counting) begin
      config_gates_pkg::checked++;
      if (!pulsed) begin
        config_gates_pkg::missed++;
        if (config_gates_pkg::missed <= 8)
          $display("    no gated edge at %m in the cycle before %0d ps", $time);
      end
    end
    pulsed = 1'b0;
  end

endmodule

bind fdr_register_gate gate_edge_monitor u_edge_monitor (
  .clk(clk),
  .clk_gated(clk_gated)
);

module tb_config_gates;

  localparam int HALF = 500;
  localparam int CLK_TO_Q = 40;
  localparam int RANDOM_ACCESSES = 200;
  localparam int SHOWN_FAILURES = 12;
  localparam logic [39:0] RATE_RESET = 40'h01_0000_0000;
  localparam logic [33:0] CONTROL_RESET = 34'h0_4666_3F00;
  localparam logic [63:0] LOG_RECORD = 64'h0123_4567_89AB_CDEF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b0;
  logic request = 1'b0;
  logic request_write = 1'b0;
  logic [7:0] request_address = '0;
  logic [39:0] request_data = '0;
  logic acknowledge;
  logic [63:0] response_data;
  logic response_error;
  logic log_read_request;
  logic log_read_select;
  logic [7:0] log_read_address;
  logic log_read_valid = 1'b0;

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

  logic [33:0] control_model;
  logic [19:0] epoch_ticks_model;
  logic [8:0] occ_low_model;
  logic [8:0] occ_high_model;
  logic [39:0] rate_model [8];
  logic [8:0] coarse_model [8];
  logic [31:0] pilot_f1_model [8];
  logic [31:0] pilot_f2_model [8];

  string section = "";
  string failed_sections[$];
  int failed_checks[string];
  int section_passes = 0;
  int section_failures = 0;
  int passes = 0;
  int failures = 0;
  int shown = 0;
  int unsigned rng = 1;

  always #(HALF) clk = ~clk;

  fdr_config_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .lp_active(1'b0),
    .flag_recentre(8'h00),
    .flag_bound(8'h00),
    .flag_overflow(8'h00),
    .fe_in_reset(1'b0),
    .gd_est('0),
    .gd_avg('0),
    .ph_est('0),
    .ph_avg('0),
    .occupancy('0),
    .log_read_request(log_read_request),
    .log_read_select(log_read_select),
    .log_read_address(log_read_address),
    .log_read_valid(log_read_valid),
    .log_read_data(LOG_RECORD),
    .log_write_pointer(8'h00),
    .log_wrapped(1'b0),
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

  // Answer a log read one cycle after its request
  always @(posedge clk)
    log_read_valid <= #(CLK_TO_Q) log_read_request;

  // Draw a random word
  function automatic int unsigned draw();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // Judge one check
  function automatic void check(input string name, input bit ok, input string detail);
    if (ok) begin
      passes++;
      section_passes++;
    end else begin
      failures++;
      section_failures++;
      failed_checks[name]++;
      if (shown < SHOWN_FAILURES) begin
        shown++;
        $display("FAIL %s, %s: %s", section, name, detail);
      end
    end
  endfunction

  // Close the current section and open the next
  task automatic begin_section(input string name);
    if (section != "") begin
      $display("    %0d passed, %0d failed", section_passes, section_failures);
      foreach (failed_checks[check_name])
        $display("    %s: %0d failed", check_name, failed_checks[check_name]);
      if (section_failures != 0)
        failed_sections.push_back(section);
    end
    failed_checks.delete();
    section = name;
    section_passes = 0;
    section_failures = 0;
    if (name != "")
      $display("  %s", name);
  endtask

  // Change the inputs as a register would, just after an edge
  task automatic launch();
    @(posedge clk);
    #(CLK_TO_Q);
  endtask

  // Set the model to the reset values
  task automatic reset_model();
    control_model = CONTROL_RESET;
    epoch_ticks_model = 20'd1023;
    occ_low_model = 9'd17;
    occ_high_model = 9'd301;
    for (int b = 0; b < 8; b++) begin
      rate_model[b] = RATE_RESET;
      coarse_model[b] = '0;
      pilot_f1_model[b] = '0;
      pilot_f2_model[b] = '0;
    end
  endtask

  // Compare every configuration output with the model
  function automatic void compare_fields(input string name);
    logic [33:0] control;
    control = {cfg_log_enable, cfg_loop_enable, cfg_avg_shift, cfg_ph_shift, cfg_gd_shift, cfg_dump_log2, cfg_lp_bands,
               cfg_band_enable};
    check({name, ": CONTROL"}, control === control_model,
          $sformatf("%h, want %h", control, control_model));
    check({name, ": EPOCH_TICKS"}, cfg_epoch_ticks === epoch_ticks_model,
          $sformatf("%h, want %h", cfg_epoch_ticks, epoch_ticks_model));
    check({name, ": OCC_BOUNDS"}, {cfg_occ_high, cfg_occ_low} === {occ_high_model, occ_low_model},
          $sformatf("%0d and %0d, want %0d and %0d", cfg_occ_low, cfg_occ_high, occ_low_model, occ_high_model));
    for (int b = 0; b < 8; b++) begin
      check({name, ": RATE"}, cfg_rate[b] === rate_model[b],
            $sformatf("RATE[%0d] %h, want %h", b, cfg_rate[b], rate_model[b]));
      check({name, ": COARSE"}, cfg_coarse[b] === coarse_model[b],
            $sformatf("COARSE[%0d] %h, want %h", b, cfg_coarse[b], coarse_model[b]));
      check({name, ": PILOT_F1"}, cfg_pilot_f1[b] === pilot_f1_model[b],
            $sformatf("PILOT_F1[%0d] %h, want %h", b, cfg_pilot_f1[b], pilot_f1_model[b]));
      check({name, ": PILOT_F2"}, cfg_pilot_f2[b] === pilot_f2_model[b],
            $sformatf("PILOT_F2[%0d] %h, want %h", b, cfg_pilot_f2[b], pilot_f2_model[b]));
    end
  endfunction

  // Give the value that a read of a configuration register returns
  function automatic logic [63:0] read_model(input logic [7:0] address);
    case (address[7:3])
      5'h02: return 64'(rate_model[address[2:0]]);
      5'h03: return 64'(coarse_model[address[2:0]]);
      5'h04: return 64'(pilot_f1_model[address[2:0]]);
      5'h05: return 64'(pilot_f2_model[address[2:0]]);
      default: ;
    endcase
    case (address)
      8'h01: return 64'(control_model);
      8'h03: return 64'(epoch_ticks_model);
      8'h04: return {39'd0, occ_high_model, 7'd0, occ_low_model};
      default: return 64'd0;
    endcase
  endfunction

  // Tell whether an address holds a gated field
  localparam int CAPTURE_GATES = 2;
  localparam int RESPONSE_GATES = 2;

  function automatic bit gated_field(input logic [7:0] address);
    return address == 8'h01 || address == 8'h03 || address == 8'h04 ||
           (address[7:3] >= 5'h02 && address[7:3] <= 5'h05);
  endfunction

  // Perform one access and check its gated edges and the fields
  // An access captures the request behind its two capture gates. A write then opens the gate of its field for one
  // edge, and a read opens both response gates, once more for the record of a log read.
  task automatic access(input bit write, input logic [7:0] address, input logic [39:0] data);
    int edges;
    int want_edges;
    int cycles;
    bit answered;
    string kind;
    logic [63:0] answer;
    logic [63:0] want;
    kind = "read";
    if (write)
      kind = "write";
    edges = config_gates_pkg::edges;
    want = read_model(address);
    launch();
    request_write = write;
    request_address = address;
    request_data = data;
    request = 1'b1;
    cycles = 0;
    while (acknowledge !== 1'b1 && cycles < 20) begin
      launch();
      cycles++;
    end
    answered = acknowledge === 1'b1;
    answer = response_data;
    request = 1'b0;
    while (acknowledge !== 1'b0 && cycles < 40) begin
      launch();
      cycles++;
    end
    repeat (2) launch();
    edges = config_gates_pkg::edges - edges;
    check("access answered", answered && acknowledge === 1'b0,
          $sformatf("no answer to a %s of %h", kind, address));

    // Apply a write to the model
    if (write) begin
      case (address[7:3])
        5'h02: rate_model[address[2:0]] = data;
        5'h03: coarse_model[address[2:0]] = data[8:0];
        5'h04: pilot_f1_model[address[2:0]] = data[31:0];
        5'h05: pilot_f2_model[address[2:0]] = data[31:0];
        default: ;
      endcase
      case (address)
        8'h01: control_model = data[33:0];
        8'h03: epoch_ticks_model = data[19:0];
        8'h04: begin
          occ_low_model = data[8:0];
          occ_high_model = data[24:16];
        end
        default: ;
      endcase
    end else if (gated_field(address)) begin
      check("read answer", answer === want, $sformatf("read of %h gave %h, want %h", address, answer, want));
    end else if (address == 8'h05) begin
      check("read answer", answer === LOG_RECORD, $sformatf("LOG_READ gave %h", answer));
    end
    compare_fields({"fields after a ", kind});

    want_edges = write ? CAPTURE_GATES + int'(gated_field(address)) : CAPTURE_GATES + (address == 8'h05 ? 4 : 2);
    check("gated edges of an access", edges == want_edges,
          $sformatf("%s of %h: %0d gated edges, want %0d", kind, address, edges, want_edges));
  endtask

  // Draw an address, mostly of a gated field
  function automatic logic [7:0] draw_address();
    logic [7:0] others [6] = '{8'h00, 8'h02, 8'h05, 8'h06, 8'h07, 8'h33};
    int unsigned pick;
    pick = draw() % 16;
    if (pick < 3)
      return others[draw() % 6];
    if (pick < 6)
      return (pick == 3) ? 8'h01 : (pick == 4) ? 8'h03 : 8'h04;
    return {2'b00, 3'(2 + draw() % 4), 3'(draw())};
  endfunction

  // Assert the core reset with no access
  // The two response gates stay shut, because the answer to the ring keeps its value through a core reset.
  task automatic core_reset(input int cycles);
    int edges;
    int want_edges;
    logic [63:0] answer;
    logic answer_error;
    answer = response_data;
    answer_error = response_error;
    edges = config_gates_pkg::edges;
    launch();
    rst_n = 1'b0;
    repeat (cycles) launch();
    rst_n = 1'b1;
    repeat (2) launch();
    edges = config_gates_pkg::edges - edges;
    want_edges = cycles * (config_gates_pkg::gates - RESPONSE_GATES);
    reset_model();
    compare_fields($sformatf("fields after a %0d-cycle reset", cycles));
    check("every gate but the response's opened by the reset", edges == want_edges,
          $sformatf("%0d gated edges in %0d reset cycles, want %0d", edges, cycles, want_edges));
    check("response held through the reset", response_data === answer && response_error === answer_error,
          $sformatf("response %h error %b after the reset, want %h %b", response_data, response_error, answer,
                    answer_error));
  endtask

  // Write every gated field with random data
  task automatic write_all();
    logic [7:0] address;
    for (int n = 0; n < 35; n++) begin
      address = (n < 3) ? 8'(n == 0 ? 1 : n + 2) : {2'b00, 3'(2 + (n - 3) % 4), 3'((n - 3) / 4)};
      access(1'b1, address, {draw(), draw()});
    end
  endtask

  initial begin
    int seed;
    int edges;
    logic [39:0] pattern;
    logic [7:0] address;
    if ($value$plusargs("seed=%d", seed))
      rng = seed;
    $display("configuration register gate bench, seed %0d", rng);
    if (rng == 0)
      rng = 1;

    // Leave the power-up reset
    begin_section("reset values");
    repeat (4) launch();
    rst_ring_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) launch();
    $display("    %0d clock gates in fdr_config_regs", config_gates_pkg::gates);
    check("clock gates found", config_gates_pkg::gates > 0, "no fdr_register_gate instance");
    reset_model();
    compare_fields("fields after power-up");

    // Write each field and read it back
    begin_section("load on a write");
    write_all();
    access(1'b0, 8'h01, '0);
    access(1'b0, 8'h04, '0);
    access(1'b0, 8'h16, '0);
    access(1'b0, 8'h05, '0);

    // Hold every field while nothing is written
    // The last write goes to CONTROL, so its select stays set through the idle cycles.
    begin_section("hold while idle");
    access(1'b1, 8'h01, 40'h02_9BD1_4C6E);
    edges = config_gates_pkg::edges;
    repeat (40) launch();
    check("no gated edge while idle", config_gates_pkg::edges == edges,
          $sformatf("%0d gated edges in 40 idle cycles", config_gates_pkg::edges - edges));
    compare_fields("fields after 40 idle cycles");

    // Mix random accesses
    begin_section("random accesses");
    for (int n = 0; n < RANDOM_ACCESSES; n++) begin
      address = draw_address();
      access(draw() % 4 != 0, address, {draw(), draw()});
    end

    // Clear on the core reset
    begin_section("clear on reset");
    write_all();
    core_reset(1);
    access(1'b1, 8'h14, 40'h55_AAAA_5555);
    access(1'b1, 8'h01, 40'h03_1234_5678);
    write_all();
    core_reset(3);
    access(1'b0, 8'h13, '0);

    // Clock every gate in scan
    // Without the scan muxes, which come with scan insertion, every gated flop loads its functional D on each
    // shift edge. The read before leaves the request inputs at the pattern and COARSE[5] selected, so every field
    // takes the pattern's bits.
    begin_section("scan clocks every gate");
    write_all();
    pattern = 40'hA6_5C3B_E1D7;
    access(1'b0, 8'h1D, pattern);
    launch();
    scan_en = 1'b1;
    repeat (2) launch();
    config_gates_pkg::counting = 1'b1;
    repeat (24) launch();
    config_gates_pkg::counting = 1'b0;
    check("gated edge on every scan edge", config_gates_pkg::missed == 0 && config_gates_pkg::checked > 0,
          $sformatf("%0d of %0d gate cycles without an edge", config_gates_pkg::missed, config_gates_pkg::checked));
    control_model = pattern[33:0];
    epoch_ticks_model = pattern[19:0];
    occ_low_model = pattern[8:0];
    occ_high_model = pattern[24:16];
    // Each half of the coarse delays has its own gate and loads the selected band's slot of its half.
    coarse_model[1] = pattern[8:0];
    coarse_model[5] = pattern[8:0];
    for (int b = 0; b < 8; b++) begin
      rate_model[b] = pattern;
      pilot_f1_model[b] = pattern[31:0];
      pilot_f2_model[b] = pattern[31:0];
    end
    compare_fields("fields after scan edges");
    check("response after scan edges", response_data === LOG_RECORD,
          $sformatf("response_data %h, want the log record", response_data));
    scan_en = 1'b0;
    repeat (2) launch();
    edges = config_gates_pkg::edges;
    repeat (10) launch();
    check("no gated edge after scan", config_gates_pkg::edges == edges,
          $sformatf("%0d gated edges in 10 idle cycles", config_gates_pkg::edges - edges));
    access(1'b1, 8'h03, 40'h00_0000_0123);
    access(1'b0, 8'h03, '0);
    core_reset(1);
    begin_section("");

    foreach (failed_sections[n])
      $display("failed: %s", failed_sections[n]);
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
