`timescale 1ns/1ps

module reset_trace;

`define CORE churubusco_tb.dut.u_core

    initial begin
        #0.01;
        $display("trace %0.2f ns: rst_n %b clk_rst_n %b sample_rst_n %b flush %b", $realtime, `CORE.u_reset_control.rst_n,
                 `CORE.clk_rst_n, `CORE.sample_rst_n, `CORE.u_reset_control.flush);
        $display("trace %0.2f ns: span counts x %0d y %0d ref %0d", $realtime, `CORE.u_channel_x.u_fifo.span_count,
                 `CORE.u_channel_y.u_fifo.span_count, `CORE.u_channel_ref.u_fifo.span_count);
    end

    always @(`CORE.clk_rst_n or `CORE.sample_rst_n or `CORE.u_reset_control.rst_n)
        $display("trace %0.2f ns: rst_n %b clk_rst_n %b sample_rst_n %b", $realtime, `CORE.u_reset_control.rst_n,
                 `CORE.clk_rst_n, `CORE.sample_rst_n);

    always @(`CORE.u_control_registers.marker_disagree_seen or `CORE.u_control_registers.fifo_overflow_seen)
        $display("trace %0.2f ns: status marker disagreement %b, FIFO overflow %b (events in: disagreement %b, overflow %b)",
                 $realtime, `CORE.u_control_registers.marker_disagree_seen, `CORE.u_control_registers.fifo_overflow_seen,
                 `CORE.u_control_registers.marker_disagree, `CORE.u_control_registers.fifo_overflow);

    // just after rst_n rises, before either domain leaves reset
    initial begin
        #205.0;
        $display("trace %0.2f ns: span counts x %0d y %0d ref %0d", $realtime, `CORE.u_channel_x.u_fifo.span_count,
                 `CORE.u_channel_y.u_fifo.span_count, `CORE.u_channel_ref.u_fifo.span_count);
        $display("trace %0.2f ns: overflow toggle, synchronized, seen: x %b %b %b y %b %b %b ref %b %b %b", $realtime,
                 `CORE.u_channel_x.u_fifo.overflow_toggle, `CORE.u_channel_x.u_fifo.overflow_toggle_sync,
                 `CORE.u_channel_x.u_fifo.overflow_toggle_seen, `CORE.u_channel_y.u_fifo.overflow_toggle,
                 `CORE.u_channel_y.u_fifo.overflow_toggle_sync, `CORE.u_channel_y.u_fifo.overflow_toggle_seen,
                 `CORE.u_channel_ref.u_fifo.overflow_toggle, `CORE.u_channel_ref.u_fifo.overflow_toggle_sync,
                 `CORE.u_channel_ref.u_fifo.overflow_toggle_seen);
        $display("trace %0.2f ns: reference FIFO entries %h %h %h %h %h %h %h %h, write pointer %h, read pointer %h", $realtime,
                 `CORE.u_channel_ref.u_fifo.g_entry[0].stored, `CORE.u_channel_ref.u_fifo.g_entry[1].stored,
                 `CORE.u_channel_ref.u_fifo.g_entry[2].stored, `CORE.u_channel_ref.u_fifo.g_entry[3].stored,
                 `CORE.u_channel_ref.u_fifo.g_entry[4].stored, `CORE.u_channel_ref.u_fifo.g_entry[5].stored,
                 `CORE.u_channel_ref.u_fifo.g_entry[6].stored, `CORE.u_channel_ref.u_fifo.g_entry[7].stored,
                 `CORE.u_channel_ref.u_fifo.write_gray, `CORE.u_channel_ref.u_fifo.read_gray);
    end

endmodule
