module results_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         record_valid,
  input  logic [127:0] record,
  input  logic         copy_request,
  input  logic [6:0]   copy_slot,
  input  logic [2:0]   read_word,
  output logic         copy_done,
  output logic [15:0]  read_data,
  output logic [15:0]  record_count,
  output logic         active
);

  logic         write_pending;
  logic         write_low;
  logic         copy_from_record;
  logic         copy_from_ram;
  logic         read_low;
  logic         capture_low;
  logic         record_copied;
  logic         all_written;
  logic         slot_written;
  logic         read_blank;
  logic         capture_blank;
  logic [6:0]   read_slot;
  logic         ram_select;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [63:0]  ram_write_data;
  logic [63:0]  ram_read_data;
  logic         write_slot_free;
  logic         write_done;
  logic [63:0]  holding_high;
  logic [63:0]  holding_low;
  logic [127:0] holding;
  logic         high_enable;
  logic         low_enable;
  logic         high_gated_clk;
  logic         low_gated_clk;
  logic         count_gated_clk;

  // A copy of the slot that is being written is taken from the record
  // itself, which is what the slot will hold once both halves are written.
  // Other copies use the RAM ahead of a pending record write, so a read never
  // waits and meets the SPI turnaround.
  assign copy_from_record = copy_request & (write_pending | record_valid) & (copy_slot == record_count[6:0]);
  assign copy_from_ram    = copy_request & ~copy_from_record;
  assign write_slot_free  = ~copy_from_ram & ~read_low;
  assign write_done       = write_pending & write_slot_free & write_low;

  // A slot that has never been written reads as zero, because the RAM holds
  // no defined value there after power-up.
  assign slot_written = all_written | (copy_slot < record_count[6:0]);

  // copy sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_low      <= 1'b0;
      capture_low   <= 1'b0;
      record_copied <= 1'b0;
      copy_done     <= 1'b0;
      read_slot     <= 7'd0;
      read_blank    <= 1'b0;
      capture_blank <= 1'b0;
    end else begin
      read_low      <= copy_from_ram;
      capture_low   <= read_low;
      read_blank    <= copy_from_ram & ~slot_written;
      capture_blank <= read_blank;
      record_copied <= copy_from_record;
      copy_done     <= read_low | record_copied;
      if (copy_request) begin
        read_slot <= copy_slot;
      end
    end
  end

  assign active = write_pending | read_low | capture_low | record_copied | copy_done;

  // record write, two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_low     <= 1'b0;
    end else begin
      if (record_valid) begin
        write_pending <= 1'b1;
        write_low     <= 1'b0;
      end else if (write_pending && write_slot_free) begin
        write_low <= ~write_low;
        if (write_low) begin
          write_pending <= 1'b0;
        end
      end
    end
  end

  clock_gate u_count_clock_gate (
    .clk         (clk),
    .enable      (write_done),
    .test_enable (test_mode),
    .gated_clk   (count_gated_clk)
  );

  always_ff @(posedge count_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 16'd0;
      all_written  <= 1'b0;
    end else begin
      record_count <= record_count + 16'd1;
      if (record_count[6:0] == 7'd127) begin
        all_written <= 1'b1;
      end
    end
  end

  // ram port
  always_comb begin
    ram_select     = 1'b0;
    ram_write      = 1'b0;
    ram_address    = {record_count[6:0], write_low};
    ram_write_data = write_low ? record[63:0] : record[127:64];
    if (copy_from_ram) begin
      ram_select  = 1'b1;
      ram_address = {copy_slot, 1'b0};
    end else if (read_low) begin
      ram_select  = 1'b1;
      ram_address = {read_slot, 1'b1};
    end else if (write_pending) begin
      ram_select = 1'b1;
      ram_write  = 1'b1;
    end
  end

  sram_256x64 u_results_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (ram_select),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // holding register
  assign high_enable = copy_from_record | read_low;
  assign low_enable  = copy_from_record | capture_low;

  clock_gate u_high_clock_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (test_mode),
    .gated_clk   (high_gated_clk)
  );

  clock_gate u_low_clock_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (test_mode),
    .gated_clk   (low_gated_clk)
  );

  always_ff @(posedge high_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_high <= 64'd0;
    end else if (read_low) begin
      holding_high <= read_blank ? 64'd0 : ram_read_data;
    end else begin
      holding_high <= record[127:64];
    end
  end

  always_ff @(posedge low_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_low <= 64'd0;
    end else if (capture_low) begin
      holding_low <= capture_blank ? 64'd0 : ram_read_data;
    end else begin
      holding_low <= record[63:0];
    end
  end

  assign holding   = {holding_high, holding_low};
  assign read_data = holding[127 - 16 * read_word -: 16];

endmodule
