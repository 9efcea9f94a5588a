module reset_control (
  input  logic clk,
  input  logic sample_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic capture_reset,
  input  logic arm_start,
  output logic clk_rst_n,
  output logic sample_rst_n,
  output logic flush
);

  logic       clk_reset_release;
  logic       sample_reset_request;
  logic       sample_reset_source;
  logic       sample_reset_release;
  logic [3:0] arm_count;
  logic       arm_flushing;

  // core clock domain
  sync_cell #(.RESET_VALUE(1'b0)) u_clk_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_reset_release)
  );

  reset_mux u_clk_reset_mux (
    .functional_rst_n (clk_reset_release),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (clk_rst_n)
  );

  // arming flush of 16 cycles
  assign arm_flushing = (arm_count != 4'd0);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      arm_count <= 4'd0;
    end else if (arm_start) begin
      arm_count <= 4'd15;
    end else if (arm_flushing) begin
      arm_count <= arm_count - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= capture_reset | arm_start | arm_flushing;
    end
  end

  // sample clock domain
  // The flush register asserts this reset asynchronously, so it must stay a
  // register output to keep the reset net free of glitches.
  assign sample_reset_request = rst_n & ~flush;

  reset_mux u_sample_source_mux (
    .functional_rst_n (sample_reset_request),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (sample_reset_source)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_sample_reset_sync (
    .clk   (sample_clk),
    .rst_n (sample_reset_source),
    .d     (1'b1),
    .q     (sample_reset_release)
  );

  reset_mux u_sample_reset_mux (
    .functional_rst_n (sample_reset_release),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (sample_rst_n)
  );

endmodule
