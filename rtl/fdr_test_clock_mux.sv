// Scan clock mux
module fdr_test_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;
  logic func_clock_n;
  logic test_clock_n;

  // Select by the static test_mode
  INVx1_ASAP7_75t_SL u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  NAND2x2_ASAP7_75t_SL u_func_gate (
    .A(clk_func),
    .B(test_mode_n),
    .Y(func_clock_n)
  );

  NAND2x2_ASAP7_75t_SL u_test_gate (
    .A(clk_test),
    .B(test_mode),
    .Y(test_clock_n)
  );

  NAND2x2_ASAP7_75t_SL u_merge (
    .A(func_clock_n),
    .B(test_clock_n),
    .Y(clk_out)
  );

endmodule
