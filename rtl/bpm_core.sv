module bpm_core #(
  parameter int M = 1
) (
  input  logic        clk,
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [13:0] x_sample,
  input  logic        x_marker,
  input  logic [13:0] y_sample,
  input  logic        y_marker,
  input  logic [13:0] ref_sample,
  input  logic        ref_marker,
  output logic [15:0] result_data,
  output logic        result_valid,
  output logic        result_frame,
  output logic        result_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  logic                 test_enable;
  logic                 clk_rst_n;
  logic                 sample_rst_n;
  logic                 flush;

  logic                 arm;
  logic                 capture_reset;
  logic                 arm_start;
  logic [2:0]           channel_enable;
  logic [5:0]           basis_select;
  logic [2:0][4:0]      gain_shift;
  logic [2:0][8:0]      fit_length;

  logic [2:0][13:0]     captured_sample;
  logic [2:0]           captured_marker;
  logic                 write_valid;
  logic                 write_marker;
  logic [2:0]           write_disagree;
  logic [2:0]           sample_request;

  logic [2:0]           coef_request;
  logic                 coef_write;
  logic                 coef_table;
  logic [7:0]           coef_index;
  logic [63:0]          coef_write_data;
  logic [2:0]           coef_done;
  logic [2:0][63:0]     coef_read_data;

  logic [2:0]           result_ready;
  logic [2:0][11:0]     result_bunch;
  logic [2:0][M*18-1:0] result_re;
  logic [2:0][M*18-1:0] result_im;
  logic [2:0][5:0]      result_flags;
  logic [2:0]           bunch_open;
  logic [2:0][11:0]     open_bunch;
  logic [2:0]           fifo_overflow;
  logic [2:0]           marker_disagree;
  logic [2:0]           spacing_error;

  logic                 early_valid;
  logic [15:0]          early_word;
  logic                 record_valid;
  logic [127:0]         record;
  logic                 packer_busy;
  logic [11:0]          last_bunch;
  logic [7:0]           last_flags;
  logic [2:0][M*18-1:0] last_re;
  logic [2:0][M*18-1:0] last_im;
  logic                 packer_active;

  logic                 results_copy;
  logic [6:0]           results_slot;
  logic [2:0]           results_word;
  logic                 results_copy_done;
  logic [15:0]          results_read_data;
  logic [15:0]          record_count;
  logic                 port_overrun;
  logic                 buffer_active;
  logic                 port_active;
  logic                 results_enable;
  logic                 results_clk;

  logic                 bus_request;
  logic                 bus_write;
  logic [14:0]          bus_address;
  logic [15:0]          bus_write_data;
  logic                 bus_read_done;
  logic [15:0]          bus_read_data;
  logic                 bus_pending;
  logic                 control_enable;
  logic                 control_clk;

  assign test_enable = test_mode | scan_en;

  // The arm bit is set together with arm_start, one clk edge ahead of the arming flush, so the
  // channels take markers only once arm_start has passed: no marker opens a bunch before the flush.
  logic channel_armed;

  assign channel_armed = arm & ~arm_start;

  // resets and flush
  reset_control u_reset_control (
    .clk           (clk),
    .sample_clk    (sample_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .capture_reset (capture_reset),
    .arm_start     (arm_start),
    .clk_rst_n     (clk_rst_n),
    .sample_rst_n  (sample_rst_n),
    .flush         (flush)
  );

  // converter capture
  capture_port u_capture_x (
    .sample_clk     (sample_clk),
    .rst_n          (sample_rst_n),
    .test_mode      (test_mode),
    .enable         (channel_enable[0]),
    .sample_request (sample_request[0]),
    .pad_sample     (x_sample),
    .pad_marker     (x_marker),
    .sample         (captured_sample[0]),
    .marker         (captured_marker[0])
  );

  capture_port u_capture_y (
    .sample_clk     (sample_clk),
    .rst_n          (sample_rst_n),
    .test_mode      (test_mode),
    .enable         (channel_enable[1]),
    .sample_request (sample_request[1]),
    .pad_sample     (y_sample),
    .pad_marker     (y_marker),
    .sample         (captured_sample[1]),
    .marker         (captured_marker[1])
  );

  capture_port u_capture_ref (
    .sample_clk     (sample_clk),
    .rst_n          (sample_rst_n),
    .test_mode      (test_mode),
    .enable         (channel_enable[2]),
    .sample_request (sample_request[2]),
    .pad_sample     (ref_sample),
    .pad_marker     (ref_marker),
    .sample         (captured_sample[2]),
    .marker         (captured_marker[2])
  );

  marker_vote u_marker_vote (
    .sample_clk     (sample_clk),
    .rst_n          (sample_rst_n),
    .marker         (captured_marker),
    .write_valid    (write_valid),
    .write_marker   (write_marker),
    .write_disagree (write_disagree)
  );

  // channels
  bpm_channel #(.M(M)) u_channel_x (
    .clk             (clk),
    .sample_clk      (sample_clk),
    .clk_rst_n       (clk_rst_n),
    .sample_rst_n    (sample_rst_n),
    .flush           (flush),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (channel_enable[0]),
    .armed           (channel_armed),
    .gain_shift      (gain_shift[0]),
    .fit_length      (fit_length[0]),
    .write_valid     (write_valid),
    .write_sample    (captured_sample[0]),
    .write_marker    (write_marker),
    .write_disagree  (write_disagree[0]),
    .sample_request  (sample_request[0]),
    .coef_request    (coef_request[0]),
    .coef_write      (coef_write),
    .coef_table      (coef_table),
    .coef_index      (coef_index),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done[0]),
    .coef_read_data  (coef_read_data[0]),
    .result_valid    (result_ready[0]),
    .result_bunch    (result_bunch[0]),
    .result_re       (result_re[0]),
    .result_im       (result_im[0]),
    .result_flags    (result_flags[0]),
    .bunch_open      (bunch_open[0]),
    .open_bunch      (open_bunch[0]),
    .fifo_overflow   (fifo_overflow[0]),
    .marker_disagree (marker_disagree[0]),
    .spacing_error   (spacing_error[0])
  );

  bpm_channel #(.M(M)) u_channel_y (
    .clk             (clk),
    .sample_clk      (sample_clk),
    .clk_rst_n       (clk_rst_n),
    .sample_rst_n    (sample_rst_n),
    .flush           (flush),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (channel_enable[1]),
    .armed           (channel_armed),
    .gain_shift      (gain_shift[1]),
    .fit_length      (fit_length[1]),
    .write_valid     (write_valid),
    .write_sample    (captured_sample[1]),
    .write_marker    (write_marker),
    .write_disagree  (write_disagree[1]),
    .sample_request  (sample_request[1]),
    .coef_request    (coef_request[1]),
    .coef_write      (coef_write),
    .coef_table      (coef_table),
    .coef_index      (coef_index),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done[1]),
    .coef_read_data  (coef_read_data[1]),
    .result_valid    (result_ready[1]),
    .result_bunch    (result_bunch[1]),
    .result_re       (result_re[1]),
    .result_im       (result_im[1]),
    .result_flags    (result_flags[1]),
    .bunch_open      (bunch_open[1]),
    .open_bunch      (open_bunch[1]),
    .fifo_overflow   (fifo_overflow[1]),
    .marker_disagree (marker_disagree[1]),
    .spacing_error   (spacing_error[1])
  );

  bpm_channel #(.M(M)) u_channel_ref (
    .clk             (clk),
    .sample_clk      (sample_clk),
    .clk_rst_n       (clk_rst_n),
    .sample_rst_n    (sample_rst_n),
    .flush           (flush),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (channel_enable[2]),
    .armed           (channel_armed),
    .gain_shift      (gain_shift[2]),
    .fit_length      (fit_length[2]),
    .write_valid     (write_valid),
    .write_sample    (captured_sample[2]),
    .write_marker    (write_marker),
    .write_disagree  (write_disagree[2]),
    .sample_request  (sample_request[2]),
    .coef_request    (coef_request[2]),
    .coef_write      (coef_write),
    .coef_table      (coef_table),
    .coef_index      (coef_index),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done[2]),
    .coef_read_data  (coef_read_data[2]),
    .result_valid    (result_ready[2]),
    .result_bunch    (result_bunch[2]),
    .result_re       (result_re[2]),
    .result_im       (result_im[2]),
    .result_flags    (result_flags[2]),
    .bunch_open      (bunch_open[2]),
    .open_bunch      (open_bunch[2]),
    .fifo_overflow   (fifo_overflow[2]),
    .marker_disagree (marker_disagree[2]),
    .spacing_error   (spacing_error[2])
  );

  // results branch gate
  // Every register below this gate must hold while its enable is low, so
  // each module of the branch reports its own pending work.
  assign results_enable = |(result_ready & channel_enable) | flush | packer_active
                        | buffer_active | port_active | results_copy;

  clock_gate u_results_clock_gate (
    .clk         (clk),
    .enable      (results_enable),
    .test_enable (test_enable),
    .gated_clk   (results_clk)
  );

  // records
  record_packer #(.M(M)) u_record_packer (
    .clk          (results_clk),
    .rst_n        (clk_rst_n),
    .test_mode    (test_mode),
    .flush        (flush),
    .enable       (channel_enable),
    .basis_select (basis_select),
    .result_valid (result_ready),
    .result_bunch (result_bunch),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_flags (result_flags),
    .bunch_open   (bunch_open),
    .open_bunch   (open_bunch),
    .early_valid  (early_valid),
    .early_word   (early_word),
    .record_valid (record_valid),
    .record       (record),
    .busy         (packer_busy),
    .active       (packer_active),
    .last_bunch   (last_bunch),
    .last_flags   (last_flags),
    .last_re      (last_re),
    .last_im      (last_im)
  );

  results_buffer u_results_buffer (
    .clk          (results_clk),
    .rst_n        (clk_rst_n),
    .test_mode    (test_mode),
    .record_valid (record_valid),
    .record       (record),
    .copy_request (results_copy),
    .copy_slot    (results_slot),
    .read_word    (results_word),
    .copy_done    (results_copy_done),
    .read_data    (results_read_data),
    .record_count (record_count),
    .active       (buffer_active)
  );

  result_port u_result_port (
    .clk          (clk),
    .record_clk   (results_clk),
    .rst_n        (clk_rst_n),
    .test_mode    (test_mode),
    .early_valid  (early_valid),
    .early_word   (early_word),
    .record_valid (record_valid),
    .record       (record),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_frame (result_frame),
    .result_clk   (result_clk),
    .overrun      (port_overrun),
    .active       (port_active)
  );

  // host access
  spi_port u_spi_port (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .pin_rst_n      (rst_n),
    .test_mode      (test_mode),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_done  (bus_read_done),
    .bus_read_data  (bus_read_data)
  );

  // control register gate
  // It is open in reset, so that the configuration loads its nonzero reset
  // values in a simulator whose reset is low from time zero.
  assign control_enable = bus_request | bus_pending | (|fifo_overflow) | (|marker_disagree)
                        | (|spacing_error) | port_overrun | ~clk_rst_n;

  clock_gate u_control_clock_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  control_registers #(.M(M)) u_control_registers (
    .clk               (control_clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_read_done     (bus_read_done),
    .bus_read_data     (bus_read_data),
    .bus_pending       (bus_pending),
    .arm               (arm),
    .capture_reset     (capture_reset),
    .arm_start         (arm_start),
    .channel_enable    (channel_enable),
    .basis_select      (basis_select),
    .gain_shift        (gain_shift),
    .fit_length        (fit_length),
    .bunch_open        (bunch_open),
    .packer_busy       (packer_busy),
    .fifo_overflow     (fifo_overflow),
    .marker_disagree   (marker_disagree),
    .spacing_error     (spacing_error),
    .port_overrun      (port_overrun),
    .record_count      (record_count),
    .results_copy      (results_copy),
    .results_slot      (results_slot),
    .results_word      (results_word),
    .results_copy_done (results_copy_done),
    .results_read_data (results_read_data),
    .last_bunch        (last_bunch),
    .last_flags        (last_flags),
    .last_re           (last_re),
    .last_im           (last_im),
    .coef_request      (coef_request),
    .coef_write        (coef_write),
    .coef_table        (coef_table),
    .coef_index        (coef_index),
    .coef_write_data   (coef_write_data),
    .coef_done         (coef_done),
    .coef_read_data    (coef_read_data)
  );

endmodule
