// Delay line bench for a core reset

module tb_delay_line;

  localparam int READ_LATENCY = 3;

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
  logic [9:0] write_index;
  logic [9:0] received;
  logic [9:0] reach;

  // Report a long backlog, so the line never holds a write back for a move
  assign received = write_index + 10'd100;

  fdr_delay_line u_line (
    .test_mode(1'b0), .clk(clk), .rst_n(rst_n), .band_enable(band_enable), .fifo_not_empty(fifo_not_empty),
    .fifo_data(fifo_data), .fifo_pop(fifo_pop), .read_request(read_request), .read_address(read_address),
    .read_valid(read_valid), .read_data(read_data), .fill_index(10'd0), .window_base(10'd0),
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

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
