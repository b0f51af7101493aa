// Delay line bench for a core reset and the window's reach

module tb_delay_line;

  localparam int TAPS = 6;
  localparam int READ_LATENCY = 3;
  localparam int WINDOW_WIDTH = TAPS + 2;
  localparam int HOLD = 49;  // samples held back at six taps

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic band_enable = 1'b0;
  logic fifo_not_empty;
  logic [23:0] fifo_data;
  logic fifo_pop;
  logic read_request = 1'b0;
  logic [7:0] read_address = '0;
  logic read_valid;
  logic [23:0] read_data;
  logic [9:0] fill_index = '0;
  logic [9:0] window_base = '0;
  logic [9:0] write_index;
  logic [9:0] received;
  logic [9:0] reach;
  int backlog = 100;

  // Report a backlog behind the line, long by default so the line never holds a write back for a move
  assign received = write_index + 10'(backlog);

  fdr_delay_line #(.FARROW_TAPS(TAPS)) u_line (
    .test_mode(1'b0), .clk(clk), .rst_n(rst_n), .band_enable(band_enable), .fifo_not_empty(fifo_not_empty),
    .fifo_data(fifo_data), .fifo_pop(fifo_pop), .read_request(read_request), .read_address(read_address),
    .read_valid(read_valid), .read_data(read_data), .fill_index(fill_index), .window_base(window_base),
    .received(received), .write_index(write_index), .reach(reach)
  );

  always #1 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int shown = 0;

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

  // Input FIFO holding samples next to last
  int next_sample = 0;
  int last_sample = 0;

  function automatic logic [23:0] sample(input int n);
    return {12'(n * 53 + 7), 12'(n + 1)};
  endfunction

  assign fifo_not_empty = next_sample < last_sample;
  assign fifo_data = sample(next_sample);

  always @(posedge clk) begin
    if (fifo_pop) begin
      next_sample <= next_sample + 1;
    end
  end

  // Read one word back through the port
  task automatic read_word(input logic [7:0] address, output logic [23:0] value);
    @(negedge clk);
    read_request = 1'b1;
    read_address = address;
    @(negedge clk);
    read_request = 1'b0;
    repeat (READ_LATENCY - 1) @(negedge clk);
    check(read_valid === 1'b1, $sformatf("read of word %0d answered", address));
    value = read_data;
  endtask

  // Feed samples until the line has written a count
  task automatic feed(input int count, input int first);
    int waited;
    next_sample = first;
    last_sample = first + count;
    waited = 0;
    while (write_index != 10'(count) && waited < 10 * count) begin
      @(negedge clk);
      waited++;
    end
    check(write_index == 10'(count), $sformatf("%0d samples written, write index %0d", count, write_index));
  endtask

  // Place the window a number of samples behind the line and wait for the reach
  // Wait three cycles, because the reach is a register one cycle behind the line's write index.
  task automatic check_reach(input int behind);
    int want;
    window_base = write_index - 10'(behind);
    fill_index = window_base + 10'(WINDOW_WIDTH);
    repeat (3) @(negedge clk);
    want = 256 - behind;
    if (want < 0) begin
      want = 0;
    end
    check(reach == 10'(want), $sformatf("window %0d behind write index %0d: reach %0d, want %0d", behind,
                                        write_index, reach, want));
  endtask

  // Fill the line with the window trailing it, checking that the reach stays 1023 below 256 samples
  task automatic fill_trailing(input int count, input int first);
    int waited;
    next_sample = first;
    last_sample = first + count;
    waited = 0;
    while (write_index != 10'(count) && waited < 10 * count) begin
      @(negedge clk);
      window_base = write_index - 10'(WINDOW_WIDTH);
      fill_index = write_index;
      if (write_index < 10'd256) begin
        check(reach == 10'd1023, $sformatf("reach %0d at write index %0d, want 1023", reach, write_index));
      end
      waited++;
    end
    check(write_index == 10'(count), $sformatf("%0d samples written, write index %0d", count, write_index));
  endtask

  // Give the line samples to spare and check where it stops ahead of the window
  // The window is half full, so a line that counted from its fill point would write 4 samples further.
  task automatic check_window_stop(input int base);
    window_base = 10'(base);
    fill_index = 10'(base + WINDOW_WIDTH / 2);
    last_sample = next_sample + 60;
    repeat (60) @(negedge clk);
    check(write_index == 10'(base + WINDOW_WIDTH),
          $sformatf("window at %0d, %0d samples waiting: line stopped at %0d, want %0d", base, backlog,
                    write_index, base + WINDOW_WIDTH));
    last_sample = next_sample;
  endtask

  initial begin
    logic [23:0] value;
    int first;
    $display("delay line bench");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Write and read back a few samples
    $display("write and read back");
    band_enable = 1'b1;
    feed(12, 0);
    for (int k = 0; k < 12; k++) begin
      read_word(8'(k), value);
      check(value === sample(k), $sformatf("word %0d holds %h, want %h", k, value, sample(k)));
    end

    // Reset the core while the band stays enabled and a sample waits in the buffer
    // The window's read wins the port, so a held read keeps the buffered sample from being written.
    $display("core reset with the band enabled and a sample in the buffer");
    read_request = 1'b1;
    read_address = 8'd0;
    next_sample = 100;
    last_sample = 140;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      check(write_index == 10'd0, $sformatf("write index %0d during the reset", write_index));
    end
    read_request = 1'b0;
    first = next_sample;
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    check(write_index != 10'd0 && write_index <= 10'd8,
          $sformatf("write index %0d after 8 cycles from the reset", write_index));

    // The first word after the reset is the first sample taken after it
    read_word(8'd0, value);
    check(value === sample(first), $sformatf("word 0 after the reset holds %h, want sample %0d (%h)", value, first,
                                             sample(first)));
    read_word(8'd1, value);
    check(value === sample(first + 1), $sformatf("word 1 after the reset holds %h, want sample %0d (%h)", value,
                                                 first + 1, sample(first + 1)));

    // Restart the band and fill the line past 256 samples
    $display("reach before and after 256 samples");
    last_sample = next_sample;
    band_enable = 1'b0;
    repeat (3) @(negedge clk);
    band_enable = 1'b1;
    @(negedge clk);
    check(write_index == 10'd0 && reach == 10'd1023, $sformatf("write index %0d, reach %0d after the band's start",
                                                               write_index, reach));
    fill_trailing(300, 1000);
    repeat (3) @(negedge clk);
    check(write_index == 10'd300 && !fifo_not_empty, $sformatf("line idle at write index %0d", write_index));

    // Move the window against the idle line
    check_reach(WINDOW_WIDTH);
    check_reach(100);
    check_reach(255);
    check_reach(256);
    check_reach(300);
    check_reach(-5);

    // Restart the band, which takes the reach back to 1023
    band_enable = 1'b0;
    repeat (3) @(negedge clk);
    band_enable = 1'b1;
    repeat (3) @(negedge clk);
    check(reach == 10'd1023, $sformatf("reach %0d after a restart, want 1023", reach));

    // Write with no more than HOLD samples waiting
    $display("writes ahead of the window with %0d samples waiting", HOLD);
    backlog = HOLD;
    check_window_stop(0);
    check_window_stop(3);
    check_window_stop(30);

    // Write on with HOLD + 1 waiting
    $display("writes with %0d samples waiting", HOLD + 1);
    backlog = HOLD + 1;
    last_sample = next_sample + 20;
    repeat (40) @(negedge clk);
    check(write_index >= 10'(30 + WINDOW_WIDTH + 20),
          $sformatf("%0d samples waiting: line stopped at %0d, want at least %0d", backlog, write_index,
                    30 + WINDOW_WIDTH + 20));
    backlog = 100;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
