# rtl/tail_subtractor.sv
/end else if (flush) begin/,/end else begin/ s/marker0 <= 1'b0;/marker0 <= 1'b1;/
