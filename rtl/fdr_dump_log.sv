// Dump log
module fdr_dump_log (
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        log_enable,
  input  logic        log_valid,
  input  logic [63:0] log_delay_record,
  input  logic [63:0] log_phase_record,
  input  logic        read_request,
  input  logic        read_select,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic [7:0]  write_pointer,
  output logic        wrapped
);

  logic log_enable_last;
  logic write_now;
  logic read_now;
  logic read_pending;
  logic pending_select;
  logic [7:0] pending_address;
  logic read_issued;
  logic issued_select;
  logic [7:0] macro_address;
  logic [63:0] delay_read_data;
  logic [63:0] phase_read_data;

  // Write one record per dump
  // Both logs take their record in the same cycle at the same address.
  assign write_now = log_valid && log_enable;

  // Serve a waiting read in a free cycle
  // A log write always wins the port. The ring read waits here and goes out in the
  // first cycle without a write.
  assign read_now = read_pending && !write_now;
  assign macro_address = write_now ? write_pointer : pending_address;

  // Advance the write pointer
  // The pointer and the wrapped flag restart when logging is switched on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_enable_last <= 1'b0;
      write_pointer <= 8'd0;
      wrapped <= 1'b0;
    end else begin
      log_enable_last <= log_enable;
      if (log_enable && !log_enable_last) begin
        write_pointer <= 8'd0;
        wrapped <= 1'b0;
      end else if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
        if (write_pointer == 8'hFF) begin
          wrapped <= 1'b1;
        end
      end
    end
  end

  // Hold the ring read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      pending_select <= 1'b0;
      pending_address <= 8'd0;
    end else if (read_request) begin
      read_pending <= 1'b1;
      pending_select <= read_select;
      pending_address <= read_address;
    end else if (read_now) begin
      read_pending <= 1'b0;
    end
  end

  fdr_sram_log u_log_delay (
    .test_mode(test_mode),
    .clk(clk),
    .ce_in(write_now || (read_now && !pending_select)),
    .we_in(write_now),
    .addr_in(macro_address),
    .wd_in(log_delay_record),
    .rd_out(delay_read_data)
  );

  fdr_sram_log u_log_phase (
    .test_mode(test_mode),
    .clk(clk),
    .ce_in(write_now || (read_now && pending_select)),
    .we_in(write_now),
    .addr_in(macro_address),
    .wd_in(log_phase_record),
    .rd_out(phase_read_data)
  );

  // Register the record next to the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      issued_select <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= read_now;
      issued_select <= pending_select;
      read_valid <= read_issued;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_record
    logic clk_record;

    fdr_register_gate u_cg_record (
      .clk(clk),
      .enable(read_issued),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_record)
    );

    always_ff @(posedge clk_record) begin
      if (!rst_n) begin
        read_data[32*g +: 32] <= '0;
      end else begin
        read_data[32*g +: 32] <= issued_select ? phase_read_data[32*g +: 32] : delay_read_data[32*g +: 32];
      end
    end
  end

endmodule
