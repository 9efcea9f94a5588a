`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 4096;

    realtime period_ns = 40.0;
    int cycles = 0;
    int seed = 1;
    int delay[CHAINS];
    int invert[CHAINS];

    logic clk = 1'b1;
    logic sample_clk = 1'b1;
    logic rst_n = 1'b1;
    logic [13:0] x_sample = '0;
    logic [13:0] y_sample = '0;
    logic [13:0] ref_sample = '0;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;

    wire [15:0] result_data;
    wire result_valid;
    wire result_frame;
    wire result_clk;
    wire spi_miso;

    churubusco dut (
        .x_sample(x_sample),
        .x_marker(1'b0),
        .y_sample(y_sample),
        .y_marker(1'b0),
        .ref_sample(ref_sample),
        .ref_marker(1'b0),
        .clk(clk),
        .sample_clk(sample_clk),
        .rst_n(rst_n),
        .result_data(result_data),
        .result_valid(result_valid),
        .result_frame(result_frame),
        .result_clk(result_clk),
        .spi_sclk(1'b0),
        .spi_cs_n(1'b1),
        .spi_mosi(1'b0),
        .spi_miso(spi_miso),
        .test_mode(test_mode),
        .scan_en(scan_en)
    );

    logic [CHAINS-1:0] shifted_in[MAX_CYCLES];
    logic [CHAINS-1:0] shifted_out[MAX_CYCLES];

    function automatic logic [CHAINS-1:0] scan_outputs();
        return result_data[CHAINS-1:0];
    endfunction

    task automatic drive(input logic [CHAINS-1:0] bits);
        {ref_sample[1:0], y_sample[2:0], x_sample[2:0]} = {bits[7:6], bits[5:3], bits[2:0]};
    endtask

    // Both clocks rise together. Inputs change 5 ns after the rising edge, so the falling-edge
    // registers at the head of a chain take them in the same cycle, and outputs are read 5 ns
    // before the next rising edge.
    initial begin
        logic [CHAINS-1:0] bits;
        int errors;
        int mismatches;
        int unknown;
        int found;
        int wrong;
        logic expected;

        errors = 0;

        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        for (int i = 0; i < CHAINS; i++) begin
            delay[i] = -1;
            invert[i] = 0;
            void'($value$plusargs($sformatf("delay%0d=%%d", i), delay[i]));
            void'($value$plusargs($sformatf("invert%0d=%%d", i), invert[i]));
            if (delay[i] < 1 || delay[i] >= cycles)
                errors++;
        end
        if (cycles < 1 || cycles > MAX_CYCLES || errors > 0) begin
            $display("scan shift: bad arguments, %0d cycles", cycles);
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        void'($urandom(seed));

        for (int k = 0; k < cycles; k++) begin
            #5.0;
            bits = CHAINS'($urandom);
            shifted_in[k] = bits;
            drive(bits);
            #(period_ns / 2.0 - 5.0);
            clk = 1'b0;
            sample_clk = 1'b0;
            #(period_ns / 2.0 - 5.0);
            shifted_out[k] = scan_outputs();
            #5.0;
            clk = 1'b1;
            sample_clk = 1'b1;
        end

        for (int i = 0; i < CHAINS; i++) begin
            mismatches = 0;
            unknown = 0;
            found = -1;
            for (int k = delay[i]; k < cycles; k++) begin
                expected = shifted_in[k - delay[i]][i] ^ invert[i][0];
                if ($isunknown(shifted_out[k][i]))
                    unknown++;
                else if (shifted_out[k][i] !== expected)
                    mismatches++;
            end
            // on a failure, find the shift at which the chain does return the pattern
            if (mismatches + unknown > 0)
                for (int d = 0; d < cycles - 32 && found < 0; d++) begin
                    wrong = 0;
                    for (int k = d; k < cycles; k++)
                        if (shifted_out[k][i] !== (shifted_in[k - d][i] ^ invert[i][0]))
                            wrong++;
                    if (wrong == 0)
                        found = d;
                end
            $display("shift chain %0d: expected after %0d cycles, %0d bits compared, %0d wrong, %0d unknown%s",
                     i, delay[i], cycles - delay[i], mismatches, unknown,
                     mismatches + unknown == 0 ? "" :
                     found < 0 ? ", pattern not found at any shift" : $sformatf(", pattern found after %0d cycles", found));
            errors += mismatches + unknown;
        end

        if (errors == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule
