// Grid scheduler
module fdr_scheduler
  import fdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lp_active,
  input  logic [7:0]  cfg_lp_bands,
  input  logic [19:0] cfg_epoch_ticks,
  input  logic        recentre,
  input  logic        recentre_back,
  output logic        tick,
  output logic        tick_next,
  output logic        lp_mode,
  output logic        epoch_start,
  output logic        slot_valid,
  output logic [2:0]  slot_band,
  output logic        park_slot_valid,
  output logic [2:0]  park_slot_band
);

  localparam int LOWPOWER_SLOTS = 6;
  localparam int LOWPOWER_LENGTH = 6;

  // The lead state describes the next cycle, so that every output below is
  // registered and the slot outputs can announce the issue one cycle ahead.
  logic [3:0] lead_offset;
  logic [2:0] lead_phase;
  logic lead_mode;
  logic [3:0] lead_length;
  logic lead_last;
  logic [3:0] next_offset;
  logic [2:0] next_phase;
  logic next_mode;
  logic latch_bands;

  logic [NUM_BANDS-1:0] kept_mask;
  logic [NUM_BANDS-1:0] parked_mask;
  logic [LOWPOWER_SLOTS-1:0][2:0] new_kept_table;
  logic [LOWPOWER_SLOTS-1:0][2:0] new_parked_table;
  logic [3:0] new_kept_count;
  logic [3:0] new_parked_count;
  logic [LOWPOWER_SLOTS-1:0][2:0] kept_table;
  logic [LOWPOWER_SLOTS-1:0][2:0] parked_table;
  logic [3:0] kept_count;
  logic [3:0] parked_count;
  logic [LOWPOWER_SLOTS-1:0][2:0] next_kept_table;
  logic [LOWPOWER_SLOTS-1:0][2:0] next_parked_table;
  logic [3:0] next_kept_count;
  logic [3:0] next_parked_count;

  logic [19:0] epoch_count;
  logic [19:0] epoch_next;
  logic signed [9:0] recentre_due;
  logic signed [9:0] recentre_due_next;
  logic step_forward;
  logic step_back;

  // Entry of a slot table, 0 past its last entry
  // In a low-power tick the offset stays below six. The 0 gives every other index a defined value, so that no read
  // passes the end of a table.
  function automatic logic [2:0] table_entry(input logic [LOWPOWER_SLOTS-1:0][2:0] table_in, input logic [2:0] index);
    table_entry = 3'd0;
    for (int i = 0; i < LOWPOWER_SLOTS; i++) begin
      if (index == 3'(i)) begin
        table_entry = table_in[i];
      end
    end
  endfunction

  // Tick length of the lead cycle
  always_comb begin
    if (lead_mode) begin
      lead_length = 4'(LOWPOWER_LENGTH);
    end else if (lead_phase == 3'd2 || lead_phase == 3'd4) begin
      lead_length = 4'd11;
    end else begin
      lead_length = 4'd10;
    end
  end

  assign lead_last = (lead_offset == lead_length - 4'd1);

  // Rank the kept and parked bands
  // Only the six lowest set bits of lp_bands are kept; every other band is parked.
  always_comb begin
    int kept_rank;
    int parked_rank;
    kept_rank = 0;
    parked_rank = 0;
    kept_mask = '0;
    new_kept_table = '0;
    new_parked_table = '0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (cfg_lp_bands[b] && kept_rank < LOWPOWER_SLOTS) begin
        kept_mask[b] = 1'b1;
        new_kept_table[kept_rank] = 3'(b);
        kept_rank++;
      end
    end
    parked_mask = ~kept_mask;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (parked_mask[b] && parked_rank < LOWPOWER_SLOTS) begin
        new_parked_table[parked_rank] = 3'(b);
        parked_rank++;
      end
    end
    new_kept_count = 4'(kept_rank);
    new_parked_count = 4'(parked_rank);
  end

  // Step the lead cycle
  // The mode of a tick comes from lp_active in the second last cycle of the tick before.
  always_comb begin
    next_offset = lead_offset + 4'd1;
    next_phase = lead_phase;
    next_mode = lead_mode;
    latch_bands = 1'b0;
    if (lead_last) begin
      next_offset = 4'd0;
      next_mode = lp_active;
      if (!lead_mode) begin
        next_phase = (lead_phase == 3'd4) ? 3'd0 : lead_phase + 3'd1;
      end
      if (lp_active != lead_mode) begin
        next_phase = 3'd0;
        latch_bands = lp_active;
      end
    end
  end

  always_comb begin
    next_kept_table = latch_bands ? new_kept_table : kept_table;
    next_parked_table = latch_bands ? new_parked_table : parked_table;
    next_kept_count = latch_bands ? new_kept_count : kept_count;
    next_parked_count = latch_bands ? new_parked_count : parked_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_offset <= 4'd0;
      lead_phase <= 3'd0;
      lead_mode <= 1'b0;
      kept_table <= '0;
      parked_table <= '0;
      kept_count <= 4'd0;
      parked_count <= 4'd0;
    end else begin
      lead_offset <= next_offset;
      lead_phase <= next_phase;
      lead_mode <= next_mode;
      kept_table <= next_kept_table;
      parked_table <= next_parked_table;
      kept_count <= next_kept_count;
      parked_count <= next_parked_count;
    end
  end

  // Register the tick outputs for the lead cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
      tick_next <= 1'b0;
      lp_mode <= 1'b0;
    end else begin
      tick <= (lead_offset == 4'd0);
      tick_next <= lead_last;
      lp_mode <= lead_mode;
    end
  end

  // Announce the issue and park slots of the cycle after the lead cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_band <= 3'd0;
      park_slot_valid <= 1'b0;
      park_slot_band <= 3'd0;
    end else if (next_mode) begin
      slot_valid <= (next_offset < next_kept_count);
      slot_band <= table_entry(next_kept_table, next_offset[2:0]);
      park_slot_valid <= (next_offset < next_parked_count);
      park_slot_band <= table_entry(next_parked_table, next_offset[2:0]);
    end else begin
      slot_valid <= (next_offset < 4'(NUM_BANDS));
      slot_band <= next_offset[2:0];
      park_slot_valid <= 1'b0;
      park_slot_band <= 3'd0;
    end
  end

  // Queue re-centre steps of the epoch count
  // A step waits for a cycle without a tick start, so the count moves by one at a time.
  assign step_forward = !tick && (recentre_due > 10'sd0);
  assign step_back = !tick && (recentre_due < 10'sd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recentre_due <= 10'sd0;
    end else begin
      recentre_due <= recentre_due_next;
    end
  end

  assign recentre_due_next = recentre_due
                             + (recentre && !recentre_back ? 10'sd1 : 10'sd0)
                             - (recentre && recentre_back ? 10'sd1 : 10'sd0)
                             - (step_forward ? 10'sd1 : 10'sd0)
                             + (step_back ? 10'sd1 : 10'sd0);

  // Count the epoch
  // No strobe is given while re-centre steps are still due. A step can pass the count through 0 at a tick on its way,
  // which would otherwise split the epoch in two.
  always_comb begin
    epoch_next = epoch_count;
    if (tick || step_forward) begin
      epoch_next = (epoch_count >= cfg_epoch_ticks) ? 20'd0 : epoch_count + 20'd1;
    end else if (step_back) begin
      epoch_next = (epoch_count == 20'd0) ? cfg_epoch_ticks : epoch_count - 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= 20'd0;
      epoch_start <= 1'b0;
    end else begin
      epoch_count <= epoch_next;
      epoch_start <= (lead_offset == 4'd0) && (epoch_next == 20'd0) && !recentre && (recentre_due_next == 10'sd0);
    end
  end

endmodule
