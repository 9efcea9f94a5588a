module bpm_channel #(
  parameter int M = 2
) (
  input  logic              clk,
  input  logic              sample_clk,
  input  logic              clk_rst_n,
  input  logic              sample_rst_n,
  input  logic              flush,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              armed,
  input  logic [4:0]        gain_shift,
  input  logic [8:0]        fit_length,
  input  logic              write_valid,
  input  logic [13:0]       write_sample,
  input  logic              write_marker,
  input  logic              write_disagree,
  output logic              sample_request,
  input  logic              coef_request,
  input  logic              coef_write,
  input  logic              coef_table,
  input  logic [7:0]        coef_index,
  input  logic [63:0]       coef_write_data,
  output logic              coef_done,
  output logic [63:0]       coef_read_data,
  output logic              result_valid,
  output logic [11:0]       result_bunch,
  output logic [M*18-1:0]   result_re,
  output logic [M*18-1:0]   result_im,
  output logic [5:0]        result_flags,
  output logic              bunch_open,
  output logic [11:0]       open_bunch,
  output logic              fifo_overflow,
  output logic              marker_disagree,
  output logic              spacing_error
);

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // coarse gates
  // An enabled channel's branches run only while it has work: from the first write of a FIFO
  // write span until every entry is popped and the window, datapath and overflow pulse are at
  // rest. Between trains both branches stop. A flush and the host's accesses to the tables open
  // the core clock whether the channel is enabled or not, so that a flush also reaches a disabled
  // channel's read side.
  logic access_active;
  logic core_clk;
  logic sample_enable;
  logic converter_clk;
  logic write_pending;
  logic read_active;
  logic window_active;
  logic window_busy;
  logic datapath_enable;
  logic update_sum;
  logic fit_busy;
  logic core_active;

  assign core_active = read_active | window_active | datapath_enable | update_sum | fit_busy;

  // synchronizer branch
  // The FIFO's write pointer and overflow synchronizers must follow the write side while the core
  // branch is stopped, so they get a branch of their own that stops only for a disabled channel.
  // A flush opens it too, so that the read side of a disabled channel is cleared to the write
  // side's reset pointer.
  logic sync_clk;

  clock_gate u_sync_clk_gate (
    .clk         (clk),
    .enable      (enable | flush),
    .test_enable (test_enable),
    .gated_clk   (sync_clk)
  );

  clock_gate u_clk_gate (
    .clk         (clk),
    .enable      ((enable & core_active) | flush | coef_request | access_active),
    .test_enable (test_enable),
    .gated_clk   (core_clk)
  );

  sync_cell u_enable_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (enable),
    .q     (sample_enable)
  );

  clock_gate u_sample_clk_gate (
    .clk         (sample_clk),
    .enable      (sample_enable & (sample_request | write_pending)),
    .test_enable (test_enable),
    .gated_clk   (converter_clk)
  );

  // sample fifo
  logic        head_valid;
  logic [13:0] head_sample;
  logic        head_marker;
  logic        head_disagree;
  logic        overflow;

  sample_fifo u_fifo (
    .sample_clk     (converter_clk),
    .sample_rst_n   (sample_rst_n),
    .clk            (core_clk),
    .sync_clk       (sync_clk),
    .clk_rst_n      (clk_rst_n),
    .test_enable    (test_enable),
    .flush          (flush),
    .write_valid    (write_valid),
    .write_sample   (write_sample),
    .write_marker   (write_marker),
    .write_disagree (write_disagree),
    .head_valid     (head_valid),
    .head_sample    (head_sample),
    .head_marker    (head_marker),
    .head_disagree  (head_disagree),
    .overflow       (overflow),
    .span_active    (sample_request),
    .write_pending  (write_pending),
    .read_active    (read_active)
  );

  // window control
  logic        template_read;
  logic [7:0]  template_index;
  logic        sample_load;
  logic        sample_fit;
  logic        sample_first;
  logic        marker_load;
  logic        window_result;
  logic        update_start;
  logic        window_bunch_open;
  logic        window_disagree;
  logic        window_spacing;

  window_control u_window (
    .clk             (core_clk),
    .rst_n           (clk_rst_n),
    .test_enable     (test_enable),
    .flush           (flush),
    .armed           (armed),
    .fit_length      (fit_length),
    .head_valid      (head_valid),
    .head_marker     (head_marker),
    .head_disagree   (head_disagree),
    .fifo_overflow   (overflow),
    .fit_busy        (fit_busy),
    .template_read   (template_read),
    .template_index  (template_index),
    .sample_load     (sample_load),
    .sample_fit      (sample_fit),
    .sample_first    (sample_first),
    .marker_load     (marker_load),
    .result_valid    (window_result),
    .update_start    (update_start),
    .result_bunch    (result_bunch),
    .result_flags    (result_flags),
    .bunch_open      (window_bunch_open),
    .open_bunch      (open_bunch),
    .marker_disagree (window_disagree),
    .spacing_error   (window_spacing),
    .busy            (window_busy),
    .active          (window_active)
  );

  // datapath branch clock
  // The enable is a register, so the branch clock starts one edge after it rises. A marker opens
  // it eight samples ahead of the first pop, and it stays open until the phasor write. A flush
  // clears the phasor at once, so the flush opens the gate directly.
  logic datapath_clk;

  always_ff @(posedge core_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= window_busy | update_sum | coef_request;
    end
  end

  clock_gate u_datapath_clock_gate (
    .clk         (core_clk),
    .enable      (datapath_enable | flush),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // coefficient memory
  logic        weight_read;
  logic [7:0]  weight_address;
  logic [47:0] template_data;
  logic [47:0] weight_data;

  coef_memory u_memory (
    .clk             (core_clk),
    .datapath_clk    (datapath_clk),
    .rst_n           (clk_rst_n),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .template_read   (template_read),
    .template_index  (template_index),
    .weight_read     (weight_read),
    .weight_address  (weight_address),
    .template_data   (template_data),
    .weight_data     (weight_data),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_table      (coef_table),
    .coef_index      (coef_index),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data),
    .access_active   (access_active)
  );

  // tail subtraction and phasor update
  logic signed [17:0] phasor_re;
  logic signed [17:0] phasor_im;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic               weight_first;
  logic               weight_load;
  logic [23:0]        extra_weight;
  logic signed [16:0] fit_sample;
  logic               fit_valid;
  logic               fit_first;
  logic               subtractor_busy;
  logic               fitter_busy;

  tail_subtractor #(.M(M)) u_subtractor (
    .clk           (datapath_clk),
    .rst_n         (clk_rst_n),
    .test_enable   (test_enable),
    .flush         (flush),
    .sample_load   (sample_load),
    .sample_fit    (sample_fit),
    .sample_first  (sample_first),
    .marker_load   (marker_load),
    .head_sample   (head_sample),
    .template_data (template_data),
    .phasor_re     (phasor_re),
    .phasor_im     (phasor_im),
    .amplitude_re  (result_re[17:0]),
    .amplitude_im  (result_im[17:0]),
    .update_start  (update_start),
    .update_sum    (update_sum),
    .product_re    (product_re),
    .product_im    (product_im),
    .weight_read   (weight_read),
    .weight_first  (weight_first),
    .weight_load   (weight_load),
    .extra_weight  (extra_weight),
    .fit_sample    (fit_sample),
    .fit_valid     (fit_valid),
    .fit_first     (fit_first),
    .busy          (subtractor_busy)
  );

  lsq_fitter #(.M(M)) u_fitter (
    .clk          (datapath_clk),
    .rst_n        (clk_rst_n),
    .test_enable  (test_enable),
    .flush        (flush),
    .gain_shift   (gain_shift),
    .weight_read  (weight_read),
    .weight_first (weight_first),
    .weight_load  (weight_load),
    .weight_data  (weight_data),
    .extra_weight (extra_weight),
    .fit_sample   (fit_sample),
    .fit_valid    (fit_valid),
    .fit_first    (fit_first),
    .weight_address (weight_address),
    .amplitude_re (result_re),
    .amplitude_im (result_im),
    .busy         (fitter_busy)
  );

  assign fit_busy = subtractor_busy | fitter_busy;

  tail_updater u_updater (
    .clk            (datapath_clk),
    .rst_n          (clk_rst_n),
    .test_enable    (test_enable),
    .flush          (flush),
    .result_valid   (window_result),
    .result_clipped (result_flags[3]),
    .window_pop     (sample_load),
    .product_re     (product_re),
    .product_im     (product_im),
    .update_start   (update_start),
    .update_sum     (update_sum),
    .phasor_re      (phasor_re),
    .phasor_im      (phasor_im)
  );

  // a disabled channel reports nothing
  assign result_valid = window_result & enable;
  assign bunch_open = window_bunch_open & enable;
  assign fifo_overflow = overflow & enable;
  assign marker_disagree = window_disagree & enable;
  assign spacing_error = window_spacing & enable;

endmodule
