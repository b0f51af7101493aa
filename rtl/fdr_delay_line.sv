// Band delay line

module fdr_delay_line #(
  parameter int FARROW_TAPS = 6
) (
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        band_enable,
  input  logic        fifo_not_empty,
  input  logic [23:0] fifo_data,
  output logic        fifo_pop,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [23:0] read_data,
  input  logic [9:0]  fill_index,
  input  logic [9:0]  window_base,
  input  logic [9:0]  received,
  output logic [9:0]  write_index,
  output logic [9:0]  reach
);

  localparam logic [9:0] CAPACITY = 10'd255;

  // Samples held back in the FIFO
  // A move back reads again the samples behind the window. The line writes over a sample only while more than HOLD
  // samples wait behind it, so the FIFO, the buffer and the line together keep the last HOLD + 256 samples received:
  // enough for a window FARROW_TAPS / 2 - 1 samples behind a position at the reset upper bound plus 2. At a lower
  // occupancy the window needs samples that the FIFO would hold back. The line then writes only the samples of the
  // window itself, so that it keeps 256 - WINDOW_WIDTH samples behind the window's base.
  localparam int LEAD = FARROW_TAPS / 2 - 1;
  localparam int WINDOW_AHEAD = FARROW_TAPS / 2 + 3;
  localparam int OCC_HIGH_RESET = 65 + 1 + 255 + WINDOW_AHEAD - 26;
  localparam logic [9:0] HOLD = 10'(OCC_HIGH_RESET + 2 + LEAD - 256);
  localparam logic [9:0] WINDOW_WIDTH = 10'(FARROW_TAPS + 2);

  // Take one sample from the FIFO, or drop it while the band is off
  logic buffer_valid_q;
  logic [23:0] buffer_data_q;
  logic take;

  assign fifo_pop = fifo_not_empty && (!band_enable || !buffer_valid_q);
  assign take = fifo_not_empty && band_enable && !buffer_valid_q;

  // Write only while a word is free and no longer needed
  logic [9:0] stored;
  logic [9:0] waiting;
  logic [9:0] ahead;
  logic room;
  logic write;

  assign stored = write_index - fill_index;
  assign waiting = received - write_index;
  assign ahead = write_index - window_base;
  assign room = stored[9] || ((stored < CAPACITY) && ((waiting > HOLD) || (!ahead[9] && (ahead < WINDOW_WIDTH))));

  // A window read always wins the single port, because a refill is on the issue path. The
  // buffered sample is written in the first cycle without a read.
  assign write = buffer_valid_q && !read_request && room;

  always_ff @(posedge clk) begin
    if (!rst_n || !band_enable) begin
      buffer_valid_q <= 1'b0;
      write_index <= '0;
    end else begin
      if (take) begin
        buffer_valid_q <= 1'b1;
      end else if (write) begin
        buffer_valid_q <= 1'b0;
      end
      if (write) begin
        write_index <= write_index + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      buffer_data_q <= fifo_data;
    end
  end

  // Samples that the line still holds behind the window's base
  // The line holds the 256 samples before write_index once it has written that many since the band's start, and
  // every sample so far before that. A window ahead of write_index finds the samples between in the FIFO, and a
  // move of at most 511 samples keeps the window within 512 samples of write_index, so ahead keeps its sign. The band
  // state cuts a move back to this reach.
  logic wrapped_q;
  logic signed [10:0] reach_raw;

  assign reach_raw = 11'sd256 - 11'($signed(ahead));

  always_ff @(posedge clk) begin
    if (!rst_n || !band_enable) begin
      wrapped_q <= 1'b0;
    end else if (write_index[8]) begin
      wrapped_q <= 1'b1;
    end
  end

  assign reach = !wrapped_q ? 10'd1023 : (reach_raw < 11'sd0) ? 10'd0 : reach_raw[9:0];

  // Access register in front of the macro
  logic access_valid_q;
  logic access_write_q;
  logic [7:0] access_address_q;
  logic [23:0] access_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_write_q <= 1'b0;
    end else begin
      access_valid_q <= read_request || write;
      access_write_q <= !read_request;
    end
  end

  always_ff @(posedge clk) begin
    access_address_q <= read_request ? read_address : write_index[7:0];
    access_data_q <= buffer_data_q;
  end

  // Macro, whole words written, top byte zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fdr_sram_delay u_sram (
    .test_mode(test_mode),
    .clk(clk),
    .ce_in(access_valid_q),
    .we_in(access_write_q),
    .addr_in(access_address_q),
    .wd_in({8'd0, access_data_q}),
    .rd_out(macro_data)
  );

  // Register the read data next to the macro
  logic capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      capture_q <= access_valid_q && !access_write_q;
      read_valid <= capture_q;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      read_data <= macro_data[23:0];
    end
  end

endmodule
