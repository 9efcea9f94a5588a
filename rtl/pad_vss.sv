module pad_vss ();

  (* keep *)
  sg13g2_IOPadVss u_cell ();

endmodule
