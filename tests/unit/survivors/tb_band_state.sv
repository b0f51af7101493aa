// Band state bench for parked bands

module tb_band_state;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic lp_active = 1'b0;
  logic [7:0] cfg_lp_bands = 8'h3F;
  logic [7:0] cfg_band_enable = '0;
  logic [7:0][39:0] cfg_rate;
  logic [7:0][8:0] cfg_coarse;
  logic [7:0][15:0] band_received;
  logic [7:0][9:0] line_reach = {8{10'd1023}};

  logic tick;
  logic tick_next;
  logic lp_mode;
  logic epoch_start;
  logic slot_valid;
  logic [2:0] slot_band;
  logic park_slot_valid;
  logic [2:0] park_slot_band;
  logic recentre;
  logic recentre_back;
  logic issue_valid;
  logic [2:0] issue_band;
  logic [39:0] issue_pos;
  logic [39:0] issue_next_pos;
  logic issue_epoch;
  logic park_valid;
  logic [2:0] park_band;
  logic [39:0] park_next_pos;
  logic [7:0] band_start;
  logic [7:0][15:0] occupancy;
  logic [7:0] flag_recentre;
  logic [7:0] flag_bound;

  fdr_scheduler u_scheduler (
    .clk(clk), .rst_n(rst_n), .lp_active(lp_active), .cfg_lp_bands(cfg_lp_bands),
    .cfg_epoch_ticks(20'd99), .recentre(recentre), .recentre_back(recentre_back),
    .tick(tick), .tick_next(tick_next), .lp_mode(lp_mode), .epoch_start(epoch_start),
    .slot_valid(slot_valid), .slot_band(slot_band),
    .park_slot_valid(park_slot_valid), .park_slot_band(park_slot_band)
  );

  fdr_band_state u_band_state (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .tick(tick), .tick_next(tick_next), .lp_mode(lp_mode),
    .epoch_start(epoch_start), .slot_valid(slot_valid), .slot_band(slot_band),
    .park_slot_valid(park_slot_valid), .park_slot_band(park_slot_band),
    .cfg_band_enable(cfg_band_enable), .cfg_rate(cfg_rate), .cfg_coarse(cfg_coarse),
    .cfg_occ_low(9'd16), .cfg_occ_high(9'd300), .band_received(band_received),
    .band_refilling(8'd0), .line_reach(line_reach), .delta_valid(1'b0), .delta_band(3'd0), .delta(32'd0),
    .issue_valid(issue_valid), .issue_band(issue_band), .issue_pos(issue_pos),
    .issue_next_pos(issue_next_pos), .issue_epoch(issue_epoch),
    .park_valid(park_valid), .park_band(park_band), .park_next_pos(park_next_pos),
    .band_start(band_start), .occupancy(occupancy), .flag_recentre(flag_recentre),
    .flag_bound(flag_bound), .recentre(recentre), .recentre_back(recentre_back)
  );

  always #1 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int shown = 0;
  bit running [8];
  int events [8];
  int ticks [8];
  int parks [8];
  int issues [8];
  logic [7:0] parked_set = '0;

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

  // Position of tick t from the start, -COARSE + t RATE
  function automatic logic [39:0] position(input int b, input int t);
    logic [79:0] product;
    product = 80'(t) * 80'(cfg_rate[b]);
    return product[39:0] - {cfg_coarse[b], 32'd0};
  endfunction

  // Parked bands of a low-power set, all but the six lowest kept bands
  function automatic logic [7:0] parked_of(input logic [7:0] lp_bands);
    int kept;
    kept = 0;
    parked_of = '1;
    for (int b = 0; b < 8; b++) begin
      if (lp_bands[b] && kept < 6) begin
        parked_of[b] = 1'b0;
        kept++;
      end
    end
  endfunction

  // Count each band's ticks from its start
  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (band_start[b]) begin
        running[b] = 1'b1;
        ticks[b] = 0;
        events[b] = 0;
      end else if (tick && running[b]) begin
        ticks[b]++;
      end
    end
  end

  // Check every issue and parked advance against the band's tick
  always @(posedge clk) begin
    if (issue_valid) begin
      int b;
      b = int'(issue_band);
      check(running[b], $sformatf("issue of band %0d after its start", b));
      check(!(lp_mode && parked_set[b]), $sformatf("no issue of parked band %0d in tick %0d", b, events[b]));
      check(issue_pos == position(b, events[b]) && issue_next_pos == position(b, events[b] + 1),
            $sformatf("band %0d tick %0d: issue at %h next %h, want %h next %h", b, events[b],
                      issue_pos, issue_next_pos, position(b, events[b]), position(b, events[b] + 1)));
      check(ticks[b] - events[b] inside {[0:1]}, $sformatf("band %0d: issue %0d in tick %0d", b, events[b], ticks[b]));
      issues[b]++;
      events[b]++;
    end
    if (park_valid) begin
      int b;
      b = int'(park_band);
      check(running[b] && lp_mode && parked_set[b], $sformatf("park of band %0d in a low-power tick", b));
      check(park_next_pos == position(b, events[b] + 1),
            $sformatf("band %0d tick %0d: parked advance to %h, want %h", b, events[b],
                      park_next_pos, position(b, events[b] + 1)));
      check(ticks[b] - events[b] inside {[0:1]}, $sformatf("band %0d: park %0d in tick %0d", b, events[b], ticks[b]));
      parks[b]++;
      events[b]++;
    end
  end

  // Keep each band's received count level with its position
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      band_received[b] = 16'((64'(ticks[b]) * 64'(cfg_rate[b])) >> 32);
    end
  end

  // Run a number of ticks
  task automatic run_ticks(input int count);
    repeat (count) begin
      @(posedge tick);
    end
  endtask

  // Switch into low-power mode with a kept set, run there, and return
  task automatic low_power(input logic [7:0] lp_bands, input int count);
    @(negedge clk);
    cfg_lp_bands = lp_bands;
    parked_set = parked_of(lp_bands);
    lp_active = 1'b1;
    $display("low-power mode, bands %b parked, for %0d ticks", parked_set, count);
    run_ticks(count);
    @(negedge clk);
    lp_active = 1'b0;
    run_ticks(3);
    parked_set = '0;
  endtask

  initial begin
    for (int b = 0; b < 8; b++) begin
      cfg_rate[b] = 40'h00_6666_6666 + 40'(b) * 40'h00_1999_999B;
      cfg_coarse[b] = 9'(40 + 7 * b);
      running[b] = 1'b0;
      events[b] = 0;
      ticks[b] = 0;
      parks[b] = 0;
      issues[b] = 0;
    end
    $display("band state bench");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    cfg_band_enable = 8'hFF;
    run_ticks(30);
    $display("wide mode, every band running");

    // Park bands 1 and 7, then bands 0 and 2, then band 1 with band 3
    low_power(8'b0111_1101, 40);
    run_ticks(25);
    low_power(8'b1111_1010, 40);
    run_ticks(25);
    low_power(8'b1111_0101, 30);
    run_ticks(25);

    for (int b = 0; b < 8; b++) begin
      $display("band %0d: %0d issues, %0d parked advances, %0d ticks", b, issues[b], parks[b], ticks[b]);
      check(parks[b] >= (b inside {0, 1, 2, 3, 7} ? 30 : 0) && (b inside {0, 1, 2, 3, 7} || parks[b] == 0),
            $sformatf("band %0d parked in the expected runs", b));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
