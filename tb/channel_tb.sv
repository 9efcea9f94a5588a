`timescale 1ns/1ps

module channel_tb;

    localparam int BUNCHES = 60;
    localparam int LATENCY_LIMIT = 11;

    realtime period_ns = 7.2727;
    int seed = 1;

    logic clk = 1'b0;
    logic sample_clk = 1'b0;
    logic clk_rst_n = 1'b0;
    logic sample_rst_n = 1'b0;
    logic flush = 1'b0;
    logic armed = 1'b0;
    logic [4:0] gain_shift = 5'd4;
    logic [8:0] fit_length = 9'd8;
    logic write_valid = 1'b0;
    logic [13:0] write_sample = '0;
    logic write_marker = 1'b0;
    logic coef_request = 1'b0;
    logic coef_write = 1'b0;
    logic coef_table = 1'b0;
    logic [7:0] coef_index = '0;
    logic [63:0] coef_write_data = '0;

    wire coef_done;
    wire [63:0] coef_read_data;
    wire result_valid;
    wire [11:0] result_bunch;
    wire [35:0] result_re;
    wire [35:0] result_im;
    wire [5:0] result_flags;
    wire bunch_open;
    wire [11:0] open_bunch;
    wire fifo_overflow;
    wire marker_disagree;
    wire spacing_error;

    bpm_channel #(.M(2)) dut (
        .clk(clk),
        .sample_clk(sample_clk),
        .clk_rst_n(clk_rst_n),
        .sample_rst_n(sample_rst_n),
        .flush(flush),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .enable(1'b1),
        .armed(armed),
        .gain_shift(gain_shift),
        .fit_length(fit_length),
        .write_valid(write_valid),
        .write_sample(write_sample),
        .write_marker(write_marker),
        .write_disagree(1'b0),
        .coef_request(coef_request),
        .coef_write(coef_write),
        .coef_table(coef_table),
        .coef_index(coef_index),
        .coef_write_data(coef_write_data),
        .coef_done(coef_done),
        .coef_read_data(coef_read_data),
        .result_valid(result_valid),
        .result_bunch(result_bunch),
        .result_re(result_re),
        .result_im(result_im),
        .result_flags(result_flags),
        .bunch_open(bunch_open),
        .open_bunch(open_bunch),
        .fifo_overflow(fifo_overflow),
        .marker_disagree(marker_disagree),
        .spacing_error(spacing_error)
    );

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($urandom(seed));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #2.9;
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
        $display("check failed at %0.1f ns: %s", $realtime, text);
    endfunction

    // sample values are unique over the run, so a popped sample is known by its value
    function automatic bit [13:0] sample_value(input int number);
        return 14'(number * 97 + 5);
    endfunction

    // last window samples, and the last edge at which each was at the FIFO head
    bit [13:0] last_samples[$];
    int popped[bit [13:0]];
    int edges = 0;
    int worst = 0;
    int windows = 0;
    bit measuring = 1'b0;

    always @(posedge clk) begin
        edges++;
        if (measuring && dut.head_valid === 1'b1 && dut.head_marker === 1'b0)
            popped[dut.head_sample] = edges;
    end

    always @(dut.phasor_re or dut.phasor_im) begin
        int latency;
        if (measuring && last_samples.size() > 0 && popped.exists(last_samples[0])) begin
            latency = edges - popped[last_samples[0]];
            void'(last_samples.pop_front());
            windows++;
            if (latency > worst)
                worst = latency;
            if (latency > LATENCY_LIMIT)
                fail($sformatf("phasor written %0d cycles after the window's last sample left the FIFO", latency));
        end
    end

    // coefficient port, one word at a time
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
        end while (coef_done !== 1'b1 && wait_cycles < 100);
        coef_request <= 1'b0;
        coef_write <= 1'b0;
        if (coef_done !== 1'b1)
            fail($sformatf("coefficient write %0d:%0d not done", memory, index));
    endtask

    function automatic bit [11:0] fraction(input real value);
        return 12'($rtoi(value * 2048.0));
    endfunction

    int spacing[$];
    int window_count = 0;

    initial begin
        int number;
        int length;
        real decay;

        #100.0;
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
        measuring = 1'b1;

        // irregular train at 100 MS/s after a lead-in, ended by a clipped window
        number = 0;
        repeat (64) begin
            @(posedge sample_clk);
            write_valid <= 1'b1;
            write_sample <= sample_value(number);
            write_marker <= 1'b0;
            number++;
        end
        for (int b = 0; b < BUNCHES; b++)
            spacing.push_back(b < 20 ? 16 : 16 + $urandom % 30);
        for (int b = 0; b <= BUNCHES; b++) begin
            length = b < BUNCHES ? spacing[b] : 300;
            for (int n = 0; n < length; n++) begin
                @(posedge sample_clk);
                write_valid <= 1'b1;
                write_sample <= sample_value(number);
                write_marker <= n == 0;
                if (b < BUNCHES && n == length - 1) begin
                    last_samples.push_back(sample_value(number));
                    window_count++;
                end
                number++;
            end
        end
        @(posedge sample_clk);
        write_valid <= 1'b0;
        repeat (50) @(posedge clk);

        $display("phasor latency: worst %0d cycles over %0d windows", worst, windows);
        $display("FIGURE phasor_latency_cycles %0d", worst);
        if (windows == 0 || windows != window_count)
            fail($sformatf("%0d phasor updates seen for %0d windows closed by a marker", windows, window_count));
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("BENCH FAIL: %0d checks failed", errors);
            $error("bench failed");
        end
        $finish;
    end

    initial begin
        #2_000_000.0;
        fail("watchdog");
        $display("BENCH FAIL: watchdog");
        $error("bench failed");
        $finish;
    end

endmodule
