// Band input FIFO

module fdr_input_fifo (
  input  logic        test_mode,
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic        rst_core_fe_n,
  input  logic        fe_valid,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_fe_core_n,
  input  logic        band_enable,
  input  logic        pop,
  output logic        not_empty,
  output logic [23:0] pop_data,
  output logic [15:0] received,
  output logic        overflow
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Write side, held while either reset is asserted
  logic write_hold;
  logic write_clear_q;
  logic fe_valid_q;
  logic [23:0] fe_data_q;
  logic [6:0] write_pointer_q;
  logic [6:0] write_gray_q;
  logic [6:0] read_gray_fe;
  logic full;
  logic push;

  assign write_hold = !(rst_fe_n && rst_core_fe_n);

  // Clear the write pointer one clk_fe edge after the hold so that the read side, which sees
  // the hold within three clk_core edges, is already held when the pointer jumps to zero.
  always_ff @(posedge clk_fe) begin
    write_clear_q <= write_hold;
  end

  // Register the front-end inputs at the block edge
  always_ff @(posedge clk_fe) begin
    if (write_hold) begin
      fe_valid_q <= 1'b0;
    end else begin
      fe_valid_q <= fe_valid;
    end
  end

  always_ff @(posedge clk_fe) begin
    fe_data_q <= {fe_q, fe_i};
  end

  assign full = write_gray_q == {~read_gray_fe[6:5], read_gray_fe[4:0]};
  assign push = fe_valid_q && !write_hold && !write_clear_q && !full;

  always_ff @(posedge clk_fe) begin
    if (write_clear_q) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (push) begin
      write_pointer_q <= write_pointer_q + 7'd1;
      write_gray_q <= to_gray(write_pointer_q + 7'd1);
    end
  end

  // Report each sample that finds the FIFO full
  // The toggle changes at most once per clk_fe cycle, and clk_core samples it at least six times per clk_fe cycle in
  // either mode, so the core sees every change. It is cleared with the write pointer.
  logic drop;
  logic drop_toggle_q;

  assign drop = fe_valid_q && !write_hold && !write_clear_q && full;

  always_ff @(posedge clk_fe) begin
    if (write_clear_q) begin
      drop_toggle_q <= 1'b0;
    end else if (drop) begin
      drop_toggle_q <= !drop_toggle_q;
    end
  end

  // Pointer synchronizers; the Gray buses are held to one clk_core period by the constraints
  logic [6:0] write_gray_core;
  logic [6:0] read_gray_q;

  fdr_sync_bus #(
    .WIDTH(7)
  ) u_write_pointer_sync (
    .clk(clk),
    .data_in(write_gray_q),
    .data_out(write_gray_core)
  );

  fdr_sync_bus #(
    .WIDTH(7)
  ) u_read_pointer_sync (
    .clk(clk_fe),
    .data_in(read_gray_q),
    .data_out(read_gray_fe)
  );

  // Read side, held while either reset is asserted and for 64 cycles after
  logic read_hold;
  logic [5:0] settle_q;
  logic read_clear;

  assign read_hold = !(rst_n && rst_fe_core_n);

  // The write side can clear its pointer up to four clk_fe edges after a core reset. Reading
  // before then would take the old write pointer for new data, so wait 64 clk_core cycles.
  always_ff @(posedge clk) begin
    if (read_hold) begin
      settle_q <= '0;
    end else if (settle_q != 6'h3F) begin
      settle_q <= settle_q + 6'd1;
    end
  end

  assign read_clear = read_hold || (settle_q != 6'h3F);

  // Turn each change of the drop toggle into a one-cycle overflow pulse
  // The toggle returns to 0 within four clk_fe edges of either reset, which lies inside the read side's hold, so a
  // change seen while the read side is held is taken up without a pulse.
  logic drop_toggle_core;
  logic drop_seen_q;

  fdr_sync_cell u_drop_sync (
    .clk(clk),
    .data_in(drop_toggle_q),
    .data_out(drop_toggle_core)
  );

  always_ff @(posedge clk) begin
    drop_seen_q <= drop_toggle_core;
  end

  assign overflow = !read_clear && (drop_toggle_core != drop_seen_q);

  // Fetch one word at a time into the output register
  logic [6:0] read_pointer_q;
  logic fetched_q;
  logic out_valid_q;
  logic empty;
  logic fetch;

  // Only the low 24 bits of each word are ever written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign empty = read_gray_q == write_gray_core;
  assign fetch = !read_clear && !empty && !fetched_q && (!out_valid_q || pop);

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      fetched_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer_q <= read_pointer_q + 7'd1;
        read_gray_q <= to_gray(read_pointer_q + 7'd1);
      end
      fetched_q <= fetch;
      if (fetched_q) begin
        out_valid_q <= 1'b1;
      end else if (pop) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // Register the read data next to the macro
  always_ff @(posedge clk) begin
    if (fetched_q) begin
      pop_data <= macro_data[23:0];
    end
  end

  assign not_empty = out_valid_q;

  // Macro, 24 of 64 bits written
  fdr_sram_fifo u_sram (
    .test_mode(test_mode),
    .wclk(clk_fe),
    .wen_in(push),
    .waddr_in(write_pointer_q[5:0]),
    .wdata_in({40'd0, fe_data_q}),
    .wmask_in({40'd0, 24'hFF_FFFF}),
    .rclk(clk),
    .ren_in(fetch),
    .raddr_in(read_pointer_q[5:0]),
    .rdata_out(macro_data)
  );

  // Count samples received since the band was enabled
  logic [15:0] delivered_q;
  logic [6:0] stored;
  logic [15:0] total;

  assign stored = from_gray(write_gray_core) - read_pointer_q;
  assign total = delivered_q + 16'(stored) + 16'(fetched_q) + 16'(out_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n || !band_enable) begin
      delivered_q <= '0;
    end else if (pop) begin
      delivered_q <= delivered_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !band_enable) begin
      received <= '0;
    end else if (read_clear) begin
      received <= delivered_q;
    end else begin
      received <= total;
    end
  end

endmodule
