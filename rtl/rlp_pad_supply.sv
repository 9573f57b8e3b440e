module rlp_pad_supply #(
  parameter string KIND = "VDD"
) ();

  // the ring connects the supply pins by abutment, so the cells have no nets here
  generate
    if (KIND == "VDD") begin : g_cell
      (* keep *)
      sg13g2_IOPadVdd u_io ();
    end else if (KIND == "VSS") begin : g_cell
      (* keep *)
      sg13g2_IOPadVss u_io ();
    end else if (KIND == "IOVDD") begin : g_cell
      (* keep *)
      sg13g2_IOPadIOVdd u_io ();
    end else begin : g_cell
      (* keep *)
      sg13g2_IOPadIOVss u_io ();
    end
  endgenerate

endmodule
