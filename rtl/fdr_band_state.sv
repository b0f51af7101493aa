// Band state file
module fdr_band_state
  import fdr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             tick,
  input  logic             tick_next,
  input  logic             lp_mode,
  input  logic             epoch_start,
  input  logic             slot_valid,
  input  logic [2:0]       slot_band,
  input  logic             park_slot_valid,
  input  logic [2:0]       park_slot_band,
  input  logic [7:0]       cfg_band_enable,
  input  logic [7:0][39:0] cfg_rate,
  input  logic [7:0][8:0]  cfg_coarse,
  input  logic [8:0]       cfg_occ_low,
  input  logic [8:0]       cfg_occ_high,
  input  logic [7:0][15:0] band_received,
  input  logic [7:0]       band_refilling,
  input  logic [7:0][9:0]  line_reach,
  input  logic             delta_valid,
  input  logic [2:0]       delta_band,
  input  logic [31:0]      delta,
  output logic             issue_valid,
  output logic [2:0]       issue_band,
  output logic [39:0]      issue_pos,
  output logic [39:0]      issue_next_pos,
  output logic [10:0]      issue_sample,
  output logic [10:0]      issue_next_sample,
  output logic             issue_epoch,
  output logic             issue_moving,
  output logic             park_valid,
  output logic [2:0]       park_band,
  output logic [39:0]      park_next_pos,
  output logic [10:0]      park_next_sample,
  output logic [7:0]       band_start,
  output logic [7:0][15:0] occupancy,
  output logic [7:0]       flag_recentre,
  output logic [7:0]       flag_bound,
  output logic             recentre,
  output logic             recentre_back
);

  localparam int WIDE_ACC = 48;
  localparam int MOVE_WIDTH = 42;
  localparam int PENDING_WIDTH = 40;
  localparam int MAX_STEPS = 511;
  localparam int HOLDOFF_TICKS = 16;
  localparam int REACH_MARGIN = 2;

  // Band state
  logic [7:0] enable_last;
  logic [7:0] start_request;
  logic [7:0] start_apply;
  logic [7:0] running;
  logic [7:0][39:0] acc;
  logic [7:0][15:0] position;
  logic [7:0][WIDE_ACC-1:0] start_value;
  logic [7:0][PENDING_WIDTH-1:0] pending;
  logic [7:0][MOVE_WIDTH-1:0] move;
  logic [7:0] armed;
  logic [7:0] moved;
  logic [7:0] block_up;
  logic [7:0] block_down;
  logic [7:0] refilling;

  // Issue precompute
  logic [WIDE_ACC-1:0] running_acc;
  logic [WIDE_ACC-1:0] select_acc;
  logic signed [PENDING_WIDTH-1:0] select_pending;
  logic select_pending_ok;
  logic signed [PENDING_WIDTH-1:0] pending_part;
  logic signed [MOVE_WIDTH-1:0] move_part;
  logic running_pending_ok;
  logic signed [PENDING_WIDTH-1:0] running_pending;
  logic [WIDE_ACC-1:0] running_sum;
  logic [WIDE_ACC-1:0] start_sum;
  logic [WIDE_ACC-1:0] base_sum;
  logic pre_valid;
  logic pre_live;
  logic [2:0] pre_band;
  logic [WIDE_ACC-1:0] pre_base;
  logic [39:0] pre_pos;
  logic [10:0] pre_sample;
  logic signed [PENDING_WIDTH-1:0] pre_pending_used;
  logic pre_pending_blocked;
  logic pre_armed;
  logic pre_moving;
  logic pre_block_up;
  logic pre_block_down;
  logic pre_refilling;

  // Issue add
  logic delta_last_valid;
  logic [2:0] delta_last_band;
  logic [31:0] delta_last;
  logic hit_now;
  logic hit_last;
  logic [31:0] forward_raw;
  logic forward_ok;
  logic [31:0] forward;
  logic [40:0] issue_sum;
  logic [10:0] issue_integer;
  logic [7:0] issue_slot;
  logic [7:0] issue_now;
  logic epoch_pending;

  // Position write-back
  logic issue_wb_valid;
  logic [2:0] issue_wb_band;
  logic [7:0] issue_wb_position;
  logic [7:0] issue_wb_high;
  logic issue_wb_sign;
  logic issue_wb_carry;

  // Park precompute and add
  logic [WIDE_ACC-1:0] park_select_acc;
  logic signed [MOVE_WIDTH-1:0] park_move_part;
  logic [WIDE_ACC-1:0] park_sum;
  logic park_pre_valid;
  logic [2:0] park_pre_band;
  logic [WIDE_ACC-1:0] park_pre_base;
  logic park_pre_armed;
  logic [7:0] park_now;
  logic park_wb_valid;
  logic [2:0] park_wb_band;
  logic [15:0] park_wb_position;

  // Occupancy check and re-centre
  logic check_valid;
  logic signed [16:0] occupancy_low;
  logic signed [16:0] occupancy_high;
  logic signed [16:0] recentre_offset;
  logic [7:0] below;
  logic [7:0] above;
  logic stepping;
  logic step_back;
  logic [7:0] step_mask;
  logic [2:0] step_band;
  logic [15:0] step_distance;
  logic [WIDE_ACC-1:0] step_moved;
  logic [8:0] step_count;
  logic step_done;
  logic [7:0][9:0] reach_limit;
  logic [7:0] too_far;
  logic [4:0] holdoff;
  logic recentre_start;
  logic [2:0] violating_band;
  logic [7:0] pending_in;
  logic [7:0] pending_out;

  // Gate enables
  logic [7:0] issue_hit_next;
  logic [7:0] park_hit_next;
  logic [7:0] acc_write;
  logic [7:0] position_write;

  // Detect band starts
  // A start waits for the last cycle of a tick, so the band's tick 0 is the next tick in every mode.
  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      start_apply[b] = tick_next && start_request[b] && cfg_band_enable[b];
      start_value[b] = {16'd0 - {7'd0, cfg_coarse[b]}, 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_last <= '0;
      start_request <= '0;
      band_start <= '0;
    end else begin
      enable_last <= cfg_band_enable;
      band_start <= start_apply;
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (!cfg_band_enable[b] || start_apply[b]) begin
          start_request[b] <= 1'b0;
        end else if (!enable_last[b]) begin
          start_request[b] <= 1'b1;
        end
      end
    end
  end

  // Precompute the issue base
  // The base holds acc + rate + pending + move for the band announced for the next cycle,
  // so the issue cycle itself only adds the forwarded delta.
  // A start takes no pending part and no move, so the running sum is formed without the start select, which only
  // picks between the two sums at the end.
  always_comb begin
    running_acc = {position[slot_band][15:8], acc[slot_band]};
    select_acc = start_apply[slot_band] ? start_value[slot_band] : running_acc;
    select_pending = start_apply[slot_band] ? '0 : pending[slot_band];
    select_pending_ok = !refilling[slot_band]
                        && !(select_pending[PENDING_WIDTH-1] ? block_down[slot_band] : block_up[slot_band]);
    pending_part = select_pending_ok ? select_pending : '0;
    running_pending_ok = !refilling[slot_band]
                         && !(pending[slot_band][PENDING_WIDTH-1] ? block_down[slot_band] : block_up[slot_band]);
    running_pending = running_pending_ok ? pending[slot_band] : '0;
    move_part = armed[slot_band] ? move[slot_band] : '0;
    running_sum = running_acc
                  + WIDE_ACC'(cfg_rate[slot_band])
                  + WIDE_ACC'(running_pending)
                  + WIDE_ACC'(move_part);
    start_sum = start_value[slot_band] + WIDE_ACC'(cfg_rate[slot_band]);
    base_sum = start_apply[slot_band] ? start_sum : running_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_band <= 3'd0;
      pre_base <= '0;
      pre_pos <= '0;
      pre_sample <= '0;
      pre_pending_used <= '0;
      pre_pending_blocked <= 1'b0;
      pre_armed <= 1'b0;
      pre_moving <= 1'b0;
      pre_block_up <= 1'b0;
      pre_block_down <= 1'b0;
      pre_refilling <= 1'b0;
    end else begin
      pre_valid <= slot_valid && (running[slot_band] || start_apply[slot_band]) && cfg_band_enable[slot_band];
      pre_band <= slot_band;
      pre_base <= base_sum;
      pre_pos <= select_acc[39:0];
      pre_sample <= select_acc[42:32];
      pre_pending_used <= pending_part;
      pre_pending_blocked <= !select_pending_ok && !refilling[slot_band] && (select_pending != '0);
      pre_armed <= armed[slot_band] && !start_apply[slot_band];
      pre_moving <= ((stepping && step_mask[slot_band]) || armed[slot_band] || moved[slot_band])
                    && !start_apply[slot_band];
      pre_block_up <= block_up[slot_band] || refilling[slot_band];
      pre_block_down <= block_down[slot_band] || refilling[slot_band];
      pre_refilling <= refilling[slot_band];
    end
  end

  // Keep the last delta for one more cycle
  // A delta that arrives one cycle before the issue is already in pending but not yet in the
  // precomputed base, so it is forwarded from here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_last_valid <= 1'b0;
      delta_last_band <= 3'd0;
      delta_last <= '0;
    end else begin
      delta_last_valid <= delta_valid;
      delta_last_band <= delta_band;
      delta_last <= delta;
    end
  end

  // Drop an issue whose band was disabled after its slot was read
  // The tap window clears in the cycle after the enable falls, so the issue would read an empty window.
  assign pre_live = pre_valid && cfg_band_enable[pre_band];

  // Add the forwarded delta in the issue cycle
  assign hit_now = delta_valid && (delta_band == pre_band);
  assign hit_last = delta_last_valid && (delta_last_band == pre_band);

  always_comb begin
    if (hit_now) begin
      forward_raw = delta;
    end else if (hit_last) begin
      forward_raw = delta_last;
    end else begin
      forward_raw = '0;
    end
    forward_ok = !(forward_raw[31] ? pre_block_down : pre_block_up);
    forward = forward_ok ? forward_raw : '0;
    issue_sum = {1'b0, pre_base[39:0]} + {1'b0, 40'($signed(forward))};
    issue_integer = 11'((pre_base[42:0] + 43'($signed(forward))) >> 32);
  end

  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      issue_slot[b] = pre_valid && (pre_band == 3'(b));
      issue_now[b] = pre_live && (pre_band == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_band <= 3'd0;
      issue_pos <= '0;
      issue_next_pos <= '0;
      issue_sample <= '0;
      issue_next_sample <= '0;
      issue_epoch <= 1'b0;
      issue_moving <= 1'b0;
      epoch_pending <= 1'b0;
    end else begin
      issue_valid <= pre_live;
      issue_band <= pre_band;
      issue_pos <= pre_pos;
      issue_next_pos <= issue_sum[39:0];
      issue_sample <= pre_sample;
      issue_next_sample <= issue_integer;
      issue_epoch <= pre_live && (epoch_pending || epoch_start);
      issue_moving <= pre_live && pre_moving;
      if (pre_live) begin
        epoch_pending <= 1'b0;
      end else if (epoch_start) begin
        epoch_pending <= 1'b1;
      end
    end
  end

  // Complete the wide position a cycle after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_wb_valid <= 1'b0;
      issue_wb_band <= 3'd0;
      issue_wb_position <= '0;
      issue_wb_high <= '0;
      issue_wb_sign <= 1'b0;
      issue_wb_carry <= 1'b0;
    end else begin
      issue_wb_valid <= pre_live;
      issue_wb_band <= pre_band;
      issue_wb_position <= issue_sum[39:32];
      issue_wb_high <= pre_base[47:40];
      issue_wb_sign <= forward[31];
      issue_wb_carry <= issue_sum[40];
    end
  end

  // Precompute the parked advance
  always_comb begin
    park_select_acc = start_apply[park_slot_band] ? start_value[park_slot_band]
                                                  : {position[park_slot_band][15:8], acc[park_slot_band]};
    park_move_part = (armed[park_slot_band] && !start_apply[park_slot_band]) ? move[park_slot_band] : '0;
    park_sum = park_select_acc + WIDE_ACC'(cfg_rate[park_slot_band]) + WIDE_ACC'(park_move_part);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_pre_valid <= 1'b0;
      park_pre_band <= 3'd0;
      park_pre_base <= '0;
      park_pre_armed <= 1'b0;
    end else begin
      park_pre_valid <= park_slot_valid
                        && (running[park_slot_band] || start_apply[park_slot_band])
                        && cfg_band_enable[park_slot_band];
      park_pre_band <= park_slot_band;
      park_pre_base <= park_sum;
      park_pre_armed <= armed[park_slot_band] && !start_apply[park_slot_band];
    end
  end

  // Advance the parked band on the second add path
  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      park_now[b] = park_pre_valid && (park_pre_band == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      park_band <= 3'd0;
      park_next_pos <= '0;
      park_next_sample <= '0;
      park_wb_valid <= 1'b0;
      park_wb_band <= 3'd0;
      park_wb_position <= '0;
    end else begin
      park_valid <= park_pre_valid;
      park_band <= park_pre_band;
      park_next_pos <= park_pre_base[39:0];
      park_next_sample <= park_pre_base[42:32];
      park_wb_valid <= park_pre_valid;
      park_wb_band <= park_pre_band;
      park_wb_position <= park_pre_base[47:32];
    end
  end

  // Register the issue and park hits a cycle ahead
  // A gate opens on its hit or on the band's start, and only while the band is enabled,
  // which is what the write condition checks in its own cycle.
  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      issue_hit_next[b] = slot_valid && (slot_band == 3'(b))
                          && (running[b] || start_apply[b]) && cfg_band_enable[b];
      park_hit_next[b] = park_slot_valid && (park_slot_band == 3'(b))
                         && (running[b] || start_apply[b]) && cfg_band_enable[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_write <= '0;
      position_write <= '0;
    end else begin
      acc_write <= issue_hit_next | park_hit_next;
      position_write <= issue_now | park_now;
    end
  end

  // Keep the run and arm flags
  // A band is moved from the issue or parked advance that applies its move, until its next issue, which is its first
  // at the new position.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
      armed <= '0;
      moved <= '0;
    end else begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (!cfg_band_enable[b]) begin
          running[b] <= 1'b0;
          armed[b] <= 1'b0;
        end else if (start_apply[b]) begin
          running[b] <= 1'b1;
          armed[b] <= 1'b0;
        end else if ((issue_now[b] && pre_armed) || (park_now[b] && park_pre_armed)) begin
          armed[b] <= 1'b0;
        end else if (step_done && step_mask[b]) begin
          armed[b] <= 1'b1;
        end
        if (!cfg_band_enable[b] || start_apply[b]) begin
          moved[b] <= 1'b0;
        end else if ((issue_now[b] && pre_armed) || (park_now[b] && park_pre_armed)) begin
          moved[b] <= 1'b1;
        end else if (issue_now[b]) begin
          moved[b] <= 1'b0;
        end
      end
    end
  end

  // Gate each band's accumulator, position, move and pending correction
  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_band
    logic clk_acc;
    logic clk_position;
    logic clk_move;
    logic clk_pending;

    fdr_register_gate u_cg_acc (
      .clk(clk),
      .enable((acc_write[b] && cfg_band_enable[b]) || start_apply[b]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_acc)
    );

    fdr_register_gate u_cg_position (
      .clk(clk),
      .enable((position_write[b] && cfg_band_enable[b]) || start_apply[b]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_position)
    );

    // Open the move gate while any re-centre step is under way, the band is armed or it stops
    // The move holds in the last step cycle and in bands outside the step mask, so its
    // hold terms stay behind this gate. A stopped band's move is cleared in its first
    // disabled cycle and stays zero, so the gate need not stay open while it is disabled.
    fdr_register_gate u_cg_move (
      .clk(clk),
      .enable(stepping || armed[b] || (enable_last[b] && !cfg_band_enable[b])),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_move)
    );

    // Open the pending gate for any delta, the band's issue, a waiting start or the band's stop
    // The pending sum holds by itself when none of its terms is active, and it stays zero
    // from the first disabled cycle on.
    fdr_register_gate u_cg_pending (
      .clk(clk),
      .enable(acc_write[b] || delta_valid || start_request[b] || (enable_last[b] && !cfg_band_enable[b])),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_pending)
    );

    always_ff @(posedge clk_acc) begin
      if (!rst_n) begin
        acc[b] <= '0;
      end else if (start_apply[b]) begin
        acc[b] <= start_value[b][39:0];
      end else if (issue_now[b]) begin
        acc[b] <= issue_sum[39:0];
      end else begin
        acc[b] <= park_pre_base[39:0];
      end
    end

    always_ff @(posedge clk_position) begin
      if (!rst_n) begin
        position[b] <= '0;
      end else if (start_apply[b]) begin
        position[b] <= start_value[b][47:32];
      end else if (issue_wb_valid && issue_wb_band == 3'(b)) begin
        position[b] <= {issue_wb_high + {8{issue_wb_sign}} + 8'(issue_wb_carry), issue_wb_position};
      end else begin
        position[b] <= park_wb_position;
      end
    end

    always_ff @(posedge clk_move) begin
      if (!rst_n) begin
        move[b] <= '0;
      end else if (!cfg_band_enable[b] || start_apply[b]
                   || (issue_now[b] && pre_armed) || (park_now[b] && park_pre_armed)) begin
        move[b] <= '0;
      end else if (stepping && step_mask[b] && !step_done) begin
        move[b] <= step_back ? move[b] - MOVE_WIDTH'(cfg_rate[b]) : move[b] + MOVE_WIDTH'(cfg_rate[b]);
      end
    end

    always_ff @(posedge clk_pending) begin
      if (!rst_n || !cfg_band_enable[b] || start_apply[b]) begin
        pending[b] <= '0;
      end else begin
        pending[b] <= pending[b]
                      + (pending_in[b] ? PENDING_WIDTH'($signed(delta)) : '0)
                      - (pending_out[b] ? pre_pending_used : '0)
                      - ((pending_out[b] && hit_last && !hit_now && forward_ok)
                         ? PENDING_WIDTH'($signed(delta_last)) : '0);
      end
    end
  end

  // Collect deltas that no issue took
  // An issue subtracts exactly the pending part that its base held plus a delta forwarded from
  // the last cycle, so a delta that meets the issue is counted once.
  // A disabled band's pending value is cleared, so these take the issue before the enable check.
  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      pending_in[b] = delta_valid && (delta_band == 3'(b)) && !(issue_slot[b] && forward_ok);
      pending_out[b] = issue_slot[b];
    end
  end

  // Flag a clamped correction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_bound <= '0;
    end else begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        flag_bound[b] <= issue_now[b] && !pre_refilling
                         && (((hit_now || hit_last) && !forward_ok && forward_raw != '0) || pre_pending_blocked);
      end
    end
  end

  // Register the refilling state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refilling <= '0;
    end else begin
      refilling <= band_refilling;
    end
  end

  // Measure the occupancy once a tick, two bands to a gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= tick;
    end
  end

  for (genvar g = 0; g < NUM_BANDS / 2; g++) begin : g_occupancy
    logic clk_occupancy;

    fdr_register_gate u_cg_occupancy (
      .clk(clk),
      .enable(tick),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_occupancy)
    );

    always_ff @(posedge clk_occupancy) begin
      if (!rst_n) begin
        occupancy[2*g] <= '0;
        occupancy[2*g+1] <= '0;
      end else begin
        occupancy[2*g] <= band_received[2*g] - position[2*g];
        occupancy[2*g+1] <= band_received[2*g+1] - position[2*g+1];
      end
    end
  end

  // Compare against the bounds
  // Corrections are clamped one sample inside each bound, because a delta moves the
  // position by at most a quarter sample and the check runs once a tick.
  assign occupancy_low = 17'($signed({8'd0, cfg_occ_low}));
  assign occupancy_high = 17'($signed({8'd0, cfg_occ_high}));

  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      below[b] = running[b] && ($signed({occupancy[b][15], occupancy[b]}) < occupancy_low);
      above[b] = running[b] && ($signed({occupancy[b][15], occupancy[b]}) > occupancy_high);
    end
  end

  logic clk_bounds;

  fdr_register_gate u_cg_bounds (
    .clk(clk),
    .enable(check_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_bounds)
  );

  always_ff @(posedge clk_bounds) begin
    if (!rst_n) begin
      block_up <= '0;
      block_down <= '0;
    end else begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        block_up[b] <= $signed({occupancy[b][15], occupancy[b]}) <= occupancy_low + 17'sd1;
        block_down[b] <= $signed({occupancy[b][15], occupancy[b]}) >= occupancy_high - 17'sd1;
      end
    end
  end

  // Pick the band to re-centre on
  always_comb begin
    violating_band = 3'd0;
    for (int b = NUM_BANDS - 1; b >= 0; b--) begin
      if (below[b] || above[b]) begin
        violating_band = 3'(b);
      end
    end
  end

  // Measure the move back to the band's coarse delay
  assign recentre_offset = $signed({occupancy[violating_band][15], occupancy[violating_band]})
                           - $signed({8'd0, cfg_coarse[violating_band]});

  assign recentre_start = check_valid && ((below | above) != '0) && !stepping && (armed == '0) && (holdoff == '0);

  // Limit a move back to what each delay line still holds
  // A band's line holds reach samples behind its window's base. A further tick moves the band back by at most the
  // ceiling of its rate more than the whole samples of its move so far, so the build stops before any running band
  // would need a sample that its line no longer holds. The margin covers the reach that the line can lose to new
  // samples before the band applies its move, and the cycle that this limit is late. A reach above 513 never cuts a
  // move of at most 511 ticks, so it is capped there to keep the limit within 10 bits.
  localparam logic [9:0] REACH_CAP = 10'd513;

  // Each band's limit has a gate of its own, so that each gate drives a bank of ten flops, as a leaf buffer would.
  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_reach
    logic clk_reach;

    fdr_register_gate u_cg_reach (
      .clk(clk),
      .enable(check_valid || stepping),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_reach)
    );

    always_ff @(posedge clk_reach) begin
      reach_limit[b] <= ((line_reach[b] > REACH_CAP) ? REACH_CAP : line_reach[b]) - 10'(REACH_MARGIN)
                        - 10'(cfg_rate[b][39:32]) - 10'(cfg_rate[b][31:0] != 32'd0);
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      too_far[b] = step_mask[b] && ($signed({move[b][MOVE_WIDTH-1], move[b][MOVE_WIDTH-1:32]})
                                    + $signed({reach_limit[b][9], reach_limit[b]}) < 11'sd0);
    end
  end

  // Step every running band by whole ticks
  // The moves build up one rate word per cycle and are applied by each band's next issue or
  // parked advance, so the accumulator add keeps its single extra operand. The count starts at
  // half a rate word, so the number of ticks is the offset over the rate, rounded, unless a move
  // back reaches the limit of a band's line first.
  assign step_done = stepping && ((step_moved[47:32] >= step_distance) || (step_count == 9'(MAX_STEPS))
                                  || (step_back && (too_far != '0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step_back <= 1'b0;
      step_mask <= '0;
      step_band <= 3'd0;
      step_distance <= '0;
      step_moved <= '0;
      step_count <= '0;
      holdoff <= '0;
      flag_recentre <= '0;
    end else begin
      flag_recentre <= '0;
      if (tick && holdoff != '0) begin
        holdoff <= holdoff - 5'd1;
      end
      if (recentre_start) begin
        stepping <= 1'b1;
        step_back <= recentre_offset[16];
        step_mask <= running;
        step_band <= violating_band;
        step_distance <= recentre_offset[16] ? 16'(-recentre_offset) : recentre_offset[15:0];
        step_moved <= WIDE_ACC'(cfg_rate[violating_band] >> 1);
        step_count <= '0;
      end else if (step_done) begin
        stepping <= 1'b0;
        holdoff <= 5'(HOLDOFF_TICKS);
        flag_recentre[step_band] <= 1'b1;
      end else if (stepping) begin
        step_moved <= step_moved + WIDE_ACC'(cfg_rate[step_band]);
        step_count <= step_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recentre <= 1'b0;
      recentre_back <= 1'b0;
    end else begin
      recentre <= stepping && !step_done;
      recentre_back <= step_back;
    end
  end

  // Track deltas and switches for the checks below
  // These registers only feed assertions and are removed by synthesis.
  logic [7:0][3:0] delta_age;
  logic [5:0] since_switch;
  logic lp_mode_last;
  logic [7:0][39:0] total_in;
  logic [7:0][39:0] total_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_age <= '0;
      since_switch <= '0;
      lp_mode_last <= 1'b0;
      total_in <= '0;
      total_used <= '0;
    end else begin
      lp_mode_last <= lp_mode;
      if (lp_mode != lp_mode_last) begin
        since_switch <= '0;
      end else if (since_switch != 6'd63) begin
        since_switch <= since_switch + 6'd1;
      end
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (issue_now[b]) begin
          delta_age[b] <= 4'd0;
        end else if (delta_valid && delta_band == 3'(b)) begin
          delta_age[b] <= 4'd1;
        end else if (delta_age[b] != 4'd0 && delta_age[b] != 4'd15) begin
          delta_age[b] <= delta_age[b] + 4'd1;
        end
        if (!cfg_band_enable[b] || start_apply[b]) begin
          total_in[b] <= '0;
          total_used[b] <= '0;
        end else begin
          total_in[b] <= total_in[b] + ((delta_valid && delta_band == 3'(b)) ? 40'($signed(delta)) : 40'd0);
          total_used[b] <= total_used[b]
                           + (issue_now[b] ? 40'(pre_pending_used) + 40'($signed(forward)) : 40'd0);
        end
      end
    end
  end

  // Check the correction loop
  // A delta must reach the band's issue in the cycle it is registered or the next one
  // (loop cycle 7 or 8). A band with no issue for over a tick is parked or stopped and is
  // exempt, and so are the cycles around a mode switch.
  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(issue_now[b] && since_switch == 6'd63) || delta_age[b] <= 4'd1 || delta_age[b] >= 4'd13);

    // Check that applied and pending corrections add up to the deltas received
    assert property (@(posedge clk) disable iff (!rst_n)
      (total_in[b] - total_used[b]) == 40'(pending[b]));
  end

  // Check that one band never gets deltas in two consecutive cycles
  assert property (@(posedge clk) disable iff (!rst_n)
    !(delta_valid && delta_last_valid && delta_band == delta_last_band));

endmodule
