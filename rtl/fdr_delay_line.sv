// Band delay line

module fdr_delay_line (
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
  output logic [9:0]  write_index
);

  localparam logic [9:0] CAPACITY = 10'd255;

  // Take one sample from the FIFO, or drop it while the band is off
  logic buffer_valid_q;
  logic [23:0] buffer_data_q;
  logic take;

  assign fifo_pop = fifo_not_empty && (!band_enable || !buffer_valid_q);
  assign take = fifo_not_empty && band_enable && !buffer_valid_q;

  // Write only while a word is free
  logic [9:0] stored;
  logic room;
  logic write;

  assign stored = write_index - fill_index;
  assign room = stored[9] || (stored < CAPACITY);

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
