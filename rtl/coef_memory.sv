module coef_memory (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        template_read,
  input  logic [7:0]  template_index,
  input  logic        weight_read,
  input  logic [7:0]  weight_address,
  output logic [47:0] template_data,
  output logic [47:0] weight_data,
  input  logic        coef_request,
  input  logic        coef_write,
  input  logic        coef_table,
  input  logic [7:0]  coef_index,
  input  logic [63:0] coef_write_data,
  output logic        coef_done,
  output logic [63:0] coef_read_data,
  output logic        access_active
);

  logic [63:0] template_word;
  logic [63:0] weight_word;
  logic        template_select;
  logic        weight_select;

  // host accesses come only while the datapath is idle
  assign template_select = template_read | (coef_request & ~coef_table);
  assign weight_select = weight_read | (coef_request & coef_table);

  sram_256x64 u_template_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (template_select),
    .write      (coef_request & coef_write),
    .address    (coef_request ? coef_index : template_index),
    .write_data (coef_write_data),
    .read_data  (template_word)
  );

  sram_256x64 u_weight_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (weight_select),
    .write      (coef_request & coef_write),
    .address    (coef_request ? coef_index : weight_address),
    .write_data (coef_write_data),
    .read_data  (weight_word)
  );

  assign template_data = template_word[47:0];
  assign weight_data = weight_word[47:0];

  // host read data registered one cycle after the access
  logic access_pending;
  logic read_pending;
  logic read_table;
  logic read_clk;

  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (coef_request | access_pending | coef_done),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      read_pending <= 1'b0;
      read_table <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      access_pending <= coef_request;
      read_pending <= coef_request & ~coef_write;
      if (coef_request) begin
        read_table <= coef_table;
      end
      coef_done <= access_pending;
    end
  end

  assign access_active = access_pending | coef_done;

  clock_gate u_read_gate (
    .clk         (datapath_clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_data <= '0;
    end else begin
      coef_read_data <= read_table ? weight_word : template_word;
    end
  end

endmodule
