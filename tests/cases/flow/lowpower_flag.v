// Clock mux and low-power flag
module ammolite_fdr (clk_sys, clk_lp, clk_fe, clk_ring, clk_test, test_mode, scan_en, pwr_lp_sel, rst_core_n,
    rst_fe_n, rst_ring_n, fe_i, fe_q, fe_valid, ring_in_valid, ring_in_sop, ring_in_data, scan_in, clk_core_out,
    pwr_lp_active, ring_out_valid, ring_out_sop, ring_out_data, out_i, out_q, out_band, out_valid, out_epoch,
    scan_out);
  input clk_sys;
  input clk_lp;
  input clk_fe;
  input clk_ring;
  input clk_test;
  input test_mode;
  input scan_en;
  input pwr_lp_sel;
  input rst_core_n;
  input rst_fe_n;
  input rst_ring_n;
  input [0:0] fe_i;
  input [0:0] fe_q;
  input [0:0] fe_valid;
  input ring_in_valid;
  input ring_in_sop;
  input [0:0] ring_in_data;
  input [0:0] scan_in;
  output clk_core_out;
  output pwr_lp_active;
  output ring_out_valid;
  output ring_out_sop;
  output [0:0] ring_out_data;
  output [0:0] out_i;
  output [0:0] out_q;
  output [0:0] out_band;
  output out_valid;
  output out_epoch;
  output [0:0] scan_out;
  wire sys_request;
  wire sys_first_n;
  wire sys_enable;
  wire sys_clock_n;
  wire lp_first_n;
  wire lp_enable;
  wire lp_clock_n;
  wire test_clock_n;
  wire clk_core;
  wire lp_active_first_n;
  wire lp_active_core;
  wire tie;

  INVx1_ASAP7_75t_SL \u_clock_mux.u_sys_request  (.A(pwr_lp_sel), .Y(sys_request));
  DFFHQNx1_ASAP7_75t_SL \u_clock_mux.u_sys_first  (.CLK(clk_sys), .D(sys_request), .QN(sys_first_n));
  DFFLQNx1_ASAP7_75t_SL \u_clock_mux.u_sys_second  (.CLK(clk_sys), .D(sys_first_n), .QN(sys_enable));
  DFFHQNx1_ASAP7_75t_SL \u_clock_mux.u_lp_first  (.CLK(clk_lp), .D(pwr_lp_sel), .QN(lp_first_n));
  DFFLQNx1_ASAP7_75t_SL \u_clock_mux.u_lp_second  (.CLK(clk_lp), .D(lp_first_n), .QN(lp_enable));
  NAND2x2_ASAP7_75t_SL \u_clock_mux.u_sys_gate  (.A(clk_sys), .B(sys_enable), .Y(sys_clock_n));
  NAND2x2_ASAP7_75t_SL \u_clock_mux.u_lp_gate  (.A(clk_lp), .B(lp_enable), .Y(lp_clock_n));
  NAND2x2_ASAP7_75t_SL \u_clock_mux.u_test_gate  (.A(clk_test), .B(test_mode), .Y(test_clock_n));
  NAND3x2_ASAP7_75t_SL \u_clock_mux.u_merge  (.A(sys_clock_n), .B(lp_clock_n), .C(test_clock_n), .Y(clk_core));
  DFFHQx4_ASAP7_75t_SL \u_clock_mux.u_lp_active  (.CLK(clk_lp), .D(lp_enable), .Q(pwr_lp_active));

  DFFHQNx1_ASAP7_75t_SL \u_lp_active_sync.u_first  (.CLK(clk_core), .D(pwr_lp_active), .QN(lp_active_first_n));
  DFFHQNx1_ASAP7_75t_SL \u_lp_active_sync.u_second  (.CLK(clk_core), .D(lp_active_first_n), .QN(lp_active_core));
  DFFHQNx1_ASAP7_75t_SL \u_output.out_valid_q  (.CLK(clk_core), .D(lp_active_core), .QN(out_valid));
  BUFx4_ASAP7_75t_SL \u_core_out_buffer  (.A(clk_core), .Y(clk_core_out));

  TIELOx1_ASAP7_75t_SL \u_tie  (.L(tie));
  assign ring_out_valid = tie;
  assign ring_out_sop = tie;
  assign ring_out_data[0] = tie;
  assign out_i[0] = tie;
  assign out_q[0] = tie;
  assign out_band[0] = tie;
  assign out_epoch = tie;
  assign scan_out[0] = tie;
endmodule
