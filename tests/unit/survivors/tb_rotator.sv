// Rotator bench against the model

module tb_rotator;

  localparam int LATENCY = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic in_valid = 1'b0;
  logic [2:0] in_band = '0;
  logic in_epoch = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [7:0][15:0] phase_angle = '0;
  logic out_valid;
  logic [2:0] out_band;
  logic out_epoch;
  logic [15:0] out_i;
  logic [15:0] out_q;

  fdr_cordic u_cordic (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_band(in_band), .in_epoch(in_epoch), .in_i(in_i), .in_q(in_q),
    .phase_angle(phase_angle),
    .out_valid(out_valid), .out_band(out_band), .out_epoch(out_epoch), .out_i(out_i), .out_q(out_q)
  );

  always #1 clk = ~clk;

  logic [51:0] stimulus [$];
  logic [31:0] expected [$];
  int count;
  int sent = 0;
  int received = 0;
  int passed = 0;
  int failed = 0;
  int negative_stage = 0;
  int shown = 0;
  string folder;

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

  // Compare every output with the model
  always @(posedge clk) begin
    if (out_valid) begin
      check(received < count, "no output beyond the inputs");
      if (received < count) begin
        check({out_q, out_i} == expected[received],
              $sformatf("rotation %0d: got i %0d q %0d, model i %0d q %0d", received,
                        $signed(out_i), $signed(out_q), $signed(expected[received][15:0]),
                        $signed(expected[received][31:16])));
        check(out_band == 3'(stimulus[received] >> 48), $sformatf("rotation %0d: band tag", received));
        check(out_epoch == (received % 7 == 3), $sformatf("rotation %0d: epoch strobe", received));
      end
      received++;
    end
  end

  // Count the rotations that reach the fifth micro-rotation with a negative angle
  always @(posedge clk) begin
    if (u_cordic.z_q[4][19]) begin
      negative_stage++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    begin
      int handle;
      logic [51:0] word;
      handle = $fopen({folder, "/rotator_in.hex"}, "r");
      while (handle != 0 && $fscanf(handle, "%h", word) == 1) begin
        stimulus.push_back(word);
      end
      handle = $fopen({folder, "/rotator_out.hex"}, "r");
      while (handle != 0 && $fscanf(handle, "%h", word) == 1) begin
        expected.push_back(32'(word));
      end
    end
    count = stimulus.size();
    check(count > 0 && expected.size() == count, "vectors read");
    $display("rotator bench: %0d rotations", count);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Send one rotation a cycle, with gaps and random angles in the other bands
    for (int v = 0; v < count; v++) begin
      @(posedge clk);
      in_valid <= 1'b1;
      in_band <= 3'(stimulus[v] >> 48);
      in_epoch <= (v % 7 == 3);
      in_i <= stimulus[v][15:0];
      in_q <= stimulus[v][31:16];
      for (int b = 0; b < 8; b++) begin
        phase_angle[b] <= (3'(b) == 3'(stimulus[v] >> 48)) ? stimulus[v][47:32] : 16'($urandom);
      end
      sent++;
      if (v % 11 == 10) begin
        @(posedge clk);
        in_valid <= 1'b0;
        in_epoch <= 1'b0;
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);

    check(received == count, $sformatf("%0d outputs for %0d inputs", received, count));
    $display("%0d stage cycles with a negative residual angle at the fifth micro-rotation", negative_stage);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
