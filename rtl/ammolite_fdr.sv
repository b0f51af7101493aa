// Ammolite-FDR top level
module ammolite_fdr
  import fdr_pkg::*;
(
  input  logic        clk_sys,
  input  logic        clk_lp,
  input  logic        clk_fe,
  input  logic        clk_ring,
  input  logic        clk_test,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        rst_ring_n,
  input  logic        pwr_lp_sel,
  output logic        pwr_lp_active,
  input  logic        test_mode,
  // Scan chains are stitched after placement.
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0] scan_out,
  input  logic [95:0] fe_i,
  input  logic [95:0] fe_q,
  input  logic [7:0]  fe_valid,
  output logic [13:0] out_i,
  output logic [13:0] out_q,
  output logic [2:0]  out_band,
  output logic        out_valid,
  output logic        out_epoch,
  output logic        clk_core_out,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [7:0]  ring_out_data
);

  // Clocks
  logic clk_core;
  logic clk_fe_root;
  logic clk_ring_root;

  // Resets
  logic core_rst_n;
  logic fe_rst_n;
  logic ring_rst_n;
  logic fe_core_rst_n;
  logic core_fe_rst_n;
  logic ring_core_rst_n;
  logic core_ring_rst_n;

  // Mode
  logic lp_active_core;

  // Configuration
  logic [NUM_BANDS-1:0] cfg_band_enable;
  logic [NUM_BANDS-1:0] cfg_lp_bands;
  logic [3:0] cfg_dump_log2;
  logic [3:0] cfg_gd_shift;
  logic [3:0] cfg_ph_shift;
  logic [3:0] cfg_avg_shift;
  logic cfg_loop_enable;
  logic cfg_log_enable;
  logic [19:0] cfg_epoch_ticks;
  logic [8:0] cfg_occ_low;
  logic [8:0] cfg_occ_high;
  logic [NUM_BANDS-1:0][ACC_WIDTH-1:0] cfg_rate;
  logic [NUM_BANDS-1:0][8:0] cfg_coarse;
  logic [NUM_BANDS-1:0][31:0] cfg_pilot_f1;
  logic [NUM_BANDS-1:0][31:0] cfg_pilot_f2;

  // Scheduler to band state
  logic tick;
  logic lp_mode;
  logic slot_valid;
  logic [BAND_BITS-1:0] slot_band;
  logic tick_next;
  logic park_slot_valid;
  logic [BAND_BITS-1:0] park_slot_band;
  logic epoch_start;
  logic recentre;
  logic recentre_back;

  // Issue
  logic issue_valid;
  logic [BAND_BITS-1:0] issue_band;
  // The tap windows take the mu bits of the issue position and whole sample numbers modulo 2048, which no
  // re-centre move can wrap.
  // verilator lint_off UNUSEDSIGNAL
  logic [ACC_WIDTH-1:0] issue_pos;
  logic [ACC_WIDTH-1:0] issue_next_pos;
  logic [ACC_WIDTH-1:0] park_next_pos;
  // verilator lint_on UNUSEDSIGNAL
  logic [10:0] issue_sample;
  logic [10:0] issue_next_sample;
  logic issue_epoch;
  logic issue_moving;
  logic park_valid;
  logic [BAND_BITS-1:0] park_band;
  logic [10:0] park_next_sample;
  logic [NUM_BANDS-1:0] band_start;

  // Band memories
  logic [NUM_BANDS-1:0] fifo_pop;
  logic [NUM_BANDS-1:0] fifo_not_empty;
  logic [NUM_BANDS-1:0][2*SAMPLE_WIDTH-1:0] fifo_data;
  logic [NUM_BANDS-1:0][15:0] band_received;
  logic [NUM_BANDS-1:0] flag_overflow;
  logic [NUM_BANDS-1:0] line_read_request;
  logic [NUM_BANDS-1:0][7:0] line_read_address;
  logic [NUM_BANDS-1:0] line_read_valid;
  logic [NUM_BANDS-1:0][2*SAMPLE_WIDTH-1:0] line_read_data;
  logic [NUM_BANDS-1:0] band_refilling;
  logic [NUM_BANDS-1:0][9:0] line_write_index;
  logic [NUM_BANDS-1:0][9:0] line_fill_index;
  logic [NUM_BANDS-1:0][9:0] line_window_base;
  logic [NUM_BANDS-1:0][9:0] line_reach;

  // Sample path
  logic window_valid;
  logic [BAND_BITS-1:0] window_band;
  logic window_epoch;
  logic [MU_WIDTH-1:0] window_mu;
  logic [FARROW_TAPS-1:0][SAMPLE_WIDTH-1:0] window_i;
  logic [FARROW_TAPS-1:0][SAMPLE_WIDTH-1:0] window_q;
  logic interp_valid;
  logic [BAND_BITS-1:0] interp_band;
  logic interp_epoch;
  logic [INTERP_WIDTH-1:0] interp_i;
  logic [INTERP_WIDTH-1:0] interp_q;
  logic rotated_valid;
  logic [BAND_BITS-1:0] rotated_band;
  logic rotated_epoch;
  logic [INTERP_WIDTH-1:0] rotated_i;
  logic [INTERP_WIDTH-1:0] rotated_q;

  // Correlator input
  logic corr_valid;
  logic [BAND_BITS-1:0] corr_band;
  // The correlator counts its own dumps and the log records carry their band.
  // verilator lint_off UNUSEDSIGNAL
  logic corr_epoch;
  logic [BAND_BITS-1:0] log_band;
  // verilator lint_on UNUSEDSIGNAL
  logic [OUT_WIDTH-1:0] corr_i;
  logic [OUT_WIDTH-1:0] corr_q;

  // Loops
  logic dump_valid;
  logic [BAND_BITS-1:0] dump_band;
  logic dump_keep;
  logic [11:0] dump_index;
  logic [3:0][41:0] dump_value;
  logic [NUM_BANDS-1:0] loop_clear;
  logic delta_valid;
  logic [BAND_BITS-1:0] delta_band;
  logic [31:0] delta;
  logic [NUM_BANDS-1:0][ANGLE_WIDTH-1:0] phase_angle;
  logic [NUM_BANDS-1:0][31:0] gd_est;
  logic [NUM_BANDS-1:0][31:0] gd_avg;
  logic [NUM_BANDS-1:0][31:0] ph_est;
  logic [NUM_BANDS-1:0][31:0] ph_avg;
  logic [NUM_BANDS-1:0][15:0] occupancy;
  logic [NUM_BANDS-1:0] flag_recentre;
  logic [NUM_BANDS-1:0] flag_bound;

  // Dump log
  logic log_valid;
  logic [63:0] log_delay_record;
  logic [63:0] log_phase_record;
  logic log_read_request;
  logic log_read_select;
  logic [7:0] log_read_address;
  logic log_read_valid;
  logic [63:0] log_read_data;
  logic [7:0] log_write_pointer;
  logic log_wrapped;

  // Register ring
  logic ring_request;
  logic ring_request_write;
  logic [7:0] ring_request_address;
  logic [39:0] ring_request_data;
  logic ring_acknowledge;
  logic [63:0] ring_response_data;
  logic ring_response_error;

  // Select the core clock
  fdr_clock_mux u_clock_mux (
    .clk_sys(clk_sys),
    .clk_lp(clk_lp),
    .clk_test(clk_test),
    .pwr_lp_sel(pwr_lp_sel),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .pwr_lp_active(pwr_lp_active)
  );

  // Forward the core clock
  assign clk_core_out = clk_core;

  // Bypass the slow clocks for scan
  fdr_test_clock_mux u_fe_clock_mux (
    .clk_func(clk_fe),
    .clk_test(clk_test),
    .test_mode(test_mode),
    .clk_out(clk_fe_root)
  );

  fdr_test_clock_mux u_ring_clock_mux (
    .clk_func(clk_ring),
    .clk_test(clk_test),
    .test_mode(test_mode),
    .clk_out(clk_ring_root)
  );

  // Synchronize each own reset
  fdr_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  fdr_reset_sync u_reset_fe (
    .clk(clk_fe_root),
    .rst_async_n(rst_fe_n),
    .test_mode(test_mode),
    .rst_n(fe_rst_n)
  );

  fdr_reset_sync u_reset_ring (
    .clk(clk_ring_root),
    .rst_async_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_n(ring_rst_n)
  );

  // Synchronize far-side copies
  fdr_reset_sync #(
    .FAR_SIDE(1'b1)
  ) u_reset_fe_core (
    .clk(clk_core),
    .rst_async_n(rst_fe_n),
    .test_mode(test_mode),
    .rst_n(fe_core_rst_n)
  );

  fdr_reset_sync #(
    .FAR_SIDE(1'b1)
  ) u_reset_core_fe (
    .clk(clk_fe_root),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(core_fe_rst_n)
  );

  fdr_reset_sync #(
    .FAR_SIDE(1'b1)
  ) u_reset_ring_core (
    .clk(clk_core),
    .rst_async_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_n(ring_core_rst_n)
  );

  fdr_reset_sync #(
    .FAR_SIDE(1'b1)
  ) u_reset_core_ring (
    .clk(clk_ring_root),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(core_ring_rst_n)
  );

  // Bring the mode into clk_core
  fdr_sync_cell u_lp_active_sync (
    .clk(clk_core),
    .data_in(pwr_lp_active),
    .data_out(lp_active_core)
  );

  // Tie the scan outputs
  assign scan_out = 12'd0;

  // Buffer each band
  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_band
    fdr_input_fifo u_input_fifo (
      .test_mode(test_mode),
      .clk_fe(clk_fe_root),
      .rst_fe_n(fe_rst_n),
      .rst_core_fe_n(core_fe_rst_n),
      .fe_valid(fe_valid[b]),
      .fe_i(fe_i[SAMPLE_WIDTH*b +: SAMPLE_WIDTH]),
      .fe_q(fe_q[SAMPLE_WIDTH*b +: SAMPLE_WIDTH]),
      .clk(clk_core),
      .rst_n(core_rst_n),
      .rst_fe_core_n(fe_core_rst_n),
      .band_enable(cfg_band_enable[b]),
      .pop(fifo_pop[b]),
      .not_empty(fifo_not_empty[b]),
      .pop_data(fifo_data[b]),
      .received(band_received[b]),
      .overflow(flag_overflow[b])
    );

    fdr_delay_line #(
      .FARROW_TAPS(FARROW_TAPS)
    ) u_delay_line (
      .test_mode(test_mode),
      .clk(clk_core),
      .rst_n(core_rst_n),
      .band_enable(cfg_band_enable[b]),
      .fifo_not_empty(fifo_not_empty[b]),
      .fifo_data(fifo_data[b]),
      .fifo_pop(fifo_pop[b]),
      .read_request(line_read_request[b]),
      .read_address(line_read_address[b]),
      .read_valid(line_read_valid[b]),
      .read_data(line_read_data[b]),
      .fill_index(line_fill_index[b]),
      .window_base(line_window_base[b]),
      .received(band_received[b][9:0]),
      .write_index(line_write_index[b]),
      .reach(line_reach[b])
    );
  end

  // Hold the tap windows
  fdr_tap_window #(
    .FARROW_TAPS(FARROW_TAPS)
  ) u_tap_window (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .issue_valid(issue_valid),
    .issue_band(issue_band),
    .issue_mu(issue_pos[31:20]),
    .issue_sample(issue_sample),
    .issue_next_sample(issue_next_sample),
    .issue_epoch(issue_epoch),
    .park_valid(park_valid),
    .park_band(park_band),
    .park_next_sample(park_next_sample),
    .band_start(band_start),
    .cfg_band_enable(cfg_band_enable),
    .cfg_coarse(cfg_coarse),
    .write_index(line_write_index),
    .read_valid(line_read_valid),
    .read_data(line_read_data),
    .read_request(line_read_request),
    .read_address(line_read_address),
    .fill_index(line_fill_index),
    .window_base(line_window_base),
    .band_refilling(band_refilling),
    .window_valid(window_valid),
    .window_band(window_band),
    .window_epoch(window_epoch),
    .window_mu(window_mu),
    .window_i(window_i),
    .window_q(window_q)
  );

  // Interpolate
  fdr_farrow #(
    .FARROW_TAPS(FARROW_TAPS)
  ) u_farrow (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .in_valid(window_valid),
    .in_band(window_band),
    .in_epoch(window_epoch),
    .in_mu(window_mu),
    .in_i(window_i),
    .in_q(window_q),
    .out_valid(interp_valid),
    .out_band(interp_band),
    .out_epoch(interp_epoch),
    .out_i(interp_i),
    .out_q(interp_q)
  );

  // Rotate
  fdr_cordic u_cordic (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .phase_angle(phase_angle),
    .in_valid(interp_valid),
    .in_band(interp_band),
    .in_epoch(interp_epoch),
    .in_i(interp_i),
    .in_q(interp_q),
    .out_valid(rotated_valid),
    .out_band(rotated_band),
    .out_epoch(rotated_epoch),
    .out_i(rotated_i),
    .out_q(rotated_q)
  );

  // Round and drive the output stream
  fdr_output #(
    .INPUT_LATENCY(WINDOW_LATENCY + FARROW_LATENCY + CORDIC_LATENCY),
    .TOTAL_LATENCY(ISSUE_TO_CORRELATOR)
  ) u_output (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .in_valid(rotated_valid),
    .in_band(rotated_band),
    .in_epoch(rotated_epoch),
    .in_i(rotated_i),
    .in_q(rotated_q),
    .out_valid(out_valid),
    .out_band(out_band),
    .out_epoch(out_epoch),
    .out_i(out_i),
    .out_q(out_q),
    .corr_valid(corr_valid),
    .corr_band(corr_band),
    .corr_epoch(corr_epoch),
    .corr_i(corr_i),
    .corr_q(corr_q)
  );

  // Count the grid and issue slots
  fdr_scheduler u_scheduler (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .lp_active(lp_active_core),
    .cfg_lp_bands(cfg_lp_bands),
    .cfg_epoch_ticks(cfg_epoch_ticks),
    .recentre(recentre),
    .recentre_back(recentre_back),
    .tick(tick),
    .tick_next(tick_next),
    .lp_mode(lp_mode),
    .epoch_start(epoch_start),
    .slot_valid(slot_valid),
    .slot_band(slot_band),
    .park_slot_valid(park_slot_valid),
    .park_slot_band(park_slot_band)
  );

  // Advance the band accumulators
  fdr_band_state u_band_state (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tick(tick),
    .tick_next(tick_next),
    .lp_mode(lp_mode),
    .epoch_start(epoch_start),
    .slot_valid(slot_valid),
    .slot_band(slot_band),
    .park_slot_valid(park_slot_valid),
    .park_slot_band(park_slot_band),
    .cfg_band_enable(cfg_band_enable),
    .cfg_rate(cfg_rate),
    .cfg_coarse(cfg_coarse),
    .cfg_occ_low(cfg_occ_low),
    .cfg_occ_high(cfg_occ_high),
    .band_received(band_received),
    .band_refilling(band_refilling),
    .line_reach(line_reach),
    .delta_valid(delta_valid),
    .delta_band(delta_band),
    .delta(delta),
    .issue_valid(issue_valid),
    .issue_band(issue_band),
    .issue_pos(issue_pos),
    .issue_next_pos(issue_next_pos),
    .issue_sample(issue_sample),
    .issue_next_sample(issue_next_sample),
    .issue_epoch(issue_epoch),
    .issue_moving(issue_moving),
    .park_valid(park_valid),
    .park_band(park_band),
    .park_next_pos(park_next_pos),
    .park_next_sample(park_next_sample),
    .band_start(band_start),
    .occupancy(occupancy),
    .flag_recentre(flag_recentre),
    .flag_bound(flag_bound),
    .recentre(recentre),
    .recentre_back(recentre_back)
  );

  // Correlate with the pilots
  fdr_pilot_correlator u_pilot_correlator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tick(tick),
    .lp_mode(lp_mode),
    .band_start(band_start),
    .recentre(recentre),
    .recentre_back(recentre_back),
    .issue_valid(issue_valid),
    .issue_band(issue_band),
    .issue_moving(issue_moving),
    .cfg_pilot_f1(cfg_pilot_f1),
    .cfg_pilot_f2(cfg_pilot_f2),
    .cfg_dump_log2(cfg_dump_log2),
    .corr_valid(corr_valid),
    .corr_band(corr_band),
    .corr_i(corr_i),
    .corr_q(corr_q),
    .dump_valid(dump_valid),
    .dump_band(dump_band),
    .dump_keep(dump_keep),
    .dump_index(dump_index),
    .dump_value(dump_value),
    .loop_clear(loop_clear)
  );

  // Update the bias estimates
  fdr_bias_loops u_bias_loops (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_gd_shift(cfg_gd_shift),
    .cfg_ph_shift(cfg_ph_shift),
    .cfg_avg_shift(cfg_avg_shift),
    .cfg_loop_enable(cfg_loop_enable),
    .loop_clear(loop_clear),
    .dump_valid(dump_valid),
    .dump_band(dump_band),
    .dump_keep(dump_keep),
    .dump_index(dump_index),
    .dump_value(dump_value),
    .delta_valid(delta_valid),
    .delta_band(delta_band),
    .delta(delta),
    .phase_angle(phase_angle),
    .gd_est(gd_est),
    .gd_avg(gd_avg),
    .ph_est(ph_est),
    .ph_avg(ph_avg),
    .log_valid(log_valid),
    .log_band(log_band),
    .log_delay_record(log_delay_record),
    .log_phase_record(log_phase_record)
  );

  // Log the dumps
  fdr_dump_log u_dump_log (
    .test_mode(test_mode),
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .log_enable(cfg_log_enable),
    .log_valid(log_valid),
    .log_delay_record(log_delay_record),
    .log_phase_record(log_phase_record),
    .read_request(log_read_request),
    .read_select(log_read_select),
    .read_address(log_read_address),
    .read_valid(log_read_valid),
    .read_data(log_read_data),
    .write_pointer(log_write_pointer),
    .wrapped(log_wrapped)
  );

  // Hold the registers
  fdr_config_regs #(
    .FARROW_TAPS(FARROW_TAPS)
  ) u_config_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .rst_ring_n(ring_core_rst_n),
    .scan_en(scan_en),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_address(ring_request_address),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .response_data(ring_response_data),
    .response_error(ring_response_error),
    .lp_active(lp_active_core),
    .flag_recentre(flag_recentre),
    .flag_bound(flag_bound),
    .flag_overflow(flag_overflow),
    .fe_in_reset(!fe_core_rst_n),
    .gd_est(gd_est),
    .gd_avg(gd_avg),
    .ph_est(ph_est),
    .ph_avg(ph_avg),
    .occupancy(occupancy),
    .log_read_request(log_read_request),
    .log_read_select(log_read_select),
    .log_read_address(log_read_address),
    .log_read_valid(log_read_valid),
    .log_read_data(log_read_data),
    .log_write_pointer(log_write_pointer),
    .log_wrapped(log_wrapped),
    .cfg_band_enable(cfg_band_enable),
    .cfg_lp_bands(cfg_lp_bands),
    .cfg_dump_log2(cfg_dump_log2),
    .cfg_gd_shift(cfg_gd_shift),
    .cfg_ph_shift(cfg_ph_shift),
    .cfg_avg_shift(cfg_avg_shift),
    .cfg_loop_enable(cfg_loop_enable),
    .cfg_log_enable(cfg_log_enable),
    .cfg_epoch_ticks(cfg_epoch_ticks),
    .cfg_occ_low(cfg_occ_low),
    .cfg_occ_high(cfg_occ_high),
    .cfg_rate(cfg_rate),
    .cfg_coarse(cfg_coarse),
    .cfg_pilot_f1(cfg_pilot_f1),
    .cfg_pilot_f2(cfg_pilot_f2)
  );

  // Run the ring node
  fdr_ring_node u_ring_node (
    .clk(clk_ring_root),
    .rst_n(ring_rst_n),
    .rst_core_n(core_ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_address(ring_request_address),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .response_data(ring_response_data),
    .response_error(ring_response_error)
  );

endmodule
