module rlp_scan_out_gate (
  input  logic test_mode,
  input  logic boundary,
  output logic scan_out
);

  // A1 stays tied low here: the layout's scan stitch joins it to the last
  // flop of the chain, and a named kit cell gives the stitch a fixed pin to
  // find. Outside test mode the pad shows the boundary register's value.
  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (boundary),
    .A1 (1'b0),
    .S  (test_mode),
    .X  (scan_out)
  );

endmodule
