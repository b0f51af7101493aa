// Mode switch flag bench
`timescale 1ps / 1ps

module tb_mode_switch;

  localparam int HALF = 500;
  localparam int CLK_TO_Q = 40;
  localparam int SWEEP_OFFSETS = 6;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [63:0] ID_VALUE = 64'h0602_414D_4D4F_4644;
  localparam logic [39:0] MODE_SWITCH = 40'h04_0000_0000;
  localparam logic [39:0] OTHER_FLAGS = 40'h03_FFFE_FFFF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic request = 1'b0;
  logic request_write = 1'b0;
  logic [7:0] request_address = '0;
  logic [39:0] request_data = '0;
  logic acknowledge;
  logic [63:0] response_data;
  logic response_error;
  logic lp_active = 1'b0;
  logic [7:0] flag_recentre = '0;
  logic [7:0] flag_bound = '0;
  logic [7:0] flag_overflow = '0;
  logic log_read_request;
  logic log_read_select;
  logic [7:0] log_read_address;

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

  int edge_count = 0;
  int passes = 0;
  int failures = 0;

  always #(HALF) clk = ~clk;

  always @(posedge clk)
    edge_count++;

  fdr_config_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .scan_en(1'b0),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .lp_active(lp_active),
    .flag_recentre(flag_recentre),
    .flag_bound(flag_bound),
    .flag_overflow(flag_overflow),
    .fe_in_reset(1'b0),
    .gd_est('0),
    .gd_avg('0),
    .ph_est('0),
    .ph_avg('0),
    .occupancy('0),
    .log_read_request(log_read_request),
    .log_read_select(log_read_select),
    .log_read_address(log_read_address),
    .log_read_valid(1'b0),
    .log_read_data(64'd0),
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

  // Compare one value
  task automatic check(input string name, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %s: got %h, want %h", name, got, want);
    end
  endtask

  // Change the inputs just after an edge, as a register would
  task automatic launch();
    @(posedge clk);
    #(CLK_TO_Q);
  endtask

  // Perform one access over the request handshake
  // The write takes effect on the edge on which acknowledge rises, which is returned as the count of edges from
  // the one that launched the request.
  task automatic access(input bit write, input logic [7:0] address, input logic [39:0] data,
                        output logic [63:0] answer, output int write_edge);
    int first;
    launch();
    first = edge_count;
    request_write = write;
    request_address = address;
    request_data = data;
    request = 1'b1;
    while (acknowledge !== 1'b1 && edge_count < first + 20)
      launch();
    write_edge = edge_count - first;
    answer = response_data;
    request = 1'b0;
    while (acknowledge !== 1'b0 && edge_count < first + 40)
      launch();
    if (acknowledge !== 1'b0 || write_edge >= 20) begin
      failures++;
      $display("FAIL no answer to the access of %h", address);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [39:0] data);
    logic [63:0] answer;
    int write_edge;
    access(1'b1, address, data, answer, write_edge);
  endtask

  // Read STATUS and check mode_switch and lp_active
  task automatic expect_status(input string name, input bit mode_switch, input logic [63:0] others);
    logic [63:0] answer;
    int write_edge;
    access(1'b0, ADDRESS_STATUS, '0, answer, write_edge);
    check({name, ": mode_switch"}, 64'(answer[34]), 64'(mode_switch));
    check({name, ": lp_active"}, 64'(answer[16]), 64'(lp_active));
    check({name, ": other bits"}, answer & ~64'h4_0001_0000, others);
  endtask

  // Bring lp_active to a level with the flag cleared
  task automatic settle(input bit level);
    launch();
    lp_active = level;
    repeat (3) launch();
    write_register(ADDRESS_STATUS, MODE_SWITCH);
    expect_status($sformatf("settled at lp_active %0d", level), 1'b0, '0);
  endtask

  // Change lp_active against a clearing write
  // The change is launched so that the edge register sees it on the given edge after the request's launch. The
  // flag must read set after the write when that edge is the write's edge or a later one.
  task automatic change_against_write(input int offset, output int landed);
    logic [63:0] answer;
    int write_edge;
    string direction;
    direction = lp_active ? "fall" : "rise";
    fork
      access(1'b1, ADDRESS_STATUS, MODE_SWITCH, answer, write_edge);
      begin
        repeat (offset) launch();
        lp_active = ~lp_active;
      end
    join
    $display("- %s of lp_active seen on edge %0d, write on edge %0d", direction, offset, write_edge);
    landed = offset == write_edge;
    expect_status($sformatf("%s seen on edge %0d, write on edge %0d", direction, offset, write_edge),
                  offset >= write_edge, '0);
  endtask

  // Reset the core and read STATUS ten edges after release
  task automatic core_reset(input string name);
    launch();
    rst_n = 1'b0;
    repeat (3) launch();
    rst_n = 1'b1;
    repeat (10) launch();
    expect_status(name, 1'b0, '0);
  endtask

  initial begin
    logic [63:0] answer;
    int write_edge;
    int landed;
    int landings;
    $display("mode switch flag bench");

    // Leave the power-up reset
    $display("  reset values");
    repeat (4) launch();
    rst_ring_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) launch();
    access(1'b0, ADDRESS_ID, '0, answer, write_edge);
    check("ID", answer, ID_VALUE);
    expect_status("STATUS after power-up", 1'b0, '0);

    // Set the flag with each change of the mode
    $display("  set by a change of lp_active");
    lp_active = 1'b1;
    repeat (3) launch();
    expect_status("after a rise", 1'b1, '0);
    write_register(ADDRESS_STATUS, OTHER_FLAGS);
    expect_status("after writing 1 to every other flag", 1'b1, '0);
    write_register(ADDRESS_STATUS, MODE_SWITCH);
    expect_status("after its clearing write", 1'b0, '0);
    lp_active = 1'b0;
    repeat (3) launch();
    expect_status("after a fall", 1'b1, '0);

    // Clear the flag alone with other flags set
    $display("  cleared alone by its write");
    flag_recentre = 8'h10;
    flag_bound = 8'h02;
    flag_overflow = 8'h80;
    launch();
    flag_recentre = '0;
    flag_bound = '0;
    flag_overflow = '0;
    write_register(ADDRESS_STATUS, MODE_SWITCH);
    expect_status("after its clearing write", 1'b0, 64'h0000_0000_0200_0210);
    write_register(ADDRESS_STATUS, OTHER_FLAGS);
    expect_status("after clearing the other flags", 1'b0, '0);

    // Hold each mode through other accesses
    $display("  no set without a change");
    for (int level = 0; level < 2; level++) begin
      settle(level[0]);
      repeat (40) launch();
      write_register(ADDRESS_CONTROL, 40'h00_4666_3FFF);
      access(1'b0, ADDRESS_ID, '0, answer, write_edge);
      write_register(ADDRESS_STATUS, OTHER_FLAGS);
      expect_status($sformatf("lp_active held at %0d", level), 1'b0, '0);
    end

    // Sweep the change across the write's edge in both directions
    $display("  set in the cycle of its clearing write");
    landings = 0;
    for (int level = 0; level < 2; level++) begin
      for (int offset = 1; offset <= SWEEP_OFFSETS; offset++) begin
        settle(level[0]);
        change_against_write(offset, landed);
        landings += landed;
      end
    end
    $display("    %0d changes seen on the edge of the clearing write", landings);
    check("changes on the edge of the clearing write", 64'(landings), 64'd2);

    // Clear with the core reset in each mode
    $display("  cleared by the core reset");
    settle(1'b0);
    lp_active = 1'b1;
    repeat (3) launch();
    lp_active = 1'b0;
    repeat (3) launch();
    expect_status("set before a reset in wide mode", 1'b1, '0);
    core_reset("after a reset in wide mode");
    lp_active = 1'b1;
    repeat (3) launch();
    expect_status("set before a reset in low-power mode", 1'b1, '0);
    core_reset("after a reset in low-power mode");
    core_reset("after a second reset in low-power mode");

    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
