module rlp_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // a named kit cell gives the clock tree and the constraints a fixed pin to refer to
  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (clk_functional),
    .A1 (clk_test),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
