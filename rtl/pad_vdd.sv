module pad_vdd ();

  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule
