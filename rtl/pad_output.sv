module pad_output (
  input  logic core,
  output logic pad
);

  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
