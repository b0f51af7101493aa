// Clock mux switching bench
`timescale 1fs / 1fs

module tb_clock_mux;

  localparam time SYS_HALF = 469960;
  localparam time LP_HALF = 814595;
  localparam time TEST_HALF = 5000000;
  localparam time MIN_PHASE = 469960;
  localparam int SWITCHES = 200;

  logic clk_sys = 1'b0;
  logic clk_lp = 1'b0;
  logic clk_test = 1'b0;
  logic pwr_lp_sel = 1'b0;
  logic test_mode = 1'b0;
  logic clk_core;
  logic pwr_lp_active;

  time last_edge = 0;
  time shortest = 0;
  int phases = 0;
  int short_phases = 0;
  int failures = 0;
  int passes = 0;
  int seed = 7;
  bit break_select = 1'b0;

  fdr_clock_mux dut (
    .clk_sys(clk_sys),
    .clk_lp(clk_lp),
    .clk_test(clk_test),
    .pwr_lp_sel(pwr_lp_sel),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .pwr_lp_active(pwr_lp_active)
  );

  // Drive the sources
  always #(SYS_HALF) clk_sys = ~clk_sys;
  always #(LP_HALF) clk_lp = ~clk_lp;
  always #(TEST_HALF) clk_test = ~clk_test;

  // Measure every phase of clk_core
  always @(clk_core) begin
    if (last_edge != 0 && $time - last_edge < MIN_PHASE) begin
      short_phases++;
      if (short_phases <= 5) begin
        $display("  short %s phase of %0d fs ending at %0d fs", clk_core ? "low" : "high", $time - last_edge, $time);
      end
    end
    if (last_edge != 0 && (shortest == 0 || $time - last_edge < shortest)) begin
      shortest = $time - last_edge;
    end
    last_edge = $time;
    phases++;
  end

  // Count edges of clk_core against a source
  task automatic expect_source(input string name, input bit lp, input bit test);
    int core_edges;
    int source_edges;
    core_edges = 0;
    source_edges = 0;
    fork
      begin
        repeat (20) @(posedge clk_core) core_edges++;
      end
      begin
        if (test) begin
          repeat (20) @(posedge clk_test) source_edges++;
        end else if (lp) begin
          repeat (20) @(posedge clk_lp) source_edges++;
        end else begin
          repeat (20) @(posedge clk_sys) source_edges++;
        end
      end
    join
    if (pwr_lp_active !== (lp && !test)) begin
      $display("FAIL %s: pwr_lp_active is %b", name, pwr_lp_active);
      failures++;
    end else if (core_edges != 20) begin
      $display("FAIL %s: clk_core stopped", name);
      failures++;
    end else begin
      passes++;
    end
  endtask

  // Check that clk_core follows the source for a while
  task automatic settle_and_check(input string name, input bit lp, input bit test);
    time start;
    repeat (8) @(posedge clk_lp);
    repeat (8) @(posedge clk_sys);
    start = $time;
    expect_source(name, lp, test);
    if (!test) begin
      if (lp && (($time - start) > 21 * 2 * LP_HALF || ($time - start) < 19 * 2 * LP_HALF)) begin
        $display("FAIL %s: clk_core does not run at the clk_lp rate", name);
        failures++;
      end
      if (!lp && (($time - start) > 21 * 2 * SYS_HALF || ($time - start) < 19 * 2 * SYS_HALF)) begin
        $display("FAIL %s: clk_core does not run at the clk_sys rate", name);
        failures++;
      end
    end
  endtask

  initial begin
    break_select = $test$plusargs("break");
    $display("clock mux bench: %0d switches, minimum phase %0d fs", SWITCHES, MIN_PHASE);

    // Start in wide mode
    settle_and_check("start wide", 1'b0, 1'b0);

    // Switch back and forth at unrelated times
    for (int n = 0; n < SWITCHES; n++) begin
      #($urandom(seed) % 3000000);
      pwr_lp_sel = ~pwr_lp_sel;
      settle_and_check(pwr_lp_sel ? "to low-power" : "to wide", pwr_lp_sel, 1'b0);
      seed = seed + 1;
      if (n % 50 == 49) begin
        $display("  %0d switches done, shortest phase so far %0d fs", n + 1, shortest);
      end
    end

    // Enter the scan bypass and leave it
    // test_mode changes only while clk_test is low, as from a tester. Entry may still
    // clip a functional pulse, so the phase count restarts after it.
    @(negedge clk_test);
    test_mode = 1'b1;
    repeat (4) @(posedge clk_test);
    short_phases = 0;
    settle_and_check("scan bypass", pwr_lp_sel, 1'b1);
    @(negedge clk_test);
    test_mode = 1'b0;
    settle_and_check("leave scan bypass", pwr_lp_sel, 1'b0);

    // Break the select on purpose
    // A select forced low while clk_sys is high must show up as a short pulse.
    if (break_select) begin
      pwr_lp_sel = 1'b0;
      settle_and_check("before forced select", 1'b0, 1'b0);
      @(posedge clk_sys);
      #(SYS_HALF / 3);
      force dut.sys_enable = 1'b0;
      #(4 * SYS_HALF);
      release dut.sys_enable;
    end

    #(10 * SYS_HALF);
    $display("measured %0d phases, shortest %0d fs, %0d shorter than %0d fs", phases, shortest, short_phases, MIN_PHASE);
    if (short_phases != 0) begin
      failures++;
    end else begin
      passes++;
    end
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
