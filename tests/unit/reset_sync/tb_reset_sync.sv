// Reset synchronizer bench
`timescale 1ns / 1ps

module tb_reset_sync;

  logic clk = 1'b0;
  logic rst_async_n = 1'b0;
  logic test_mode = 1'b0;
  logic own_rst_n;
  logic far_rst_n;

  int passes = 0;
  int failures = 0;
  int expected_far_release = 4;

  always #5 clk = ~clk;

  fdr_reset_sync u_own (
    .clk(clk),
    .rst_async_n(rst_async_n),
    .test_mode(test_mode),
    .rst_n(own_rst_n)
  );

  fdr_reset_sync #(
    .FAR_SIDE(1'b1)
  ) u_far (
    .clk(clk),
    .rst_async_n(rst_async_n),
    .test_mode(test_mode),
    .rst_n(far_rst_n)
  );

  // Compare one output
  task automatic check(input string name, input logic got, input logic want);
    if (got === want) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %s: got %b, want %b", name, got, want);
    end
  endtask

  // Count edges until an output changes to a value
  task automatic edges_until(input string name, input bit far, input logic value, input int want);
    int count;
    count = 0;
    while ((far ? far_rst_n : own_rst_n) !== value && count < 10) begin
      @(posedge clk);
      #1;
      count++;
    end
    if (count == want) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %s: %0d edges, want %0d", name, count, want);
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      expected_far_release = 2;
    end
    $display("reset synchronizer bench");

    // Flush the plain stages
    repeat (4) @(posedge clk);
    check("own in reset", own_rst_n, 1'b0);
    check("far in reset", far_rst_n, 1'b0);

    // Release between edges
    #2;
    rst_async_n = 1'b1;
    fork
      edges_until("own release", 1'b0, 1'b1, 2);
      edges_until("far release", 1'b1, 1'b1, expected_far_release);
    join
    repeat (3) @(posedge clk);

    // Assert between edges
    #2;
    rst_async_n = 1'b0;
    #0.1;
    check("own asserts at once", own_rst_n, 1'b0);
    check("far waits for its clock", far_rst_n, 1'b1);
    edges_until("far assertion", 1'b1, 1'b0, 2);

    // Pulse shorter than a clock period
    #2;
    rst_async_n = 1'b1;
    repeat (6) @(posedge clk);
    #2;
    rst_async_n = 1'b0;
    #1;
    rst_async_n = 1'b1;
    edges_until("short pulse reaches far side", 1'b1, 1'b0, 2);
    edges_until("short pulse releases far side", 1'b1, 1'b1, 2);

    // Hold released for scan
    test_mode = 1'b1;
    rst_async_n = 1'b0;
    #1;
    check("own released in test_mode", own_rst_n, 1'b1);
    repeat (3) @(posedge clk);
    #1;
    check("far released in test_mode", far_rst_n, 1'b1);

    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
