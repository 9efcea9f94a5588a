`timescale 1ns/1ps

module xcheck_tb;

    realtime clk_period_ns = 7.2727;
    realtime sample_period_ns = 10.0;
    realtime power_up_ns = 40.0;
    realtime reset_ns = 100.0;
    int check_cycles = 400;

    logic clk = 1'b0;
    logic sample_clk = 1'b0;
    logic rst_n = 1'bx;
    logic [13:0] x_sample = '0;
    logic [13:0] y_sample = '0;
    logic [13:0] ref_sample = '0;
    logic x_marker = 1'b0;
    logic y_marker = 1'b0;
    logic ref_marker = 1'b0;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    wire [15:0] result_data;
    wire result_valid;
    wire result_frame;
    wire result_clk;
    wire spi_miso;

    churubusco dut (
        .x_sample(x_sample),
        .x_marker(x_marker),
        .y_sample(y_sample),
        .y_marker(y_marker),
        .ref_sample(ref_sample),
        .ref_marker(ref_marker),
        .clk(clk),
        .sample_clk(sample_clk),
        .rst_n(rst_n),
        .result_data(result_data),
        .result_valid(result_valid),
        .result_frame(result_frame),
        .result_clk(result_clk),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .test_mode(test_mode),
        .scan_en(scan_en)
    );

    // clocks
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($value$plusargs("cycles=%d", check_cycles));
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #2.9;
        forever #(sample_period_ns / 2.0) sample_clk = ~sample_clk;
    end

    // output watch
    wire [19:0] outputs = {result_valid, result_frame, result_clk, spi_miso, result_data};
    string names[20];
    bit checking = 1'b0;
    int unknown_events = 0;
    int samples = 0;

    initial begin
        names[19] = "result_valid";
        names[18] = "result_frame";
        names[17] = "result_clk";
        names[16] = "spi_miso";
        for (int i = 0; i < 16; i++)
            names[i] = $sformatf("result_data[%0d]", i);
    end

    task automatic judge(input string when);
        if (!checking || !$isunknown(outputs))
            return;
        unknown_events++;
        if (unknown_events <= 20)
            for (int i = 0; i < 20; i++)
                if ($isunknown(outputs[i]))
                    $display("unknown at %0.3f ns (%s): %s = %b", $realtime, when, names[i], outputs[i]);
    endtask

    always @(outputs) begin
        #0;
        judge("change");
    end

    always @(posedge clk) begin
        if (checking)
            samples++;
        judge("clk edge");
    end

    // unknown reset pin while the clocks start, then the minimum reset
    initial begin
        #(power_up_ns);
        $display("xcheck: before reset, %0d of 20 control outputs unknown", $countbits(outputs, 'x, 'z));
        rst_n = 1'b0;
        #(reset_ns);
        rst_n = 1'b1;
        checking = 1'b1;
        judge("release");
        repeat (check_cycles) @(posedge clk);
        #(clk_period_ns / 2.0);
        judge("end");
        $display("xcheck: rst_n low %0.1f ns, %0d clk edges watched after release, %0d unknown events",
                 reset_ns, samples, unknown_events);
        if (samples < check_cycles || unknown_events > 0)
            $display("XCHECK FAIL");
        else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
