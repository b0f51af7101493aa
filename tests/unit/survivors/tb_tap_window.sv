// Tap window bench for band starts

module tb_tap_window;

  localparam int TAPS = fdr_pkg::FARROW_TAPS;
  localparam int LEAD = TAPS / 2 - 1;
  localparam int TICK = 10;
  localparam int READ_LATENCY = 3;
  localparam int REFILL_TICKS = 3;
  localparam logic [39:0] RATE = 40'h00_B333_3333;
  localparam int COARSE = 21;
  localparam int DRY_TICKS = 48;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic band_enable = 1'b0;
  logic band_start = 1'b0;
  logic update = 1'b0;
  logic [10:0] next_integer = '0;
  logic [9:0] write_index = '0;
  logic read_valid;
  logic [23:0] read_data;
  logic read_request;
  logic [7:0] read_address;
  logic [9:0] fill_index;
  logic refilling;
  logic ready;
  logic [10:0] base_index;
  logic [TAPS-1:0][23:0] entries;

  fdr_tap_window_band #(.FARROW_TAPS(TAPS)) u_band (
    .clk(clk), .rst_n(rst_n), .band_enable(band_enable), .band_start(band_start),
    .coarse(9'(COARSE)), .update(update), .next_integer(next_integer),
    .write_index(write_index), .read_valid(read_valid), .read_data(read_data),
    .read_request(read_request), .read_address(read_address), .fill_index(fill_index),
    .refilling(refilling), .ready(ready), .base_index(base_index), .entries(entries)
  );

  always #1 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int shown = 0;
  int aligned_ticks = 0;
  int refill_ticks = 0;
  int starts_with_jump = 0;
  longint offset = 0;
  bit ready_aligned = 1'b0;
  logic [READ_LATENCY-1:0] read_pipe = '0;
  logic [READ_LATENCY-1:0][7:0] address_pipe;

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

  // Value of sample n, distinct over the run
  function automatic logic [23:0] sample(input longint n);
    return {12'(n * 37 + 11), 12'(n + 1)};
  endfunction

  // Integer position of tick t, -COARSE + t RATE plus the jumps so far
  function automatic longint position(input int t);
    return ((longint'(t) * longint'(RATE)) >>> 32) - COARSE + offset;
  endfunction

  // Delay line with the latency of the line's access and capture registers
  always @(posedge clk) begin
    read_pipe <= {read_pipe[READ_LATENCY-2:0], read_request && band_enable};
    address_pipe <= {address_pipe[READ_LATENCY-2:0], read_address};
  end

  assign read_valid = read_pipe[READ_LATENCY-1];

  always_comb begin
    longint n;
    n = longint'(write_index) - 1;
    while (n >= 0 && 8'(n) != address_pipe[READ_LATENCY-1]) begin
      n--;
    end
    read_data = sample(n);
  end

  // Count the starts that meet a jump
  always @(posedge clk) begin
    if (band_start && u_band.jump) begin
      starts_with_jump++;
    end
  end

  // Issue tick t and check the window that it reads
  task automatic issue(input int t, input bit may_refill, input bit start);
    longint n;
    bit aligned;
    n = position(t);
    @(negedge clk);
    aligned = ready && base_index == 11'(n - LEAD);
    for (int j = 0; j < TAPS; j++) begin
      aligned &= entries[j] == ((n - LEAD + j < 0) ? 24'd0 : sample(n - LEAD + j));
    end
    if (aligned) begin
      aligned_ticks++;
    end else begin
      refill_ticks++;
    end
    check(aligned || may_refill, $sformatf("tick %0d: window at %0d, ready %0d, want samples %0d to %0d",
                                           t, $signed(base_index), ready, n - LEAD, n - LEAD + TAPS - 1));
    check(aligned || !ready || !ready_aligned, $sformatf("tick %0d: window ready at %0d, want samples %0d to %0d", t,
                                                         $signed(base_index), n - LEAD, n - LEAD + TAPS - 1));
    update = 1'b1;
    band_start = start;
    next_integer = 11'(position(t + 1));
    @(negedge clk);
    update = 1'b0;
    band_start = 1'b0;
    repeat (TICK - 1) @(negedge clk);
  endtask

  // Keep the line ahead of the window, within its 255 words
  task automatic write_samples(input int t);
    longint target;
    target = ((longint'(t + 4) * longint'(RATE)) >>> 32) + 2;
    if (target > longint'(fill_index) + 255) begin
      target = longint'(fill_index) + 255;
    end
    if (target > longint'(write_index)) begin
      write_index = 10'(target);
    end
  endtask

  // Start the band with an update in the same cycle, and run it
  task automatic run_band(input int count, input string name);
    $display("%s", name);
    offset = 0;
    write_index = '0;
    band_enable = 1'b1;
    issue(0, 1'b1, 1'b1);
    for (int t = 1; t < count; t++) begin
      write_samples(t);
      issue(t, t <= REFILL_TICKS, 1'b0);
    end
  endtask

  initial begin
    $display("tap window bench");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_band(80, "start with a jump in the same cycle");

    // Jump forward and back while running
    $display("jumps while running");
    for (int k = 0; k < 6; k++) begin
      int t;
      t = 80 + 12 * k;
      offset += (k % 2 == 0) ? 5 : -3;
      for (int s = 0; s < 12; s++) begin
        write_samples(t + s);
        issue(t + s, s <= REFILL_TICKS, 1'b0);
      end
    end

    // Hold back the samples until the window runs dry, then feed it again
    // Once the window holds fewer samples than the step, the step must refill it and not shift it.
    $display("window run dry and fed again");
    ready_aligned = 1'b1;
    for (int s = 0; s < DRY_TICKS + 12; s++) begin
      if (s >= DRY_TICKS) begin
        write_samples(152 + s);
      end
      issue(152 + s, s >= 2 && s <= DRY_TICKS + REFILL_TICKS, 1'b0);
    end
    ready_aligned = 1'b0;

    // Restart the band after the enable fell during a refill
    offset += 4;
    issue(152 + DRY_TICKS + 12, 1'b1, 1'b0);
    @(negedge clk);
    band_enable = 1'b0;
    repeat (TICK) @(negedge clk);
    run_band(60, "restart during a refill, with a jump in the start cycle");

    $display("%0d ticks aligned, %0d allowed for a refill", aligned_ticks, refill_ticks);
    $display("%0d band starts with a jump in the same cycle", starts_with_jump);
    check(aligned_ticks > 180, "aligned ticks");
    check(starts_with_jump == 2, "starts with a jump");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
