module tail_updater (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               flush,
  input  logic               result_valid,
  input  logic               result_clipped,
  input  logic               window_pop,
  input  logic               update_start,
  input  logic signed [31:0] product_re,
  input  logic signed [31:0] product_im,
  output logic               update_sum,
  output logic signed [17:0] phasor_re,
  output logic signed [17:0] phasor_im
);

  logic update_write;
  logic phasor_clear;

  // a clipped window clears P at once rather than at the next marker, which is equivalent because
  // no window is open in between
  assign phasor_clear = flush | (result_valid & result_clipped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_sum <= 1'b0;
      update_write <= 1'b0;
    end else if (flush) begin
      update_sum <= 1'b0;
      update_write <= 1'b0;
    end else begin
      update_sum <= update_start;
      update_write <= update_sum;
    end
  end

  // P <- sat18(round((P * T + a0 * T) / 2^11))
  function automatic logic signed [17:0] round_saturate(input logic signed [31:0] value);
    logic signed [20:0] rounded;
    rounded = 21'((value + 32'sd1024) >>> 11);
    if (rounded > 21'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -21'sd131072) begin
      return -18'sd131072;
    end else begin
      return rounded[17:0];
    end
  endfunction

  logic phasor_clk;

  clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (update_write | phasor_clear),
    .test_enable (test_enable),
    .gated_clk   (phasor_clk)
  );

  always_ff @(posedge phasor_clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_re <= '0;
      phasor_im <= '0;
    end else if (phasor_clear) begin
      phasor_re <= '0;
      phasor_im <= '0;
    end else begin
      phasor_re <= round_saturate(product_re);
      phasor_im <= round_saturate(product_im);
    end
  end

  // the new phasor must land within 11 cycles of the window's last pop
  phasor_in_time : assert property (
    @(posedge clk) disable iff (!rst_n || flush)
    (update_write || (result_valid && result_clipped)) |->
      ($past(window_pop, 1) || $past(window_pop, 2) || $past(window_pop, 3) ||
       $past(window_pop, 4) || $past(window_pop, 5) || $past(window_pop, 6) ||
       $past(window_pop, 7) || $past(window_pop, 8) || $past(window_pop, 9) ||
       $past(window_pop, 10) || $past(window_pop, 11))
  );

  // and before the next window's first sample reads it
  phasor_before_use : assert property (
    @(posedge clk) disable iff (!rst_n || flush)
    (update_start || update_sum) |-> !window_pop
  );

endmodule
