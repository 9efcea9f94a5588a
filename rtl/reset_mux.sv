module reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // one kit cell, so that synthesis adds no consensus term that would pass the pin reset in functional mode
  sg13g2_mux2_1 u_cell (
    .X  (rst_n),
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode)
  );

endmodule
