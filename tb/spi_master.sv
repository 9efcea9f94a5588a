`timescale 1ns/1ps

module spi_master (
    output logic sclk,
    output logic cs_n,
    output logic mosi,
    input  logic miso,
    input  logic rst_n,
    input  logic clk
);

    localparam realtime HALF_PERIOD = 50.0;
    localparam realtime SELECT_SETUP = 50.0;
    localparam realtime SELECT_HOLD = 50.0;
    localparam realtime SELECT_GAP = 200.0;
    localparam realtime MOSI_SETUP = 20.0;
    localparam realtime MISO_VALID = 45.0;

    int errors = 0;
    bit checking = 0;
    bit reading = 0;
    bit expect_quiet = 0;
    realtime last_fall = 0.0;
    realtime last_deselect = -1000.0;
    realtime miso_change = 0.0;
    realtime last_rise = 0.0;
    realtime frame_start = 0.0;
    int frames = 0;

    initial begin
        sclk = 1'b0;
        cs_n = 1'b1;
        mosi = 1'b0;
    end

    always @(miso) miso_change = $realtime;

    // miso register changes at most every second clk cycle
    logic miso_seen = 1'b0;
    bit miso_moved = 1'b0;
    int unknown_reports = 0;
    always @(posedge clk) begin
        miso_moved <= checking && rst_n && (miso !== miso_seen);
        miso_seen <= miso;
        if (checking && rst_n && miso_moved && (miso !== miso_seen)) begin
            errors++;
            $display("check failed at %0.1f ns: spi_miso changed in two consecutive clk cycles", $realtime);
        end
    end

    // miso held low while rst_n is low
    realtime reset_since = 0.0;
    bit reset_seen = 1'b0;
    always @(negedge rst_n) begin
        reset_since = $realtime;
        reset_seen = 1'b1;
    end
    always @(posedge rst_n) reset_seen = 1'b0;
    always @(posedge clk) begin
        if (checking && !rst_n && reset_seen && $realtime - reset_since > 2.0 && miso !== 1'b0) begin
            errors++;
            $display("check failed at %0.1f ns: spi_miso is %b in reset", $realtime, miso);
        end
    end

    task automatic shift_bit(input bit first, input bit out, input bit check_data, output bit in);
        if (!first) begin
            #(HALF_PERIOD - MOSI_SETUP);
            mosi = out;
            #(MOSI_SETUP);
        end
        else begin
            mosi = out;
            #(SELECT_SETUP);
        end
        sclk = 1'b1;
        last_rise = $realtime;
        in = miso;
        // judged where the host samples it, because after a frame's last bit the pin shows the read-ahead word
        if (checking && rst_n && $isunknown(in)) begin
            errors++;
            if (unknown_reports++ < 10)
                $display("check failed at %0.1f ns: spi_miso is unknown at the sclk rise", $realtime);
        end
        if (checking && check_data && reset_since < frame_start && miso_change > last_fall + MISO_VALID &&
            miso_change < last_rise) begin
            errors++;
            $display("check failed at %0.1f ns: spi_miso changed %0.1f ns after the sclk fall",
                     $realtime, miso_change - last_fall);
        end
        if (checking && expect_quiet && rst_n && reset_since < frame_start && in !== 1'b0) begin
            errors++;
            $display("check failed at %0.1f ns: spi_miso is %b during a command or reset", $realtime, in);
        end
        #(HALF_PERIOD);
        sclk = 1'b0;
        last_fall = $realtime;
    endtask

    task automatic select();
        if ($realtime < last_deselect + SELECT_GAP)
            #(last_deselect + SELECT_GAP - $realtime);
        cs_n = 1'b0;
        frame_start = $realtime;
        frames++;
    endtask

    task automatic deselect();
        #(SELECT_HOLD);
        cs_n = 1'b1;
        mosi = 1'b0;
        last_deselect = $realtime;
    endtask

    // one frame: command, then data words in or out with auto-increment
    task automatic transfer(input bit read, input bit [14:0] address, input int count,
                            ref bit [15:0] words[$], input bit quiet = 1'b0);
        bit [15:0] command;
        bit in_bit;
        bit [15:0] word;

        command = {read, address};
        select();
        expect_quiet = 1'b1;
        for (int i = 15; i >= 0; i--)
            shift_bit(i == 15, command[i], 1'b0, in_bit);
        expect_quiet = quiet;
        for (int w = 0; w < count; w++) begin
            word = read ? 16'h0000 : words[w];
            for (int i = 15; i >= 0; i--) begin
                shift_bit(1'b0, word[i], read, in_bit);
                if (read)
                    word[i] = in_bit;
            end
            if (read)
                words.push_back(word);
        end
        expect_quiet = 1'b0;
        deselect();
    endtask

    task automatic write(input bit [14:0] address, input bit [15:0] data);
        bit [15:0] words[$];
        words.push_back(data);
        transfer(1'b0, address, 1, words);
    endtask

    task automatic write_burst(input bit [14:0] address, ref bit [15:0] words[$]);
        transfer(1'b0, address, words.size(), words);
    endtask

    task automatic read(input bit [14:0] address, output bit [15:0] data);
        bit [15:0] words[$];
        transfer(1'b1, address, 1, words);
        data = words[0];
    endtask

    task automatic read_burst(input bit [14:0] address, input int count, ref bit [15:0] words[$]);
        words.delete();
        transfer(1'b1, address, count, words);
    endtask

    // frame cut short after some bits, chip select left low
    task automatic partial(input bit [31:0] bits, input int count);
        bit in_bit;
        select();
        for (int i = 0; i < count; i++)
            shift_bit(i == 0, bits[31 - i], 1'b0, in_bit);
    endtask

    task automatic release_select();
        deselect();
    endtask

    // random levels on every pin, as before a first reset
    task automatic scramble(input realtime duration);
        realtime stop = $realtime + duration;
        while ($realtime < stop) begin
            #(5.0 + ($urandom % 40));
            sclk = 1'($urandom);
            cs_n = 1'($urandom);
            mosi = 1'($urandom);
        end
        sclk = 1'b0;
        mosi = 1'b0;
        cs_n = 1'b1;
        last_deselect = $realtime;
    endtask

    // time from the chip select fall to the sclk rise that completes data word n
    function automatic realtime word_done_offset(input int word);
        return SELECT_SETUP + (16.0 * (word + 2) - 1.0) * 2.0 * HALF_PERIOD;
    endfunction

endmodule
