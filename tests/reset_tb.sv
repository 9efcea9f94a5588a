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
    localparam realtime SCLK_GUARD_NS = 0.5;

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
    // probe the marker counts as lost unless that rise is the second after the release of the
    // sample_clk domain or later, and the expectation follows. Without it, m must place the marker
    // 300 ns after the flush.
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
        if (dut.u_core.sample_rst_n !== 1'b1 || sample_release_time >= marker_edge - 10.001) begin
            following = train_lost;
            what = {what, ", first marker lost to the sample_clk domain reset"};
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

    // first marker around the release of the sample_clk domain
    localparam bit [14:0] CHANNEL_ENABLE = 15'h0002;
    localparam int FLUSH_CYCLES = 16;
    localparam int SWEEP_LOW = -4;
    localparam int SWEEP_SPAN = 10;

    // R0 is read from the multiplexer that drives sample_rst_n, the release of its source from the
    // multiplexer ahead of the synchronizer, and the enable change before E1 from the channel's
    // synchronizer branch gate, whose enable is the channel enable outside a flush. All three are kit
    // cells, so the sweep also runs without RESET_PROBE and on netlists.
    string sample_reset_cell = "u_core.u_reset_control.u_sample_reset_mux.u_cell";
    string sample_source_cell = "u_core.u_reset_control.u_sample_source_mux.u_cell";
    string sweep_kinds[4] = '{"rst_n", "capture reset", "arming", "enable"};
    int sweep_hits[4][SWEEP_SPAN];
    int sweep_taken[4];
    int sweep_lost[4];
    int edge_phases[4][10];
    int control_lag = 0;

    function automatic string channel_cell(input int c, input string gate);
        return {"u_core.u_channel_", branch_names[c], ".", gate, ".u_cell"};
    endfunction

    // sample_clk rises as the bench drives them, numbered from the first
    function automatic int rise_number(input realtime t);
        return int'($floor((t - sample_phase) / 10.0 + 1.0e-5));
    endfunction

    function automatic realtime rise_time(input int number);
        return sample_phase + 10.0 * number;
    endfunction

    function automatic realtime phase_of(input realtime t);
        return t - rise_time(rise_number(t));
    endfunction

    // phase bins of the release in a sample_clk period, every bin twice over twenty steps
    function automatic int phase_bin(input int step);
        return (3 * step + 5 * (step / SWEEP_SPAN)) % 10;
    endfunction

    function automatic realtime clk_rise_after(input realtime t, input int n);
        return clk_rise + clk_period * ($floor((t - clk_rise) / clk_period + 1.0e-5) + n);
    endfunction

    function automatic int clk_rises_between(input realtime from, input realtime to);
        return int'($floor((to - clk_rise) / clk_period + 1.0e-5) - $floor((from - clk_rise) / clk_period + 1.0e-5));
    endfunction

    function automatic bit same_time(input realtime a, input realtime b);
        return a - b < 0.001 && b - a < 0.001;
    endfunction

    function automatic string rises(input int n);
        return n < 0 ? $sformatf("%0d", n) : $sformatf("+%0d", n);
    endfunction

    function automatic string time_text(input realtime t);
        return t < 0.0 ? "none" : $sformatf("%0.3f ns", t);
    endfunction

    task automatic wait_until(input realtime t);
        if (t > $realtime)
            #(t - $realtime);
    endtask

    // Start of the next one-word frame whose write takes effect at the n-th clk rise after its last
    // sclk rise, with that edge nearest the middle of the phase bin given. The edge keeps 0.05 ns
    // from every sample_clk rise, where the synchronizer's choice would be a race, and the last sclk
    // rise keeps SCLK_GUARD_NS from every clk rise for the same reason. At 6.6667 ns three clk periods
    // fall within 2 ps of the frame's 0.25 ns grid, and an sclk rise then met a clk rise.
    function automatic realtime aimed_frame(input int n, input int bin);
        realtime earliest = $realtime > u_spi.last_deselect + SELECT_GAP_NS + 1.0 ?
                            $realtime : u_spi.last_deselect + SELECT_GAP_NS + 1.0;
        realtime slot = rise_time(rise_number(earliest) + 2);
        realtime best = slot;
        realtime best_miss = 10.0;
        realtime phase;
        realtime miss;
        realtime edge_to_clk;

        for (int i = 0; i < 400; i++) begin
            edge_to_clk = clk_rise_after(slot + 0.25 * i + WORD_FRAME_NS, 1) - (slot + 0.25 * i + WORD_FRAME_NS);
            if (edge_to_clk < SCLK_GUARD_NS || edge_to_clk > clk_period - SCLK_GUARD_NS)
                continue;
            phase = phase_of(clk_rise_after(slot + 0.25 * i + WORD_FRAME_NS, n));
            miss = phase > bin + 0.5 ? phase - bin - 0.5 : bin + 0.5 - phase;
            if (phase > 0.05 && phase < 9.95 && miss < best_miss) begin
                best = slot + 0.25 * i;
                best_miss = miss;
            end
        end
        return best;
    endfunction

    // the first marker: one channel alone, or the other two with that channel disagreeing
    function automatic bit [47:0] first_marker(input int c, input bit pair);
        bit [47:0] marker = 48'h1 << (46 - 16 * c);
        return noise() | (pair ? MARKERS & ~marker : marker);
    endfunction

    function automatic string marker_text(input int c, input bit pair);
        return pair ? $sformatf("markers without %s", branch_names[c]) : $sformatf("%s marker alone", branch_names[c]);
    endfunction

    // First FIFO write of each channel after the watch opens. The channel's sample_clk gate and its
    // FIFO's span gate are both open before a rise only for a write at that rise.
    realtime watch_from = -1.0;
    realtime first_write[3] = '{-1.0, -1.0, -1.0};

    always @(negedge sample_clk) begin
        logic open;
        #4.5;
        if (watch_from >= 0.0 && $realtime > watch_from)
            for (int c = 0; c < 3; c++)
                if (first_write[c] < 0.0) begin
                    open = cell_probe::enable(channel_cell(c, "u_sample_clk_gate")) &
                           cell_probe::enable(channel_cell(c, "u_fifo.u_span_gate"));
                    if (open === 1'b1)
                        first_write[c] = rise_time(rise_number($realtime) + 1);
                    else if (open !== 1'b0)
                        fail($sformatf("channel %s FIFO write enable %b", branch_names[c], open));
                end
    end

    function automatic void watch_writes(input realtime from);
        watch_from = from;
        first_write = '{-1.0, -1.0, -1.0};
    endfunction

    function automatic void check_writes(input string what, input realtime want[3]);
        for (int c = 0; c < 3; c++)
            if (!same_time(first_write[c], want[c]))
                fail($sformatf("%s: channel %s first FIFO write %s, expected %s", what, branch_names[c],
                               time_text(first_write[c]), time_text(want[c])));
        watch_from = -1.0;
    endfunction

`ifdef RESET_PROBE
    realtime enable_sync_rise[3] = '{-1.0, -1.0, -1.0};

    always @(posedge dut.u_core.u_channel_x.u_enable_sync.stage1)
        enable_sync_rise[0] = $realtime;

    always @(posedge dut.u_core.u_channel_y.u_enable_sync.stage1)
        enable_sync_rise[1] = $realtime;

    always @(posedge dut.u_core.u_channel_ref.u_enable_sync.stage1)
        enable_sync_rise[2] = $realtime;
`endif

    // The release of the source as planned, R0 at the second sample_clk rise after it, and the
    // marker's place against R0. A marker is taken from R0 + 2 on.
    function automatic bit judge_release(input int kind, inout string what, input realtime source_release,
                                         input realtime marker, input int planned);
        realtime released = cell_probe::last_rise(sample_source_cell);
        realtime r0 = cell_probe::last_rise(sample_reset_cell);
        int offset;

        if (!same_time(released, source_release))
            fail($sformatf("%s: reset source released at %s, planned at %s", what, time_text(released),
                           time_text(source_release)));
        if (r0 < source_release || rise_number(r0) != rise_number(released) + 2 || !same_time(r0, rise_time(rise_number(r0))))
            fail($sformatf("%s: sample_clk domain left reset at %s, not at the second sample_clk rise after its source at %s",
                           what, time_text(r0), time_text(released)));
`ifdef RESET_PROBE
        if (!same_time(sample_release_time, r0))
            fail($sformatf("%s: sample_rst_n rose at %s, its multiplexer at %s", what, time_text(sample_release_time),
                           time_text(r0)));
`endif
        offset = rise_number(marker) - rise_number(r0);
        if (offset != planned)
            fail($sformatf("%s: marker at R0%s, planned at R0%s", what, rises(offset), rises(planned)));
        tally(kind, offset, released, offset >= 2);
        what = $sformatf("%s, marker at R0%s, %s", what, rises(offset), offset >= 2 ? "taken" : "lost");
        $display("first_sample: %s (source released %0.3f ns, R0 %0.3f ns, marker %0.3f ns)", what, released, r0, marker);
        return offset >= 2;
    endfunction

    function automatic void tally(input int kind, input int offset, input realtime released, input bit taken);
        int phase = int'($floor(phase_of(released)));
        if (offset >= SWEEP_LOW && offset < SWEEP_LOW + SWEEP_SPAN)
            sweep_hits[kind][offset - SWEEP_LOW]++;
        edge_phases[kind][phase > 9 ? 9 : phase]++;
        if (taken)
            sweep_taken[kind]++;
        else
            sweep_lost[kind]++;
    endfunction

    // rst_n and a disagreeing marker around R0, which sets its channel's disagree bit only if taken,
    // because the chip is disarmed
    task automatic first_after_rst_n(input int step);
        int offset = SWEEP_LOW + step % SWEEP_SPAN;
        int c = step % 3;
        bit pair = step >= SWEEP_SPAN;
        string what = $sformatf("rst_n %0d, %s", step, marker_text(c, pair));
        realtime release_at;
        realtime r0;
        realtime marker;
        realtime want[3];
        bit taken;

        wait_select_gap();
        @(posedge sample_clk);
        #1.0;
        assert_reset();
        release_at = rise_time(rise_number($realtime) + 11) + phase_bin(step) + 0.5;
        r0 = rise_time(rise_number(release_at) + 2);
        marker = r0 + 10.0 * offset;
        watch_writes(marker - 9.5);
        fork
            begin
                wait_until(release_at);
                rst_n = 1'b1;
            end
            begin
                wait_until(marker - 9.0);
                push_word(first_marker(c, pair));
            end
        join
        received_since_reset = 0;
        wait_until((marker > r0 ? marker : r0) + 1.0);
        taken = judge_release(0, what, release_at, marker, offset);

        wait_until(marker + 300.0);
        burst_check(STATUS, '{taken ? 16'h0010 << c : 16'h0000, 16'(received_since_reset)}, what);
        for (int d = 0; d < 3; d++)
            want[d] = taken && (pair || d == c) ? marker + 10.0 : -1.0;
        check_writes(what, want);
        if (taken)
            reg_write(STATUS, STICKY_BITS);
    endtask

    // capture reset held while armed, released with the train's first marker around R0
    task automatic first_after_capture_reset(input int step);
        int offset = SWEEP_LOW + step % SWEEP_SPAN;
        string what = $sformatf("capture reset %0d", step);
        realtime start;
        realtime release_at;
        realtime r0;
        realtime marker;
        realtime second;
        realtime want[3];
        int found[$];
        bit taken;

        write_at(0.3 + 0.7 * (step % 13), CONTROL, 16'h0003);
        if (cell_probe::last_fall(sample_source_cell) < u_spi.frame_start ||
            clk_rises_between(u_spi.last_rise, cell_probe::last_fall(sample_source_cell)) != control_lag)
            fail($sformatf("%s: flush started at %s, planned %0d clk rises after the last sclk rise at %0.3f ns",
                           what, time_text(cell_probe::last_fall(sample_source_cell)), control_lag, u_spi.last_rise));

        start = aimed_frame(control_lag, phase_bin(step));
        release_at = clk_rise_after(start + WORD_FRAME_NS, control_lag);
        r0 = rise_time(rise_number(release_at) + 2);
        marker = r0 + 10.0 * offset;
        watch_writes(marker - 9.5);
        fork
            begin
                wait_until(start);
                reg_write(CONTROL, 16'h0001);
            end
            begin
                wait_until(marker - 9.0);
                push_train(train);
            end
        join
        wait_until((marker > r0 ? marker : r0) + 1.0);
        taken = judge_release(1, what, release_at, marker, offset);
        expect_train(taken ? train : train_lost, train.records.size(), what);

        wait_stream_done();
        wait_records(what);
        burst_check(STATUS, '{16'h0001, 16'(received_since_reset)}, what);
        train.markers(found);
        second = marker + 10.0 * found[1];
        want = '{default: (taken ? marker : second) + 10.0};
        check_writes(what, want);
    endtask

    // arming from idle, the train's first marker around R0 after the flush of 16 cycles
    task automatic first_after_arming(input int step);
        int offset = SWEEP_LOW + step % SWEEP_SPAN;
        string what = $sformatf("arming %0d", step);
        realtime start;
        realtime flush_start;
        realtime release_at;
        realtime r0;
        realtime marker;
        realtime second;
        realtime want[3];
        int found[$];
        bit taken;

        start = aimed_frame(control_lag + FLUSH_CYCLES, phase_bin(step));
        flush_start = clk_rise_after(start + WORD_FRAME_NS, control_lag);
        release_at = clk_rise_after(flush_start, FLUSH_CYCLES);
        r0 = rise_time(rise_number(release_at) + 2);
        marker = r0 + 10.0 * offset;
        watch_writes(marker - 9.5);
        fork
            begin
                wait_until(start);
                reg_write(CONTROL, 16'h0001);
            end
            begin
                wait_until(marker - 9.0);
                push_train(train);
            end
        join
        wait_until((marker > r0 ? marker : r0) + 1.0);
        if (!same_time(cell_probe::last_fall(sample_source_cell), flush_start))
            fail($sformatf("%s: flush started at %s, planned at %0.3f ns", what,
                           time_text(cell_probe::last_fall(sample_source_cell)), flush_start));
        taken = judge_release(2, what, release_at, marker, offset);
        expect_train(taken ? train : train_lost, train.records.size(), what);

        wait_stream_done();
        wait_records(what);
        train.markers(found);
        second = marker + 10.0 * found[1];
        want = '{default: (taken ? marker : second) + 10.0};
        check_writes(what, want);
        disarm(what);
        burst_check(STATUS, '{16'h0000, 16'(received_since_reset)}, what);
    endtask

    // One channel disabled while idle and enabled again, its marker around E1, the first sample_clk
    // rise after the clk edge at which the enable changes. A marker is taken from E1 + 1 on.
    task automatic first_after_enable(input int step);
        int c = step % 3;
        int offset = SWEEP_LOW + step / 3;
        bit pair = (step / 3 + c) % 2;
        string what = $sformatf("enable %0d, channel %s, %s", step, branch_names[c], marker_text(c, pair));
        string gate = channel_cell(c, "u_sync_clk_gate");
        realtime start;
        realtime change_at;
        realtime changed;
        realtime e1;
        realtime marker;
        realtime want[3];
        int lag;
        bit taken;

        reg_write(CHANNEL_ENABLE, 16'h0007 & ~(16'h0001 << c));
        if (cell_probe::last_fall(gate) < u_spi.frame_start)
            fail($sformatf("%s: channel not disabled", what));
        lag = clk_rises_between(u_spi.last_rise, cell_probe::last_fall(gate));

        start = aimed_frame(lag, 7 * step % 10);
        change_at = clk_rise_after(start + WORD_FRAME_NS, lag);
        e1 = rise_time(rise_number(change_at) + 1);
        marker = e1 + 10.0 * offset;
        watch_writes(marker - 9.5);
        fork
            begin
                wait_until(start);
                reg_write(CHANNEL_ENABLE, 16'h0007);
            end
            begin
                wait_until(marker - 9.0);
                push_word(first_marker(c, pair));
            end
        join
        wait_until((marker > e1 ? marker : e1) + 1.0);

        changed = cell_probe::last_rise(gate);
        if (!same_time(changed, change_at))
            fail($sformatf("%s: enable changed at %s, planned at %0.3f ns", what, time_text(changed), change_at));
        e1 = rise_time(rise_number(changed) + 1);
`ifdef RESET_PROBE
        if (!same_time(enable_sync_rise[c], e1))
            fail($sformatf("%s: enable synchronizer took the enable at %s, expected E1 at %0.3f ns", what,
                           time_text(enable_sync_rise[c]), e1));
`endif
        offset = rise_number(marker) - rise_number(e1);
        if (offset != SWEEP_LOW + step / 3)
            fail($sformatf("%s: marker at E1%s, planned at E1%s", what, rises(offset), rises(SWEEP_LOW + step / 3)));
        taken = offset >= 1;
        tally(3, offset, changed, taken);
        what = $sformatf("%s, marker at E1%s, %s", what, rises(offset), taken ? "taken" : "lost");
        $display("first_sample: %s (enable changed %0.3f ns, E1 %0.3f ns, marker %0.3f ns)", what, changed, e1, marker);

        wait_until(marker + 300.0);
        burst_check(STATUS, '{taken ? 16'h0010 << c : 16'h0000, 16'(received_since_reset)}, what);
        for (int d = 0; d < 3; d++)
            want[d] = (d == c ? taken : pair) ? marker + 10.0 : -1.0;
        check_writes(what, want);
        if (taken)
            reg_write(STATUS, STICKY_BITS);
    endtask

    // The first marker swept over the sample_clk rises around R0 after rst_n, a capture reset and
    // arming, and around E1 after a channel is enabled again.
    task automatic test_first_sample();
        string text;

        power_up();
        for (int step = 0; step < 2 * SWEEP_SPAN; step++)
            first_after_rst_n(step);

        load_registers();
        write_at(0.0, CONTROL, 16'h0001);
        control_lag = clk_rises_between(u_spi.last_rise, cell_probe::last_fall(sample_source_cell));
        if (cell_probe::last_fall(sample_source_cell) < u_spi.frame_start)
            fail("no flush seen after arming");
        #1000.0;
        for (int step = 0; step < 2 * SWEEP_SPAN; step++)
            first_after_capture_reset(step);
        disarm("after the capture resets");

        for (int step = 0; step < 2 * SWEEP_SPAN; step++)
            first_after_arming(step);

        for (int step = 0; step < 3 * (SWEEP_SPAN - 1); step++)
            first_after_enable(step);

        reg_check(RECORD_COUNT, 16'(received_since_reset), "record count after the first samples");
        reg_check(STATUS, 16'h0000, "after the first samples");

        foreach (sweep_kinds[k]) begin
            text = "";
            for (int i = 0; i < (k < 3 ? SWEEP_SPAN : SWEEP_SPAN - 1); i++) begin
                text = {text, $sformatf(" %0d", sweep_hits[k][i])};
                if (sweep_hits[k][i] == 0)
                    fail($sformatf("%s: no first marker at %s%s", sweep_kinds[k], k < 3 ? "R0" : "E1", rises(SWEEP_LOW + i)));
            end
            text = {text, " |"};
            for (int i = 0; i < 10; i++)
                text = {text, $sformatf(" %0d", edge_phases[k][i])};
            $display("first_sample: %s, markers by rise from %s%s:%s (edge phases by ns after a sample_clk rise), %0d taken, %0d lost",
                     sweep_kinds[k], k < 3 ? "R0" : "E1", rises(SWEEP_LOW), text, sweep_taken[k], sweep_lost[k]);
        end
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
