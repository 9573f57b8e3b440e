module rlp_pad_tri (
  input  logic core,
  input  logic enable,
  output wire  pad
);

  sg13g2_IOPadTriOut16mA u_io (
    .pad    (pad),
    .c2p    (core),
    .c2p_en (enable)
  );

endmodule
