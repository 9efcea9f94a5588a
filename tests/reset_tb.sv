`timescale 1ns/1ps

module reset_tb;

    localparam int SAMPLE_LIMIT = 1024;
    localparam int RECORD_LIMIT = 64;
    localparam int WRITE_LIMIT = 256;

    localparam bit [14:0] ID = 15'h0000;
    localparam bit [14:0] CONTROL = 15'h0001;
    localparam bit [14:0] STATUS = 15'h0003;
    localparam bit [14:0] RECORD_COUNT = 15'h0004;
    localparam bit [14:0] BASIS_SELECT = 15'h0005;
    localparam bit [14:0] GAIN_SHIFT = 15'h0010;
    localparam bit [14:0] LAST_BUNCH = 15'h0100;

    localparam bit [15:0] STICKY_BITS = 16'h01FC;
    localparam bit [47:0] MARKERS = 48'h4000_4000_4000;
    localparam realtime RESET_NS = 100.0;
    localparam realtime SELECT_GAP_NS = 200.0;
    localparam realtime LOST_NS = 300.0;

    // from the chip select fall to the last sclk rise of a one-word frame
    localparam realtime WORD_FRAME_NS = 3150.0;

    // clocks and pins, every one driven from time zero
    realtime period_ns = 7.2727;
    realtime sample_phase = 3.1;
    int seed = 1;
    string test_name = "power_up";
    string case_folder = "tests/reset";

    logic clk = 1'b0;
    bit clk_stopped = 1'b0;
    logic sample_clk = 1'b0;
    logic rst_n = 1'b0;
    logic [47:0] lanes = '0;

    wire [15:0] result_data;
    wire result_valid;
    wire result_frame;
    wire result_clk;
    wire spi_sclk;
    wire spi_cs_n;
    wire spi_mosi;
    wire spi_miso;

    churubusco dut (
        .x_sample(lanes[45:32]),
        .x_marker(lanes[46]),
        .y_sample(lanes[29:16]),
        .y_marker(lanes[30]),
        .ref_sample(lanes[13:0]),
        .ref_marker(lanes[14]),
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
        .test_mode(1'b0),
        .scan_en(1'b0)
    );

    spi_master u_spi (
        .sclk(spi_sclk),
        .cs_n(spi_cs_n),
        .mosi(spi_mosi),
        .miso(spi_miso),
        .rst_n(rst_n),
        .clk(clk)
    );

    result_monitor u_result (
        .result_clk(result_clk),
        .result_valid(result_valid),
        .result_frame(result_frame),
        .result_data(result_data),
        .rst_n(rst_n),
        .clk(clk)
    );

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_folder));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($urandom(seed));
        sample_phase = 1.3 + 0.001 * ($urandom % 7000);
        forever begin
            #(period_ns / 2.0);
            if (!clk_stopped || clk)
                clk = ~clk;
        end
    end

    initial begin
        #(sample_phase);
        forever begin
            sample_clk = 1'b1;
            #5.0;
            sample_clk = 1'b0;
            #5.0;
        end
    end

    // edges as the bench drives them
    realtime clk_rise = 0.0;
    realtime clk_period = 7.2727;
    int clk_rises = 0;

    always @(posedge clk) begin
        if (clk_rises > 0 && $realtime - clk_rise < 1.5 * period_ns)
            clk_period = $realtime - clk_rise;
        clk_rise = $realtime;
        clk_rises++;
    end

    // verdict
    int errors = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors <= 100)
            $display("check failed at %0.1f ns: %s", $realtime, text);
    endfunction

    // outputs low in rst_n, from the first clk edge that the reset synchronizer takes
    int reset_edges = 0;

    always @(posedge clk)
        reset_edges = rst_n ? 0 : reset_edges + 1;

    always @(negedge clk) begin
        if (!rst_n && reset_edges > 0 && (spi_miso !== 1'b0 || result_clk !== 1'b0 || result_valid !== 1'b0 ||
                                          result_frame !== 1'b0 || result_data !== 16'h0000))
            fail($sformatf("outputs in rst_n: spi_miso %b result_clk %b valid %b frame %b data %h",
                           spi_miso, result_clk, result_valid, result_frame, result_data));
    end

    // a frame whose chip select fell before the clk domain left reset is ignored
    realtime select_time = 0.0;
    realtime leave_time = 0.0;
    int ignored_frames = 0;

    always @(negedge spi_cs_n)
        select_time = $realtime;

    always @(posedge rst_n) begin
        @(posedge clk);
        @(posedge clk);
        if (rst_n)
            leave_time = $realtime;
    end

    always @(posedge clk) begin
        if (rst_n && spi_cs_n === 1'b0 && select_time < leave_time && spi_miso !== 1'b0)
            fail("spi_miso high in a frame that started before the clk domain left reset");
    end

    always @(posedge spi_cs_n)
        if (select_time < leave_time && leave_time > 0.0)
            ignored_frames++;

    // converter buses
    typedef struct {
        bit [47:0] word;
        int index;
    } lane_entry_t;

    lane_entry_t stream[$];

    function automatic bit [47:0] noise();
        return {2'b00, 14'($urandom), 2'b00, 14'($urandom), 2'b00, 14'($urandom)};
    endfunction

    always @(posedge sample_clk) begin
        lane_entry_t entry;
        #3.0;
        if (stream.size() > 0) begin
            entry = stream.pop_front();
            lanes <= entry.word;
        end
        else begin
            lanes <= 48'h0;
        end
    end

    task automatic wait_stream_done();
        while (stream.size() > 0)
            @(posedge sample_clk);
        @(posedge sample_clk);
    endtask

    function automatic void push_word(input bit [47:0] word, input int count = 1);
        for (int i = 0; i < count; i++)
            stream.push_back('{word, -1});
    endfunction

    // A case's samples from its first marker, with the markers after the cut dropped. An entry
    // pushed less than 3 ns after a sample_clk rise is driven then and taken at the next rise.
    task automatic push_train(input bench_case item, input int cut_marker = -1, input int last = -1);
        int stop = last < 0 ? item.samples.size() - 1 : last;
        for (int i = 0; i <= stop; i++)
            stream.push_back('{cut_marker >= 0 && i > cut_marker ? item.samples[i] & ~MARKERS : item.samples[i], i});
        if (last < 0)
            push_word(48'h0, 280);
    endtask

    // expected records and scoring
    typedef struct {
        bit [127:0] record;
        bit [127:0] mask;
        bit optional;
        string label;
    } expected_t;

    expected_t expected[$];
    int matched = 0;
    int received_since_reset = 0;
    bit loose = 1'b0;

    function automatic string fields(input bit [127:0] record);
        return $sformatf("bunch %0d flags %08b X %05h %05h Y %05h %05h ref %05h %05h",
                         record[127:116], record[115:108], record[107:90], record[89:72],
                         record[71:54], record[53:36], record[35:18], record[17:0]);
    endfunction

    function automatic void expect_record(input bit [127:0] record, input string label, input bit optional = 1'b0,
                                          input bit [127:0] mask = '1);
        expected.push_back('{record, mask, optional, label});
    endfunction

    function automatic bit [127:0] abandoned(input int bunch);
        return {12'(bunch), 8'h80, 108'h0};
    endfunction

    function automatic void score(input bit [127:0] record);
        received_since_reset++;
        if (loose)
            return;
        while (expected.size() > 0 && expected[0].optional &&
               (record & expected[0].mask) !== (expected[0].record & expected[0].mask))
            void'(expected.pop_front());
        if (expected.size() == 0) begin
            fail($sformatf("unexpected record %h (%s)", record, fields(record)));
            return;
        end
        if ((record & expected[0].mask) !== (expected[0].record & expected[0].mask))
            fail($sformatf("%s\n    expected %h (%s)\n    got      %h (%s)", expected[0].label,
                           expected[0].record, fields(expected[0].record), record, fields(record)));
        else
            matched++;
        void'(expected.pop_front());
    endfunction

    always @(posedge clk) begin
        while (u_result.received.size() > 0) begin
            score(u_result.received[0].record);
            void'(u_result.received.pop_front());
        end
    end

    task automatic wait_records(input string where, input realtime limit = 8000.0);
        realtime start = $realtime;
        while (expected.size() > 0 && $realtime - start < limit) begin
            @(posedge clk);
            while (expected.size() > 0 && expected[0].optional && $realtime - start > 2000.0)
                void'(expected.pop_front());
        end
        repeat (40) @(posedge clk);
        if (expected.size() > 0) begin
            fail($sformatf("%s: %0d records not received, first %s %h (%s)", where, expected.size(),
                           expected[0].label, expected[0].record, fields(expected[0].record)));
            expected.delete();
        end
    endtask

    // register access
    task automatic reg_write(input bit [14:0] address, input bit [15:0] data);
        u_spi.write(address, data);
    endtask

    task automatic reg_check(input bit [14:0] address, input bit [15:0] want, input string what,
                             input bit [15:0] mask = 16'hFFFF);
        bit [15:0] data;
        u_spi.read(address, data);
        if ((data & mask) !== (want & mask))
            fail($sformatf("%s: register %04h reads %04h, expected %04h (mask %04h)", what, address, data, want, mask));
    endtask

    task automatic burst_check(input bit [14:0] address, input bit [15:0] want[$], input string what);
        bit [15:0] words[$];
        u_spi.read_burst(address, want.size(), words);
        foreach (want[i])
            if (words[i] !== want[i])
                fail($sformatf("%s: register %04h reads %04h, expected %04h", what, address + 15'(i), words[i], want[i]));
    endtask

    // the gap between frames, waited out so that the next frame starts when it is called
    task automatic wait_select_gap();
        if ($realtime < u_spi.last_deselect + SELECT_GAP_NS + 1.0)
            #(u_spi.last_deselect + SELECT_GAP_NS + 1.0 - $realtime);
    endtask

    // the chip select fall of the next frame that the SPI master starts
    task automatic frame_started(input int frames_before, output realtime start);
        wait (u_spi.frames > frames_before);
        start = u_spi.frame_start;
    endtask

    task automatic wait_idle(input string where);
        bit [15:0] status;
        for (int i = 0; i < 50; i++) begin
            u_spi.read(STATUS, status);
            if (status[1:0] == 2'b00)
                return;
        end
        fail($sformatf("%s: chip still armed or busy, STATUS %04h", where, status));
    endtask

    // case files, in the format of the model's cases
    bit [31:0] meta_file[0:7];
    bit [31:0] write_file[0:WRITE_LIMIT - 1];
    bit [47:0] sample_file[0:SAMPLE_LIMIT - 1];
    bit [127:0] record_file[0:RECORD_LIMIT - 1];
    bit [15:0] last_file[0:63];

    function automatic bench_case load_case(input string name);
        bench_case item = new();
        string folder = {case_folder, "/", name, "/"};

        item.name = name;
        meta_file = '{default: '0};
        $readmemh({folder, "meta.hex"}, meta_file);
        foreach (item.meta[i])
            item.meta[i] = meta_file[i];
        if (item.meta[0] == 0 || item.meta[0] > SAMPLE_LIMIT || item.meta[1] > RECORD_LIMIT ||
            item.meta[2] > WRITE_LIMIT || item.meta[5] > 64) begin
            fail($sformatf("case %s is missing or larger than the testbench holds", name));
            return null;
        end
        $readmemh({folder, "config.hex"}, write_file);
        for (int i = 0; i < item.meta[2]; i++)
            item.writes.push_back(write_file[i]);
        $readmemh({folder, "samples.hex"}, sample_file);
        for (int i = 0; i < item.meta[0]; i++)
            item.samples.push_back(sample_file[i]);
        $readmemh({folder, "records.hex"}, record_file);
        for (int i = 0; i < item.meta[1]; i++)
            item.records.push_back(record_file[i]);
        $readmemh({folder, "lastfit.hex"}, last_file);
        for (int i = 0; i < item.meta[5]; i++)
            item.last_set.push_back(last_file[i]);
        return item;
    endfunction

    bench_case train;
    bench_case train_lost;

    // configuration
    function automatic bit [15:0] written(input bit [14:0] address);
        bit [15:0] data = 16'h0000;
        foreach (train.writes[i])
            if (train.writes[i][30:16] == address)
                data = train.writes[i][15:0];
        return data;
    endfunction

    task automatic load_tables();
        bit [15:0] words[$];
        bit [14:0] start = 0;
        bit [14:0] address;

        foreach (train.writes[i]) begin
            address = train.writes[i][30:16];
            if (address < 15'h4000)
                continue;
            if (words.size() > 0 && address != start + 15'(words.size())) begin
                u_spi.write_burst(start, words);
                words.delete();
            end
            if (words.size() == 0)
                start = address;
            words.push_back(train.writes[i][15:0]);
        end
        if (words.size() > 0)
            u_spi.write_burst(start, words);
    endtask

    // gain shifts and fit lengths, which rst_n sets back; the enables and basis select keep their reset values
    task automatic load_registers();
        bit [15:0] words[$];
        for (int i = 0; i < 7; i++)
            words.push_back(written(GAIN_SHIFT + 15'(i)));
        u_spi.write_burst(GAIN_SHIFT, words);
    endtask

    // reset values and the first frame after rst_n
    task automatic release_reset();
        rst_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
        #0.2;
    endtask

    task automatic check_reset_values(input string what, input bit full = 1'b0);
        bit [15:0] zeros[$];
        burst_check(ID, '{16'hC0B5, 16'h0000, 16'h0007, 16'h0000, 16'h0000, 16'h0000, 16'h0001}, what);
        burst_check(GAIN_SHIFT, '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0100, 16'h0100, 16'h0100}, what);
        if (full) begin
            for (int i = 0; i < 38; i++)
                zeros.push_back(16'h0000);
            burst_check(LAST_BUNCH, zeros, what);
        end
    endtask

    task automatic assert_reset();
        foreach (expected[i])
            if (!expected[i].optional) begin
                fail($sformatf("%0d records not received before rst_n, first %s", expected.size() - i, expected[i].label));
                break;
            end
        rst_n = 1'b0;
        stream.delete();
        expected.delete();
    endtask

    task automatic pulse_reset(input string what);
        assert_reset();
        #(RESET_NS);
        release_reset();
        received_since_reset = 0;
        check_reset_values(what);
    endtask

    // cut of a train whose bunch is open when a reset takes effect at the sample given
    int cut_marker;
    int cut_bunch;
    int cut_margin = 40;

    function automatic void pick_cut(input bench_case item, input int reset_sample);
        int found[$];
        item.markers(found);
        cut_marker = found[0];
        cut_bunch = 0;
        foreach (found[i])
            if (found[i] <= reset_sample - cut_margin) begin
                cut_marker = found[i];
                cut_bunch = i;
            end
    endfunction

    function automatic void expect_train(input bench_case item, input int count, input string what);
        for (int i = 0; i < count && i < item.records.size(); i++)
            expect_record(item.records[i], $sformatf("%s, %s record %0d", what, item.name, i));
    endfunction

    // reset and release of the sample_clk domain, seen only through the probe
    realtime sample_reset_time = 0.0;
    realtime sample_release_time = 0.0;

    // waits after a flush before the first marker, in sample_clk periods
    function automatic int after_capture_reset();
        return int'($ceil((LOST_NS + 6.0 * period_ns) / 10.0)) + 1;
    endfunction

    function automatic int after_arming();
        return int'($ceil((LOST_NS + 22.0 * period_ns) / 10.0)) + 1;
    endfunction

    // The train's first marker is taken at the (m + 1)-th sample_clk rise after the time given. With the
    // probe the marker counts as lost unless that rise comes after the release of the sample_clk
    // domain, and the expectation follows. Without it, m must place the marker 300 ns after the flush.
    bench_case following;
    realtime marker_edge;

    task automatic play_after(input realtime since, input int m, input string what, input int reset_sample = -1);
        marker_edge = sample_phase + 10.0 * ($floor((since - sample_phase) / 10.0) + 1.0 + m);
        if ($realtime > marker_edge - 9.0)
            fail($sformatf("%s: train meant for %0.1f ns queued late", what, marker_edge));
        else
            #(marker_edge - 9.0 - $realtime);
        if (reset_sample < 0) begin
            push_train(train);
        end
        else begin
            pick_cut(train, reset_sample);
            push_train(train, cut_marker, reset_sample + 30);
        end

        following = train;
`ifdef RESET_PROBE
        #(marker_edge + 0.5 - $realtime);
        if (dut.u_core.sample_rst_n !== 1'b1 || sample_release_time >= marker_edge - 0.001) begin
            following = train_lost;
            what = {what, ", first marker in the sample_clk domain reset"};
        end
        else if (sample_release_time > sample_reset_time && marker_edge - sample_release_time < 100.0) begin
            what = {what, $sformatf(", first marker %0.0f ns after the sample_clk domain left reset", marker_edge - sample_release_time)};
        end
`endif
        if (reset_sample < 0) begin
            expect_train(following, following.records.size(), what);
        end
        else begin
            pick_cut(following, reset_sample);
            expect_train(following, cut_bunch, what);
        end
    endtask

    // sample_clk branches after rst_n
    // From rst_n until a marker reaches the capture registers, no span or pending write is left, so
    // every channel's sample_clk gate must stay closed. The gate cells keep their names in every
    // form of the design, so this check also runs on netlists and in sign-off.
    string branch_names[3] = '{"x", "y", "ref"};
    bit branches_quiet = 1'b0;
    int branch_checks = 0;

    always @(negedge rst_n)
        branches_quiet = 1'b1;

    always @(posedge sample_clk)
        if (lanes[46] || lanes[30] || lanes[14])
            branches_quiet = 1'b0;

    always @(negedge sample_clk)
        if (branches_quiet) begin
            branch_checks++;
            for (int c = 0; c < 3; c++)
                if (cell_probe::enable({"u_core.u_channel_", branch_names[c], ".u_sample_clk_gate.u_cell"}) !== 1'b0)
                    fail($sformatf("channel %s sample_clk gate enable %b after rst_n with no marker since",
                                   branch_names[c],
                                   cell_probe::enable({"u_core.u_channel_", branch_names[c], ".u_sample_clk_gate.u_cell"})));
        end

    // reset probe, for RTL runs only: netlists have no hierarchy below the top
    int probe_checks[3] = '{0, 0, 0};
    int probe_asserts[3] = '{0, 0, 0};

`ifdef RESET_PROBE
    // A random start draws a register apart from the level of its asynchronous reset, and a
    // derived reset drawn low never falls, so registers behind closed clock gates would keep their
    // drawn values through rst_n. One drawn high leaves the state drawn until the first clock edge,
    // where RTL assertions sample it. Each derived reset is therefore forced high for 0.5 ns and
    // then low until both clocks have risen once, which is the level that rst_n, low from time zero,
    // gives them in silicon. The clk domain reset is also forced inside its driver, whose own
    // registers see that copy.
    initial begin
        force dut.u_core.clk_rst_n = 1'b1;
        force dut.u_core.u_reset_control.clk_rst_n = 1'b1;
        force dut.u_core.sample_rst_n = 1'b1;
        force dut.u_core.u_result_port.forward_rst_n = 1'b1;
        #0.5;
        force dut.u_core.clk_rst_n = 1'b0;
        force dut.u_core.u_reset_control.clk_rst_n = 1'b0;
        force dut.u_core.sample_rst_n = 1'b0;
        force dut.u_core.u_result_port.forward_rst_n = 1'b0;
        fork
            @(posedge clk);
            @(posedge sample_clk);
        join
        #0.1;
        release dut.u_core.clk_rst_n;
        release dut.u_core.u_reset_control.clk_rst_n;
        release dut.u_core.sample_rst_n;
        release dut.u_core.u_result_port.forward_rst_n;
        if (rst_n !== 1'b0)
            fail("rst_n must be low while the derived resets are settled");
    end

    always @(negedge dut.u_core.sample_rst_n)
        sample_reset_time = $realtime;

    always @(posedge dut.u_core.sample_rst_n)
        sample_release_time = $realtime;

`define SAMPLE_SIDE(path, name) \
        if (path.u_fifo.write_pending !== 1'b0) text = {text, " ", name, ".write_pending"}; \
        if (path.u_fifo.write_gray !== 4'h0) text = {text, " ", name, ".write_gray"}; \
        if (path.u_fifo.read_gray_sync !== 4'h0) text = {text, " ", name, ".read_gray_sync"}; \
        if (path.u_fifo.overflow_toggle !== 1'b0) text = {text, " ", name, ".overflow_toggle"}; \
        if (path.u_fifo.span_count !== 9'h000) text = {text, " ", name, ".span_count"}; \
        if ({path.u_fifo.g_entry[0].stored, path.u_fifo.g_entry[1].stored, path.u_fifo.g_entry[2].stored, \
             path.u_fifo.g_entry[3].stored, path.u_fifo.g_entry[4].stored, path.u_fifo.g_entry[5].stored, \
             path.u_fifo.g_entry[6].stored, path.u_fifo.g_entry[7].stored} !== 128'h0) \
            text = {text, " ", name, ".entries"}; \
        if (path.sample_enable !== 1'b0) text = {text, " ", name, ".sample_enable"};

`define CAPTURE_SIDE(path, name) \
        if (path.sample !== 14'h0 || path.marker !== 1'b0 || path.enable_sync !== 1'b1) \
            text = {text, " ", name};

`define READ_SIDE(path, name) \
        if (path.u_fifo.read_gray !== 4'h0 || path.u_fifo.write_gray_sync !== 4'h0) text = {text, " ", name, ".pointers"}; \
        if (path.u_fifo.overflow_toggle_sync !== 1'b0 || path.u_fifo.overflow_toggle_seen !== 1'b0 || \
            path.u_fifo.overflow !== 1'b0) text = {text, " ", name, ".overflow"}; \
        if (path.u_window.phase !== 2'd0 || path.u_window.index !== 8'h0 || path.u_window.drop_count !== 3'h0) \
            text = {text, " ", name, ".window"}; \
        if (path.u_window.fresh !== 1'b1 || path.u_window.bunch_open !== 1'b0 || path.u_window.newer_open !== 1'b0 || \
            path.u_window.open_bunch !== 12'h0 || path.u_window.close_pending !== 1'b0 || \
            path.u_window.result_valid !== 1'b0) text = {text, " ", name, ".bunch"}; \
        if (path.u_window.result_bunch !== 12'h0 || path.u_window.result_flags !== 6'h0) \
            text = {text, " ", name, ".result"}; \
        if (path.u_updater.phasor_re !== 18'h0 || path.u_updater.phasor_im !== 18'h0) text = {text, " ", name, ".phasor"};

`define FLUSHED_SIDE(path, name) \
        if (path.u_fifo.read_gray !== path.u_fifo.write_gray_sync) text = {text, " ", name, ".read_gray"}; \
        if (path.u_fifo.overflow !== 1'b0 || path.u_fifo.overflow_toggle_sync !== path.u_fifo.overflow_toggle_seen) \
            text = {text, " ", name, ".overflow"}; \
        if (path.u_window.phase !== 2'd0 || path.u_window.fresh !== 1'b1 || path.u_window.bunch_open !== 1'b0 || \
            path.u_window.newer_open !== 1'b0 || path.u_window.open_bunch !== 12'h0 || \
            path.u_window.close_pending !== 1'b0) text = {text, " ", name, ".window"}; \
        if (path.u_updater.phasor_re !== 18'h0 || path.u_updater.phasor_im !== 18'h0) text = {text, " ", name, ".phasor"};

    // registers of the sample_clk domain, which sample_rst_n clears
    function automatic string sample_dirty();
        string text = "";
        `SAMPLE_SIDE(dut.u_core.u_channel_x, "x")
        `SAMPLE_SIDE(dut.u_core.u_channel_y, "y")
        `SAMPLE_SIDE(dut.u_core.u_channel_ref, "ref")
        `CAPTURE_SIDE(dut.u_core.u_capture_x, "capture_x")
        `CAPTURE_SIDE(dut.u_core.u_capture_y, "capture_y")
        `CAPTURE_SIDE(dut.u_core.u_capture_ref, "capture_ref")
        if (dut.u_core.u_marker_vote.write_valid !== 1'b0)
            text = {text, " write_valid"};
        return text;
    endfunction

    // registers of the clk domain behind gated branches, which clk_rst_n clears
    function automatic string clk_dirty();
        string text = "";
        `READ_SIDE(dut.u_core.u_channel_x, "x")
        `READ_SIDE(dut.u_core.u_channel_y, "y")
        `READ_SIDE(dut.u_core.u_channel_ref, "ref")
        if (dut.u_core.u_record_packer.have !== 3'h0 || dut.u_core.u_record_packer.record_valid !== 1'b0 ||
            dut.u_core.u_record_packer.abandon_pending !== 1'b0 || dut.u_core.u_record_packer.record !== 128'h0 ||
            dut.u_core.u_record_packer.last_bunch !== 12'h0 || dut.u_core.u_record_packer.last_flags !== 8'h0)
            text = {text, " packer"};
        if (dut.u_core.u_results_buffer.record_count !== 16'h0 || dut.u_core.u_results_buffer.write_pending !== 1'b0)
            text = {text, " results_buffer"};
        if (dut.u_core.u_result_port.remaining !== 4'h0 || dut.u_core.u_result_port.waiting_valid !== 1'b0 ||
            dut.u_core.u_result_port.claimed !== 1'b0 || dut.u_core.u_result_port.overrun !== 1'b0 ||
            dut.u_core.u_result_port.words !== 128'h0 || dut.u_core.u_result_port.waiting !== 128'h0 ||
            dut.u_core.u_result_port.launch_divider !== 1'b0 || dut.u_core.u_result_port.clock_running !== 1'b0)
            text = {text, " result_port"};
        if (dut.u_core.u_spi_port.bit_count !== 4'h0 || dut.u_core.u_spi_port.header_done !== 1'b0 ||
            dut.u_core.u_spi_port.read_frame !== 1'b0 || dut.u_core.u_spi_port.bus_request !== 1'b0 ||
            dut.u_core.u_spi_port.shift !== 16'h0 || dut.u_core.u_spi_port.address !== 15'h0 ||
            dut.u_core.u_spi_port.data_out !== 16'h0 || dut.u_core.u_spi_port.cs_seen_high !== 1'b0 ||
            dut.u_core.u_spi_port.sync_ready !== 1'b0)
            text = {text, " spi_port"};
        if (dut.u_core.u_control_registers.arm !== 1'b0 || dut.u_core.u_control_registers.capture_reset !== 1'b0 ||
            dut.u_core.u_control_registers.arm_start !== 1'b0 || dut.u_core.u_control_registers.channel_enable !== 3'b111 ||
            dut.u_core.u_control_registers.basis_select !== 6'h0 || dut.u_core.u_control_registers.gain_shift !== 15'h0 ||
            dut.u_core.u_control_registers.fit_length !== {3{9'h100}} ||
            dut.u_core.u_control_registers.configuration_error !== 1'b0 ||
            dut.u_core.u_control_registers.fifo_overflow_seen !== 1'b0 ||
            dut.u_core.u_control_registers.marker_disagree_seen !== 3'h0 ||
            dut.u_core.u_control_registers.spacing_error_seen !== 1'b0 ||
            dut.u_core.u_control_registers.port_overrun_seen !== 1'b0 ||
            dut.u_core.u_control_registers.staging !== 48'h0 || dut.u_core.u_control_registers.held_flags !== 8'h0)
            text = {text, " control_registers"};
        if (dut.u_core.u_reset_control.arm_count !== 4'h0 || dut.u_core.flush !== 1'b0)
            text = {text, " reset_control"};
        return text;
    endfunction

    // read sides, windows and phasors once a flush has held for four edges
    function automatic string flush_dirty();
        string text = "";
        `FLUSHED_SIDE(dut.u_core.u_channel_x, "x")
        `FLUSHED_SIDE(dut.u_core.u_channel_y, "y")
        `FLUSHED_SIDE(dut.u_core.u_channel_ref, "ref")
        return text;
    endfunction

    task automatic probe_judge(input int kind, input string text);
        string names[3] = '{"sample_clk domain reset", "clk domain reset", "flush"};
        probe_checks[kind]++;
        if (text != "")
            fail($sformatf("probe: %s asserted, not cleared:%s", names[kind], text));
    endtask

    // sampled just after each reset asserts, before any edge of the clock that would clear the
    // register otherwise, and again in every cycle while it is held
    always @(negedge dut.u_core.sample_rst_n) begin
        probe_asserts[0]++;
        #0.01;
        if (dut.u_core.sample_rst_n === 1'b0)
            probe_judge(0, sample_dirty());
    end

    always @(negedge sample_clk)
        if (dut.u_core.sample_rst_n === 1'b0)
            probe_judge(0, sample_dirty());

    always @(negedge dut.u_core.clk_rst_n) begin
        probe_asserts[1]++;
        #0.01;
        if (dut.u_core.clk_rst_n === 1'b0)
            probe_judge(1, clk_dirty());
    end

    always @(negedge clk)
        if (dut.u_core.clk_rst_n === 1'b0)
            probe_judge(1, clk_dirty());

    int flush_edges = 0;

    always @(posedge clk) begin
        if (dut.u_core.flush === 1'b1 && dut.u_core.clk_rst_n === 1'b1) begin
            if (flush_edges == 0)
                probe_asserts[2]++;
            flush_edges++;
        end
        else begin
            flush_edges = 0;
        end
    end

    always @(negedge clk)
        if (flush_edges >= 4 && dut.u_core.flush === 1'b1)
            probe_judge(2, flush_dirty());

    // the drawn start, before the settle releases the derived resets
    initial begin
        #0.2;
        $display("probe: start state, registers of the probe off their reset values:%s%s", sample_dirty(), clk_dirty());
    end

    function automatic void probe_report();
        $display("probe: sample_clk domain reset asserted %0d times, clk domain reset %0d times, flush %0d times; %0d, %0d and %0d checks",
                 probe_asserts[0], probe_asserts[1], probe_asserts[2], probe_checks[0], probe_checks[1], probe_checks[2]);
        if (probe_checks[0] == 0 || probe_checks[1] == 0)
            fail("probe: no reset was checked");
    endfunction
`else
    function automatic void probe_report();
    endfunction
`endif

    // phase coverage of the resets swept against the converter's writes
    int phase_bins[4][8];

    function automatic void note_phase(input realtime sample_rise);
        realtime since_clk = $realtime - clk_rise;
        int clk_edges = int'(($realtime - sample_rise - since_clk) / clk_period + 0.5);
        int bin = int'(since_clk / clk_period * 8.0);
        if (clk_edges < 0)
            clk_edges = 0;
        if (clk_edges > 3)
            clk_edges = 3;
        if (bin > 7)
            bin = 7;
        phase_bins[clk_edges][bin]++;
    endfunction

    function automatic void report_phases(input string what);
        string text = "";
        int hit = 0;
        for (int e = 0; e < 4; e++) begin
            text = {text, " |"};
            for (int b = 0; b < 8; b++) begin
                text = {text, $sformatf(" %0d", phase_bins[e][b])};
                hit += phase_bins[e][b] > 0;
            end
        end
        $display("%s: resets by clk rises since the converter write (0, 1, 2, 3+) and eighth of the clk period:%s (%0d of 32 bins)",
                 what, text, hit);
        for (int e = 0; e < 4; e++)
            for (int b = 0; b < 8; b++)
                phase_bins[e][b] = 0;
    endfunction

    // shared start: the power-up reset, then the tables and registers of the train
    task automatic power_up(input bit tables = 1'b1);
        #(RESET_NS);
        release_reset();
        check_reset_values("after the power-up reset");
        if (tables) begin
            load_tables();
            load_registers();
        end
    endtask

    task automatic disarm(input string what);
        reg_write(CONTROL, 16'h0000);
        wait_idle(what);
    endtask

    task automatic final_train(input string what);
        reg_write(CONTROL, 16'h0001);
        play_after(u_spi.last_rise, after_arming(), what);
        wait_stream_done();
        wait_records(what);
        reg_check(RECORD_COUNT, 16'(received_since_reset), {what, ", record count"});
        disarm(what);
        reg_check(STATUS, 16'h0000, {what, ", status"});
    endtask

    // Converter traffic while disarmed, markers every 17 samples until 150 ns before the end of a
    // one-word frame that starts at the time given, then one marker 80 ns after its last sclk rise.
    // That marker lies inside any flush that the frame starts, and every marker before it starts a
    // write span.
    task automatic push_disarmed(input realtime frame_start);
        int stop = int'((frame_start + WORD_FRAME_NS - 150.0 - $realtime) / 10.0);
        int flush_marker = int'((frame_start + WORD_FRAME_NS + 80.0 - $realtime) / 10.0);
        for (int j = 0; j < flush_marker; j++)
            push_word(j % 17 == 0 && j < stop ? noise() | MARKERS : noise());
        push_word(MARKERS);
    endtask

    // a one-word write whose chip select falls at the offset given after a sample_clk rise,
    // with disarmed traffic from that rise on
    realtime last_rise;
    realtime sample_rise;

    task automatic write_at(input realtime offset, input bit [14:0] address, input bit [15:0] data,
                            input bit traffic = 1'b0);
        wait_select_gap();
        @(posedge sample_clk);
        sample_rise = $realtime;
        fork
            begin
                #(offset);
                reg_write(address, data);
            end
            begin
                #1.0;
                if (traffic)
                    push_disarmed(sample_rise + offset);
            end
        join
        last_rise = u_spi.last_rise;
    endtask

    // a write to CONTROL and a train whose first marker is timed from the write's last sclk rise
    task automatic write_then_train(input realtime offset, input bit [15:0] data, input int m, input string what,
                                    input int reset_sample = -1);
        realtime start;
        int frames_before = u_spi.frames;
        fork
            write_at(offset, CONTROL, data);
            begin
                frame_started(frames_before, start);
                #(start + WORD_FRAME_NS + 0.01 - $realtime);
                play_after(start + WORD_FRAME_NS, m, what, reset_sample);
            end
        join
    endtask

    // SPI: chip select around the edge where the clk domain leaves reset, and rst_n inside frames
    task automatic test_spi();
        realtime offsets[12];
        realtime start;
        realtime phase;
        realtime rise;
        realtime leave;
        bit [15:0] value;
        bit [15:0] words[$];
        int rises[4] = '{1, 16, 32, 64};
        int read_rises[3] = '{8, 24, 40};
        int frames_before;
        realtime after[5];

        power_up(1'b0);
        offsets = '{-60.0, -clk_period - 1.0, -clk_period / 2.0, -1.5, -0.5, 0.5, 1.5, clk_period / 2.0,
                    clk_period, 1.5 * clk_period, 2.0 * clk_period, 3.0 * clk_period};
        for (int p = 0; p < 2; p++) begin
            foreach (offsets[i]) begin
                value = 16'(8 * p + i + 1);
                phase = 0.3 + p * clk_period / 2.0;
                wait_select_gap();
                @(posedge clk);
                start = $realtime;
                #(phase);
                assert_reset();
                rise = start + phase + RESET_NS;
                leave = start + ($floor((phase + RESET_NS) / clk_period) + 2.0) * clk_period;
                fork
                    begin
                        #(rise - $realtime);
                        rst_n = 1'b1;
                    end
                    begin
                        #(leave + offsets[i] - $realtime);
                        reg_write(BASIS_SELECT, value);
                    end
                join
                received_since_reset = 0;
                if (leave_time < leave - 0.01 || leave_time > leave + 0.01)
                    fail($sformatf("clk domain left reset at %0.3f ns, the testbench placed it at %0.3f ns", leave_time, leave));
                burst_check(STATUS, '{16'h0000, 16'h0000, offsets[i] > 0.0 ? value : 16'h0000},
                            $sformatf("chip select %0.1f ns from the edge that leaves reset", offsets[i]));
            end
        end

        // rst_n pulses in a write burst, around its sclk rises
        after = '{-clk_period, 1.0, clk_period, 2.0 * clk_period, 3.0 * clk_period};
        foreach (rises[k]) begin
            foreach (after[j]) begin
                words = '{16'h0015, 16'h000A, 16'h001F};
                wait_select_gap();
                frames_before = u_spi.frames;
                fork
                    u_spi.write_burst(GAIN_SHIFT, words);
                    begin
                        frame_started(frames_before, start);
                        #(start + 50.0 + (rises[k] - 1) * 100.0 + after[j] - $realtime);
                        assert_reset();
                        #(RESET_NS);
                        rst_n = 1'b1;
                    end
                join
                received_since_reset = 0;
                burst_check(GAIN_SHIFT, '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0100},
                            $sformatf("rst_n %0.1f ns after sclk rise %0d of a write", after[j], rises[k]));
                reg_check(STATUS, 16'h0000, "after rst_n in a write");
            end
        end

        // and in read bursts, where the rest of the frame must leave spi_miso low
        foreach (read_rises[k]) begin
            wait_select_gap();
            frames_before = u_spi.frames;
            fork
                u_spi.read_burst(ID, 3, words);
                begin
                    frame_started(frames_before, start);
                    #(start + 50.0 + (read_rises[k] - 1) * 100.0 + 1.0 - $realtime);
                    assert_reset();
                    #(RESET_NS);
                    rst_n = 1'b1;
                end
            join
            received_since_reset = 0;
            check_reset_values($sformatf("after rst_n at sclk rise %0d of a read", read_rises[k]));
        end
    endtask

    // rst_n in mid-train, while a record is sent, swept over three clk periods after a converter write
    task automatic test_rst_traffic();
        realtime offset;

        power_up();
        for (int i = 0; i < 16; i++) begin
            offset = i * 3.0 * clk_period / 16.0;
            reg_write(CONTROL, 16'h0001);
            play_after(u_spi.last_rise, after_arming(), $sformatf("rst_n %0d", i), 91);
            void'(expected.pop_back());
            repeat (cut_bunch) @(posedge result_frame);
            @(posedge sample_clk);
            sample_rise = $realtime;
            #(offset);
            note_phase(sample_rise);
            assert_reset();
            #(RESET_NS);
            release_reset();
            received_since_reset = 0;
            check_reset_values($sformatf("after rst_n %0d", i), i == 0);
            load_registers();
        end
        report_phases("rst_n in mid-train");
        final_train("train after the rst_n sweep");
    endtask

    // capture reset of the shortest length in mid-train, its set and clear swept over a sample_clk
    // period, with markers and a register read inside it
    task automatic test_capture();
        realtime since;
        int m;

        power_up();
        reg_write(CONTROL, 16'h0002);
        reg_write(CONTROL, 16'h0000);
        burst_check(ID, '{16'hC0B5, 16'h0000, 16'h0007, 16'h0000, 16'h0000, 16'h0000, 16'h0001},
                    "capture reset alone while idle");
        burst_check(GAIN_SHIFT, '{written(GAIN_SHIFT), written(GAIN_SHIFT + 1), written(GAIN_SHIFT + 2), 16'h0000,
                                  written(GAIN_SHIFT + 4), written(GAIN_SHIFT + 5), written(GAIN_SHIFT + 6)},
                    "registers kept by a capture reset");

        write_then_train(0.0, 16'h0001, after_arming(), "capture reset 0", 345);
        for (int i = 0; i < 16; i++) begin
            #(marker_edge + 300.0 + i * 10.0 / 16.0 - $realtime);
            reg_write(CONTROL, 16'h0003);
            expect_record(abandoned(cut_bunch), $sformatf("capture reset %0d, abandoned bunch", i));
            push_word(MARKERS);
            push_word(noise(), 19);
            push_word(MARKERS);
            if (i % 2 == 0)
                reg_check(STATUS, 16'h0201, $sformatf("capture reset %0d, status", i), 16'h0203);
            m = after_capture_reset();
            cut_margin = i % 2 == 0 ? 20 : 40;
            if (i < 15)
                write_then_train(((i * 5) % 16) * 10.0 / 16.0, 16'h0001, m, $sformatf("capture reset %0d", i + 1), 345);
            else
                write_then_train(((i * 5) % 16) * 10.0 / 16.0, 16'h0001, m, "train after the capture reset sweep");
        end
        cut_margin = 40;
        wait_stream_done();
        wait_records("train after the capture reset sweep");
        reg_check(RECORD_COUNT, 16'(received_since_reset), "record count after the capture reset sweep");
        disarm("after the capture reset sweep");
        reg_check(STATUS, 16'h0000, "after the capture reset sweep");
    endtask

    // arming over disarmed traffic, swept over a sample_clk period, with a marker inside the flush
    task automatic test_arm();

        power_up();
        for (int i = 0; i < 12; i++) begin
            write_at(i * 10.0 / 12.0, CONTROL, 16'h0001, i > 0);
            play_after(last_rise, after_arming(), $sformatf("arming %0d", i));
            wait_stream_done();
            wait_records($sformatf("arming %0d", i));
            disarm($sformatf("arming %0d", i));
        end
        reg_check(RECORD_COUNT, 16'(received_since_reset), "record count after the arming sweep");
        reg_check(STATUS, 16'h0000, "after the arming sweep");
    endtask

    // FIFO overflow with clk stopped, then rst_n, or a capture reset, across the overflow toggle's crossing
    task automatic push_overflow_train();
        for (int i = 0; i < 12; i++) begin
            push_word(MARKERS);
            push_word(48'h0, 18);
        end
        push_word(48'h0, 280);
    endtask

    task automatic test_overflow();
        realtime offset;
        realtime start;
        realtime reset_at;
        int stall;
        int frames_before;

        power_up();
        for (int j = 0; j < 12; j++) begin
            stall = 30 + j % 4;
            offset = -clk_period + j * 5.0 * clk_period / 12.0;
            reg_write(CONTROL, 16'h0001);
            #(16.0 * period_ns + 350.0);
            loose = 1'b1;
            push_overflow_train();
            while (stream.size() > 280 + 19 * 6)
                @(posedge sample_clk);
            fork
                begin
                    clk_stopped = 1'b1;
                    #(stall * period_ns);
                    clk_stopped = 1'b0;
                end
                begin
                    #(stall * period_ns + offset);
                    reset_at = $realtime;
                    assert_reset();
                end
            join
            #(reset_at + RESET_NS - $realtime);
            release_reset();
            loose = 1'b0;
            received_since_reset = 0;
            check_reset_values($sformatf("after rst_n %0.1f ns from the clk restart", offset));
            load_registers();
        end
        final_train("train after rst_n across the overflow");

        // the capture reset's write is taken k clk edges after its last sclk rise, so the clk stop
        // at that point puts its flush in the cycles in which the overflow toggle crosses
        reg_write(CONTROL, 16'h0001);
        #(16.0 * period_ns + 350.0);
        for (int k = 1; k <= 5; k++) begin
            for (stall = 30; stall < 32; stall++) begin
                loose = 1'b1;
                wait_select_gap();
                frames_before = u_spi.frames;
                fork
                    reg_write(CONTROL, 16'h0003);
                    begin
                        frame_started(frames_before, start);
                        #(start + 500.0 - $realtime);
                        push_overflow_train();
                        #(start + WORD_FRAME_NS + 0.1 - $realtime);
                        repeat (k) @(posedge clk);
                        clk_stopped = 1'b1;
                        #(stall * period_ns);
                        clk_stopped = 1'b0;
                    end
                join
                stream.delete();
                reg_check(STATUS, 16'h0201, $sformatf("capture reset %0d edges after its write, clk stopped", k), 16'h0203);
                reg_write(STATUS, STICKY_BITS);
                reg_write(CONTROL, 16'h0001);
                #1000.0;
                loose = 1'b0;
                reg_check(STATUS, 16'h0001, $sformatf("after the capture reset %0d edges after its write", k));
            end
        end
        play_after(u_spi.last_rise, after_capture_reset(), "train after capture resets across the overflow");
        wait_stream_done();
        wait_records("train after capture resets across the overflow");
        disarm("after the overflow");
        reg_check(STATUS, 16'h0000, "after the overflow");
    endtask

    // resets together, each at its shortest length
    task automatic test_together();
        int frames_before;
        realtime start;

        power_up();

        // arming and capture reset in one write, over disarmed traffic
        for (int i = 0; i < 4; i++) begin
            write_at(i * 2.5, CONTROL, 16'h0003, 1'b1);
            write_then_train(0.0, 16'h0001, after_capture_reset(), $sformatf("arming with capture reset %0d", i));
            wait_stream_done();
            wait_records($sformatf("arming with capture reset %0d", i));
            disarm($sformatf("arming with capture reset %0d", i));
        end

        // rst_n during a capture reset, with a bunch open
        for (int j = 0; j < 8; j++) begin
            reg_write(CONTROL, 16'h0001);
            play_after(u_spi.last_rise, after_arming(), $sformatf("rst_n in capture reset %0d", j), 345);
            expect_record(abandoned(cut_bunch), $sformatf("rst_n in capture reset %0d, abandoned bunch", j), 1'b1);
            #(marker_edge + 300.0 - $realtime);
            frames_before = u_spi.frames;
            fork
                reg_write(CONTROL, 16'h0003);
                begin
                    frame_started(frames_before, start);
                    #(start + WORD_FRAME_NS + j * clk_period - $realtime);
                    assert_reset();
                    #(RESET_NS);
                    rst_n = 1'b1;
                end
            join
            received_since_reset = 0;
            check_reset_values($sformatf("after rst_n %0d clk periods into a capture reset", j));
            load_registers();
        end

        // rst_n during the arming flush, and during arming with capture reset
        for (int j = 0; j < 14; j++) begin
            frames_before = u_spi.frames;
            fork
                write_at(0.0, CONTROL, j < 10 ? 16'h0001 : 16'h0003, 1'b1);
                begin
                    frame_started(frames_before, start);
                    #(start + WORD_FRAME_NS + (j < 10 ? 2 * j : 3 * (j - 9)) * clk_period - $realtime);
                    assert_reset();
                    #(RESET_NS);
                    rst_n = 1'b1;
                end
            join
            received_since_reset = 0;
            check_reset_values($sformatf("after rst_n in %s, case %0d", j < 10 ? "arming" : "arming with capture reset", j));
            load_registers();
        end
        final_train("train after resets together");
    endtask

    // The first marker after a capture reset and after arming, swept over the sample_clk rises
    // around the release of the sample_clk domain. Only the probe sees that release, so without it
    // every marker comes 300 ns after the flush.
    task automatic test_first_sample();
        int m;

        power_up();
        write_at(0.0, CONTROL, 16'h0001);
        for (int i = 0; i < 12; i++) begin
            write_at(i * 10.0 / 12.0, CONTROL, 16'h0003);
`ifdef RESET_PROBE
            m = 3 + i % 6;
`else
            m = after_capture_reset();
`endif
            write_then_train(((i * 5) % 12) * 10.0 / 12.0, 16'h0001, m, $sformatf("capture reset %0d", i));
            wait_stream_done();
            wait_records($sformatf("capture reset %0d", i));
        end
        disarm("after the capture resets");
        for (int i = 0; i < 8; i++) begin
`ifdef RESET_PROBE
            m = 15 + i % 4;
`else
            m = after_arming();
`endif
            write_then_train(i * 10.0 / 8.0, 16'h0001, m, $sformatf("arming %0d", i));
            wait_stream_done();
            wait_records($sformatf("arming %0d", i));
            disarm($sformatf("arming %0d", i));
        end
        reg_check(RECORD_COUNT, 16'(received_since_reset), "record count after the first samples");
        reg_check(STATUS, 16'h0000, "after the first samples");
    endtask

    // power-up: rst_n from time zero, a frame started in it, reset values, a train
    task automatic test_power_up();
        fork
            begin
                #40.0;
                reg_write(BASIS_SELECT, 16'h002A);
            end
            begin
                #(RESET_NS);
                release_reset();
            end
        join
        #1.0;
        if (ignored_frames != 1)
            fail($sformatf("%0d frames counted as started in reset, expected 1", ignored_frames));
        check_reset_values("after the power-up reset", 1'b1);

        // rst_n alone, a frame in the first clk cycle after it
        pulse_reset("after rst_n alone");

        load_tables();
        load_registers();
        reg_write(CONTROL, 16'h0001);
        play_after(u_spi.last_rise, after_arming(), "first train after power-up");
        wait_stream_done();
        wait_records("first train after power-up");
        burst_check(LAST_BUNCH, following.last_set, "last-bunch set after the train");
        reg_check(RECORD_COUNT, 16'(received_since_reset), "record count after the train");
        reg_write(CONTROL, 16'h0000);
        wait_idle("after the train");
        reg_check(STATUS, 16'h0000, "after the train");

        // rst_n alone after traffic
        #500.0;
        assert_reset();
        #(RESET_NS);
        release_reset();
        received_since_reset = 0;
        check_reset_values("after rst_n following a train", 1'b1);
    endtask

    // start and verdict
    realtime watchdog_ns = 5_000_000.0;

    initial begin
        u_spi.checking = 1'b1;
        u_result.checking = 1'b1;
        train = load_case("train");
        train_lost = load_case("train_lost");
        if (train == null || train_lost == null) begin
            finish_run();
        end

        case (test_name)
            "power_up": test_power_up();
            "spi": test_spi();
            "rst_traffic": test_rst_traffic();
            "capture": test_capture();
            "arm": test_arm();
            "overflow": test_overflow();
            "together": test_together();
            "first_sample": test_first_sample();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        finish_run();
    end

    initial begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_run();
    end

    task automatic finish_run();
        int total;
        probe_report();
        $display("sample_clk gates read closed after rst_n at %0d sample_clk edges", branch_checks);
        total = errors + u_spi.errors + u_result.errors;
        $display("test %s: %0d records matched, %0d checks failed, %0.1f ns", test_name, matched, total, $realtime);
        if (total == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL: %0d checks failed in test %s", total, test_name);
            $error("bench failed");
        end
        $finish;
    endtask

endmodule
