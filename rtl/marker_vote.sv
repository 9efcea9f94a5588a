module marker_vote (
  input  logic       sample_clk,
  input  logic       rst_n,
  input  logic [2:0] marker,
  output logic       write_valid,
  output logic       write_marker,
  output logic [2:0] write_disagree
);

  // The capture registers take their first sample at the first edge after
  // reset, so the FIFOs are written from the edge after that.
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= 1'b1;
    end
  end

  assign write_marker   = (marker[0] & marker[1]) | (marker[0] & marker[2]) | (marker[1] & marker[2]);
  assign write_disagree = marker ^ {3{write_marker}};

endmodule
