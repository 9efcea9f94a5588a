module result_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         early_valid,
  input  logic [15:0]  early_word,
  input  logic         record_valid,
  input  logic [127:0] record,
  output logic [15:0]  result_data,
  output logic         result_valid,
  output logic         result_frame,
  output logic         result_clk,
  output logic         overrun
);

  logic         launch_divider;
  logic         launch_now;
  logic         result_launch_clk;
  logic [2:0]   remaining;
  logic         sending;
  logic         claimed;
  logic         waiting_valid;
  logic [127:0] waiting;
  logic [111:0] words;
  logic         start_waiting;
  logic         start_record;
  logic         start_early;
  logic         start;
  logic         record_to_words;
  logic         record_to_waiting;
  logic         words_enable;
  logic         words_gated_clk;
  logic         waiting_gated_clk;
  logic [15:0]  next_data;
  logic         next_valid;
  logic         output_enable;
  logic         output_gated_clk;

  // launch clock, clk divided by two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_divider <= 1'b0;
    end else begin
      launch_divider <= ~launch_divider;
    end
  end

  clock_mux u_launch_clock_mux (
    .clk0    (launch_divider),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (result_launch_clk)
  );

  // The launch clock rises at the clk edges where the divider goes high.
  assign launch_now = ~launch_divider;

  // forwarded clock, rising 1.5 clk periods after each launch edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_clk <= 1'b0;
    end else begin
      result_clk <= ~launch_divider;
    end
  end

  // record selection at a launch edge
  // A record that completes in a launch cycle sends its first word at once
  // from the packer's header, and its other words follow from the packer's
  // register in the next cycle.
  assign sending       = (remaining != 3'd0);
  assign start_waiting = launch_now & ~sending & waiting_valid;
  assign start_record  = launch_now & ~sending & ~waiting_valid & record_valid & ~claimed;
  assign start_early   = launch_now & ~sending & ~waiting_valid & ~record_valid & early_valid;
  assign start         = start_waiting | start_record | start_early;

  assign record_to_words   = record_valid & (claimed | start_record);
  assign record_to_waiting = record_valid & ~record_to_words & (~waiting_valid | start_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining     <= 3'd0;
      claimed       <= 1'b0;
      waiting_valid <= 1'b0;
      overrun       <= 1'b0;
    end else begin
      claimed <= start_early;
      overrun <= record_valid & ~record_to_words & ~record_to_waiting;
      if (start) begin
        remaining <= 3'd7;
      end else if (launch_now && sending) begin
        remaining <= remaining - 3'd1;
      end
      if (record_to_waiting) begin
        waiting_valid <= 1'b1;
      end else if (start_waiting) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  // words 1 to 7 of the record being sent
  assign words_enable = record_to_words | start_waiting | (launch_now & sending);

  clock_gate u_words_clock_gate (
    .clk         (clk),
    .enable      (words_enable),
    .test_enable (test_mode),
    .gated_clk   (words_gated_clk)
  );

  always_ff @(posedge words_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= 112'd0;
    end else if (record_to_words) begin
      words <= record[111:0];
    end else if (start_waiting) begin
      words <= waiting[111:0];
    end else begin
      words <= {words[95:0], 16'd0};
    end
  end

  // waiting record
  clock_gate u_waiting_clock_gate (
    .clk         (clk),
    .enable      (record_to_waiting),
    .test_enable (test_mode),
    .gated_clk   (waiting_gated_clk)
  );

  always_ff @(posedge waiting_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 128'd0;
    end else begin
      waiting <= record;
    end
  end

  // output registers on the launch clock
  always_comb begin
    next_data = 16'd0;
    if (start_waiting) begin
      next_data = waiting[127:112];
    end else if (start_record) begin
      next_data = record[127:112];
    end else if (start_early) begin
      next_data = early_word;
    end else if (sending) begin
      next_data = words[111:96];
    end
  end

  assign next_valid    = start | sending;
  assign output_enable = next_valid | result_valid;

  clock_gate u_output_clock_gate (
    .clk         (result_launch_clk),
    .enable      (output_enable),
    .test_enable (test_mode),
    .gated_clk   (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data  <= 16'd0;
      result_valid <= 1'b0;
      result_frame <= 1'b0;
    end else begin
      result_data  <= next_data;
      result_valid <= next_valid;
      result_frame <= start;
    end
  end

endmodule
