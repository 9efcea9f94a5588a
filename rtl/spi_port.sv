module spi_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        test_mode,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        bus_request,
  output logic        bus_write,
  output logic [14:0] bus_address,
  output logic [15:0] bus_write_data,
  input  logic        bus_read_done,
  input  logic [15:0] bus_read_data
);

  logic        sclk;
  logic        cs_n;
  logic        mosi;
  logic        sclk_last;
  logic        sync_ready;
  logic        cs_seen_high;
  logic        frame_active;
  logic        rise;
  logic        fall;
  logic        word_end;
  logic [15:0] shift;
  logic [15:0] shift_next;
  logic [3:0]  bit_count;
  logic        header_done;
  logic        read_frame;
  logic        advance;
  logic [14:0] address;
  logic [15:0] data_out;
  logic        data_out_busy;
  logic        load_now;
  logic        receive_gated_clk;
  logic        send_gated_clk;
  logic        send_enable;

  // input synchronizers
  // They are reset by the pin alone, so that they already sample at the edge
  // where the clk domain leaves reset. A frame counts only if cs_n was high at
  // that edge, and cs_n resets low so that a frame already running then is not
  // taken for a new one.
  sync_cell #(.RESET_VALUE(1'b0)) u_sclk_sync (
    .clk   (clk),
    .rst_n (pin_rst_n),
    .d     (spi_sclk),
    .q     (sclk)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_cs_n_sync (
    .clk   (clk),
    .rst_n (pin_rst_n),
    .d     (spi_cs_n),
    .q     (cs_n)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_mosi_sync (
    .clk   (clk),
    .rst_n (pin_rst_n),
    .d     (spi_mosi),
    .q     (mosi)
  );

  // edges
  // The first synchronized cs_n after reset was sampled one edge before the
  // clk domain left reset, so it is skipped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last    <= 1'b0;
      sync_ready   <= 1'b0;
      cs_seen_high <= 1'b0;
    end else begin
      sclk_last    <= sclk;
      sync_ready   <= 1'b1;
      cs_seen_high <= cs_seen_high | (cs_n & sync_ready);
    end
  end

  assign frame_active = cs_seen_high & ~cs_n;
  assign rise         = frame_active & sclk & ~sclk_last;
  assign fall         = frame_active & ~sclk & sclk_last;
  assign word_end     = rise & (bit_count == 4'd15);
  assign shift_next   = {shift[14:0], mosi};

  // frame control
  // Between frames these registers rest at zero, apart from read_frame, which holds, so their
  // clock runs only in a frame and for the cycle that clears them after it.
  logic frame_enable;
  logic frame_gated_clk;

  assign frame_enable = frame_active | bus_request | header_done | advance | (bit_count != 4'd0);

  clock_gate u_frame_clock_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (test_mode),
    .gated_clk   (frame_gated_clk)
  );

  always_ff @(posedge frame_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count   <= 4'd0;
      header_done <= 1'b0;
      read_frame  <= 1'b0;
      advance     <= 1'b0;
      bus_request <= 1'b0;
    end else if (!frame_active) begin
      bit_count   <= 4'd0;
      header_done <= 1'b0;
      advance     <= 1'b0;
      bus_request <= 1'b0;
    end else begin
      bus_request <= 1'b0;
      if (rise) begin
        bit_count <= bit_count + 4'd1;
        if (advance) begin
          advance <= 1'b0;
        end
      end
      if (word_end) begin
        header_done <= 1'b1;
        if (!header_done) begin
          read_frame  <= shift_next[15];
          bus_request <= shift_next[15];
        end else begin
          bus_request <= 1'b1;
          advance     <= ~read_frame;
        end
      end
    end
  end

  // receive shift register and word address
  clock_gate u_receive_clock_gate (
    .clk         (clk),
    .enable      (rise),
    .test_enable (test_mode),
    .gated_clk   (receive_gated_clk)
  );

  always_ff @(posedge receive_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift   <= 16'd0;
      address <= 15'd0;
    end else begin
      shift <= shift_next;
      if (word_end && !header_done) begin
        address <= shift_next[14:0];
      end else if (word_end && read_frame) begin
        address <= address + 15'd1;
      end else if (advance) begin
        address <= address + 15'd1;
      end
    end
  end

  // A write is requested with the address of its own word, and the address
  // steps on the first bit of the next word. A read requests the next word
  // at once, because its data must be loaded before the next falling edge.
  assign bus_write      = ~read_frame;
  assign bus_address    = address;
  assign bus_write_data = shift;

  // transmit
  assign data_out_busy = (data_out != 16'd0) | spi_miso;
  assign load_now      = frame_active & bus_read_done;
  assign send_enable   = fall | load_now | (~frame_active & data_out_busy);

  clock_gate u_send_clock_gate (
    .clk         (clk),
    .enable      (send_enable),
    .test_enable (test_mode),
    .gated_clk   (send_gated_clk)
  );

  // The data register is loaded when the read completes, which may be in the
  // cycle of the falling edge itself. spi_miso is cleared once cs_n is high so
  // that it is low at the start of the next frame.
  always_ff @(posedge send_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= 16'd0;
      spi_miso <= 1'b0;
    end else if (!frame_active) begin
      data_out <= 16'd0;
      spi_miso <= 1'b0;
    end else if (load_now && fall) begin
      data_out <= {bus_read_data[14:0], 1'b0};
      spi_miso <= bus_read_data[15];
    end else if (load_now) begin
      data_out <= bus_read_data;
    end else if (fall) begin
      data_out <= {data_out[14:0], 1'b0};
      spi_miso <= data_out[15];
    end
  end

  // spi_miso has a two-cycle path to its pad, which holds only if it never
  // changes in two consecutive cycles
  // The check starts after a clk edge has seen the reset low, because before
  // that the registers hold a state that no reset gave them.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  miso_stable_after_change : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen) !$stable(spi_miso) |=> $stable(spi_miso)
  );

endmodule
