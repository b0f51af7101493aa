// Core clock mux
module fdr_clock_mux (
  input  logic clk_sys,
  input  logic clk_lp,
  input  logic clk_test,
  input  logic pwr_lp_sel,
  input  logic test_mode,
  output logic clk_core,
  output logic pwr_lp_active
);

  logic sys_request;
  logic sys_first_n;
  logic sys_enable;
  logic sys_clock_n;
  logic lp_request;
  logic lp_first_n;
  logic lp_enable;
  logic lp_clock_n;
  logic test_clock_n;

  // Request a source
  // Each side asks for the clock only after it has seen the other side's enable low,
  // and neither side asks while test_mode holds the scan bypass.
  assign sys_request = ~(test_mode | pwr_lp_sel | lp_enable);
  assign lp_request = pwr_lp_sel & ~(test_mode | sys_enable);

  // Synchronize on clk_sys
  // The second stage runs on the falling edge, so the enable changes only while
  // clk_sys is low and the NAND2 below never cuts or starts a high phase.
  DFFHQNx1_ASAP7_75t_SL u_sys_first (
    .CLK(clk_sys),
    .D(sys_request),
    .QN(sys_first_n)
  );

  DFFLQNx1_ASAP7_75t_SL u_sys_second (
    .CLK(clk_sys),
    .D(sys_first_n),
    .QN(sys_enable)
  );

  // Synchronize on clk_lp
  DFFHQNx1_ASAP7_75t_SL u_lp_first (
    .CLK(clk_lp),
    .D(lp_request),
    .QN(lp_first_n)
  );

  DFFLQNx1_ASAP7_75t_SL u_lp_second (
    .CLK(clk_lp),
    .D(lp_first_n),
    .QN(lp_enable)
  );

  // Gate each source
  // A NAND2 gives the inverted clock while enabled and a steady 1 otherwise.
  NAND2x2_ASAP7_75t_SL u_sys_gate (
    .A(clk_sys),
    .B(sys_enable),
    .Y(sys_clock_n)
  );

  NAND2x2_ASAP7_75t_SL u_lp_gate (
    .A(clk_lp),
    .B(lp_enable),
    .Y(lp_clock_n)
  );

  NAND2x2_ASAP7_75t_SL u_test_gate (
    .A(clk_test),
    .B(test_mode),
    .Y(test_clock_n)
  );

  // Merge the branches
  // The NAND3 of inverted clocks is the OR of the gated clocks. At most one enable is
  // high, and each rises or falls only while its own clock is low, so the output keeps
  // whole high phases of one source. The low phase at a switch lasts from the old
  // source's falling edge to the new source's first rising edge, which is at least
  // half a period of the new source after its enable rose.
  NAND3x2_ASAP7_75t_SL u_merge (
    .A(sys_clock_n),
    .B(lp_clock_n),
    .C(test_clock_n),
    .Y(clk_core)
  );

  // Report the low-power source
  // Kept as a plain cell because clk_lp never shifts scan data.
  DFFHQx4_ASAP7_75t_SL u_lp_active (
    .CLK(clk_lp),
    .D(lp_enable),
    .Q(pwr_lp_active)
  );

endmodule
