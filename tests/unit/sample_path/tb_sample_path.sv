// Sample path testbench

module tb_sample_path;

  parameter int FARROW_TAPS = 6;
  parameter int ISSUES = 3000;
  parameter int COARSE = 40;
  parameter longint RATE = 40'h00_FD70_A3D7;
  parameter int CHECK_OFFSET = 0;

  localparam int LEAD = FARROW_TAPS / 2 - 1;

  logic clk = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_n = 1'b0;
  logic rst_fe_n = 1'b0;

  always #1 clk = ~clk;
  always #10 clk_fe = ~clk_fe;

  // Front end: one sample per clk_fe cycle
  logic fe_valid = 1'b0;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  int sent = 0;

  function automatic logic [11:0] pattern_i(input int k);
    return 12'((k * 37 + 11) % 4096);
  endfunction

  function automatic logic [11:0] pattern_q(input int k);
    return ~pattern_i(k);
  endfunction

  always @(posedge clk_fe) begin
    if (rst_fe_n && band_enable[0]) begin
      fe_valid <= 1'b1;
      fe_i <= pattern_i(sent);
      fe_q <= pattern_q(sent);
      sent <= sent + 1;
    end else begin
      fe_valid <= 1'b0;
    end
  end

  // Units under test
  logic [7:0] band_enable = '0;
  logic [7:0] band_start = '0;
  logic [7:0][8:0] coarse;
  logic not_empty;
  logic pop;
  logic [23:0] pop_data;
  logic [15:0] received;
  logic [9:0] reach;
  logic [7:0][9:0] write_index;
  logic [7:0][9:0] fill_index;
  logic [7:0][9:0] window_base;
  logic [7:0] read_request;
  logic [7:0][7:0] read_address;
  logic [7:0] read_valid;
  logic [7:0][23:0] read_data;
  logic [7:0] band_refilling;
  logic issue_valid = 1'b0;
  logic [42:0] issue_pos = '0;
  logic [42:0] issue_next_pos = '0;
  logic window_valid;
  logic [2:0] window_band;
  logic window_epoch;
  logic [11:0] window_mu;
  logic [FARROW_TAPS-1:0][11:0] window_i;
  logic [FARROW_TAPS-1:0][11:0] window_q;

  assign coarse = {8{9'(COARSE)}};

  fdr_input_fifo u_input_fifo (
    .clk_fe(clk_fe), .rst_fe_n(rst_fe_n), .rst_core_fe_n(rst_n),
    .fe_valid(fe_valid), .fe_i(fe_i), .fe_q(fe_q),
    .clk(clk), .rst_n(rst_n), .rst_fe_core_n(rst_fe_n),
    .band_enable(band_enable[0]), .pop(pop), .not_empty(not_empty), .pop_data(pop_data), .received(received)
  );

  fdr_delay_line #(.FARROW_TAPS(FARROW_TAPS)) u_delay_line (
    .clk(clk), .rst_n(rst_n), .band_enable(band_enable[0]),
    .fifo_not_empty(not_empty), .fifo_data(pop_data), .fifo_pop(pop),
    .read_request(read_request[0]), .read_address(read_address[0]),
    .read_valid(read_valid[0]), .read_data(read_data[0]),
    .fill_index(fill_index[0]), .window_base(window_base[0]), .received(received[9:0]),
    .write_index(write_index[0]), .reach(reach)
  );

  for (genvar b = 1; b < 8; b++) begin : g_idle
    assign write_index[b] = '0;
    assign read_valid[b] = 1'b0;
    assign read_data[b] = '0;
  end

  fdr_tap_window #(.FARROW_TAPS(FARROW_TAPS)) u_tap_window (
    .clk(clk), .rst_n(rst_n),
    .issue_valid(issue_valid), .issue_band(3'd0), .issue_mu(issue_pos[31:20]),
    .issue_sample(issue_pos[42:32]), .issue_next_sample(issue_next_pos[42:32]), .issue_epoch(1'b0),
    .park_valid(1'b0), .park_band(3'd0), .park_next_sample(11'd0),
    .band_start(band_start), .cfg_band_enable(band_enable), .cfg_coarse(coarse),
    .write_index(write_index), .read_valid(read_valid), .read_data(read_data),
    .read_request(read_request), .read_address(read_address), .fill_index(fill_index),
    .window_base(window_base), .band_refilling(band_refilling),
    .window_valid(window_valid), .window_band(window_band), .window_epoch(window_epoch),
    .window_mu(window_mu), .window_i(window_i), .window_q(window_q)
  );

  // Issue band 0 once every ten cycles
  longint position;
  longint expected_position [$];
  int errors = 0;
  int zero_outputs = 0;
  int checked = 0;

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    rst_fe_n <= 1'b1;
    repeat (80) @(posedge clk);
    band_enable[0] <= 1'b1;
    band_start[0] <= 1'b1;
    @(posedge clk);
    band_start[0] <= 1'b0;
    position = -longint'(COARSE) <<< 32;
    repeat (9) @(posedge clk);
    for (int m = 0; m < ISSUES; m++) begin
      issue_valid <= 1'b1;
      issue_pos <= 43'(position);
      issue_next_pos <= 43'(position + RATE);
      expected_position.push_back(position);
      position = position + RATE;
      @(posedge clk);
      issue_valid <= 1'b0;
      repeat (9) @(posedge clk);
    end
    repeat (4) @(posedge clk);
    $display("checked %0d windows, %0d zero while refilling, %0d errors, %0d received", checked, zero_outputs, errors, received);
    if (errors != 0 || checked != ISSUES || zero_outputs > 2) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  // Compare each window with the sample sequence, zero before sample 0
  always @(posedge clk) begin
    if (window_valid) begin
      longint p;
      longint n;
      logic all_zero;
      logic match;
      p = expected_position.pop_front();
      n = p >>> 32;
      all_zero = 1'b1;
      match = (window_mu == 12'(p >> 20));
      for (int j = 0; j < FARROW_TAPS; j++) begin
        longint k;
        k = n - LEAD + j + CHECK_OFFSET;
        all_zero = all_zero && (window_i[j] == 12'd0) && (window_q[j] == 12'd0);
        if (k < 0) begin
          match = match && (window_i[j] == 12'd0) && (window_q[j] == 12'd0);
        end else begin
          match = match && (window_i[j] == pattern_i(int'(k))) && (window_q[j] == pattern_q(int'(k)));
        end
      end
      if (!match && all_zero) begin
        zero_outputs++;
      end else if (!match) begin
        if (errors < 10) $display("issue %0d at sample %0d: window %h %h", checked, n, window_i, window_q);
        errors++;
      end
      checked++;
    end
  end

endmodule
