// Register clock gate bench
`timescale 1ps / 1ps

module tb_clock_gate;

  localparam int HALF = 500;
  localparam int PERIOD = 2 * HALF;
  localparam int CLK_TO_Q = 40;
  localparam int WIDTH = 16;
  localparam logic [WIDTH-1:0] RESET_VALUE = 16'hA5C3;
  localparam int GLITCH_CYCLES = 2000;
  localparam int RANDOM_CYCLES = 5000;
  localparam int SHOWN_FAILURES = 12;

  logic clk = 1'b0;

  logic enable_next = 1'b0;
  logic rst_next_n = 1'b1;
  logic [WIDTH-1:0] d_next = '0;
  logic scan_en_next = 1'b0;
  logic scan_in_next = 1'b0;

  logic enable = 1'b0;
  logic rst_n = 1'b1;
  logic [WIDTH-1:0] d = '0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;

  logic clk_gated;
  logic [WIDTH-1:0] bank;

  logic async_enable = 1'b0;
  logic clk_async_gated;

  string section = "";
  string failed_sections[$];
  int failed_checks[string];
  int section_passes = 0;
  int section_failures = 0;
  int passes = 0;
  int failures = 0;
  int shown = 0;

  logic [WIDTH-1:0] model = '0;
  bit model_valid = 1'b0;
  bit expected_open = 1'b0;
  bit launched_enable = 1'b0;
  bit launched_rst_n = 1'b1;
  logic [WIDTH-1:0] launched_d = '0;
  bit launched_scan_en = 1'b0;
  bit launched_scan_in = 1'b0;

  int gated_pulses = 0;
  int counted_pulses = 0;
  int async_pulses = 0;
  int misaligned = 0;
  int cycle = 0;
  int unsigned rng = 1;

  always #(HALF) clk = ~clk;

  // Launch the controls as the design's registers do
  // The clock-to-q delay puts every change into the high phase of clk, where only the gate's latch keeps it off
  // clk_gated.
  always_ff @(posedge clk) begin
    enable <= #(CLK_TO_Q) enable_next;
    rst_n <= #(CLK_TO_Q) rst_next_n;
    d <= #(CLK_TO_Q) d_next;
    scan_en <= #(CLK_TO_Q) scan_en_next;
    scan_in <= #(CLK_TO_Q) scan_in_next;
  end

  fdr_register_gate u_gate (
    .clk(clk),
    .enable(enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_gated)
  );

  // Model the bank after scan insertion
  // The scan mux sits in front of the flop's D, so shift takes priority over the synchronous reset.
  always_ff @(posedge clk_gated) begin
    if (scan_en) begin
      bank <= {bank[WIDTH-2:0], scan_in};
    end else if (!rst_n) begin
      bank <= RESET_VALUE;
    end else begin
      bank <= d;
    end
  end

  // Gate with an enable that changes at any time
  fdr_register_gate u_async_gate (
    .clk(clk),
    .enable(async_enable),
    .rst_n(1'b1),
    .scan_en(1'b0),
    .clk_gated(clk_async_gated)
  );

  // Count gated pulses
  always @(posedge clk_gated)
    gated_pulses++;

  always @(posedge clk_async_gated)
    async_pulses++;

  // Flag gated edges away from the clock's own
  // clk rises at HALF and falls at 0 modulo PERIOD, so a full pulse of clk_gated has its edges exactly there.
  always @(clk_gated)
    if ($time % PERIOD != (clk_gated ? HALF : 0))
      note_misaligned("clk_gated", clk_gated);

  always @(clk_async_gated)
    if ($time % PERIOD != (clk_async_gated ? HALF : 0))
      note_misaligned("async clk_gated", clk_async_gated);

  // Record an edge off the clock
  function automatic void note_misaligned(input string name, input logic level);
    misaligned++;
    if (shown < SHOWN_FAILURES) begin
      shown++;
      $display("- %s %s at %0d ps, %0d ps into the clock period", name, level ? "rose" : "fell", $time,
               $time % PERIOD);
    end
  endfunction

  // Draw a random word
  function automatic int unsigned draw();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // Judge one check
  task automatic check(input string name, input bit ok, input string detail);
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
  endtask

  // Close the current section and open the next
  task automatic begin_section(input string name);
    if (section != "") begin
      check("clk_gated edges on clk edges", misaligned == 0, $sformatf("%0d edges off the clock", misaligned));
      $display("    %0d passed, %0d failed", section_passes, section_failures);
      foreach (failed_checks[name])
        $display("    %s: %0d failed", name, failed_checks[name]);
      if (section_failures != 0)
        failed_sections.push_back(section);
    end
    failed_checks.delete();
    section = name;
    section_passes = 0;
    section_failures = 0;
    misaligned = 0;
    if (name != "")
      $display("  %s", name);
  endtask

  // Run one cycle against the model
  // Controls given here are launched by the next edge and act on the edge after it, so their effect shows two
  // calls later.
  task automatic step(input bit en, input bit rst_value_n, input logic [WIDTH-1:0] data, input bit shift = 1'b0,
                      input bit shift_in = 1'b0);
    @(negedge clk);
    cycle++;

    // Compare the bank and the pulse of the last edge
    if (model_valid)
      check("bank against the model", bank === model, $sformatf("cycle %0d bank %h, want %h", cycle, bank, model));
    check("gated pulse against the model", gated_pulses == int'(expected_open),
          $sformatf("cycle %0d %0d pulses, want %0d", cycle, gated_pulses, expected_open));
    counted_pulses += gated_pulses;
    gated_pulses = 0;

    // Predict the next edge from the launched controls
    expected_open = launched_enable || !launched_rst_n || launched_scan_en;
    if (expected_open) begin
      if (launched_scan_en) begin
        model = {model[WIDTH-2:0], launched_scan_in};
      end else if (!launched_rst_n) begin
        model = RESET_VALUE;
        model_valid = 1'b1;
      end else begin
        model = launched_d;
        model_valid = 1'b1;
      end
    end

    // Give the controls to the launching registers
    launched_enable = en;
    launched_rst_n = rst_value_n;
    launched_d = data;
    launched_scan_en = shift;
    launched_scan_in = shift_in;
    enable_next = en;
    rst_next_n = rst_value_n;
    d_next = data;
    scan_en_next = shift;
    scan_in_next = shift_in;
  endtask

  // Run idle cycles with random data
  task automatic idle(input int count);
    repeat (count) step(1'b0, 1'b1, WIDTH'(draw()));
  endtask

  // Load a value and let it reach the bank
  task automatic load(input logic [WIDTH-1:0] value);
    step(1'b1, 1'b1, value);
    idle(2);
  endtask

  // Compare the bank with a value
  task automatic expect_bank(input string name, input logic [WIDTH-1:0] want);
    check(name, bank === want, $sformatf("cycle %0d bank %h, want %h", cycle, bank, want));
  endtask

  // Hold with the enable low
  task automatic run_hold();
    logic [WIDTH-1:0] held;
    int pulses;
    begin_section("hold with the enable low");
    held = 16'h5A3C;
    load(held);
    pulses = counted_pulses;
    for (int n = 0; n < 24; n++) begin
      step(1'b0, 1'b1, (n % 3 == 0) ? ~held : WIDTH'(draw()));
      expect_bank("value held", held);
    end
    idle(2);
    pulses = counted_pulses - pulses;
    expect_bank("value held", held);
    check("no gated pulse while idle", pulses == 0, $sformatf("%0d pulses in 26 idle cycles", pulses));
  endtask

  // Load on the enabled edges alone
  task automatic run_load();
    logic [WIDTH-1:0] values [6];
    bit pattern [10] = '{1, 0, 1, 1, 0, 0, 1, 0, 0, 1};
    begin_section("load on enabled edges");

    // Enable for one cycle
    step(1'b1, 1'b1, 16'h3C5A);
    step(1'b0, 1'b1, 16'hC3A5);
    step(1'b0, 1'b1, 16'hFFFF);
    expect_bank("single-cycle enable loads its d", 16'h3C5A);
    idle(3);
    expect_bank("single-cycle enable loads once", 16'h3C5A);

    // Enable back to back
    for (int n = 0; n < 6; n++) begin
      values[n] = WIDTH'(16'h1111 * (n + 1)) ^ 16'h8421;
      step(1'b1, 1'b1, values[n]);
      if (n >= 2)
        expect_bank("back-to-back enables load every edge", values[n-2]);
    end
    idle(1);
    expect_bank("back-to-back enables load every edge", values[4]);
    idle(1);
    expect_bank("back-to-back enables load every edge", values[5]);
    idle(3);
    expect_bank("hold after back-to-back enables", values[5]);

    // Enable in a pattern
    for (int n = 0; n < 10; n++)
      step(pattern[n], 1'b1, WIDTH'(draw()));
    idle(2);
  endtask

  // Reset through the gate with the enable low
  task automatic run_reset();
    logic [WIDTH-1:0] after;
    begin_section("synchronous reset through the gate");

    // Assert the reset for one cycle
    load(~RESET_VALUE);
    expect_bank("every flop set before the reset", ~RESET_VALUE);
    step(1'b0, 1'b0, WIDTH'(draw()));
    idle(2);
    expect_bank("one-cycle reset with the enable low", RESET_VALUE);

    // Assert it for several cycles
    load(~RESET_VALUE);
    step(1'b0, 1'b0, WIDTH'(draw()));
    step(1'b0, 1'b0, WIDTH'(draw()));
    for (int n = 0; n < 2; n++) begin
      step(1'b0, 1'b0, WIDTH'(draw()));
      expect_bank("four-cycle reset with the enable low", RESET_VALUE);
    end

    // Load in the first cycle after the reset
    after = 16'h0FF0;
    step(1'b1, 1'b1, after);
    expect_bank("four-cycle reset with the enable low", RESET_VALUE);
    step(1'b0, 1'b1, ~after);
    expect_bank("four-cycle reset with the enable low", RESET_VALUE);
    step(1'b0, 1'b1, ~after);
    expect_bank("load in the first cycle after the reset", after);

    // Hold the reset value when the first cycle is idle
    load(~RESET_VALUE);
    step(1'b0, 1'b0, WIDTH'(draw()));
    idle(4);
    expect_bank("reset value held with the enable low", RESET_VALUE);

    // Reset with the enable high
    load(~RESET_VALUE);
    step(1'b1, 1'b0, ~RESET_VALUE);
    idle(2);
    expect_bank("reset with the enable high", RESET_VALUE);
  endtask

  // Shift the bank as a scan chain
  task automatic run_scan();
    logic [WIDTH-1:0] pattern;
    logic [WIDTH-1:0] captured;
    int pulses;
    begin_section("scan shift and capture");
    load(16'hC3A5);

    // Shift in with the enable low
    pattern = 16'h1D6B;
    pulses = counted_pulses;
    for (int n = WIDTH - 1; n >= 0; n--)
      step(1'b0, 1'b1, WIDTH'(draw()), 1'b1, pattern[n]);
    idle(2);
    pulses = counted_pulses - pulses;
    expect_bank("chain shifted with the enable low", pattern);
    check("gated pulse on every shift edge", pulses == WIDTH, $sformatf("%0d pulses, want %0d", pulses, WIDTH));

    // Capture with the functional enable
    idle(3);
    expect_bank("capture with the enable low holds", pattern);
    captured = 16'h6E17;
    step(1'b1, 1'b1, captured);
    idle(2);
    expect_bank("capture with the enable high loads", captured);

    // Shift with the enable high
    for (int n = 0; n < 4; n++)
      step(1'b1, 1'b1, WIDTH'(draw()), 1'b1, n[0]);
    idle(2);
    expect_bank("chain shifted with the enable high", {captured[WIDTH-5:0], 4'b0101});
  endtask

  // Change the enable at any time against the clock
  // Most changes fall in the high phase of clk. The gate must pass whole clock pulses, and exactly on the edges
  // whose enable was high when the latch closed.
  task automatic run_glitch();
    bit open;
    int wrong = 0;
    int high_changes = 0;
    begin_section("no glitch when the enable changes");
    @(negedge clk);
    async_pulses = 0;
    open = async_enable;
    for (int n = 0; n < GLITCH_CYCLES; n++) begin
      if (draw() % 3 == 0) begin
        #(1 + draw() % (HALF - 2));
        async_enable = ~async_enable;
      end
      open = async_enable;
      @(posedge clk);
      if (draw() % 4 != 0) begin
        #(1 + draw() % (HALF - 2));
        async_enable = ~async_enable;
        high_changes++;
      end
      @(negedge clk);
      if (async_pulses != int'(open)) begin
        wrong++;
        if (wrong <= 3)
          $display("- async gate cycle %0d: %0d pulses, want %0d", n, async_pulses, open);
      end
      async_pulses = 0;
    end
    $display("    %0d cycles, %0d enable changes in the high phase", GLITCH_CYCLES, high_changes);
    check("one pulse exactly on the edges the latch enabled", wrong == 0,
          $sformatf("%0d of %0d cycles wrong", wrong, GLITCH_CYCLES));
  endtask

  // Drive random controls against the model
  task automatic run_random();
    int reset_left = 0;
    int shift_left = 0;
    int enables = 0;
    int resets = 0;
    int shifts = 0;
    bit en;
    begin_section("random controls against the model");
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      if (reset_left == 0 && draw() % 40 == 0)
        reset_left = 1 + draw() % 4;
      if (shift_left == 0 && draw() % 60 == 0)
        shift_left = 1 + draw() % 24;
      en = draw() % 10 < 3;
      enables += en;
      resets += reset_left != 0;
      shifts += shift_left != 0;
      step(en, reset_left == 0, WIDTH'(draw()), shift_left != 0, draw() % 2);
      if (reset_left != 0)
        reset_left--;
      if (shift_left != 0)
        shift_left--;
      if (n % 1000 == 999)
        $display("    %0d cycles", n + 1);
    end
    idle(2);
    $display("    %0d enabled, %0d reset and %0d shift cycles", enables, resets, shifts);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng = seed;
    $display("register clock gate bench, seed %0d", rng);
    if (rng == 0)
      rng = 1;

    // Reset the bank from power-up
    begin_section("reset from power-up");
    repeat (3) step(1'b0, 1'b0, WIDTH'(draw()));
    idle(2);
    expect_bank("reset value after power-up", RESET_VALUE);

    run_hold();
    run_load();
    run_reset();
    run_scan();
    run_glitch();
    run_random();
    begin_section("");

    foreach (failed_sections[n])
      $display("failed: %s", failed_sections[n]);
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
