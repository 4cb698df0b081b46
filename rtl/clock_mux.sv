// Static clock select that puts the register port on the core clock in test mode.
module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
