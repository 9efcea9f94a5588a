module pad_input (
  input  wire  pad,
  output logic core
);

  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
