module window_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        flush,
  input  logic        armed,
  input  logic [8:0]  fit_length,
  input  logic        head_valid,
  input  logic        head_marker,
  input  logic        head_disagree,
  input  logic        fifo_overflow,
  input  logic        fit_busy,
  output logic        template_read,
  output logic [7:0]  template_index,
  output logic        sample_load,
  output logic        sample_fit,
  output logic        sample_first,
  output logic        marker_load,
  output logic        result_valid,
  output logic        update_start,
  output logic [11:0] result_bunch,
  output logic [5:0]  result_flags,
  output logic        bunch_open,
  output logic [11:0] open_bunch,
  output logic        marker_disagree,
  output logic        spacing_error,
  output logic        busy,
  output logic        active
);

  typedef enum logic [1:0] {
    IDLE,
    DROP,
    WINDOW
  } phase_t;

  phase_t      phase;
  logic [2:0]  drop_count;
  logic [7:0]  index;
  logic        fresh;
  logic        newer_open;
  logic        close_pending;
  logic        flag_tail_unknown;
  logic        flag_spacing;
  logic        flag_disagree;
  logic        flag_overflow;

  // head sample classification
  logic in_window;
  logic marker_ignored;
  logic closing;
  logic clipping;
  logic accepting;
  logic close;

  assign in_window = (phase == WINDOW);
  assign marker_ignored = head_marker & ((phase == DROP) | (in_window & index == 8'd0));
  assign closing = head_valid & head_marker & in_window & (index != 8'd0);
  assign sample_load = head_valid & in_window & ~closing;
  assign clipping = sample_load & (index == 8'd255);
  assign accepting = head_valid & head_marker & armed & ((phase == IDLE) | closing);
  assign close = closing | clipping;
  assign marker_load = closing;
  assign sample_fit = ({1'b0, index} < fit_length);
  assign sample_first = (index == 8'd0);

  // template prefetch for the sample behind the head
  assign template_read = (head_valid & phase == DROP & drop_count == 3'd7) | (sample_load & ~clipping);
  assign template_index = in_window ? index + 8'd1 : 8'd0;

  // flags of the closing window
  logic       close_short;
  logic [5:0] close_flags;

  assign close_short = clipping ? (fit_length > 9'd256) : ({1'b0, index} < fit_length);
  assign close_flags = {flag_tail_unknown,
                        close_short,
                        clipping,
                        flag_spacing | (closing & index < 8'd8),
                        flag_disagree | (sample_load & head_disagree),
                        flag_overflow | fifo_overflow};

  // datapath work from the marker to the phasor update
  assign busy = (phase != IDLE) | close_pending | update_start;

  // state clock
  // Between windows the state moves only for a marker or disagreement at the head, a flush, or
  // a result still in flight, so the clock is stopped otherwise.
  logic window_enable;
  logic window_clk;

  assign window_enable = flush | busy | result_valid | marker_disagree | spacing_error |
                         (head_valid & (head_marker | head_disagree));

  assign active = window_enable;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      drop_count <= '0;
      index <= '0;
    end else if (flush) begin
      phase <= IDLE;
    end else if (head_valid) begin
      if (accepting) begin
        phase <= DROP;
        drop_count <= 3'd1;
      end else if (close) begin
        phase <= IDLE;
      end else if (phase == DROP) begin
        drop_count <= drop_count + 3'd1;
        if (drop_count == 3'd7) begin
          phase <= WINDOW;
          index <= '0;
        end
      end else if (in_window) begin
        index <= index + 8'd1;
      end
    end
  end

  // working flags of the bunch whose window is open
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_tail_unknown <= 1'b0;
      flag_spacing <= 1'b0;
      flag_disagree <= 1'b0;
      flag_overflow <= 1'b0;
    end else if (flush) begin
      flag_tail_unknown <= 1'b0;
      flag_spacing <= 1'b0;
      flag_disagree <= 1'b0;
      flag_overflow <= 1'b0;
    end else if (accepting) begin
      flag_tail_unknown <= fresh;
      flag_spacing <= 1'b0;
      flag_disagree <= head_disagree;
      flag_overflow <= fifo_overflow;
    end else if (phase != IDLE) begin
      flag_spacing <= flag_spacing | (head_valid & marker_ignored);
      flag_disagree <= flag_disagree | (head_valid & head_disagree);
      flag_overflow <= flag_overflow | fifo_overflow;
    end
  end

  // closing bunch, held for its result
  logic closed_clk;

  clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (test_enable),
    .gated_clk   (closed_clk)
  );

  always_ff @(posedge closed_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_bunch <= '0;
      result_flags <= '0;
    end else begin
      result_bunch <= open_bunch;
      result_flags <= close_flags;
    end
  end

  // bunch numbering and result timing
  logic result_fire;

  assign result_fire = close_pending & ~fit_busy;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      bunch_open <= 1'b0;
      newer_open <= 1'b0;
      open_bunch <= '0;
      close_pending <= 1'b0;
      result_valid <= 1'b0;
      update_start <= 1'b0;
    end else if (flush) begin
      fresh <= 1'b1;
      bunch_open <= 1'b0;
      newer_open <= 1'b0;
      open_bunch <= '0;
      close_pending <= 1'b0;
      result_valid <= 1'b0;
      update_start <= 1'b0;
    end else begin
      result_valid <= result_fire;
      update_start <= result_fire & ~result_flags[3];
      if (accepting) begin
        fresh <= 1'b0;
      end
      if (close) begin
        close_pending <= 1'b1;
      end else if (result_fire) begin
        close_pending <= 1'b0;
      end
      if (result_fire) begin
        bunch_open <= newer_open | accepting;
        newer_open <= 1'b0;
        if (newer_open || accepting) begin
          open_bunch <= open_bunch + 12'd1;
        end
      end else if (accepting) begin
        if (bunch_open) begin
          newer_open <= 1'b1;
        end else begin
          bunch_open <= 1'b1;
          open_bunch <= fresh ? 12'd0 : open_bunch + 12'd1;
        end
      end
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_disagree <= 1'b0;
      spacing_error <= 1'b0;
    end else begin
      marker_disagree <= head_valid & head_disagree;
      spacing_error <= head_valid & ((head_marker & marker_ignored) | (closing & index < 8'd8));
    end
  end

endmodule
