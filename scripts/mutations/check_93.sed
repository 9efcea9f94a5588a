# rtl/window_control.sv
/end else if (flush) begin/,/end else begin/ s/result_valid <= 1'b0;/result_valid <= 1'b1;/
