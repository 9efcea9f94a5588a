module churubusco (
  input  logic [13:0] x_sample,
  input  logic        x_marker,
  input  logic [13:0] y_sample,
  input  logic        y_marker,
  input  logic        clk,
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic [13:0] ref_sample,
  input  logic        ref_marker,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic [15:0] result_data,
  output logic        result_valid,
  output logic        result_frame,
  output logic        result_clk
);

  logic [13:0] core_x_sample;
  logic        core_x_marker;
  logic [13:0] core_y_sample;
  logic        core_y_marker;
  logic        core_clk;
  logic        core_sample_clk;
  logic        core_rst_n;
  logic [13:0] core_ref_sample;
  logic        core_ref_marker;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [15:0] core_result_data;
  logic        core_result_valid;
  logic        core_result_frame;
  logic        core_result_clk;
  logic [7:0]  scan_out;
  logic [15:0] result_data_pad;

  // west side
  pad_input u_pad_x_sample_0 (.pad (x_sample[0]), .core (core_x_sample[0]));
  pad_input u_pad_x_sample_1 (.pad (x_sample[1]), .core (core_x_sample[1]));
  pad_input u_pad_x_sample_2 (.pad (x_sample[2]), .core (core_x_sample[2]));
  pad_input u_pad_x_sample_3 (.pad (x_sample[3]), .core (core_x_sample[3]));
  pad_input u_pad_x_sample_4 (.pad (x_sample[4]), .core (core_x_sample[4]));
  pad_input u_pad_x_sample_5 (.pad (x_sample[5]), .core (core_x_sample[5]));
  pad_input u_pad_x_sample_6 (.pad (x_sample[6]), .core (core_x_sample[6]));
  pad_input u_pad_x_sample_7 (.pad (x_sample[7]), .core (core_x_sample[7]));
  pad_input u_pad_x_sample_8 (.pad (x_sample[8]), .core (core_x_sample[8]));
  pad_input u_pad_x_sample_9 (.pad (x_sample[9]), .core (core_x_sample[9]));
  pad_input u_pad_x_sample_10 (.pad (x_sample[10]), .core (core_x_sample[10]));
  pad_input u_pad_x_sample_11 (.pad (x_sample[11]), .core (core_x_sample[11]));
  pad_input u_pad_x_sample_12 (.pad (x_sample[12]), .core (core_x_sample[12]));
  pad_input u_pad_x_sample_13 (.pad (x_sample[13]), .core (core_x_sample[13]));
  pad_input u_pad_x_marker (.pad (x_marker), .core (core_x_marker));
  (* keep *) pad_vdd u_pad_vdd_west_0 ();
  (* keep *) pad_vdd u_pad_vdd_west_1 ();
  (* keep *) pad_vss u_pad_vss_west_0 ();
  (* keep *) pad_vss u_pad_vss_west_1 ();
  (* keep *) pad_iovdd u_pad_iovdd_west_0 ();
  (* keep *) pad_iovss u_pad_iovss_west_0 ();

  // north side
  pad_input u_pad_y_sample_0 (.pad (y_sample[0]), .core (core_y_sample[0]));
  pad_input u_pad_y_sample_1 (.pad (y_sample[1]), .core (core_y_sample[1]));
  pad_input u_pad_y_sample_2 (.pad (y_sample[2]), .core (core_y_sample[2]));
  pad_input u_pad_y_sample_3 (.pad (y_sample[3]), .core (core_y_sample[3]));
  pad_input u_pad_y_sample_4 (.pad (y_sample[4]), .core (core_y_sample[4]));
  pad_input u_pad_y_sample_5 (.pad (y_sample[5]), .core (core_y_sample[5]));
  pad_input u_pad_y_sample_6 (.pad (y_sample[6]), .core (core_y_sample[6]));
  pad_input u_pad_y_sample_7 (.pad (y_sample[7]), .core (core_y_sample[7]));
  pad_input u_pad_y_sample_8 (.pad (y_sample[8]), .core (core_y_sample[8]));
  pad_input u_pad_y_sample_9 (.pad (y_sample[9]), .core (core_y_sample[9]));
  pad_input u_pad_y_sample_10 (.pad (y_sample[10]), .core (core_y_sample[10]));
  pad_input u_pad_y_sample_11 (.pad (y_sample[11]), .core (core_y_sample[11]));
  pad_input u_pad_y_sample_12 (.pad (y_sample[12]), .core (core_y_sample[12]));
  pad_input u_pad_y_sample_13 (.pad (y_sample[13]), .core (core_y_sample[13]));
  pad_input u_pad_y_marker (.pad (y_marker), .core (core_y_marker));
  pad_input u_pad_clk (.pad (clk), .core (core_clk));
  pad_input u_pad_sample_clk (.pad (sample_clk), .core (core_sample_clk));
  pad_input u_pad_rst_n (.pad (rst_n), .core (core_rst_n));
  (* keep *) pad_vdd u_pad_vdd_north_0 ();
  (* keep *) pad_vdd u_pad_vdd_north_1 ();
  (* keep *) pad_vss u_pad_vss_north_0 ();
  (* keep *) pad_vss u_pad_vss_north_1 ();
  (* keep *) pad_iovdd u_pad_iovdd_north_0 ();
  (* keep *) pad_iovss u_pad_iovss_north_0 ();

  // south side
  pad_input u_pad_ref_sample_0 (.pad (ref_sample[0]), .core (core_ref_sample[0]));
  pad_input u_pad_ref_sample_1 (.pad (ref_sample[1]), .core (core_ref_sample[1]));
  pad_input u_pad_ref_sample_2 (.pad (ref_sample[2]), .core (core_ref_sample[2]));
  pad_input u_pad_ref_sample_3 (.pad (ref_sample[3]), .core (core_ref_sample[3]));
  pad_input u_pad_ref_sample_4 (.pad (ref_sample[4]), .core (core_ref_sample[4]));
  pad_input u_pad_ref_sample_5 (.pad (ref_sample[5]), .core (core_ref_sample[5]));
  pad_input u_pad_ref_sample_6 (.pad (ref_sample[6]), .core (core_ref_sample[6]));
  pad_input u_pad_ref_sample_7 (.pad (ref_sample[7]), .core (core_ref_sample[7]));
  pad_input u_pad_ref_sample_8 (.pad (ref_sample[8]), .core (core_ref_sample[8]));
  pad_input u_pad_ref_sample_9 (.pad (ref_sample[9]), .core (core_ref_sample[9]));
  pad_input u_pad_ref_sample_10 (.pad (ref_sample[10]), .core (core_ref_sample[10]));
  pad_input u_pad_ref_sample_11 (.pad (ref_sample[11]), .core (core_ref_sample[11]));
  pad_input u_pad_ref_sample_12 (.pad (ref_sample[12]), .core (core_ref_sample[12]));
  pad_input u_pad_ref_sample_13 (.pad (ref_sample[13]), .core (core_ref_sample[13]));
  pad_input u_pad_ref_marker (.pad (ref_marker), .core (core_ref_marker));
  pad_input u_pad_spi_sclk (.pad (spi_sclk), .core (core_spi_sclk));
  pad_input u_pad_spi_cs_n (.pad (spi_cs_n), .core (core_spi_cs_n));
  pad_input u_pad_spi_mosi (.pad (spi_mosi), .core (core_spi_mosi));
  pad_output u_pad_spi_miso (.core (core_spi_miso), .pad (spi_miso));
  pad_input u_pad_test_mode (.pad (test_mode), .core (core_test_mode));
  pad_input u_pad_scan_en (.pad (scan_en), .core (core_scan_en));
  (* keep *) pad_vdd u_pad_vdd_south_0 ();
  (* keep *) pad_vss u_pad_vss_south_0 ();
  (* keep *) pad_iovdd u_pad_iovdd_south_0 ();
  (* keep *) pad_iovss u_pad_iovss_south_0 ();

  // east side
  pad_output u_pad_result_data_0 (.core (result_data_pad[0]), .pad (result_data[0]));
  pad_output u_pad_result_data_1 (.core (result_data_pad[1]), .pad (result_data[1]));
  pad_output u_pad_result_data_2 (.core (result_data_pad[2]), .pad (result_data[2]));
  pad_output u_pad_result_data_3 (.core (result_data_pad[3]), .pad (result_data[3]));
  pad_output u_pad_result_data_4 (.core (result_data_pad[4]), .pad (result_data[4]));
  pad_output u_pad_result_data_5 (.core (result_data_pad[5]), .pad (result_data[5]));
  pad_output u_pad_result_data_6 (.core (result_data_pad[6]), .pad (result_data[6]));
  pad_output u_pad_result_data_7 (.core (result_data_pad[7]), .pad (result_data[7]));
  pad_output u_pad_result_data_8 (.core (result_data_pad[8]), .pad (result_data[8]));
  pad_output u_pad_result_data_9 (.core (result_data_pad[9]), .pad (result_data[9]));
  pad_output u_pad_result_data_10 (.core (result_data_pad[10]), .pad (result_data[10]));
  pad_output u_pad_result_data_11 (.core (result_data_pad[11]), .pad (result_data[11]));
  pad_output u_pad_result_data_12 (.core (result_data_pad[12]), .pad (result_data[12]));
  pad_output u_pad_result_data_13 (.core (result_data_pad[13]), .pad (result_data[13]));
  pad_output u_pad_result_data_14 (.core (result_data_pad[14]), .pad (result_data[14]));
  pad_output u_pad_result_data_15 (.core (result_data_pad[15]), .pad (result_data[15]));
  pad_output u_pad_result_valid (.core (core_result_valid), .pad (result_valid));
  pad_output u_pad_result_frame (.core (core_result_frame), .pad (result_frame));
  pad_output u_pad_result_clk (.core (core_result_clk), .pad (result_clk));
  (* keep *) pad_vdd u_pad_vdd_east_0 ();
  (* keep *) pad_vss u_pad_vss_east_0 ();
  (* keep *) pad_iovdd u_pad_iovdd_east_0 ();
  (* keep *) pad_iovdd u_pad_iovdd_east_1 ();
  (* keep *) pad_iovss u_pad_iovss_east_0 ();
  (* keep *) pad_iovss u_pad_iovss_east_1 ();

  // scan outputs
  // Each buffer input is tied low here and is connected to the last register
  // of its chain when the chains are stitched in the layout.
  (* keep *) sg13g2_buf_1 u_scan_out_0 (.A (1'b0), .X (scan_out[0]));
  (* keep *) sg13g2_buf_1 u_scan_out_1 (.A (1'b0), .X (scan_out[1]));
  (* keep *) sg13g2_buf_1 u_scan_out_2 (.A (1'b0), .X (scan_out[2]));
  (* keep *) sg13g2_buf_1 u_scan_out_3 (.A (1'b0), .X (scan_out[3]));
  (* keep *) sg13g2_buf_1 u_scan_out_4 (.A (1'b0), .X (scan_out[4]));
  (* keep *) sg13g2_buf_1 u_scan_out_5 (.A (1'b0), .X (scan_out[5]));
  (* keep *) sg13g2_buf_1 u_scan_out_6 (.A (1'b0), .X (scan_out[6]));
  (* keep *) sg13g2_buf_1 u_scan_out_7 (.A (1'b0), .X (scan_out[7]));

  assign result_data_pad[15:8] = core_result_data[15:8];
  assign result_data_pad[7:0]  = core_test_mode ? scan_out : core_result_data[7:0];

  // core
  bpm_core u_core (
    .x_sample     (core_x_sample),
    .x_marker     (core_x_marker),
    .y_sample     (core_y_sample),
    .y_marker     (core_y_marker),
    .clk          (core_clk),
    .sample_clk   (core_sample_clk),
    .rst_n        (core_rst_n),
    .ref_sample   (core_ref_sample),
    .ref_marker   (core_ref_marker),
    .spi_sclk     (core_spi_sclk),
    .spi_cs_n     (core_spi_cs_n),
    .spi_mosi     (core_spi_mosi),
    .spi_miso     (core_spi_miso),
    .test_mode    (core_test_mode),
    .scan_en      (core_scan_en),
    .result_data  (core_result_data),
    .result_valid (core_result_valid),
    .result_frame (core_result_frame),
    .result_clk   (core_result_clk)
  );

endmodule
