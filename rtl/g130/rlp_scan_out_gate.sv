module rlp_scan_out_gate (
  input  logic test_mode,
  output logic scan_out
);

  // The chain end reaches the pin only in test mode. A1 stays tied low here:
  // the layout's scan stitch joins it to the last flop of the chain, and a
  // named kit cell gives the stitch a fixed pin to find.
  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (1'b0),
    .A1 (1'b0),
    .S  (test_mode),
    .X  (scan_out)
  );

endmodule
