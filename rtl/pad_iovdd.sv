module pad_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
