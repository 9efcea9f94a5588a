# rtl/tail_subtractor.sv
s/always_ff @(posedge fit_clk3 or negedge rst_n) begin/always_ff @(posedge fit_clk3) begin/
/always_ff @(posedge fit_clk3) begin/,/^  end$/ {
  /if (!rst_n) begin/d
  /fit_sample <= '0;/d
  /end else begin/d
  /^    end$/d
}
