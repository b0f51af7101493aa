// Clock mux output monitor bench

`timescale 1fs/1fs

module pulse_monitor_tb;

  longint sys_period = 939920;
  longint lp_period = 1629190;
  bit sys_running = 1'b1;

  logic clk_sys = 1'b0;
  logic clk_lp = 1'b0;
  logic clk_test = 1'b0;
  logic pwr_lp_sel = 1'b0;
  logic test_mode = 1'b0;
  logic clk_core;
  logic pwr_lp_active;
  bit enable = 1'b0;

  fdr_clock_mux dut (
    .clk_sys(clk_sys),
    .clk_lp(clk_lp),
    .clk_test(clk_test),
    .pwr_lp_sel(pwr_lp_sel),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .pwr_lp_active(pwr_lp_active)
  );

  pulse_monitor u_monitor (
    .clk(clk_core),
    .clk_sys(clk_sys),
    .clk_lp(clk_lp),
    .clk_test(clk_test),
    .enable(enable)
  );

  initial forever begin
    #(sys_period - sys_period / 2);
    if (sys_running)
      clk_sys = 1'b1;
    #(sys_period / 2);
    clk_sys = 1'b0;
  end

  always #(lp_period / 2) clk_lp = ~clk_lp;
  always #5000000 clk_test = ~clk_test;

  initial begin
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "steady";
    repeat (10) @(posedge clk_sys);
    enable = 1'b1;
    $display("INFO scenario %s", scenario);
    repeat (200) @(posedge clk_sys);

    // Switch as the power controller does
    if (scenario == "switch") begin
      pwr_lp_sel = 1'b1;
      wait (pwr_lp_active === 1'b1);
      sys_running = 1'b0;
      repeat (100) @(posedge clk_lp);
      sys_running = 1'b1;
      repeat (20) @(posedge clk_sys);
      pwr_lp_sel = 1'b0;
      wait (pwr_lp_active === 1'b0);
      repeat (100) @(posedge clk_sys);
    end

    // Force the clk_sys select low in the middle of a high phase
    if (scenario == "force") begin
      @(posedge clk_sys);
      #(sys_period / 5);
      force dut.u_sys_gate.B = 1'b0;
      #(sys_period * 3);
      release dut.u_sys_gate.B;
      repeat (100) @(posedge clk_sys);
    end

    if (u_monitor.passed())
      $display("PASS pulses %s", u_monitor.report());
    else
      $display("FAIL pulses %s", u_monitor.report());
    $display("SUMMARY %0d source changes", u_monitor.switch_cycle.size());
    $finish;
  end

endmodule
