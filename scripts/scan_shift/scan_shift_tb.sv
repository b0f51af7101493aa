// Scan shift bench

`timescale 1fs/1fs

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_LENGTH = 4096;

  longint sys_period = 939920;
  longint lp_period = 1629190;
  longint fe_period = 9775170;
  longint ring_period = 20000000;
  longint test_period = 10000000;

  logic clk_sys = 1'b0;
  logic clk_lp = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic pwr_lp_sel = 1'b0;
  logic pwr_lp_active;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  always #(sys_period / 2) clk_sys = ~clk_sys;
  always #(lp_period / 2) clk_lp = ~clk_lp;
  always #(fe_period / 2) clk_fe = ~clk_fe;
  always #(ring_period / 2) clk_ring = ~clk_ring;
  always #(test_period / 2) clk_test = ~clk_test;

  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  int pattern_bits = 256;
  int failures = 0;

  bit pattern [CHAINS][MAX_LENGTH];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int longest;
    int shifts;
    longest = 0;

    // Read the chains
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), chain_length[c]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", c), chain_inverted[c])) begin
        $display("FAIL chain_%0d: no length or inversion given", c);
        failures++;
        chain_length[c] = 0;
      end
      if (chain_length[c] > longest)
        longest = chain_length[c];
      matched[c] = 0;
      mismatched[c] = 0;
      first_mismatch[c] = -1;
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    if (longest + pattern_bits > MAX_LENGTH) begin
      $display("FAIL setup: chains of %0d flops exceed the bench's %0d", longest, MAX_LENGTH);
      $finish;
    end

    // Give each chain its own pattern
    // A 16-bit Galois LFSR per chain, after a 0011 prefix that shows a stuck or swapped bit at once.
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(c * 16'h1F35);
      for (int k = 0; k < longest + pattern_bits; k++) begin
        state = state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
        pattern[c][k] = k < 4 ? k >= 2 : state[0];
      end
    end

    // Let the clock muxes hand over to clk_test
    repeat (20) @(posedge clk_test);
    begin
      longint rise;
      @(posedge clk_core_out);
      rise = $time;
      @(posedge clk_core_out);
      if ($time - rise == test_period)
        $display("PASS clock clk_core_out runs on clk_test in shift mode");
      else begin
        $display("FAIL clock clk_core_out period %0d fs in shift mode, clk_test has %0d fs", $time - rise,
                 test_period);
        failures++;
      end
    end
    $display("INFO %0d shifts", longest + pattern_bits);

    // Shift and compare
    // Bit k enters at the k-th rising edge and leaves after the chain's length in edges.
    shifts = longest + pattern_bits;
    for (int k = 0; k < shifts; k++) begin
      @(negedge clk_test);
      for (int c = 0; c < CHAINS; c++) begin
        int out_index;
        out_index = k - chain_length[c];
        if (chain_length[c] > 0 && out_index >= 0 && out_index < pattern_bits) begin
          if (scan_out[c] === (pattern[c][out_index] ^ chain_inverted[c]))
            matched[c]++;
          else begin
            if (mismatched[c] == 0)
              first_mismatch[c] = out_index;
            mismatched[c]++;
          end
        end
        scan_in[c] = pattern[c][k];
      end
      if (k > 0 && k % 500 == 0)
        $display("INFO %0d of %0d shifts", k, shifts);
    end
    @(negedge clk_test);

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] == 0)
        continue;
      if (mismatched[c] == 0 && matched[c] == pattern_bits)
        $display("PASS chain_%0d %0d flops, %s, %0d bits out as shifted in", c, chain_length[c],
                 chain_inverted[c] ? "inverted" : "not inverted", matched[c]);
      else begin
        $display("FAIL chain_%0d %0d flops: %0d of %0d bits wrong, the first at bit %0d", c, chain_length[c],
                 mismatched[c], pattern_bits, first_mismatch[c]);
        failures++;
      end
    end
    $display("SUMMARY %0d chains shifted, %0d failed", CHAINS, failures);
    if (failures > 0)
      $fatal(1, "%0d checks failed", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd100_000_000_000);
    $display("FAIL watchdog: the shift did not finish");
    $finish;
  end

endmodule
