module sample_fifo (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        clk,
  input  logic        sync_clk,
  input  logic        clk_rst_n,
  input  logic        test_enable,
  input  logic        flush,
  input  logic        write_valid,
  input  logic [13:0] write_sample,
  input  logic        write_marker,
  input  logic        write_disagree,
  output logic        head_valid,
  output logic [13:0] head_sample,
  output logic        head_marker,
  output logic        head_disagree,
  output logic        overflow,
  output logic        span_active,
  output logic        write_pending,
  output logic        read_active
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  logic [15:0] entry [8];
  logic [3:0]  write_gray;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_sync;
  logic [3:0]  read_gray_sync;
  logic        overflow_toggle;
  logic        overflow_toggle_sync;
  logic        overflow_toggle_seen;

  // write side
  // The write pointer moves only within a write span (see below), so between trains no entry is
  // published and the read side has nothing to do. A FIFO overflow is likewise possible only
  // within a span.
  logic [3:0] write_binary;
  logic       full;
  logic       write_enable;
  logic       span_start;
  logic [8:0] span_count;

  assign write_binary = gray_to_binary(write_gray);
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign span_start = write_marker | write_disagree;
  assign span_active = span_start | (span_count != 9'd0);
  assign write_enable = write_valid & span_active & ~full;

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_gray <= binary_to_gray(write_binary + 4'd1);
      end
      if (write_valid && span_active && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // write span
  // A marker is followed by seven dropped samples and at most 256 window samples, and no other
  // sample is read. Entries are written only from a marker or a disagreement to 263 samples after
  // it, which also clears the flags of every entry before the writes stop. Outside the span
  // nothing is written and the write pointer stands still.
  logic       span_store;
  logic       span_clk;

  assign span_store = write_enable;

  clock_gate u_span_gate (
    .clk         (sample_clk),
    .enable      (span_store),
    .test_enable (test_enable),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      span_count <= '0;
    end else if (span_start) begin
      span_count <= 9'd263;
    end else begin
      span_count <= span_count - 9'd1;
    end
  end

  // entries
  // Only the addressed entry sees the new word on its inputs. The other entries' inputs are held
  // at zero, because a toggling flop input draws power even with its clock stopped.
  logic [15:0] span_word;

  assign span_word = {write_disagree, write_marker, write_sample} & {16{span_store}};

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_select;
    logic        entry_clk;
    logic [15:0] entry_data;
    logic [15:0] stored;

    assign entry_select = write_enable & (write_binary[2:0] == 3'(i));
    assign entry_data = span_word & {16{entry_select}};

    clock_gate u_entry_gate (
      .clk         (span_clk),
      .enable      (entry_select),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge sample_rst_n) begin
      if (!sample_rst_n) begin
        stored <= '0;
      end else begin
        stored <= entry_data;
      end
    end

    assign entry[i] = stored;
  end

  // write-side activity
  // Pending is set from the first write of a span until the read pointer, as the write side sees
  // it, has caught up with every entry written. The channel's sample_clk branch stays open while it
  // is set, so that the read pointer's synchronizer follows every pop before the branch stops.
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= span_active | (write_gray != read_gray_sync);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_cell u_sync (
      .clk   (sample_clk),
      .rst_n (sample_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // read side
  // The write pointer's and the overflow toggle's synchronizers run on a clock that stops only for
  // a disabled channel, so a new entry or an overflow opens the channel's clk branch on the cycle
  // in which it is seen.
  logic overflow_change;

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_cell u_sync (
      .clk   (sync_clk),
      .rst_n (clk_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  sync_cell u_overflow_sync (
    .clk   (sync_clk),
    .rst_n (clk_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_sync)
  );

  logic [3:0] read_binary;
  logic [15:0] head;

  assign read_binary = gray_to_binary(read_gray);
  assign head = entry[read_binary[2:0]];
  assign head_valid = (read_gray != write_gray_sync) & ~flush;
  assign head_sample = head[13:0];
  assign head_marker = head[14];
  assign head_disagree = head[15];

  // a flush drains every entry the write side has published
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      read_gray <= '0;
    end else if (flush) begin
      read_gray <= write_gray_sync;
    end else if (head_valid) begin
      read_gray <= binary_to_gray(read_binary + 4'd1);
    end
  end

  // read-side activity: an entry not yet popped, or an overflow pulse in flight
  assign read_active = (read_gray != write_gray_sync) | overflow_change | overflow;

  // overflow pulse
  logic overflow_clk;

  assign overflow_change = overflow_toggle_sync != overflow_toggle_seen;

  clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (overflow_change | overflow),
    .test_enable (test_enable),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      overflow_toggle_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_sync;
      overflow <= overflow_change & ~flush;
    end
  end

endmodule
