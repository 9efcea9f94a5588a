module record_packer #(
  parameter int M = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 flush,
  input  logic [2:0]           enable,
  input  logic [5:0]           basis_select,

  // channels, 0 X, 1 Y, 2 reference
  input  logic [2:0]           result_valid,
  input  logic [2:0][11:0]     result_bunch,
  input  logic [2:0][M*18-1:0] result_re,
  input  logic [2:0][M*18-1:0] result_im,
  input  logic [2:0][5:0]      result_flags,
  input  logic [2:0]           bunch_open,
  input  logic [2:0][11:0]     open_bunch,

  // record
  output logic                 early_valid,
  output logic [15:0]          early_word,
  output logic                 record_valid,
  output logic [127:0]         record,
  output logic                 busy,
  output logic                 active,

  // last-bunch set
  output logic [11:0]          last_bunch,
  output logic [7:0]           last_flags,
  output logic [2:0][M*18-1:0] last_re,
  output logic [2:0][M*18-1:0] last_im
);

  logic [2:0]           have;
  logic [2:0][11:0]     held_bunch;
  logic [2:0][5:0]      held_flags;
  logic [2:0]           arrive;
  logic [2:0]           present;
  logic [2:0][11:0]     bunch;
  logic [2:0][5:0]      flags;
  logic [11:0]          lead_bunch;
  logic [2:0]           agree;
  logic [2:0]           behind;
  logic                 all_present;
  logic                 complete;
  logic                 flush_last;
  logic                 flush_start;
  logic                 open;
  logic [11:0]          open_number;
  logic                 abandon_pending;
  logic [2:0]           abandon_wait;
  logic                 abandon_emit;
  logic [11:0]          abandon_bunch;
  logic [5:0]           flag_union;
  logic                 disabled;
  logic [7:0]           record_flags;
  logic [2:0][17:0]     report_re;
  logic [2:0][17:0]     report_im;
  logic [2:0][M*18-1:0] enabled_re;
  logic [2:0][M*18-1:0] enabled_im;
  logic                 held_gated_clk;
  logic                 record_gated_clk;
  logic                 last_gated_clk;
  logic                 abandon_gated_clk;

  // The amplitudes are read from the channels' result registers, which hold
  // until their next result. Bunch numbers and flags are held here.
  assign arrive = result_valid & enable;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      present[c] = have[c] | arrive[c];
      bunch[c]   = arrive[c] ? result_bunch[c] : held_bunch[c];
      flags[c]   = arrive[c] ? result_flags[c] : held_flags[c];
    end
  end

  // alignment by bunch number
  always_comb begin
    lead_bunch = enable[0] ? bunch[0] : (enable[1] ? bunch[1] : bunch[2]);
    for (int c = 0; c < 3; c++) begin
      agree[c] = ~enable[c] | (bunch[c] == lead_bunch);
    end
  end

  // A channel that holds an older bunch than another enabled channel has
  // lost step, and its result is dropped so that the others can pair.
  always_comb begin
    logic [11:0] ahead;
    for (int c = 0; c < 3; c++) begin
      behind[c] = 1'b0;
      for (int d = 0; d < 3; d++) begin
        ahead = bunch[d] - bunch[c];
        if (d != c && enable[d] && present[d] && ahead != 12'd0 && !ahead[11]) begin
          behind[c] = 1'b1;
        end
      end
    end
  end

  assign all_present = &(present | ~enable);
  assign complete    = (|enable) & all_present & (&agree) & ~flush_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have <= 3'd0;
    end else if (flush || complete) begin
      have <= 3'd0;
    end else begin
      have <= present & enable & ~behind;
    end
  end

  clock_gate u_held_clock_gate (
    .clk         (clk),
    .enable      (|arrive),
    .test_enable (test_mode),
    .gated_clk   (held_gated_clk)
  );

  always_ff @(posedge held_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_bunch <= '0;
      held_flags <= '0;
    end else begin
      held_bunch <= bunch;
      held_flags <= flags;
    end
  end

  // flush
  // The first flush cycle still sees the channels as they were, so a record
  // that completes then is sent. The abandoned record follows eight cycles
  // later, once the results buffer has surely written the first.
  assign flush_start = flush & ~flush_last;

  always_comb begin
    open        = 1'b0;
    open_number = 12'd0;
    for (int c = 2; c >= 0; c--) begin
      if (enable[c] && bunch_open[c]) begin
        open        = 1'b1;
        open_number = open_bunch[c];
      end
    end
    if (!complete) begin
      for (int c = 2; c >= 0; c--) begin
        if (enable[c] && present[c]) begin
          open        = 1'b1;
          open_number = bunch[c];
        end
      end
    end
  end

  assign abandon_emit = abandon_pending & (abandon_wait == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_last      <= 1'b0;
      abandon_pending <= 1'b0;
      abandon_wait    <= 3'd0;
    end else begin
      flush_last <= flush;
      if (flush_start && open) begin
        abandon_pending <= 1'b1;
        abandon_wait    <= 3'd0;
      end else if (abandon_emit) begin
        abandon_pending <= 1'b0;
      end else if (abandon_pending) begin
        abandon_wait <= abandon_wait + 3'd1;
      end
    end
  end

  clock_gate u_abandon_clock_gate (
    .clk         (clk),
    .enable      (flush_start),
    .test_enable (test_mode),
    .gated_clk   (abandon_gated_clk)
  );

  always_ff @(posedge abandon_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon_bunch <= 12'd0;
    end else begin
      abandon_bunch <= open_number;
    end
  end

  // record contents
  always_comb begin
    flag_union = 6'd0;
    for (int c = 0; c < 3; c++) begin
      if (enable[c]) begin
        flag_union = flag_union | flags[c];
      end
    end
  end

  assign disabled     = ~&enable;
  assign record_flags = {1'b0, flag_union, disabled};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      enabled_re[c] = enable[c] ? result_re[c] : '0;
      enabled_im[c] = enable[c] ? result_im[c] : '0;
      report_re[c]  = enabled_re[c][17:0];
      report_im[c]  = enabled_im[c][17:0];
      for (int m = 1; m < M; m++) begin
        if (basis_select[2*c +: 2] == 2'(m)) begin
          report_re[c] = enabled_re[c][m*18 +: 18];
          report_im[c] = enabled_im[c][m*18 +: 18];
        end
      end
    end
  end

  // first word for the result port in the cycle of completion
  assign early_valid = complete;
  assign early_word  = {lead_bunch, record_flags[7:4]};

  // record register
  clock_gate u_record_clock_gate (
    .clk         (clk),
    .enable      (complete | abandon_emit),
    .test_enable (test_mode),
    .gated_clk   (record_gated_clk)
  );

  always_ff @(posedge record_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= 128'd0;
    end else if (complete) begin
      record <= {lead_bunch, record_flags,
                 report_re[0], report_im[0],
                 report_re[1], report_im[1],
                 report_re[2], report_im[2]};
    end else begin
      record <= {abandon_bunch, 1'b1, 6'd0, disabled, 108'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= complete | abandon_emit;
    end
  end

  // last-bunch set, complete records only
  clock_gate u_last_clock_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (test_mode),
    .gated_clk   (last_gated_clk)
  );

  always_ff @(posedge last_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bunch <= 12'd0;
      last_flags <= 8'd0;
      last_re    <= '0;
      last_im    <= '0;
    end else begin
      last_bunch <= lead_bunch;
      last_flags <= record_flags;
      last_re    <= enabled_re;
      last_im    <= enabled_im;
    end
  end

  assign busy   = |have | abandon_pending;
  assign active = busy | flush_last | record_valid;

endmodule
