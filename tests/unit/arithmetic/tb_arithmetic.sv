// Arithmetic chain testbench

module tb_arithmetic;

  parameter int FARROW_TAPS = 6;
  parameter int VECTORS = 4096;

  localparam int INPUT_WIDTH = 2 * 12 * FARROW_TAPS + 12 + 3;
  localparam int EXPECT_WIDTH = 4 * 16 + 2 * 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [INPUT_WIDTH-1:0] stimulus [VECTORS];
  logic [EXPECT_WIDTH-1:0] expected [VECTORS];
  logic [15:0] angles [8];
  logic [7:0][15:0] phase_angle;

  logic in_valid;
  logic [2:0] in_band;
  logic [11:0] in_mu;
  logic [FARROW_TAPS-1:0][11:0] in_i;
  logic [FARROW_TAPS-1:0][11:0] in_q;

  logic farrow_valid;
  logic [2:0] farrow_band;
  logic farrow_epoch;
  logic [15:0] farrow_i;
  logic [15:0] farrow_q;
  logic cordic_valid;
  logic [2:0] cordic_band;
  logic cordic_epoch;
  logic [15:0] cordic_i;
  logic [15:0] cordic_q;
  logic out_valid;
  logic [2:0] out_band;
  logic out_epoch;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic corr_valid;
  logic [2:0] corr_band;
  logic corr_epoch;
  logic [13:0] corr_i;
  logic [13:0] corr_q;

  fdr_farrow #(.FARROW_TAPS(FARROW_TAPS)) u_farrow (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_band(in_band), .in_epoch(1'b0), .in_mu(in_mu), .in_i(in_i), .in_q(in_q),
    .out_valid(farrow_valid), .out_band(farrow_band), .out_epoch(farrow_epoch), .out_i(farrow_i), .out_q(farrow_q)
  );

  fdr_cordic u_cordic (
    .clk(clk), .rst_n(rst_n),
    .in_valid(farrow_valid), .in_band(farrow_band), .in_epoch(farrow_epoch), .in_i(farrow_i), .in_q(farrow_q),
    .phase_angle(phase_angle),
    .out_valid(cordic_valid), .out_band(cordic_band), .out_epoch(cordic_epoch), .out_i(cordic_i), .out_q(cordic_q)
  );

  fdr_output u_output (
    .clk(clk), .rst_n(rst_n),
    .in_valid(cordic_valid), .in_band(cordic_band), .in_epoch(cordic_epoch), .in_i(cordic_i), .in_q(cordic_q),
    .out_valid(out_valid), .out_band(out_band), .out_epoch(out_epoch), .out_i(out_i), .out_q(out_q),
    .corr_valid(corr_valid), .corr_band(corr_band), .corr_epoch(corr_epoch), .corr_i(corr_i), .corr_q(corr_q)
  );

  always #1 clk = ~clk;

  int farrow_count = 0;
  int cordic_count = 0;
  int out_count = 0;
  int errors = 0;
  int cycle = 0;
  int first_issue_cycle = -1;

  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    $readmemh("angles.hex", angles);
    for (int b = 0; b < 8; b++) begin
      phase_angle[b] = angles[b];
    end
    in_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    for (int v = 0; v < VECTORS; v++) begin
      in_valid <= 1'b1;
      {in_band, in_mu, in_q, in_i} <= stimulus[v];
      @(posedge clk);
      in_valid <= 1'b0;
      if (v % 5 == 4) begin
        @(posedge clk);
      end
    end
    repeat (40) @(posedge clk);
    $display("checked %0d farrow, %0d cordic, %0d output samples, %0d errors", farrow_count, cordic_count, out_count, errors);
    if (errors != 0 || out_count != VECTORS) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && first_issue_cycle < 0) begin
      first_issue_cycle <= cycle;
    end
    if (farrow_valid) begin
      if ({farrow_q, farrow_i} !== expected[farrow_count][EXPECT_WIDTH-1 -: 32]) begin
        if (errors < 10) $display("farrow %0d: got %h %h expected %h", farrow_count, farrow_i, farrow_q, expected[farrow_count][EXPECT_WIDTH-1 -: 32]);
        errors++;
      end
      farrow_count++;
    end
    if (cordic_valid) begin
      if ({cordic_q, cordic_i} !== expected[cordic_count][EXPECT_WIDTH-33 -: 32]) begin
        if (errors < 10) $display("cordic %0d: got %h %h expected %h", cordic_count, cordic_i, cordic_q, expected[cordic_count][EXPECT_WIDTH-33 -: 32]);
        errors++;
      end
      cordic_count++;
    end
    if (out_valid) begin
      if ({out_q, out_i} !== expected[out_count][27:0] || {corr_q, corr_i} !== {out_q, out_i}) begin
        if (errors < 10) $display("output %0d: got %h %h expected %h", out_count, out_i, out_q, expected[out_count][27:0]);
        errors++;
      end
      if (out_count == 0 && cycle - first_issue_cycle != 33) begin
        $display("output latency %0d cycles after the input cycle, expected 33", cycle - first_issue_cycle);
        errors++;
      end
      out_count++;
    end
  end

endmodule
