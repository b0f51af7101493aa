// Tap window of one band

module fdr_tap_window_band #(
  parameter int FARROW_TAPS = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          band_enable,
  input  logic                          band_start,
  input  logic [8:0]                    coarse,
  input  logic                          update,
  input  logic [10:0]                   next_integer,
  input  logic [9:0]                    write_index,
  input  logic                          read_valid,
  input  logic [23:0]                   read_data,
  output logic                          read_request,
  output logic [7:0]                    read_address,
  output logic [9:0]                    fill_index,
  output logic                          refilling,
  output logic                          ready,
  output logic [10:0]                   base_index,
  output logic [FARROW_TAPS-1:0][23:0]  entries
);

  localparam int WIDTH = FARROW_TAPS + 2;
  localparam int LEAD = FARROW_TAPS / 2 - 1;
  localparam logic signed [11:0] FAR_PAST = 12'sd1024;

  logic [23:0] entry_q [WIDTH];
  logic [10:0] base_q;
  logic [3:0] count_q;
  logic [2:0] pending_q;
  logic [2:0] discard_q;
  logic [10:0] negative_q;
  logic signed [11:0] sample_base_q;
  logic started_q;

  // Request the next sample while the window has room
  logic [3:0] level;
  logic [9:0] fill;
  logic [9:0] stored;
  logic available;

  assign level = count_q + 4'(pending_q);
  assign fill = base_q[9:0] + 10'(level);
  assign stored = write_index - fill;
  assign available = !stored[9] && (stored != 10'd0);
  assign read_request = started_q && (level < 4'(WIDTH)) && (11'(level) >= negative_q) && available;
  assign read_address = fill[7:0];

  // Samples before the first one count as consumed from index zero
  always_comb begin
    if (!started_q) begin
      fill_index = write_index;
    end else if (11'(level) < negative_q) begin
      fill_index = 10'd0;
    end else begin
      fill_index = fill;
    end
  end

  // Precompute the start position from the coarse delay
  // COARSE changes only by a ring write, which lands long before the band's start, so the start takes the values of
  // the cycle before.
  logic [10:0] start_base_q;
  logic [10:0] start_negative_q;

  always_ff @(posedge clk) begin
    start_base_q <= 11'd0 - 11'(coarse) - 11'(LEAD);
    start_negative_q <= 11'(coarse) + 11'(LEAD);
  end

  // Step to the next position or jump
  // Sample numbers run modulo 2048, so a re-centre move of up to 511 samples and the tick's own step keep their sign.
  logic [10:0] target;
  logic [10:0] step;
  logic shift;
  logic jump;
  logic [1:0] shift_by;

  assign target = next_integer - 11'(LEAD);
  assign step = target - base_q;
  assign shift = update && (step <= 11'd2) && (step <= 11'(count_q));
  assign jump = update && !shift;
  assign shift_by = shift ? step[1:0] : 2'd0;

  // Track the base against sample 0
  // The count is held at 1024 once the base is that far past sample 0, beyond the reach of any move back, and gives
  // the zeros that a window moved back before sample 0 has to take.
  logic [10:0] negative_shifted;
  logic signed [11:0] sample_base_shifted;
  logic signed [11:0] sample_base_jumped;

  assign negative_shifted = (negative_q > 11'(shift_by)) ? negative_q - 11'(shift_by) : 11'd0;

  always_comb begin
    sample_base_shifted = sample_base_q + 12'(shift_by);
    if (sample_base_shifted > FAR_PAST) begin
      sample_base_shifted = FAR_PAST;
    end
    sample_base_jumped = sample_base_q + 12'($signed(step));
    if (sample_base_jumped > FAR_PAST) begin
      sample_base_jumped = FAR_PAST;
    end
  end

  // Sort the read responses
  logic arrival_dropped;
  logic arrival_kept;

  assign arrival_dropped = read_valid && (discard_q != 3'd0);
  assign arrival_kept = read_valid && (discard_q == 3'd0) && (pending_q != 3'd0);

  // Next count, base and fill bookkeeping
  logic [3:0] count_after_shift;
  logic zero_fill;

  assign count_after_shift = count_q - 4'(shift_by);
  assign zero_fill = !band_start && !jump && !arrival_kept && (11'(count_after_shift) < negative_shifted) && (count_after_shift < 4'(WIDTH));

  always_ff @(posedge clk) begin
    if (!rst_n || !band_enable) begin
      base_q <= '0;
      count_q <= '0;
      pending_q <= '0;
      discard_q <= '0;
      negative_q <= '0;
      sample_base_q <= '0;
      started_q <= 1'b0;
    end else if (band_start || jump) begin
      count_q <= '0;
      pending_q <= '0;
      discard_q <= discard_q + pending_q + 3'(read_request) - 3'(arrival_dropped || arrival_kept);
      if (band_start && !started_q) begin
        base_q <= start_base_q;
        negative_q <= start_negative_q;
        sample_base_q <= $signed({start_base_q[10], start_base_q});
      end else if (band_start) begin
        negative_q <= '0;
        sample_base_q <= FAR_PAST;
      end else begin
        base_q <= target;
        negative_q <= sample_base_jumped[11] ? 11'(-sample_base_jumped) : 11'd0;
        sample_base_q <= sample_base_jumped;
      end
      started_q <= 1'b1;
    end else begin
      base_q <= base_q + 10'(shift_by);
      count_q <= count_after_shift + 4'(arrival_kept) + 4'(zero_fill);
      pending_q <= pending_q + 3'(read_request) - 3'(arrival_kept);
      discard_q <= discard_q - 3'(arrival_dropped);
      negative_q <= negative_shifted;
      sample_base_q <= sample_base_shifted;
    end
  end

  // Shift the samples and write the new one
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (band_start) begin
        entry_q[i] <= '0;
      end else if (!jump) begin
        if ((arrival_kept || zero_fill) && (4'(i) == count_after_shift)) begin
          entry_q[i] <= arrival_kept ? read_data : 24'd0;
        end else if (i + 2 < WIDTH && shift_by == 2'd2) begin
          entry_q[i] <= entry_q[i+2];
        end else if (i + 1 < WIDTH && shift_by == 2'd1) begin
          entry_q[i] <= entry_q[i+1];
        end
      end
    end
  end

  assign refilling = band_enable && (count_q < 4'(FARROW_TAPS));
  assign ready = count_q >= 4'(FARROW_TAPS);
  assign base_index = base_q;

  for (genvar j = 0; j < FARROW_TAPS; j++) begin : g_entry
    assign entries[j] = entry_q[j];
  end

endmodule
