// Four-state reset bench

`timescale 1fs/1fs

module four_state_tb;

  localparam int WATCHED = 7;

  longint sys_period = 939920;
  longint lp_period = 1629190;
  longint fe_period = 9775170;
  longint ring_period = 20000000;
  longint test_period = 10000000;
  bit sys_running = 1'b1;

  logic clk_sys = 1'b0;
  logic clk_lp = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fe_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic pwr_lp_sel = 1'b0;
  logic pwr_lp_active;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [95:0] fe_i = '0;
  logic [95:0] fe_q = '0;
  logic [7:0] fe_valid = '0;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic [2:0] out_band;
  logic out_valid;
  logic out_epoch;
  logic clk_core_out;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [7:0] ring_out_data;

  ammolite_fdr dut (.*);

  initial forever begin
    #(sys_period - sys_period / 2);
    if (sys_running)
      clk_sys = 1'b1;
    #(sys_period / 2);
    clk_sys = 1'b0;
  end

  always #(lp_period / 2) clk_lp = ~clk_lp;
  always #(fe_period / 2) clk_fe = ~clk_fe;
  always #(ring_period / 2) clk_ring = ~clk_ring;
  always #(test_period / 2) clk_test = ~clk_test;

  // Control outputs under watch
  string names [WATCHED] = '{"out_valid", "out_epoch", "out_band", "ring_out_valid", "ring_out_sop",
                             "pwr_lp_active", "clk_core_out"};
  logic [6:0] unknown;
  assign unknown = {$isunknown(clk_core_out), $isunknown(pwr_lp_active), $isunknown(ring_out_sop),
                    $isunknown(ring_out_valid), $isunknown(out_band), $isunknown(out_epoch), $isunknown(out_valid)};
  logic [WATCHED-1:0] seen_unknown = '0;
  longint first_unknown [WATCHED];
  bit watching = 1'b0;

  // Record every unknown value once the resets are released
  always @(unknown or watching) begin
    if (watching) begin
      for (int k = 0; k < WATCHED; k++) begin
        if (unknown[k] && !seen_unknown[k]) begin
          seen_unknown[k] = 1'b1;
          first_unknown[k] = $time;
          $display("INFO %s unknown at %0.3f ns", names[k], real'($time) / 1.0e6);
        end
      end
    end
  end

  // Count output samples
  int samples = 0;

  always @(negedge clk_core_out)
    if (out_valid === 1'b1)
      samples++;

  // Send one ring packet and wait for the answer
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [63:0] data,
                             output logic [63:0] answer);
    logic [87:0] packet;
    int received;
    int waited;
    packet = {8'h00, data, address, write, 7'd0};
    for (int k = 0; k < 11; k++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_sop = k == 0;
      ring_in_data = packet[8 * k +: 8];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    received = 0;
    waited = 0;
    while (received < 11 && waited < 200) begin
      @(negedge clk_ring);
      waited++;
      if (ring_out_valid === 1'b1) begin
        packet[8 * received +: 8] = ring_out_data;
        received++;
      end
    end
    answer = packet[79:16];
    if (received < 11)
      $display("INFO no answer to the ring access of 0x%02h", address);
  endtask

  // Drive every band at the full rate
  bit traffic = 1'b0;

  always @(negedge clk_fe) begin
    fe_valid <= traffic ? 8'hFF : 8'h00;
    for (int b = 0; b < 8; b++) begin
      fe_i[12 * b +: 12] <= 12'($urandom);
      fe_q[12 * b +: 12] <= 12'($urandom);
    end
  end

  initial begin
    logic [63:0] answer;
    int failures;
    failures = 0;

    // Reset every domain from an unknown start
    #1000;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("INFO resets asserted");
    repeat (16) @(posedge clk_ring);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_ring_n = 1'b1;
    watching = 1'b1;
    $display("INFO resets released at %0.3f ns, watching the control outputs", real'($time) / 1.0e6);

    // Run traffic and ring accesses
    repeat (4) @(posedge clk_ring);
    ring_access(1'b0, 8'h00, '0, answer);
    $display("INFO ID reads %h", answer);
    ring_access(1'b1, 8'h03, 64'd15, answer);
    ring_access(1'b1, 8'h01, 64'h0000_0001_4666_3FFF, answer);
    repeat (16) @(posedge clk_fe);
    traffic = 1'b1;
    $display("INFO all bands streaming");
    repeat (150) @(posedge clk_fe);

    // Switch to low-power mode and back
    pwr_lp_sel = 1'b1;
    wait (pwr_lp_active === 1'b1);
    sys_running = 1'b0;
    $display("INFO low-power mode");
    repeat (60) @(posedge clk_fe);
    sys_running = 1'b1;
    repeat (20) @(posedge clk_sys);
    pwr_lp_sel = 1'b0;
    wait (pwr_lp_active === 1'b0);
    $display("INFO wide mode again");
    repeat (60) @(posedge clk_fe);
    ring_access(1'b0, 8'h02, '0, answer);
    $display("INFO STATUS reads %h, %0d output samples", answer, samples);

    // Report each control output
    for (int k = 0; k < WATCHED; k++) begin
      if (seen_unknown[k]) begin
        $display("FAIL %s unknown after the reset, first at %0.3f ns", names[k], real'(first_unknown[k]) / 1.0e6);
        failures++;
      end
      else
        $display("PASS %s known from the reset release on", names[k]);
    end
    $display("SUMMARY %0d control outputs watched, %0d unknown after the reset", WATCHED, failures);
    if (failures > 0)
      $fatal(1, "%0d control outputs unknown", failures);
    $finish;
  end

  initial begin
    #(64'd50_000_000_000);
    $display("FAIL watchdog: the run did not finish");
    $finish;
  end

endmodule
