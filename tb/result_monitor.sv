`timescale 1ns/1ps

module result_monitor (
    input logic        result_clk,
    input logic        result_valid,
    input logic        result_frame,
    input logic [15:0] result_data,
    input logic        rst_n,
    input logic        clk
);

    localparam realtime SETUP = 6.5;
    localparam realtime HOLD = 1.0;

    typedef struct {
        bit [127:0] record;
        realtime    first_word;
    } received_t;

    received_t received[$];
    int errors = 0;
    int records = 0;
    bit checking = 0;
    realtime bundle_change = 0.0;
    realtime last_rise = -100.0;
    realtime reset_since = 0.0;
    bit [15:0] words[8];
    int count = 0;
    realtime start_time;

    task automatic complain(input string text);
        errors++;
        $display("check failed at %0.1f ns: result port %s", $realtime, text);
    endtask

    always @(result_data or result_valid or result_frame) begin
        bundle_change = $realtime;
        if (checking && rst_n && $realtime - last_rise < HOLD)
            complain($sformatf("output changed %0.3f ns after the result_clk rise", $realtime - last_rise));
    end

    // the reset time is trusted only once this block has run, since a clk edge in the same time step may see it late
    bit reset_seen = 1'b0;
    always @(negedge rst_n) begin
        reset_since = $realtime;
        reset_seen = 1'b1;
        count = 0;
    end
    always @(posedge rst_n) reset_seen = 1'b0;

    always @(posedge result_clk) begin
        last_rise = $realtime;
        if (checking && rst_n) begin
            if ($realtime - bundle_change < SETUP)
                complain($sformatf("output changed %0.3f ns before the result_clk rise", $realtime - bundle_change));
            if (result_valid === 1'b1) begin
                if (result_frame === 1'b1) begin
                    if (count != 0)
                        complain($sformatf("frame after %0d words of a record", count));
                    count = 0;
                    start_time = bundle_change;
                end
                else if (count == 0) begin
                    complain("word without a frame");
                end
                if (result_frame === 1'b1 || count != 0) begin
                    words[count] = result_data;
                    count++;
                end
                if (count == 8) begin
                    received.push_back('{{words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7]},
                                        start_time});
                    records++;
                    count = 0;
                end
            end
            else if (result_valid !== 1'b0 || result_frame !== 1'b0 || result_data !== 16'h0000) begin
                complain($sformatf("valid %b frame %b data %h between words", result_valid, result_frame, result_data));
            end
        end
    end

    // outputs held low while rst_n is low
    always @(posedge clk) begin
        if (checking && !rst_n && reset_seen && $realtime - reset_since > 2.0) begin
            if (result_clk !== 1'b0 || result_valid !== 1'b0 || result_frame !== 1'b0 || result_data !== 16'h0000)
                complain($sformatf("not low in reset: clk %b valid %b frame %b data %h",
                                   result_clk, result_valid, result_frame, result_data));
        end
    end

endmodule
