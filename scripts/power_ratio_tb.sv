`timescale 1ns/1ps

module power_ratio_dump;

    localparam int WINDOWS = 3;

    string vcd_path;
    realtime starts[WINDOWS];
    realtime ends[WINDOWS];

    initial begin : dump
        if (!$value$plusargs("vcd=%s", vcd_path))
            disable dump;
        void'($value$plusargs("idle_start_ns=%f", starts[0]));
        void'($value$plusargs("idle_end_ns=%f", ends[0]));
        void'($value$plusargs("full_start_ns=%f", starts[1]));
        void'($value$plusargs("full_end_ns=%f", ends[1]));
        void'($value$plusargs("chan_off_start_ns=%f", starts[2]));
        void'($value$plusargs("chan_off_end_ns=%f", ends[2]));
        $dumpfile(vcd_path);
        for (int i = 0; i < WINDOWS; i++) begin
            #(starts[i] - $realtime);
            if (i == 0)
                $dumpvars(0, churubusco_tb.dut);
            else
                $dumpon;
            $display("power dump on %0.0f", $realtime);
            #(ends[i] - $realtime);
            $dumpoff;
            $display("power dump off %0.0f", $realtime);
        end
    end

endmodule
