module lsq_fitter #(
  parameter int M = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               flush,
  input  logic [4:0]         gain_shift,
  input  logic               weight_read,
  input  logic               weight_first,
  input  logic               weight_load,
  input  logic [47:0]        weight_data,
  input  logic [23:0]        extra_weight,
  input  logic signed [16:0] fit_sample,
  input  logic               fit_valid,
  input  logic               fit_first,
  output logic [7:0]         weight_address,
  output logic [M*18-1:0]    amplitude_re,
  output logic [M*18-1:0]    amplitude_im,
  output logic               busy
);

  localparam int PARTS = 2 * M;

  logic partial_valid;
  logic product_valid;
  logic sum_valid;
  logic partial_first;
  logic product_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      partial_first <= 1'b0;
      product_first <= 1'b0;
    end else if (flush) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      partial_valid <= fit_valid;
      product_valid <= partial_valid;
      sum_valid <= product_valid;
      partial_first <= fit_first;
      product_first <= partial_first;
    end
  end

  assign busy = fit_valid | partial_valid | product_valid;

  // the weights are read two cycles after the pop, so they arrive together with y and need no
  // pipeline registers of their own
  logic [7:0] weight_index;

  assign weight_address = weight_first ? 8'd0 : weight_index + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_index <= '0;
    end else if (weight_read) begin
      weight_index <= weight_address;
    end
  end

  // stage 3: weights registered at the SRAM outputs
  logic [71:0]         coefficient_word;
  logic [PARTS*12-1:0] weight;
  logic                weight_clk;

  assign coefficient_word = {extra_weight, weight_data};

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= coefficient_word[PARTS*12-1:0];
    end
  end

  logic partial_clk;
  logic product_clk;
  logic sum_clk;
  logic amplitude_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (fit_valid),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  // A flush opens the accumulator and amplitude stages too, so that it clears them: a window
  // without fitted samples (L = 0) then reads the amplitudes of an empty sum, which are zero.
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid | flush),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (sum_valid | flush),
    .test_enable (test_enable),
    .gated_clk   (amplitude_clk)
  );

  // rounding offset 2^(g-1), zero for g = 0
  logic signed [39:0] offset;

  assign offset = (gain_shift == 5'd0) ? 40'sd0 : 40'sd1 <<< (gain_shift - 5'd1);

  logic signed [17:0] amplitude [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic signed [11:0] coefficient;
    logic signed [6:0]  coefficient_low;
    logic signed [5:0]  coefficient_high;
    logic signed [22:0] partial_low;
    logic signed [22:0] partial_high;
    logic signed [28:0] product;
    logic signed [39:0] sum;
    logic signed [39:0] shifted;

    assign coefficient = weight[12*p +: 12];
    assign coefficient_low = {1'b0, coefficient[5:0]};
    assign coefficient_high = coefficient[11:6];

    // stage 4: partial products
    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_low <= '0;
        partial_high <= '0;
      end else begin
        partial_low <= 23'(fit_sample * coefficient_low);
        partial_high <= 23'(fit_sample * coefficient_high);
      end
    end

    // stage 5: products summed
    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product <= '0;
      end else begin
        product <= (29'(partial_high) <<< 6) + 29'(partial_low);
      end
    end

    // stage 6: accumulate, the first sample starts from the offset; a flush clears it
    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else if (flush) begin
        sum <= '0;
      end else begin
        sum <= (product_first ? offset : sum) + 40'(product);
      end
    end

    // stage 7: shift and saturate
    assign shifted = sum >>> gain_shift;

    always_ff @(posedge amplitude_clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude[p] <= '0;
      end else if (flush) begin
        amplitude[p] <= '0;
      end else if (shifted > 40'sd131071) begin
        amplitude[p] <= 18'sd131071;
      end else if (shifted < -40'sd131072) begin
        amplitude[p] <= -18'sd131072;
      end else begin
        amplitude[p] <= shifted[17:0];
      end
    end
  end

  for (genvar m = 0; m < M; m++) begin : g_basis
    assign amplitude_re[m*18 +: 18] = amplitude[2*m];
    assign amplitude_im[m*18 +: 18] = amplitude[2*m+1];
  end

endmodule
