module tail_subtractor #(
  parameter int M = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               flush,
  input  logic               sample_load,
  input  logic               sample_fit,
  input  logic               sample_first,
  input  logic               marker_load,
  input  logic [13:0]        head_sample,
  input  logic [47:0]        template_data,
  input  logic signed [17:0] phasor_re,
  input  logic signed [17:0] phasor_im,
  input  logic signed [17:0] amplitude_re,
  input  logic signed [17:0] amplitude_im,
  input  logic               update_start,
  input  logic               update_sum,
  output logic signed [31:0] product_re,
  output logic signed [31:0] product_im,
  output logic               weight_read,
  output logic               weight_first,
  output logic               weight_load,
  output logic [23:0]        extra_weight,
  output logic signed [16:0] fit_sample,
  output logic               fit_valid,
  output logic               fit_first,
  output logic               busy
);

  logic marker0;
  logic marker1;
  logic fit0;
  logic fit1;
  logic fit2;
  logic first0;
  logic first1;
  logic first2;
  logic sample_take;

  assign sample_take = sample_load & sample_fit;

  // stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker0 <= 1'b0;
      marker1 <= 1'b0;
      fit0 <= 1'b0;
      fit1 <= 1'b0;
      fit2 <= 1'b0;
      fit_valid <= 1'b0;
      first0 <= 1'b0;
      first1 <= 1'b0;
      first2 <= 1'b0;
      fit_first <= 1'b0;
    end else if (flush) begin
      marker0 <= 1'b0;
      marker1 <= 1'b0;
      fit0 <= 1'b0;
      fit1 <= 1'b0;
      fit2 <= 1'b0;
      fit_valid <= 1'b0;
    end else begin
      marker0 <= marker_load;
      marker1 <= marker0;
      fit0 <= sample_take;
      fit1 <= fit0;
      fit2 <= fit1;
      fit_valid <= fit2;
      first0 <= sample_first;
      first1 <= first0;
      first2 <= first1;
      fit_first <= first2;
    end
  end

  assign busy = fit0 | fit1 | fit2;
  assign weight_read = fit1;
  assign weight_first = first1;
  assign weight_load = fit2;

  // stage 0: popped sample and its template
  // The head sample reaches the stage 0 inputs only when it is taken, so the FIFO head does not
  // toggle them between windows.
  logic [13:0] sample_data;
  logic        sample_clk0;
  logic        template_clk0;
  logic signed [13:0] sample0;
  logic signed [11:0] template_re;
  logic signed [11:0] template_im;

  assign sample_data = head_sample & {14{sample_take}};

  clock_gate u_sample_gate0 (
    .clk         (clk),
    .enable      (sample_take),
    .test_enable (test_enable),
    .gated_clk   (sample_clk0)
  );

  clock_gate u_template_gate0 (
    .clk         (clk),
    .enable      (sample_take | marker_load),
    .test_enable (test_enable),
    .gated_clk   (template_clk0)
  );

  always_ff @(posedge sample_clk0 or negedge rst_n) begin
    if (!rst_n) begin
      sample0 <= '0;
    end else begin
      sample0 <= sample_data;
    end
  end

  always_ff @(posedge template_clk0 or negedge rst_n) begin
    if (!rst_n) begin
      template_re <= '0;
      template_im <= '0;
    end else begin
      template_re <= template_data[11:0];
      template_im <= template_data[23:12];
    end
  end

  // stage 1: partial products of P * T, or of a0 * T for the phasor update
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic signed [6:0]  template_re_low;
  logic signed [6:0]  template_im_low;
  logic signed [5:0]  template_re_high;
  logic signed [5:0]  template_im_high;

  assign operand_re = update_start ? amplitude_re : phasor_re;
  assign operand_im = update_start ? amplitude_im : phasor_im;
  assign template_re_low = {1'b0, template_re[5:0]};
  assign template_im_low = {1'b0, template_im[5:0]};
  assign template_re_high = template_re[11:6];
  assign template_im_high = template_im[11:6];

  logic signed [24:0] low_re;
  logic signed [24:0] high_re;
  logic signed [24:0] low_im;
  logic signed [24:0] high_im;
  logic               real_clk1;
  logic               imag_clk1;

  clock_gate u_real_gate1 (
    .clk         (clk),
    .enable      (fit0 | marker0 | update_start),
    .test_enable (test_enable),
    .gated_clk   (real_clk1)
  );

  clock_gate u_imag_gate1 (
    .clk         (clk),
    .enable      (marker0 | update_start),
    .test_enable (test_enable),
    .gated_clk   (imag_clk1)
  );

  always_ff @(posedge real_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      low_re <= '0;
      high_re <= '0;
    end else begin
      low_re <= 25'(operand_re * template_re_low) - 25'(operand_im * template_im_low);
      high_re <= 25'(operand_re * template_re_high) - 25'(operand_im * template_im_high);
    end
  end

  always_ff @(posedge imag_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      low_im <= '0;
      high_im <= '0;
    end else begin
      low_im <= 25'(operand_re * template_im_low) + 25'(operand_im * template_re_low);
      high_im <= 25'(operand_re * template_im_high) + 25'(operand_im * template_re_high);
    end
  end

  // stage 2: products summed, and the update pass adds a0 * T to the held P * T
  logic real_clk2;
  logic imag_clk2;

  clock_gate u_real_gate2 (
    .clk         (clk),
    .enable      (fit1 | marker1 | update_sum),
    .test_enable (test_enable),
    .gated_clk   (real_clk2)
  );

  clock_gate u_imag_gate2 (
    .clk         (clk),
    .enable      (marker1 | update_sum),
    .test_enable (test_enable),
    .gated_clk   (imag_clk2)
  );

  always_ff @(posedge real_clk2 or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
    end else begin
      product_re <= (32'(high_re) <<< 6) + 32'(low_re) + (update_sum ? product_re : 32'sd0);
    end
  end

  always_ff @(posedge imag_clk2 or negedge rst_n) begin
    if (!rst_n) begin
      product_im <= '0;
    end else begin
      product_im <= (32'(high_im) <<< 6) + 32'(low_im) + (update_sum ? product_im : 32'sd0);
    end
  end

  // sample carried alongside the tail product
  logic signed [13:0] sample1;
  logic signed [13:0] sample2;
  logic               sample_clk1;
  logic               sample_clk2;

  clock_gate u_sample_gate1 (
    .clk         (clk),
    .enable      (fit0),
    .test_enable (test_enable),
    .gated_clk   (sample_clk1)
  );

  clock_gate u_sample_gate2 (
    .clk         (clk),
    .enable      (fit1),
    .test_enable (test_enable),
    .gated_clk   (sample_clk2)
  );

  always_ff @(posedge sample_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      sample1 <= '0;
    end else begin
      sample1 <= sample0;
    end
  end

  always_ff @(posedge sample_clk2 or negedge rst_n) begin
    if (!rst_n) begin
      sample2 <= '0;
    end else begin
      sample2 <= sample1;
    end
  end

  // stage 3: tail rounded and saturated, y = x - tail
  logic signed [20:0] tail_rounded;
  logic signed [15:0] tail;
  logic               fit_clk3;

  assign tail_rounded = 21'((product_re + 32'sd1024) >>> 11);
  assign tail = (tail_rounded > 21'sd32767) ? 16'sd32767 :
                (tail_rounded < -21'sd32768) ? -16'sd32768 : tail_rounded[15:0];

  clock_gate u_fit_gate3 (
    .clk         (clk),
    .enable      (fit2),
    .test_enable (test_enable),
    .gated_clk   (fit_clk3)
  );

  always_ff @(posedge fit_clk3 or negedge rst_n) begin
    if (!rst_n) begin
      fit_sample <= '0;
    end else begin
      fit_sample <= 17'(sample2) - 17'(tail);
    end
  end

  // third basis pair rides in the template word
  if (M == 3) begin : g_extra
    logic [23:0] extra0;
    logic [23:0] extra1;
    logic [23:0] extra2;

    always_ff @(posedge sample_clk0 or negedge rst_n) begin
      if (!rst_n) begin
        extra0 <= '0;
      end else begin
        extra0 <= template_data[47:24];
      end
    end

    always_ff @(posedge sample_clk1 or negedge rst_n) begin
      if (!rst_n) begin
        extra1 <= '0;
      end else begin
        extra1 <= extra0;
      end
    end

    always_ff @(posedge sample_clk2 or negedge rst_n) begin
      if (!rst_n) begin
        extra2 <= '0;
      end else begin
        extra2 <= extra1;
      end
    end

    assign extra_weight = extra2;
  end else begin : g_no_extra
    assign extra_weight = '0;
  end

endmodule
