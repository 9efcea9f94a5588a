module sync_cell_late #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // every crossing takes the late outcome of a metastable first stage
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
      stage3 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign q = stage3;

endmodule
