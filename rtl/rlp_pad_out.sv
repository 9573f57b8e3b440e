module rlp_pad_out (
  input  logic core,
  output wire  pad
);

  sg13g2_IOPadOut16mA u_io (
    .pad   (pad),
    .c2p   (core)
  );

endmodule
