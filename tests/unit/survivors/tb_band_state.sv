// Band state bench for parked bands and cut moves

module tb_band_state;

  localparam logic [39:0] RATE_ONE = 40'h01_0000_0000;
  localparam int MOVE_COARSE = 280;
  localparam int LOW_OCCUPANCY = 10;
  localparam int SHORT_REACH = 100;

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
  logic [10:0] issue_sample;
  logic [10:0] issue_next_sample;
  logic issue_epoch;
  logic park_valid;
  logic [2:0] park_band;
  logic [39:0] park_next_pos;
  logic [10:0] park_next_sample;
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
    .issue_next_pos(issue_next_pos), .issue_sample(issue_sample), .issue_next_sample(issue_next_sample),
    .issue_epoch(issue_epoch), .park_valid(park_valid), .park_band(park_band), .park_next_pos(park_next_pos),
    .park_next_sample(park_next_sample),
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
  int shift [8];
  int bias [8];
  bit move_due [8];
  int applied [8];
  int builds = 0;
  int build_cycles = 0;
  bit build_back = 1'b0;
  int build_occupancy = 0;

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

  // Whole ticks by which a band's next position lies past tick t
  // The sample number's 11 bits take a move of more than 127 samples, which the 40-bit position wraps.
  function automatic int ticks_past(input int b, input logic [10:0] next_sample, input logic [39:0] next_pos,
                                    input int t);
    logic [79:0] product;
    logic signed [42:0] difference;
    product = 80'(t) * 80'(cfg_rate[b]);
    difference = $signed({next_sample, next_pos[31:0]} - (product[42:0] - {cfg_coarse[b], 32'd0}));
    return int'(longint'(difference) / longint'(cfg_rate[b]));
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
        shift[b] = 0;
        bias[b] = 0;
        move_due[b] = 1'b0;
      end else if (tick && running[b]) begin
        ticks[b]++;
      end
    end
  end

  // Count the cycles of each re-centre build and mark the moves that it leaves due
  always @(posedge clk) begin
    if (recentre) begin
      if (build_cycles == 0) begin
        build_back = recentre_back;
        build_occupancy = int'($signed(occupancy[0]));
      end
      build_cycles++;
    end
    if (flag_recentre != '0) begin
      builds++;
      for (int b = 0; b < 8; b++) begin
        move_due[b] = cfg_band_enable[b];
      end
    end
  end

  // Check every issue and parked advance against the band's tick
  // A due move must appear in the next position as whole ticks, and later positions are shifted by it.
  always @(posedge clk) begin
    if (issue_valid) begin
      int b;
      logic [39:0] want_pos;
      b = int'(issue_band);
      check(running[b], $sformatf("issue of band %0d after its start", b));
      check(!(lp_mode && parked_set[b]), $sformatf("no issue of parked band %0d in tick %0d", b, events[b]));
      want_pos = position(b, events[b] + shift[b]);
      if (move_due[b] && issue_next_pos != position(b, events[b] + shift[b] + 1)) begin
        applied[b] = ticks_past(b, issue_next_sample, issue_next_pos, events[b] + shift[b] + 1);
        shift[b] += applied[b];
        move_due[b] = 1'b0;
      end
      check(issue_pos == want_pos && issue_next_pos == position(b, events[b] + shift[b] + 1),
            $sformatf("band %0d tick %0d: issue at %h next %h, want %h next %h", b, events[b],
                      issue_pos, issue_next_pos, want_pos, position(b, events[b] + shift[b] + 1)));
      check(ticks[b] - events[b] inside {[0:1]}, $sformatf("band %0d: issue %0d in tick %0d", b, events[b], ticks[b]));
      issues[b]++;
      events[b]++;
    end
    if (park_valid) begin
      int b;
      b = int'(park_band);
      check(running[b] && lp_mode && parked_set[b], $sformatf("park of band %0d in a low-power tick", b));
      if (move_due[b] && park_next_pos != position(b, events[b] + shift[b] + 1)) begin
        applied[b] = ticks_past(b, park_next_sample, park_next_pos, events[b] + shift[b] + 1);
        shift[b] += applied[b];
        move_due[b] = 1'b0;
      end
      check(park_next_pos == position(b, events[b] + shift[b] + 1),
            $sformatf("band %0d tick %0d: parked advance to %h, want %h", b, events[b],
                      park_next_pos, position(b, events[b] + shift[b] + 1)));
      check(ticks[b] - events[b] inside {[0:1]}, $sformatf("band %0d: park %0d in tick %0d", b, events[b], ticks[b]));
      parks[b]++;
      events[b]++;
    end
  end

  // Keep each band's received count level with its position, plus a bias
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      band_received[b] = 16'((64'(ticks[b]) * 64'(cfg_rate[b])) >> 32) + 16'(bias[b]);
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

  // Drop band 0 far below its COARSE with a line reach, and wait until its move is applied
  task automatic move_back(input logic [9:0] reach, output int cycles, output int distance);
    int builds_before;
    int waited;
    @(negedge clk);
    line_reach[0] = reach;
    build_cycles = 0;
    builds_before = builds;
    bias[0] = LOW_OCCUPANCY - MOVE_COARSE + shift[0];
    $display("line reach %0d, occupancy dropped to about %0d", reach, LOW_OCCUPANCY);
    waited = 0;
    while ((builds == builds_before || move_due[0]) && waited < 100) begin
      run_ticks(1);
      waited++;
    end
    check(builds == builds_before + 1 && !move_due[0], $sformatf("one move built and applied in %0d ticks", waited));
    check(build_back, "move built back");
    cycles = build_cycles;
    distance = MOVE_COARSE - build_occupancy;
    $display("move back of %0d ticks from occupancy %0d, applied as %0d ticks", cycles, build_occupancy, applied[0]);
    check(applied[0] == -cycles, $sformatf("applied move %0d, built %0d ticks back", applied[0], cycles));
    run_ticks(20);
  endtask

  initial begin
    int cycles;
    int distance;
    for (int b = 0; b < 8; b++) begin
      cfg_rate[b] = 40'h00_6666_6666 + 40'(b) * 40'h00_1999_999B;
      cfg_coarse[b] = 9'(40 + 7 * b);
      running[b] = 1'b0;
      events[b] = 0;
      ticks[b] = 0;
      parks[b] = 0;
      issues[b] = 0;
      shift[b] = 0;
      bias[b] = 0;
      move_due[b] = 1'b0;
      applied[b] = 0;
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

    // Restart band 0 alone at RATE 1.0
    $display("band 0 alone at RATE 1.0, COARSE %0d", MOVE_COARSE);
    @(negedge clk);
    cfg_band_enable = '0;
    for (int b = 0; b < 8; b++) begin
      running[b] = 1'b0;
      ticks[b] = 0;
    end
    repeat (30) @(negedge clk);
    cfg_rate[0] = RATE_ONE;
    cfg_coarse[0] = 9'(MOVE_COARSE);
    cfg_band_enable = 8'h01;
    run_ticks(400);

    // Cut a move back to a short line reach
    move_back(10'(SHORT_REACH), cycles, distance);
    check(cycles inside {[SHORT_REACH - 3 : SHORT_REACH - 2]} && cycles < distance,
          $sformatf("reach %0d: moved %0d ticks back, want %0d or %0d of %0d", SHORT_REACH, cycles, SHORT_REACH - 3,
                    SHORT_REACH - 2, distance));

    // Leave a move back whole at a reach of 1023
    move_back(10'd1023, cycles, distance);
    check(cycles == distance && distance > 200,
          $sformatf("reach 1023: moved %0d ticks back, want all %0d", cycles, distance));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
