module capture_port (
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        sample_request,
  input  logic [13:0] pad_sample,
  input  logic        pad_marker,
  output logic [13:0] sample,
  output logic        marker
);

  logic enable_sync;
  logic sample_gated_clk;

  // channel enable into the converter domain
  sync_cell #(.RESET_VALUE(1'b1)) u_enable_sync (
    .clk   (sample_clk),
    .rst_n (rst_n),
    .d     (enable),
    .q     (enable_sync)
  );

  // sample bits, taken only for an enabled channel within its FIFO's write span
  // The span is known a sample ahead of each FIFO write, so every stored sample has been taken.
  clock_gate u_sample_clock_gate (
    .clk         (sample_clk),
    .enable      (enable_sync & sample_request),
    .test_enable (test_mode),
    .gated_clk   (sample_gated_clk)
  );

  // A disabled channel's converter bits are held at zero past the pads, so that the wires and hold
  // buffers up to its stopped sample registers do not switch. The registers load only while
  // enable_sync or test_mode is high, so they take the same values as without the hold.
  logic [13:0] held_sample;

  assign held_sample = pad_sample & {14{enable_sync | test_mode}};

  always_ff @(posedge sample_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 14'd0;
    end else begin
      sample <= held_sample;
    end
  end

  // The marker register is never gated, because the vote needs all three
  // markers whether or not their channels are enabled.
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= 1'b0;
    end else begin
      marker <= pad_marker;
    end
  end

endmodule
