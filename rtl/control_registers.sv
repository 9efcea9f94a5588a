module control_registers #(
  parameter int M = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // spi bus
  input  logic                      bus_request,
  input  logic                      bus_write,
  input  logic [14:0]               bus_address,
  input  logic [15:0]               bus_write_data,
  output logic                      bus_read_done,
  output logic [15:0]               bus_read_data,
  output logic                      bus_pending,

  // control
  output logic                      arm,
  output logic                      capture_reset,
  output logic                      arm_start,
  output logic [2:0]                channel_enable,
  output logic [5:0]                basis_select,
  output logic [2:0][4:0]           gain_shift,
  output logic [2:0][8:0]           fit_length,

  // status events
  input  logic [2:0]                bunch_open,
  input  logic                      packer_busy,
  input  logic [2:0]                fifo_overflow,
  input  logic [2:0]                marker_disagree,
  input  logic [2:0]                spacing_error,
  input  logic                      port_overrun,

  // results buffer
  input  logic [15:0]               record_count,
  output logic                      results_copy,
  output logic [6:0]                results_slot,
  output logic [2:0]                results_word,
  input  logic                      results_copy_done,
  input  logic [15:0]               results_read_data,

  // last-bunch set
  input  logic [11:0]               last_bunch,
  input  logic [7:0]                last_flags,
  input  logic [2:0][M*18-1:0]      last_re,
  input  logic [2:0][M*18-1:0]      last_im,

  // coefficient memories
  output logic [2:0]                coef_request,
  output logic                      coef_write,
  output logic                      coef_table,
  output logic [7:0]                coef_index,
  output logic [63:0]               coef_write_data,
  input  logic [2:0]                coef_done,
  input  logic [2:0][63:0]          coef_read_data
);

  localparam logic [15:0] CHIP_ID = 16'hC0B5;

  logic        busy;
  logic        idle;
  logic        low_space;
  logic        last_space;
  logic        results_space;
  logic        coef_space;
  logic [1:0]  coef_channel;
  logic [1:0]  coef_part;
  logic        idle_only;
  logic        config_violation;
  logic        write_request;
  logic        read_request;
  logic        config_write;
  logic        config_gated_clk;
  logic        staging_write;
  logic        staging_gated_clk;
  logic [47:0] staging;
  logic        last_copy;
  logic        last_gated_clk;
  logic [7:0]  held_flags;
  logic [2:0][M*18-1:0] held_re;
  logic [2:0][M*18-1:0] held_im;
  logic        configuration_error;
  logic        fifo_overflow_seen;
  logic [2:0]  marker_disagree_seen;
  logic        spacing_error_seen;
  logic        port_overrun_seen;
  logic [15:0] status_clear;
  logic [15:0] status;
  logic [15:0] register_data;
  logic [15:0] last_fit_data;
  logic        direct_read;
  logic        read_gated_clk;
  logic        direct_done;
  logic [15:0] direct_data;
  logic        results_wait;
  logic        coef_wait;
  logic [15:0] coef_part_data;
  logic        coef_answer;

  // address decode
  assign low_space     = (bus_address[14:8] == 7'h00);
  assign last_space    = (bus_address[14:8] == 7'h01);
  assign results_space = (bus_address[14:10] == 5'b01000);
  assign coef_channel  = bus_address[12:11];
  assign coef_part     = bus_address[1:0];
  assign coef_space    = (bus_address[14:13] == 2'b10) & (coef_channel != 2'd3);

  assign write_request = bus_request & bus_write;
  assign read_request  = bus_request & ~bus_write;

  // idle rule
  assign busy  = |(bunch_open & channel_enable) | packer_busy;
  assign idle  = ~arm & ~busy;

  always_comb begin
    idle_only = coef_space;
    if (low_space) begin
      case (bus_address[7:0])
        8'h02, 8'h10, 8'h11, 8'h12, 8'h14, 8'h15, 8'h16: idle_only = write_request;
        default: idle_only = 1'b0;
      endcase
    end
  end

  assign config_violation = bus_request & idle_only & ~idle;

  // configuration registers
  assign config_write = write_request & low_space & ~config_violation;

  // The gate stays open in reset, so that a simulator whose reset is low from
  // time zero still loads the nonzero reset values below.
  clock_gate u_config_clock_gate (
    .clk         (clk),
    .enable      (config_write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_gated_clk)
  );

  always_ff @(posedge config_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      arm            <= 1'b0;
      capture_reset  <= 1'b0;
      channel_enable <= 3'b111;
      basis_select   <= 6'd0;
      gain_shift     <= '0;
      fit_length     <= {3{9'h100}};
    end else begin
      case (bus_address[7:0])
        8'h01: begin
          arm           <= bus_write_data[0];
          capture_reset <= bus_write_data[1];
        end
        8'h02: channel_enable <= bus_write_data[2:0];
        8'h05: basis_select   <= bus_write_data[5:0];
        8'h10: gain_shift[0]  <= bus_write_data[4:0];
        8'h11: gain_shift[1]  <= bus_write_data[4:0];
        8'h12: gain_shift[2]  <= bus_write_data[4:0];
        8'h14: fit_length[0]  <= bus_write_data[8:0];
        8'h15: fit_length[1]  <= bus_write_data[8:0];
        8'h16: fit_length[2]  <= bus_write_data[8:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_start <= 1'b0;
    end else begin
      arm_start <= config_write & (bus_address[7:0] == 8'h01) & bus_write_data[0] & ~arm;
    end
  end

  // status
  // An event in the cycle of a clearing write leaves its bit set.
  assign status_clear = (config_write && bus_address[7:0] == 8'h03) ? bus_write_data : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configuration_error  <= 1'b0;
      fifo_overflow_seen   <= 1'b0;
      marker_disagree_seen <= 3'd0;
      spacing_error_seen   <= 1'b0;
      port_overrun_seen    <= 1'b0;
    end else begin
      configuration_error  <= (configuration_error & ~status_clear[2]) | config_violation;
      fifo_overflow_seen   <= (fifo_overflow_seen & ~status_clear[3]) | (|fifo_overflow);
      marker_disagree_seen <= (marker_disagree_seen & ~status_clear[6:4]) | marker_disagree;
      spacing_error_seen   <= (spacing_error_seen & ~status_clear[7]) | (|spacing_error);
      port_overrun_seen    <= (port_overrun_seen & ~status_clear[8]) | port_overrun;
    end
  end

  assign status = {6'd0, capture_reset, port_overrun_seen, spacing_error_seen,
                   marker_disagree_seen, fifo_overflow_seen, configuration_error, busy, arm};

  // coefficient staging
  assign staging_write = write_request & coef_space & idle & (coef_part != 2'd3);

  clock_gate u_staging_clock_gate (
    .clk         (clk),
    .enable      (staging_write),
    .test_enable (test_mode),
    .gated_clk   (staging_gated_clk)
  );

  always_ff @(posedge staging_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 48'd0;
    end else begin
      case (coef_part)
        2'd0: staging[15:0]  <= bus_write_data;
        2'd1: staging[31:16] <= bus_write_data;
        default: staging[47:32] <= bus_write_data;
      endcase
    end
  end

  // coefficient access
  always_comb begin
    coef_request = 3'd0;
    if (bus_request && coef_space && idle && (bus_write ? (coef_part == 2'd3) : 1'b1)) begin
      coef_request[coef_channel] = 1'b1;
    end
  end

  assign coef_write      = bus_write;
  assign coef_table      = bus_address[10];
  assign coef_index      = bus_address[9:2];
  assign coef_write_data = {bus_write_data, staging};

  // last-bunch holding register
  assign last_copy = read_request & last_space & (bus_address[7:0] == 8'h00);

  clock_gate u_last_clock_gate (
    .clk         (clk),
    .enable      (last_copy),
    .test_enable (test_mode),
    .gated_clk   (last_gated_clk)
  );

  always_ff @(posedge last_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_flags <= 8'd0;
      held_re    <= '0;
      held_im    <= '0;
    end else begin
      held_flags <= last_flags;
      held_re    <= last_re;
      held_im    <= last_im;
    end
  end

  // last fit word at 0x0102 + 12 c + 4 m + p
  always_comb begin
    last_fit_data = 16'd0;
    for (int c = 0; c < 3; c++) begin
      for (int m = 0; m < M; m++) begin
        if (bus_address[7:0] == 8'(2 + 12 * c + 4 * m)) begin
          last_fit_data = held_re[c][m*18 +: 16];
        end
        if (bus_address[7:0] == 8'(3 + 12 * c + 4 * m)) begin
          last_fit_data = {{14{held_re[c][m*18+17]}}, held_re[c][m*18+16 +: 2]};
        end
        if (bus_address[7:0] == 8'(4 + 12 * c + 4 * m)) begin
          last_fit_data = held_im[c][m*18 +: 16];
        end
        if (bus_address[7:0] == 8'(5 + 12 * c + 4 * m)) begin
          last_fit_data = {{14{held_im[c][m*18+17]}}, held_im[c][m*18+16 +: 2]};
        end
      end
    end
  end

  // register reads
  always_comb begin
    register_data = 16'd0;
    if (low_space) begin
      case (bus_address[7:0])
        8'h00: register_data = CHIP_ID;
        8'h01: register_data = {14'd0, capture_reset, arm};
        8'h02: register_data = {13'd0, channel_enable};
        8'h03: register_data = status;
        8'h04: register_data = record_count;
        8'h05: register_data = {10'd0, basis_select};
        8'h06: register_data = 16'(M);
        8'h10: register_data = {11'd0, gain_shift[0]};
        8'h11: register_data = {11'd0, gain_shift[1]};
        8'h12: register_data = {11'd0, gain_shift[2]};
        8'h14: register_data = {7'd0, fit_length[0]};
        8'h15: register_data = {7'd0, fit_length[1]};
        8'h16: register_data = {7'd0, fit_length[2]};
        default: register_data = 16'd0;
      endcase
    end else if (last_space) begin
      if (bus_address[7:0] == 8'h00) begin
        register_data = {4'd0, last_bunch};
      end else if (bus_address[7:0] == 8'h01) begin
        register_data = {8'd0, held_flags};
      end else begin
        register_data = last_fit_data;
      end
    end else if (results_space) begin
      register_data = results_read_data;
    end
  end

  // results word 0 copies the slot first
  assign results_slot = bus_address[9:3];
  assign results_word = bus_address[2:0];
  assign results_copy = read_request & results_space & (results_word == 3'd0);

  // reads answered in the next cycle
  assign direct_read = read_request & ~results_copy & ~(|coef_request);

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (direct_read | direct_done),
    .test_enable (test_mode),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_done <= 1'b0;
      direct_data <= 16'd0;
    end else begin
      direct_done <= direct_read;
      direct_data <= coef_space ? 16'd0 : register_data;
    end
  end

  // results and coefficient reads are answered when their data arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_wait <= 1'b0;
      coef_wait    <= 1'b0;
    end else begin
      if (results_copy) begin
        results_wait <= 1'b1;
      end else if (results_copy_done) begin
        results_wait <= 1'b0;
      end
      if (read_request && |coef_request) begin
        coef_wait <= 1'b1;
      end else if (coef_answer) begin
        coef_wait <= 1'b0;
      end
    end
  end

  always_comb begin
    coef_answer    = 1'b0;
    coef_part_data = 16'd0;
    for (int c = 0; c < 3; c++) begin
      if (coef_channel == 2'(c)) begin
        coef_answer    = coef_wait & coef_done[c];
        coef_part_data = coef_read_data[c][coef_part*16 +: 16];
      end
    end
  end

  assign bus_pending = arm_start | direct_done | results_wait | coef_wait;

  always_comb begin
    bus_read_done = direct_done;
    bus_read_data = direct_data;
    if (results_wait && results_copy_done) begin
      bus_read_done = 1'b1;
      bus_read_data = results_read_data;
    end else if (coef_answer) begin
      bus_read_done = 1'b1;
      bus_read_data = coef_part_data;
    end
  end

endmodule
