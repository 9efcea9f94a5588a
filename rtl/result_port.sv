module result_port (
  input  logic         clk,
  input  logic         record_clk,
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
  output logic         overrun,
  output logic         active
);

  logic         launch_divider;
  logic         clock_running;
  logic         forward_rst_n;
  logic         prepare_now;
  logic         result_launch_clk;
  logic [3:0]   remaining;
  logic         sending;
  logic         continuing;
  logic         first_word;
  logic         claimed;
  logic         waiting_valid;
  logic [127:0] waiting;
  logic [127:0] words;
  logic         start_waiting;
  logic         start_record;
  logic         start_early;
  logic         record_to_words;
  logic         record_to_waiting;
  logic         words_enable;
  logic         words_gated_clk;
  logic         waiting_gated_clk;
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

  // forwarded clock, rising 1.5 clk periods after each launch edge
  // Its falling-edge register is released by a local register, because the
  // reset net of the whole core cannot reach it within half a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_running <= 1'b0;
    end else begin
      clock_running <= 1'b1;
    end
  end

  assign forward_rst_n = test_mode ? rst_n : clock_running;

  always_ff @(negedge clk or negedge forward_rst_n) begin
    if (!forward_rst_n) begin
      result_clk <= 1'b0;
    end else begin
      result_clk <= ~launch_divider;
    end
  end

  // The launch clock rises at the clk edges where the divider goes high. The
  // words for it are prepared at the edges in between, so the output
  // registers never sample a value that changes at their own edge.
  assign prepare_now = launch_divider;

  // record selection
  // The top word was launched since the last preparing edge, so each
  // preparing edge moves on to the next word or the next record. A record
  // that completes in a preparing cycle takes its first word from the
  // packer's header and the rest from the packer's register a cycle later.
  assign sending       = (remaining != 4'd0);
  assign continuing    = (remaining > 4'd1);
  assign start_waiting = prepare_now & ~continuing & waiting_valid;
  assign start_record  = prepare_now & ~continuing & ~waiting_valid & record_valid & ~claimed;
  assign start_early   = prepare_now & ~continuing & ~waiting_valid & ~record_valid & early_valid;

  assign record_to_words   = record_valid & (claimed | start_record);
  assign record_to_waiting = record_valid & ~record_to_words & (~waiting_valid | start_waiting);

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining     <= 4'd0;
      first_word    <= 1'b0;
      claimed       <= 1'b0;
      waiting_valid <= 1'b0;
      overrun       <= 1'b0;
    end else begin
      claimed <= start_early;
      overrun <= record_valid & ~record_to_words & ~record_to_waiting;
      if (prepare_now) begin
        if (continuing) begin
          remaining  <= remaining - 4'd1;
          first_word <= 1'b0;
        end else if (start_waiting || start_record || start_early) begin
          remaining  <= 4'd8;
          first_word <= 1'b1;
        end else begin
          remaining  <= 4'd0;
          first_word <= 1'b0;
        end
      end
      if (record_to_waiting) begin
        waiting_valid <= 1'b1;
      end else if (start_waiting) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  // words of the record being sent, the next one on top
  assign words_enable = record_to_words | start_waiting | start_early | (prepare_now & continuing);

  assign active = sending | waiting_valid | claimed | overrun;

  clock_gate u_words_clock_gate (
    .clk         (record_clk),
    .enable      (words_enable),
    .test_enable (test_mode),
    .gated_clk   (words_gated_clk)
  );

  always_ff @(posedge words_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= 128'd0;
    end else if (start_waiting) begin
      words <= waiting;
    end else if (start_record) begin
      words <= record;
    end else if (start_early) begin
      words[127:112] <= early_word;
    end else if (claimed) begin
      words[111:0] <= record[111:0];
    end else begin
      words <= {words[111:0], 16'd0};
    end
  end

  // waiting record
  clock_gate u_waiting_clock_gate (
    .clk         (record_clk),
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
  assign output_enable = sending | result_valid;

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
      result_data  <= sending ? words[127:112] : 16'd0;
      result_valid <= sending;
      result_frame <= first_word;
    end
  end

endmodule
