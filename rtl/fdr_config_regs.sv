// Configuration and status registers
module fdr_config_regs #(
  parameter int FARROW_TAPS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_ring_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             request_write,
  input  logic [7:0]       request_address,
  input  logic [39:0]      request_data,
  output logic             acknowledge,
  output logic [63:0]      response_data,
  output logic             response_error,
  input  logic             lp_active,
  input  logic [7:0]       flag_recentre,
  input  logic [7:0]       flag_bound,
  input  logic [7:0]       flag_overflow,
  input  logic             fe_in_reset,
  input  logic [7:0][31:0] gd_est,
  input  logic [7:0][31:0] gd_avg,
  input  logic [7:0][31:0] ph_est,
  input  logic [7:0][31:0] ph_avg,
  input  logic [7:0][15:0] occupancy,
  output logic             log_read_request,
  output logic             log_read_select,
  output logic [7:0]       log_read_address,
  input  logic             log_read_valid,
  input  logic [63:0]      log_read_data,
  input  logic [7:0]       log_write_pointer,
  input  logic             log_wrapped,
  output logic [7:0]       cfg_band_enable,
  output logic [7:0]       cfg_lp_bands,
  output logic [3:0]       cfg_dump_log2,
  output logic [3:0]       cfg_gd_shift,
  output logic [3:0]       cfg_ph_shift,
  output logic [3:0]       cfg_avg_shift,
  output logic             cfg_loop_enable,
  output logic             cfg_log_enable,
  output logic [19:0]      cfg_epoch_ticks,
  output logic [8:0]       cfg_occ_low,
  output logic [8:0]       cfg_occ_high,
  output logic [7:0][39:0] cfg_rate,
  output logic [7:0][8:0]  cfg_coarse,
  output logic [7:0][31:0] cfg_pilot_f1,
  output logic [7:0][31:0] cfg_pilot_f2
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_EPOCH_TICKS = 8'h03;
  localparam logic [7:0] ADDRESS_OCC_BOUNDS = 8'h04;
  localparam logic [7:0] ADDRESS_LOG_READ = 8'h05;
  localparam logic [7:0] ADDRESS_LOG_PTR = 8'h06;
  localparam logic [4:0] GROUP_RATE = 5'h02;
  localparam logic [4:0] GROUP_COARSE = 5'h03;
  localparam logic [4:0] GROUP_PILOT_F1 = 5'h04;
  localparam logic [4:0] GROUP_PILOT_F2 = 5'h05;
  localparam logic [4:0] GROUP_GD_EST = 5'h06;
  localparam logic [4:0] GROUP_PH_EST = 5'h07;
  localparam logic [4:0] GROUP_OCC = 5'h08;
  localparam logic [7:0] REVISION = 8'h02;
  localparam logic [63:0] ID_VALUE = {4'h0, 4'(FARROW_TAPS), REVISION, 48'h414D_4D4F_4644};
  localparam logic [39:0] RATE_RESET = 40'h01_0000_0000;

  // Occupancy bounds from the band's capacity
  // The window holds FARROW_TAPS / 2 + 3 samples at or ahead of the position. The upper bound keeps 26 samples of
  // the capacity (FIFO 65, buffer 1, delay line 255, window) free, and the lower bound keeps 11 above the window.
  localparam int WINDOW_AHEAD = FARROW_TAPS / 2 + 3;
  localparam logic [8:0] OCC_HIGH_RESET = 9'(65 + 1 + 255 + WINDOW_AHEAD - 26);
  localparam logic [8:0] OCC_LOW_RESET = 9'(WINDOW_AHEAD + 1 + 10);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    LOG_WAIT,
    ANSWER
  } state_t;

  state_t state;
  logic request_sync;
  logic armed;
  logic access_write;
  logic [7:0] access_address;
  logic [39:0] access_data;
  logic [4:0] group;
  logic [2:0] band;
  logic mapped;
  logic write_strobe;
  logic [63:0] read_value;
  logic [7:0] recentre_flags;
  logic [7:0] overflow_flags;
  logic [7:0] fe_reset_flags;
  logic [7:0] bound_flags;
  logic bad_address;
  logic capture;
  logic executing;
  logic answer_load;
  logic write_control;
  logic write_epoch_ticks;
  logic write_occ_bounds;
  logic [1:0] write_coarse;
  logic [48:0] access_next;
  logic [48:0] access_bank;
  logic [7:0] write_rate;
  logic [7:0] write_pilot_f1;
  logic [7:0] write_pilot_f2;

  // Bring the ring request into clk_core
  fdr_sync_cell u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  // Decode the captured address
  assign group = access_address[7:3];
  assign band = access_address[2:0];
  assign mapped = (access_address <= ADDRESS_LOG_PTR) || (group >= GROUP_RATE && group <= GROUP_OCC);
  assign write_strobe = (state == EXECUTE) && access_write;

  // Decode a write at its capture
  // The decoded selects and the execute flag are registers, because they open the clock gates
  // of the fields in the execute cycle.
  assign capture = (state == IDLE) && armed && request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_ring_n) begin
      executing <= 1'b0;
    end else begin
      executing <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_control <= 1'b0;
      write_epoch_ticks <= 1'b0;
      write_occ_bounds <= 1'b0;
      write_coarse <= '0;
      write_rate <= '0;
      write_pilot_f1 <= '0;
      write_pilot_f2 <= '0;
    end else if (capture) begin
      write_control <= request_write && request_address == ADDRESS_CONTROL;
      write_epoch_ticks <= request_write && request_address == ADDRESS_EPOCH_TICKS;
      write_occ_bounds <= request_write && request_address == ADDRESS_OCC_BOUNDS;
      write_coarse <= (request_write && request_address[7:3] == GROUP_COARSE) ? 2'(1 << request_address[2]) : '0;
      write_rate <= (request_write && request_address[7:3] == GROUP_RATE) ? 8'(1 << request_address[2:0]) : '0;
      write_pilot_f1 <= (request_write && request_address[7:3] == GROUP_PILOT_F1)
                        ? 8'(1 << request_address[2:0]) : '0;
      write_pilot_f2 <= (request_write && request_address[7:3] == GROUP_PILOT_F2)
                        ? 8'(1 << request_address[2:0]) : '0;
    end
  end

  // Step the handshake
  // After either reset the node must first see the request low, so a request left
  // high from before the reset is never served twice.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_ring_n) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (armed && request_sync) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!access_write && access_address == ADDRESS_LOG_READ) begin
            state <= LOG_WAIT;
          end else begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        LOG_WAIT: begin
          if (log_read_valid) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the request, in two gated slices
  // The ring node holds these bits still while its request is high.
  assign access_next = {request_write, request_address, request_data};
  assign {access_write, access_address, access_data} = access_bank;

  for (genvar g = 0; g < 2; g++) begin : g_access
    localparam int LOW = 25 * g;
    localparam int WIDTH = 25 - g;
    logic clk_access;

    fdr_register_gate u_cg_access (
      .clk(clk),
      .enable(capture),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_access)
    );

    always_ff @(posedge clk_access) begin
      if (!rst_n) begin
        access_bank[LOW +: WIDTH] <= '0;
      end else begin
        access_bank[LOW +: WIDTH] <= access_next[LOW +: WIDTH];
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = 64'd0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: begin
        read_value[7:0] = cfg_band_enable;
        read_value[15:8] = cfg_lp_bands;
        read_value[19:16] = cfg_dump_log2;
        read_value[23:20] = cfg_gd_shift;
        read_value[27:24] = cfg_ph_shift;
        read_value[31:28] = cfg_avg_shift;
        read_value[32] = cfg_loop_enable;
        read_value[33] = cfg_log_enable;
      end
      ADDRESS_STATUS: begin
        read_value[7:0] = recentre_flags;
        read_value[15:8] = bound_flags;
        read_value[16] = lp_active;
        read_value[17] = bad_address;
        read_value[25:18] = overflow_flags;
        read_value[33:26] = fe_reset_flags;
        read_value[34] = mode_switch;
      end
      ADDRESS_EPOCH_TICKS: read_value[19:0] = cfg_epoch_ticks;
      ADDRESS_OCC_BOUNDS: begin
        read_value[8:0] = cfg_occ_low;
        read_value[24:16] = cfg_occ_high;
      end
      ADDRESS_LOG_PTR: begin
        read_value[7:0] = log_write_pointer;
        read_value[8] = log_wrapped;
      end
      default: begin
        case (group)
          GROUP_RATE: read_value[39:0] = cfg_rate[band];
          GROUP_COARSE: read_value[8:0] = cfg_coarse[band];
          GROUP_PILOT_F1: read_value[31:0] = cfg_pilot_f1[band];
          GROUP_PILOT_F2: read_value[31:0] = cfg_pilot_f2[band];
          GROUP_GD_EST: read_value = {gd_avg[band], gd_est[band]};
          GROUP_PH_EST: read_value = {ph_avg[band], ph_est[band]};
          GROUP_OCC: read_value[15:0] = occupancy[band];
          default: read_value = 64'd0;
        endcase
      end
    endcase
  end

  // Answer the ring
  // The answer has no reset. The ring node may take it up to two clk_ring edges after the acknowledge rises, and a core
  // reset in that time must not change it under the node.
  assign answer_load = (executing && !access_write) || (state == LOG_WAIT && log_read_valid);

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_error <= !mapped;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_response
    logic clk_response;

    fdr_register_gate u_cg_response (
      .clk(clk),
      .enable(answer_load),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(clk_response)
    );

    always_ff @(posedge clk_response) begin
      if (state == EXECUTE) begin
        response_data[32*g +: 32] <= read_value[32*g +: 32];
      end else begin
        response_data[32*g +: 32] <= log_read_data[32*g +: 32];
      end
    end
  end

  // Request a log record
  // The read of LOG_READ returns the selected record and steps the address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_read_request <= 1'b0;
      log_read_select <= 1'b0;
      log_read_address <= 8'h00;
    end else begin
      log_read_request <= (state == EXECUTE) && !access_write && (access_address == ADDRESS_LOG_READ);
      if (write_strobe && access_address == ADDRESS_LOG_READ) begin
        log_read_select <= access_data[8];
        log_read_address <= access_data[7:0];
      end else if (state == LOG_WAIT && log_read_valid) begin
        log_read_address <= log_read_address + 8'd1;
      end
    end
  end

  // Write the control fields
  logic clk_control;
  logic clk_epoch_ticks;
  logic clk_occ_bounds;

  fdr_register_gate u_cg_control (
    .clk(clk),
    .enable(executing && write_control),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      cfg_band_enable <= 8'h00;
      cfg_lp_bands <= 8'h3F;
      cfg_dump_log2 <= 4'd6;
      cfg_gd_shift <= 4'd6;
      cfg_ph_shift <= 4'd6;
      cfg_avg_shift <= 4'd4;
      cfg_loop_enable <= 1'b0;
      cfg_log_enable <= 1'b0;
    end else begin
      cfg_band_enable <= access_data[7:0];
      cfg_lp_bands <= access_data[15:8];
      cfg_dump_log2 <= access_data[19:16];
      cfg_gd_shift <= access_data[23:20];
      cfg_ph_shift <= access_data[27:24];
      cfg_avg_shift <= access_data[31:28];
      cfg_loop_enable <= access_data[32];
      cfg_log_enable <= access_data[33];
    end
  end

  // Write the grid and bound fields
  fdr_register_gate u_cg_epoch_ticks (
    .clk(clk),
    .enable(executing && write_epoch_ticks),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_epoch_ticks)
  );

  fdr_register_gate u_cg_occ_bounds (
    .clk(clk),
    .enable(executing && write_occ_bounds),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_occ_bounds)
  );

  always_ff @(posedge clk_epoch_ticks) begin
    if (!rst_n) begin
      cfg_epoch_ticks <= 20'd1023;
    end else begin
      cfg_epoch_ticks <= access_data[19:0];
    end
  end

  always_ff @(posedge clk_occ_bounds) begin
    if (!rst_n) begin
      cfg_occ_low <= OCC_LOW_RESET;
      cfg_occ_high <= OCC_HIGH_RESET;
    end else begin
      cfg_occ_low <= access_data[8:0];
      cfg_occ_high <= access_data[24:16];
    end
  end

  // Write the band registers
  for (genvar b = 0; b < 8; b++) begin : g_band
    logic clk_rate;
    logic clk_pilot_f1;
    logic clk_pilot_f2;

    fdr_register_gate u_cg_rate (
      .clk(clk),
      .enable(executing && write_rate[b]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_rate)
    );

    fdr_register_gate u_cg_pilot_f1 (
      .clk(clk),
      .enable(executing && write_pilot_f1[b]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_pilot_f1)
    );

    fdr_register_gate u_cg_pilot_f2 (
      .clk(clk),
      .enable(executing && write_pilot_f2[b]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_pilot_f2)
    );

    always_ff @(posedge clk_rate) begin
      if (!rst_n) begin
        cfg_rate[b] <= RATE_RESET;
      end else begin
        cfg_rate[b] <= access_data[39:0];
      end
    end

    always_ff @(posedge clk_pilot_f1) begin
      if (!rst_n) begin
        cfg_pilot_f1[b] <= 32'd0;
      end else begin
        cfg_pilot_f1[b] <= access_data[31:0];
      end
    end

    always_ff @(posedge clk_pilot_f2) begin
      if (!rst_n) begin
        cfg_pilot_f2[b] <= 32'd0;
      end else begin
        cfg_pilot_f2[b] <= access_data[31:0];
      end
    end
  end

  // Write the coarse delays, four bands to a gate
  // Each half keeps its own band select behind its gate.
  for (genvar g = 0; g < 2; g++) begin : g_coarse
    logic clk_coarse;
    logic [3:0][8:0] coarse_q;

    fdr_register_gate u_cg_coarse (
      .clk(clk),
      .enable(executing && write_coarse[g]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_coarse)
    );

    always_ff @(posedge clk_coarse) begin
      if (!rst_n) begin
        coarse_q <= '0;
      end else begin
        coarse_q[band[1:0]] <= access_data[8:0];
      end
    end
  end

  assign cfg_coarse = {g_coarse[1].coarse_q, g_coarse[0].coarse_q};

  // Flag the bands that run while the front end is in reset
  // Their FIFOs lose the write pointer, so each such band is out of step until software restarts it.
  logic [7:0] flag_fe_reset;

  assign flag_fe_reset = cfg_band_enable & {8{fe_in_reset}};

  // Note each change of the core's mode
  // The edge register has no reset, like the synchronizer before it, so a core reset in either mode sets no flag.
  logic lp_active_previous;
  logic mode_switch;
  logic mode_changed;

  always_ff @(posedge clk) begin
    lp_active_previous <= lp_active;
  end

  assign mode_changed = lp_active ^ lp_active_previous;

  // Keep the sticky flags
  // A flag raised in the cycle of its clearing write stays set, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_switch <= 1'b0;
      recentre_flags <= 8'h00;
      bound_flags <= 8'h00;
      bad_address <= 1'b0;
      overflow_flags <= 8'h00;
      fe_reset_flags <= 8'h00;
    end else begin
      if (write_strobe && access_address == ADDRESS_STATUS) begin
        recentre_flags <= (recentre_flags & ~access_data[7:0]) | flag_recentre;
        bound_flags <= (bound_flags & ~access_data[15:8]) | flag_bound;
        bad_address <= (bad_address & ~access_data[17]) | (state == EXECUTE && !mapped);
        overflow_flags <= (overflow_flags & ~access_data[25:18]) | flag_overflow;
        fe_reset_flags <= (fe_reset_flags & ~access_data[33:26]) | flag_fe_reset;
        mode_switch <= (mode_switch & ~access_data[34]) | mode_changed;
      end else begin
        recentre_flags <= recentre_flags | flag_recentre;
        bound_flags <= bound_flags | flag_bound;
        bad_address <= bad_address | (state == EXECUTE && !mapped);
        overflow_flags <= overflow_flags | flag_overflow;
        fe_reset_flags <= fe_reset_flags | flag_fe_reset;
        mode_switch <= mode_switch | mode_changed;
      end
    end
  end

endmodule
