`timescale 1ns/1ps

// channel against release 1.0's channel, same inputs
module wake_compare_tb;

  realtime period_ns = 7.2727;
  realtime phase_ns = 2.9;
  int seed = 1;
  int gap = 400;
  int spread = 11;
  int lone = 3;
  int trains = 6;
  int verbose = 0;

  logic clk = 1'b0;
  logic sample_clk = 1'b0;
  logic clk_rst_n = 1'b1;
  logic sample_rst_n = 1'b1;
  logic flush = 1'b0;
  logic armed = 1'b0;
  logic enable = 1'b1;
  logic [4:0] gain_shift = 5'd4;
  logic [8:0] fit_length = 9'd8;
  logic write_valid = 1'b0;
  logic [13:0] write_sample = '0;
  logic write_marker = 1'b0;
  logic write_disagree = 1'b0;
  logic coef_request = 1'b0;
  logic coef_write = 1'b0;
  logic coef_table = 1'b0;
  logic [7:0] coef_index = '0;
  logic [63:0] coef_write_data = '0;

  wire d_coef_done, r_coef_done;
  wire [63:0] d_coef_read_data, r_coef_read_data;
  wire d_result_valid, r_result_valid;
  wire [11:0] d_result_bunch, r_result_bunch;
  wire [35:0] d_result_re, r_result_re, d_result_im, r_result_im;
  wire [5:0] d_result_flags, r_result_flags;
  wire d_bunch_open, r_bunch_open;
  wire [11:0] d_open_bunch, r_open_bunch;
  wire d_fifo_overflow, r_fifo_overflow, d_marker_disagree, r_marker_disagree;
  wire d_spacing_error, r_spacing_error;
  wire d_sample_request, r_sample_request;

  bpm_channel #(.M(2)) dut (
    .clk(clk), .sample_clk(sample_clk), .clk_rst_n(clk_rst_n), .sample_rst_n(sample_rst_n),
    .flush(flush), .test_mode(1'b0), .scan_en(1'b0), .enable(enable), .armed(armed),
    .gain_shift(gain_shift), .fit_length(fit_length), .write_valid(write_valid),
    .write_sample(write_sample), .write_marker(write_marker), .write_disagree(write_disagree),
    .sample_request(d_sample_request),
    .coef_request(coef_request), .coef_write(coef_write), .coef_table(coef_table),
    .coef_index(coef_index), .coef_write_data(coef_write_data), .coef_done(d_coef_done),
    .coef_read_data(d_coef_read_data), .result_valid(d_result_valid), .result_bunch(d_result_bunch),
    .result_re(d_result_re), .result_im(d_result_im), .result_flags(d_result_flags),
    .bunch_open(d_bunch_open), .open_bunch(d_open_bunch), .fifo_overflow(d_fifo_overflow),
    .marker_disagree(d_marker_disagree), .spacing_error(d_spacing_error)
  );

  pre_bpm_channel #(.M(2)) ref_channel (
    .clk(clk), .sample_clk(sample_clk), .clk_rst_n(clk_rst_n), .sample_rst_n(sample_rst_n),
    .flush(flush), .test_mode(1'b0), .scan_en(1'b0), .enable(enable), .armed(armed),
    .gain_shift(gain_shift), .fit_length(fit_length), .write_valid(write_valid),
    .write_sample(write_sample), .write_marker(write_marker), .write_disagree(write_disagree),
    .sample_request(r_sample_request),
    .coef_request(coef_request), .coef_write(coef_write), .coef_table(coef_table),
    .coef_index(coef_index), .coef_write_data(coef_write_data), .coef_done(r_coef_done),
    .coef_read_data(r_coef_read_data), .result_valid(r_result_valid), .result_bunch(r_result_bunch),
    .result_re(r_result_re), .result_im(r_result_im), .result_flags(r_result_flags),
    .bunch_open(r_bunch_open), .open_bunch(r_open_bunch), .fifo_overflow(r_fifo_overflow),
    .marker_disagree(r_marker_disagree), .spacing_error(r_spacing_error)
  );

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("spread=%d", spread));
    void'($value$plusargs("lone=%d", lone));
    void'($value$plusargs("trains=%d", trains));
    void'($value$plusargs("verbose=%d", verbose));
    void'($urandom(seed));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(phase_ns);
    forever begin
      sample_clk = 1'b1;
      #5.0;
      sample_clk = 1'b0;
      #5.0;
    end
  end

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("MISMATCH at %0.2f ns: %s", $realtime, text);
  endfunction

  // results of each channel
  typedef struct packed {
    logic [11:0] bunch;
    logic [35:0] re;
    logic [35:0] im;
    logic [5:0] flags;
  } result_t;

  result_t d_results[$];
  result_t r_results[$];
  int d_pops[$];
  int r_pops[$];
  int edges = 0;

  always @(posedge clk) edges++;

  always @(negedge clk) begin
    if (d_result_valid) d_results.push_back({d_result_bunch, d_result_re, d_result_im, d_result_flags});
    if (r_result_valid) r_results.push_back({r_result_bunch, r_result_re, r_result_im, r_result_flags});
    if (dut.sample_load) d_pops.push_back({dut.head_marker, dut.head_disagree, dut.head_sample});
    if (ref_channel.sample_load) r_pops.push_back({ref_channel.head_marker, ref_channel.head_disagree, ref_channel.head_sample});
  end

  // overflow events and the write side's view of the FIFO occupancy
  int d_overflows = 0;
  int r_overflows = 0;
  int worst_fill = 0;
  always @(negedge clk) begin
    if (d_fifo_overflow) d_overflows++;
    if (r_fifo_overflow) r_overflows++;
  end

  function automatic int to_binary(input logic [3:0] g);
    logic [3:0] b;
    b[3] = g[3];
    for (int i = 2; i >= 0; i--) b[i] = b[i + 1] ^ g[i];
    return b;
  endfunction

  always @(negedge sample_clk) begin
    int fill;
    fill = (to_binary(dut.u_fifo.write_gray) - to_binary(dut.u_fifo.read_gray_sync)) & 15;
    if (fill > worst_fill) worst_fill = fill;
  end

  // marker pop edges, for the wake delay
  int d_marker_edge[$];
  int r_marker_edge[$];
  always @(negedge clk) begin
    if (dut.u_window.accepting && dut.u_fifo.head_valid) d_marker_edge.push_back(edges);
    if (ref_channel.u_window.accepting && ref_channel.u_fifo.head_valid) r_marker_edge.push_back(edges);
  end

  // coefficient port
  task automatic load_word(input bit memory, input int index, input bit [63:0] data);
    int wait_cycles = 0;
    @(posedge clk);
    coef_request <= 1'b1;
    coef_write <= 1'b1;
    coef_table <= memory;
    coef_index <= 8'(index);
    coef_write_data <= data;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (d_coef_done !== 1'b1 && wait_cycles < 100);
    coef_request <= 1'b0;
    coef_write <= 1'b0;
    if (d_coef_done !== 1'b1) fail("coefficient write not done");
  endtask

  function automatic bit [11:0] fraction(input real value);
    return 12'($rtoi(value * 2048.0));
  endfunction

  int number = 0;

  task automatic send(input int count, input bit marker_first, input bit disagree_first);
    for (int n = 0; n < count; n++) begin
      @(posedge sample_clk);
      write_valid <= 1'b1;
      write_sample <= 14'(number * 97 + 5);
      write_marker <= marker_first && n == 0;
      write_disagree <= disagree_first && n == 0;
      number++;
    end
  endtask

  initial begin
    int spacing;
    real decay;

    process::self().srandom(seed);
    #5.0;
    clk_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    #95.0;
    clk_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    for (int i = 0; i < 256; i++) begin
      decay = 0.9 * (0.985 ** i);
      load_word(1'b0, i, {40'h0, fraction(-0.2 * decay), fraction(decay)});
      load_word(1'b1, i, {fraction(0.01), fraction(-0.03), fraction(0.05 + 0.001 * (i % 7)), fraction(0.08)});
    end

    @(posedge clk);
    flush <= 1'b1;
    repeat (16) @(posedge clk);
    flush <= 1'b0;
    armed <= 1'b1;
    #400.0;

    for (int t = 0; t < trains; t++) begin
      send(gap + $urandom % spread, 1'b0, 1'b0);
      // a lone disagreement now and then
      if (lone > 0 && $urandom % lone == 0) begin
        send(1, 1'b0, 1'b1);
        send(20 + $urandom % 300, 1'b0, 1'b0);
      end
      repeat (3 + $urandom % 8) begin
        spacing = ($urandom % 4 == 0) ? 9 + $urandom % 7 : 16 + $urandom % 40;
        send(1, 1'b1, 1'b0);
        send(spacing - 1, 1'b0, 1'b0);
      end
      send(1, 1'b1, 1'b0);
    end
    send(600, 1'b0, 1'b0);
    repeat (50) @(posedge clk);

    if (d_results.size() != r_results.size())
      fail($sformatf("%0d results against %0d", d_results.size(), r_results.size()));
    for (int i = 0; i < d_results.size() && i < r_results.size(); i++)
      if (d_results[i] !== r_results[i]) fail($sformatf("result %0d differs: %h against %h", i, d_results[i], r_results[i]));
    if (d_pops.size() != r_pops.size())
      fail($sformatf("%0d window pops against %0d", d_pops.size(), r_pops.size()));
    for (int i = 0; i < d_pops.size() && i < r_pops.size(); i++)
      if (d_pops[i] !== r_pops[i]) begin
        fail($sformatf("window pop %0d differs: %h against %h", i, d_pops[i], r_pops[i]));
        break;
      end
    begin
      int worst_delay = -100;
      for (int i = 0; i < d_marker_edge.size() && i < r_marker_edge.size(); i++) begin
        if (d_marker_edge[i] - r_marker_edge[i] > worst_delay) worst_delay = d_marker_edge[i] - r_marker_edge[i];
        if (verbose) $display("marker %0d popped at %0d, ref %0d", i, d_marker_edge[i], r_marker_edge[i]);
      end
      $display("RESULT phase %0.2f results %0d/%0d pops %0d/%0d overflows %0d/%0d worst_fill %0d worst_marker_delay %0d",
               phase_ns, d_results.size(), r_results.size(), d_pops.size(), r_pops.size(),
               d_overflows, r_overflows, worst_fill, worst_delay);
    end
    if (errors == 0) $display("COMPARE PASS");
    else $display("COMPARE FAIL %0d", errors);
    $finish;
  end

endmodule
