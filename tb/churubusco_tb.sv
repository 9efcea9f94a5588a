`timescale 1ns/1ps

module churubusco_tb;

    localparam int SAMPLE_LIMIT = 1 << 17;
    localparam int RECORD_LIMIT = 8192;
    localparam int WRITE_LIMIT = 16384;

    localparam bit [14:0] ID = 15'h0000;
    localparam bit [14:0] CONTROL = 15'h0001;
    localparam bit [14:0] CHANNEL_ENABLE = 15'h0002;
    localparam bit [14:0] STATUS = 15'h0003;
    localparam bit [14:0] RECORD_COUNT = 15'h0004;
    localparam bit [14:0] BASIS_SELECT = 15'h0005;
    localparam bit [14:0] BASIS_COUNT = 15'h0006;
    localparam bit [14:0] GAIN_SHIFT = 15'h0010;
    localparam bit [14:0] FIT_LENGTH = 15'h0014;
    localparam bit [14:0] LAST_BUNCH = 15'h0100;
    localparam bit [14:0] RESULTS = 15'h2000;
    localparam bit [14:0] COEFFICIENTS = 15'h4000;

    localparam bit [15:0] STICKY_BITS = 16'h01FC;

    // clocks and pins
    realtime period_ns = 7.2727;
    realtime sample_phase = 3.1;
    int seed = 1;
    string test_name = "workload";
    string case_folder = "tests/cases";

    logic clk = 1'b0;
    bit clk_stopped = 1'b0;
    logic sample_clk = 1'b0;
    logic rst_n = 1'b1;
    logic [47:0] lanes = '0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    wire [15:0] result_data;
    wire result_valid;
    wire result_frame;
    wire result_clk;
    wire spi_sclk;
    wire spi_cs_n;
    wire spi_mosi;
    wire spi_miso;

    // the core's number of basis waveforms, for runs at M = 2 and 3
`ifdef CORE_BASES
    localparam int BASES = `CORE_BASES;
    defparam dut.u_core.M = BASES;
`else
    localparam int BASES = 1;
`endif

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
        .test_mode(test_mode),
        .scan_en(scan_en)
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

    // checks and verdict
    int errors = 0;
    int notes = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors <= 200)
            $display("check failed at %0.1f ns: %s", $realtime, text);
    endfunction

    function automatic int all_errors();
        return errors + u_spi.errors + u_result.errors;
    endfunction

    // converter buses
    typedef struct {
        bit [47:0] word;
        int index;
    } lane_entry_t;

    lane_entry_t stream[$];
    bit [47:0] idle_word = '0;
    bit idle_noise = 1'b0;
    realtime capture_time[SAMPLE_LIMIT];
    realtime stream_first = 0.0;
    realtime stream_last = 0.0;
    int driven_index = -1;
    int case_length = SAMPLE_LIMIT;

    always @(posedge sample_clk) begin
        lane_entry_t entry;
        #3.0;
        if (stream.size() > 0) begin
            entry = stream.pop_front();
            lanes <= entry.word;
            driven_index = entry.index;
            if (entry.index >= 0) begin
                capture_time[entry.index] = $realtime + 7.0;
                if (entry.index == 0)
                    stream_first = $realtime + 7.0;
                if (entry.index < case_length)
                    stream_last = $realtime + 7.0;
            end
        end
        else if (idle_noise) begin
            lanes <= {2'b00, 14'($urandom), 2'b00, 14'($urandom), 2'b00, 14'($urandom)};
            driven_index = -1;
        end
        else begin
            lanes <= idle_word;
            driven_index = -1;
        end
    end

    task automatic queue_samples(input bench_case item, input int first = 0, input int last = -1);
        case_length = item.samples.size();
        if (last < 0)
            last = item.samples.size() - 1;
        for (int i = first; i <= last; i++)
            stream.push_back('{item.samples[i], i});
    endtask

    // zeros after a case keep counting its samples, for windows that close by the clip
    task automatic queue_zeros(input int count, input int first = -1);
        for (int i = 0; i < count; i++)
            stream.push_back('{48'h0, first < 0 ? -1 : first + i});
    endtask

    task automatic wait_stream_done();
        while (stream.size() > 0)
            @(posedge sample_clk);
        @(posedge sample_clk);
    endtask

    // expected records and scoring
    typedef struct {
        bit [127:0] record;
        int close;
        string label;
    } expected_t;

    expected_t expected[$];
    int matched = 0;
    int skipped = 0;
    bit latency_on = 1'b0;
    realtime worst_latency = 0.0;
    realtime latency_sum = 0.0;
    int latency_count = 0;

    function automatic string fields(input bit [127:0] record);
        return $sformatf("bunch %0d flags %08b X %05h %05h Y %05h %05h ref %05h %05h",
                         record[127:116], record[115:108], record[107:90], record[89:72],
                         record[71:54], record[53:36], record[35:18], record[17:0]);
    endfunction

    function automatic void expect_record(input bit [127:0] record, input int close, input string label);
        expected.push_back('{record, close, label});
    endfunction

    function automatic void expect_case(input bench_case item, input int first = 0, input int count = -1);
        if (count < 0)
            count = item.records.size() - first;
        for (int i = first; i < first + count; i++)
            expect_record(item.records[i], i < item.close_index.size() ? item.close_index[i] : -1,
                          $sformatf("%s record %0d", item.name, i));
    endfunction

    function automatic void score(input bit [127:0] record, input realtime first_word);
        int later;
        realtime latency;

        if (expected.size() == 0) begin
            fail($sformatf("unexpected record %h (%s)", record, fields(record)));
            return;
        end

        // timing counts for a record in its place, whatever its content
        if (latency_on && expected[0].close >= 0 && record[127:108] == expected[0].record[127:108]) begin
            latency = (first_word - capture_time[expected[0].close]) / period_ns;
            latency_count++;
            latency_sum += latency;
            if (latency > worst_latency)
                worst_latency = latency;
        end

        if (record == expected[0].record) begin
            void'(expected.pop_front());
            matched++;
            return;
        end

        // a record not sent because the port was full is skipped
        later = -1;
        for (int i = 1; i < expected.size() && later < 0; i++)
            if (record == expected[i].record)
                later = i;
        if (later > 0) begin
            $display("note at %0.1f ns: %0d records before %s not sent on the port", $realtime, later, expected[later].label);
            for (int i = 0; i < later; i++)
                void'(expected.pop_front());
            skipped += later;
            void'(expected.pop_front());
            matched++;
            return;
        end
        fail($sformatf("%s\n    expected %h (%s)\n    got      %h (%s)", expected[0].label,
                       expected[0].record, fields(expected[0].record), record, fields(record)));
        void'(expected.pop_front());
    endfunction

    // records kept unscored, for tests that compare the port with read-back
    bit loose_mode = 1'b0;
    bit [127:0] loose[$];
    bit [127:0] sent[$];

    always @(posedge clk) begin
        while (u_result.received.size() > 0) begin
            sent.push_back(u_result.received[0].record);
            if (loose_mode)
                loose.push_back(u_result.received[0].record);
            else
                score(u_result.received[0].record, u_result.received[0].first_word);
            void'(u_result.received.pop_front());
        end
    end

    task automatic wait_records(input realtime limit, input string where);
        realtime start = $realtime;
        while (expected.size() > 0 && $realtime - start < limit)
            @(posedge clk);
        repeat (4) @(posedge clk);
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

    task automatic reg_read(input bit [14:0] address, output bit [15:0] data);
        u_spi.read(address, data);
    endtask

    task automatic reg_check(input bit [14:0] address, input bit [15:0] want, input string what,
                             input bit [15:0] mask = 16'hFFFF);
        bit [15:0] data;
        reg_read(address, data);
        if ((data & mask) !== (want & mask))
            fail($sformatf("%s: register %04h reads %04h, expected %04h (mask %04h)", what, address, data, want, mask));
    endtask

    task automatic read_record(input int slot, output bit [127:0] record);
        bit [15:0] words[$];
        u_spi.read_burst(RESULTS + 15'(8 * slot), 8, words);
        record = {words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7]};
    endtask

    task automatic read_last_set(input int count, ref bit [15:0] words[$]);
        u_spi.read_burst(LAST_BUNCH, count, words);
    endtask

    task automatic reset_chip(input realtime low_time = 100.0);
        rst_n = 1'b0;
        #(low_time);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
    endtask

    task automatic wait_idle(input string where);
        bit [15:0] status;
        for (int i = 0; i < 100; i++) begin
            reg_read(STATUS, status);
            if (status[1:0] == 2'b00)
                return;
        end
        fail($sformatf("%s: chip still armed or busy, STATUS %04h", where, status));
    endtask

    // case files
    bit [31:0] meta_file[0:7];
    bit [31:0] write_file[0:WRITE_LIMIT - 1];
    bit [47:0] sample_file[0:SAMPLE_LIMIT - 1];
    bit [127:0] record_file[0:RECORD_LIMIT - 1];
    bit [15:0] last_file[0:63];

    function automatic bit present(input string path);
        int handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic bench_case load_case(input string name);
        bench_case item = new();
        string folder = {case_folder, "/", name, "/"};

        item.name = name;
        foreach (item.meta[i])
            item.meta[i] = 0;
        if (!present({folder, "meta.hex"})) begin
            fail($sformatf("case %s is missing (%smeta.hex)", name, folder));
            return null;
        end
        meta_file = '{default: '0};
        $readmemh({folder, "meta.hex"}, meta_file);
        foreach (item.meta[i])
            item.meta[i] = meta_file[i];
        if (item.meta[0] > SAMPLE_LIMIT || item.meta[1] > RECORD_LIMIT || item.meta[2] > WRITE_LIMIT || item.meta[5] > 64) begin
            fail($sformatf("case %s is larger than the bench holds", name));
            return null;
        end
        if (item.meta[2] > 0)
            $readmemh({folder, "config.hex"}, write_file);
        for (int i = 0; i < item.meta[2]; i++)
            item.writes.push_back(write_file[i]);
        if (item.meta[0] > 0)
            $readmemh({folder, "samples.hex"}, sample_file);
        for (int i = 0; i < item.meta[0]; i++)
            item.samples.push_back(sample_file[i]);
        if (item.meta[1] > 0)
            $readmemh({folder, "records.hex"}, record_file);
        for (int i = 0; i < item.meta[1]; i++)
            item.records.push_back(record_file[i]);
        if (item.meta[5] > 0)
            $readmemh({folder, "lastfit.hex"}, last_file);
        for (int i = 0; i < item.meta[5]; i++)
            item.last_set.push_back(last_file[i]);
        item.find_windows();
        if (item.close_index.size() != item.records.size())
            $display("note: case %s has %0d windows by its markers and %0d records", name,
                     item.close_index.size(), item.records.size());
        return item;
    endfunction

    // configuration writes, merged into bursts
    bit [15:0] coefficient_shadow[int];

    function automatic bit word_known(input bench_case item, input int at);
        bit [14:0] address = item.writes[at][30:16];
        if (at + 3 >= item.writes.size())
            return 1'b0;
        for (int p = 0; p < 4; p++) begin
            if (item.writes[at + p][30:16] != address + 15'(p))
                return 1'b0;
            if (!coefficient_shadow.exists(int'(address) + p) || coefficient_shadow[int'(address) + p] != item.writes[at + p][15:0])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic flush_burst(input bit [14:0] address, ref bit [15:0] words[$]);
        if (words.size() > 0)
            u_spi.write_burst(address, words);
        words.delete();
    endtask

    task automatic apply_config(input bench_case item);
        bit [15:0] words[$];
        bit [14:0] start = 0;
        bit [14:0] address;
        int i = 0;

        while (i < item.writes.size()) begin
            address = item.writes[i][30:16];
            if (address >= COEFFICIENTS && address[1:0] == 2'b00 && word_known(item, i)) begin
                i += 4;
                continue;
            end
            if (words.size() > 0 && address != start + 15'(words.size()))
                flush_burst(start, words);
            if (words.size() == 0)
                start = address;
            words.push_back(item.writes[i][15:0]);
            if (address >= COEFFICIENTS)
                coefficient_shadow[int'(address)] = item.writes[i][15:0];
            i++;
        end
        flush_burst(start, words);
        check_config(item);
    endtask

    // registers hold what the case wrote
    task automatic check_config(input bench_case item);
        bit [15:0] want[int];
        bit [15:0] words[$];
        foreach (item.writes[i])
            if (item.writes[i][30:16] < 15'h0020)
                want[int'(item.writes[i][30:16])] = item.writes[i][15:0];
        u_spi.read_burst(CHANNEL_ENABLE, 21, words);
        foreach (want[address])
            if (address >= 2 && address < 23 && words[address - 2] !== want[address])
                fail($sformatf("%s configuration: register %04h reads %04h, written %04h", item.name, address,
                               words[address - 2], want[address]));
    endtask

    // case flow
    int count_base = 0;
    bit [127:0] buffer_shadow[128];
    bit buffer_known[128];

    task automatic arm();
        reg_write(CONTROL, 16'h0001);
        #(16.0 * period_ns + 350.0);
    endtask

    task automatic start_case(input bench_case item, input bit configure = 1'b1);
        bit [15:0] count;
        wait_idle({item.name, " start"});
        reg_read(RECORD_COUNT, count);
        count_base = count;
        if (configure)
            apply_config(item);
        arm();
        expect_case(item);
        queue_samples(item);
        if (item.end_mode() == 0)
            queue_zeros(280, item.samples.size());
    endtask

    task automatic end_case(input bench_case item);
        if (item.end_mode() == 1) begin
            while (stream.size() > 315)
                @(posedge sample_clk);
            reg_write(CONTROL, 16'h0003);
            reg_write(CONTROL, 16'h0001);
        end
        wait_stream_done();
        reg_write(CONTROL, 16'h0000);
        wait_idle({item.name, " end"});
        wait_records(5000.0, item.name);
    endtask

    task automatic check_case(input bench_case item, input bit readback = 1'b1, input bit light = 1'b0);
        bit [15:0] words[$];
        bit [15:0] count;
        bit [15:0] status;
        bit [127:0] record;
        bit [7:0] flags = 0;
        int number = item.records.size();
        int slot;

        for (int j = 0; j < number; j++) begin
            slot = (count_base + j) % 128;
            buffer_shadow[slot] = item.records[j];
            buffer_known[slot] = 1'b1;
            flags |= item.records[j][115:108];
        end

        reg_read(RECORD_COUNT, count);
        if (count != 16'(count_base + number))
            fail($sformatf("%s: RECORD_COUNT %0d, expected %0d", item.name, count, 16'(count_base + number)));
        if (light)
            return;

        read_last_set(item.last_set.size(), words);
        for (int i = 0; i < item.last_set.size(); i++)
            if (words[i] !== item.last_set[i])
                fail($sformatf("%s: last-bunch word %04h reads %04h, expected %04h", item.name,
                               LAST_BUNCH + 15'(i), words[i], item.last_set[i]));

        if (readback && number > 0) begin
            int picks[3] = '{0, number / 2, number - 1};
            foreach (picks[k]) begin
                int j = picks[k];
                if (j < number - 128)
                    continue;
                slot = (count_base + j) % 128;
                read_record(slot, record);
                if (record !== item.records[j])
                    fail($sformatf("%s: results slot %0d (record %0d)\n    expected %h (%s)\n    got      %h (%s)",
                                   item.name, slot, j, item.records[j], fields(item.records[j]), record, fields(record)));
            end
        end

        reg_read(STATUS, status);
        if (flags[3] && !status[7])
            fail($sformatf("%s: records flag a spacing error, STATUS %04h", item.name, status));
        if (flags[2] && status[6:4] == 3'b000)
            fail($sformatf("%s: records flag a marker disagreement, STATUS %04h", item.name, status));
        if (flags[1] && !status[3])
            fail($sformatf("%s: records flag a FIFO overflow, STATUS %04h", item.name, status));
        if (skipped > 0 && !status[8])
            fail($sformatf("%s: %0d records not sent and no port overrun, STATUS %04h", item.name, skipped, status));
        reg_write(STATUS, STICKY_BITS);
        reg_check(STATUS, 16'h0000, {item.name, " sticky bits cleared"}, STICKY_BITS);
        skipped = 0;
    endtask

    task automatic run_case(input string name, input bit fresh = 1'b1);
        bench_case item = load_case(name);
        if (item == null)
            return;
        if (fresh)
            reset_chip();
        start_case(item);
        end_case(item);
        check_case(item);
    endtask

    // tests
    task automatic test_workload();
        bench_case idle = load_case("workload_idle");
        bench_case full = load_case("workload_full");
        bench_case channel_off = load_case("workload_chan_off");
        realtime idle_start, idle_end, full_start, full_end, off_start, off_end;
        int full_matched;

        if (idle == null || full == null || channel_off == null)
            return;

        start_case(idle);
        end_case(idle);
        idle_start = stream_first;
        idle_end = stream_last;
        check_case(idle);

        latency_on = 1'b1;
        start_case(full);
        full_matched = matched;
        end_case(full);
        full_start = stream_first;
        full_end = stream_last;
        full_matched = matched - full_matched;
        check_case(full);

        start_case(channel_off);
        end_case(channel_off);
        off_start = stream_first;
        off_end = stream_last;
        check_case(channel_off);
        latency_on = 1'b0;

        $display("FIGURE bunch_rate_khz %0.1f", full.records.size() > 0 ? 6250.0 * full_matched / full.records.size() : 0.0);
        $display("FIGURE record_latency_cycles %0.2f", worst_latency);
        $display("FIGURE idle_start_ns %0.0f", idle_start);
        $display("FIGURE idle_end_ns %0.0f", idle_end);
        $display("FIGURE full_start_ns %0.0f", full_start);
        $display("FIGURE full_end_ns %0.0f", full_end);
        $display("FIGURE chan_off_start_ns %0.0f", off_start);
        $display("FIGURE chan_off_end_ns %0.0f", off_end);
        if (latency_count == 0)
            fail("no record latency measured");
        else if (worst_latency > 20.0)
            fail($sformatf("record latency %0.2f clk cycles, above 20", worst_latency));
    endtask

    task automatic test_cases(input string names[$]);
        foreach (names[i])
            run_case(names[i]);
    endtask

    // register map and SPI rules
    task automatic check_words(ref bit [15:0] words[$], input bit [15:0] want[$], input bit [14:0] address,
                               input string what);
        for (int i = 0; i < want.size(); i++)
            if (i >= words.size() || words[i] !== want[i])
                fail($sformatf("%s: register %04h reads %04h, expected %04h", what, address + 15'(i),
                               i < words.size() ? words[i] : 16'hxxxx, want[i]));
    endtask

    task automatic check_reset_values(input string what);
        bit [15:0] words[$];
        bit [15:0] zeros[$];

        u_spi.read_burst(ID, 7, words);
        check_words(words, '{16'hC0B5, 16'h0000, 16'h0007, 16'h0000, 16'h0000, 16'h0000, 16'h0001}, ID, what);
        u_spi.read_burst(GAIN_SHIFT, 7, words);
        check_words(words, '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0100, 16'h0100, 16'h0100}, GAIN_SHIFT, what);
        u_spi.read_burst(LAST_BUNCH, 39, words);
        for (int i = 0; i < 39; i++)
            zeros.push_back(16'h0000);
        check_words(words, zeros, LAST_BUNCH, what);
    endtask

    task automatic write_words(input bit [14:0] address, input bit [15:0] data[$]);
        u_spi.write_burst(address, data);
    endtask

    task automatic read_check(input bit [14:0] address, input bit [15:0] want[$], input string what);
        bit [15:0] words[$];
        u_spi.read_burst(address, want.size(), words);
        check_words(words, want, address, what);
    endtask

    function automatic void queue_marker(input bit [2:0] buses, input int zeros_after);
        stream.push_back('{{1'b0, buses[0], 14'h0, 1'b0, buses[1], 14'h0, 1'b0, buses[2], 14'h0}, -1});
        for (int i = 0; i < zeros_after; i++)
            stream.push_back('{48'h0, -1});
    endfunction

    task automatic status_after(input bit [15:0] want, input string what);
        wait_stream_done();
        reg_check(STATUS, want, what, 16'h03FC);
        reg_write(STATUS, STICKY_BITS);
        reg_check(STATUS, 16'h0000, {what, " cleared"}, 16'h03FC);
    endtask

    function automatic bit [15:0] amplitude_part(input bit [17:0] value, input int part);
        return part == 0 ? value[15:0] : {{14{value[17]}}, value[17:16]};
    endfunction

    task automatic test_spi();
        bit [15:0] words[$];
        bit [15:0] data;
        bit [15:0] pattern[$];
        bit [15:0] basis;
        bit [127:0] record;
        int count;
        bit [14:0] read_only[7] = '{ID, RECORD_COUNT, BASIS_COUNT, LAST_BUNCH, 15'h0101, 15'h0102, 15'h0125};
        bit [14:0] unmapped[11] = '{15'h0007, 15'h000F, 15'h0013, 15'h0017, 15'h00FF, 15'h0126, 15'h1000,
                                    15'h2400, 15'h3FFF, 15'h5800, 15'h7FFF};

        check_reset_values("reset value");

        // read-only registers
        foreach (read_only[i])
            reg_write(read_only[i], 16'hA5A5);
        reg_write(STATUS, 16'hFFFF);
        check_reset_values("after writes to read-only registers");

        // field widths
        reg_write(CONTROL, 16'hFFFC);
        reg_check(CONTROL, 16'h0000, "CONTROL unused bits");
        reg_write(BASIS_SELECT, 16'hFFFF);
        reg_check(BASIS_SELECT, 16'h003F, "BASIS_SELECT width");
        reg_write(CHANNEL_ENABLE, 16'hFFF8);
        reg_check(CHANNEL_ENABLE, 16'h0000, "CHANNEL_ENABLE cleared");
        reg_write(CHANNEL_ENABLE, 16'hFFFF);
        reg_check(CHANNEL_ENABLE, 16'h0007, "CHANNEL_ENABLE width");
        write_words(GAIN_SHIFT, '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF});
        read_check(GAIN_SHIFT, '{16'h001F, 16'h001F, 16'h001F, 16'h0000, 16'h01FF, 16'h01FF, 16'h01FF}, "gain and fit length width");

        // unmapped addresses
        foreach (unmapped[i]) begin
            reg_write(unmapped[i], 16'hFFFF);
            reg_check(unmapped[i], 16'h0000, "unmapped address");
        end
        read_check(ID, '{16'hC0B5, 16'h0000, 16'h0007, 16'h0000, 16'h0000, 16'h003F, 16'h0001}, "after unmapped writes");

        // an incomplete word is dropped
        u_spi.partial({1'b0, BASIS_SELECT, 16'h0015}, 26);
        u_spi.release_select();
        reg_check(BASIS_SELECT, 16'h003F, "incomplete word");

        // coefficient bursts across a table and a channel boundary
        coefficient_shadow.delete();
        for (int i = 0; i < 16; i++)
            pattern.push_back(16'h1111 * 16'(i) ^ 16'h8421);
        write_words(15'h47F8, pattern);
        read_check(15'h47F8, pattern, "coefficient burst read-back");
        pattern.delete();
        for (int i = 0; i < 8; i++)
            pattern.push_back(16'hF00D + 16'(i * 4099));
        write_words(15'h5590, pattern);
        read_check(15'h5590, pattern, "reference weight read-back");

        // parts 0 to 2 are staged until part 3
        write_words(15'h501C, '{16'h0123, 16'h4567, 16'h89AB, 16'hCDEF});
        write_words(15'h501C, '{16'hAAAA, 16'hBBBB, 16'hCCCC});
        read_check(15'h501C, '{16'h0123, 16'h4567, 16'h89AB, 16'hCDEF}, "staged parts not yet stored");
        reg_write(15'h501F, 16'hDDDD);
        read_check(15'h501C, '{16'hAAAA, 16'hBBBB, 16'hCCCC, 16'hDDDD}, "word committed by part 3");

        // part 3 commits the staged parts to its own index
        write_words(15'h5020, '{16'h1000, 16'h1001, 16'h1002, 16'h1003, 16'h2000, 16'h2001, 16'h2002, 16'h2003});
        write_words(15'h5020, '{16'h3000, 16'h3001, 16'h3002});
        reg_write(15'h5027, 16'h4003);
        read_check(15'h5020, '{16'h1000, 16'h1001, 16'h1002, 16'h1003, 16'h3000, 16'h3001, 16'h3002, 16'h4003},
                   "part 3 at another index");

        // idle-only registers while armed
        write_words(GAIN_SHIFT, '{16'h0009, 16'h0009, 16'h0009, 16'h0000, 16'h0008, 16'h0008, 16'h0008});
        reg_write(STATUS, STICKY_BITS);
        reg_write(CONTROL, 16'h0001);
        reg_check(STATUS, 16'h0001, "armed", 16'h0007);
        reg_write(CHANNEL_ENABLE, 16'h0005);
        reg_check(STATUS, 16'h0005, "enable write while armed", 16'h0007);
        reg_write(STATUS, 16'h0000);
        reg_check(STATUS, 16'h0005, "sticky bit kept by a 0 write", 16'h0007);
        reg_write(STATUS, 16'h0004);
        reg_check(STATUS, 16'h0001, "sticky bit cleared by a 1 write", 16'h0007);
        reg_write(GAIN_SHIFT + 1, 16'h0003);
        reg_check(STATUS, 16'h0005, "gain write while armed", 16'h0007);
        reg_write(STATUS, 16'h0004);
        reg_write(FIT_LENGTH + 2, 16'h0040);
        reg_check(STATUS, 16'h0005, "fit length write while armed", 16'h0007);
        reg_write(STATUS, 16'h0004);
        write_words(15'h501C, '{16'h5555, 16'h6666, 16'h7777, 16'h8888});
        reg_check(STATUS, 16'h0005, "coefficient write while armed", 16'h0007);
        reg_write(STATUS, 16'h0004);
        read_check(15'h5020, '{16'h0000, 16'h0000}, "coefficient read while armed");
        reg_check(STATUS, 16'h0005, "coefficient read while armed", 16'h0007);
        reg_write(STATUS, 16'h0004);
        reg_write(BASIS_SELECT, 16'h0015);
        reg_check(BASIS_SELECT, 16'h0015, "basis select while armed");
        reg_write(CONTROL, 16'h0000);
        wait_idle("disarm");
        read_check(CHANNEL_ENABLE, '{16'h0007}, "enable after armed write");
        read_check(GAIN_SHIFT, '{16'h0009, 16'h0009, 16'h0009, 16'h0000, 16'h0008, 16'h0008, 16'h0008}, "after armed writes");
        read_check(15'h501C, '{16'hAAAA, 16'hBBBB, 16'hCCCC, 16'hDDDD}, "coefficient after armed write");
        reg_check(STATUS, 16'h0000, "no error while idle", 16'h0007);

        // capture reset bit in STATUS
        reg_write(CONTROL, 16'h0002);
        reg_check(CONTROL, 16'h0002, "capture reset bit");
        reg_check(STATUS, 16'h0200, "capture reset in STATUS", 16'h0203);
        reg_write(CONTROL, 16'h0000);
        reg_check(STATUS, 16'h0000, "capture reset cleared", 16'h0203);

        // idle-only registers while busy, after a disarm with a bunch open
        loose_mode = 1'b1;
        reg_write(CONTROL, 16'h0001);
        fork
            write_words(CONTROL, '{16'h0000, 16'h0005});
            begin
                #(u_spi.word_done_offset(0) - 400.0);
                queue_marker(3'b111, 0);
            end
        join
        reg_check(STATUS, 16'h0004, "enable write while busy", 16'h0005);
        wait_idle("busy");
        reg_check(CHANNEL_ENABLE, 16'h0007, "enable after busy write");
        reg_write(STATUS, STICKY_BITS);

        // sticky flags from hand-made marker patterns
        arm();
        queue_marker(3'b111, 20);
        queue_marker(3'b001, 300);
        status_after(16'h0010, "X marker disagree");
        queue_marker(3'b111, 20);
        queue_marker(3'b010, 300);
        status_after(16'h0020, "Y marker disagree");
        queue_marker(3'b111, 20);
        queue_marker(3'b100, 300);
        status_after(16'h0040, "reference marker disagree");
        queue_marker(3'b111, 11);
        queue_marker(3'b111, 300);
        status_after(16'h0080, "spacing 12");
        queue_marker(3'b111, 4);
        queue_marker(3'b111, 300);
        status_after(16'h0080, "spacing 5");
        reg_write(CONTROL, 16'h0000);
        wait_idle("marker patterns");
        repeat (40) @(posedge clk);

        // port, results buffer and last-bunch set agree
        reg_read(RECORD_COUNT, data);
        count = data;
        if (count != loose.size())
            fail($sformatf("RECORD_COUNT %0d, %0d records seen at the port", count, loose.size()));
        if (loose.size() > 0) begin
            read_record((count - 1) % 128, record);
            if (record !== loose[loose.size() - 1])
                fail($sformatf("last record read back %h, port sent %h", record, loose[loose.size() - 1]));
            reg_read(BASIS_SELECT, basis);
            u_spi.read_burst(LAST_BUNCH, 38, words);
            record = loose[loose.size() - 1];
            if (words[0] !== {4'h0, record[127:116]} || words[1] !== {8'h00, record[115:108]})
                fail($sformatf("LAST_BUNCH %04h LAST_FLAGS %04h, last record %s", words[0], words[1], fields(record)));
            for (int c = 0; c < 3; c++) begin
                int m = basis[2 * c +: 2];
                bit [17:0] real_part = record[107 - 36 * c -: 18];
                bit [17:0] imaginary_part = record[89 - 36 * c -: 18];
                bit [15:0] want[4] = '{amplitude_part(real_part, 0), amplitude_part(real_part, 1),
                                       amplitude_part(imaginary_part, 0), amplitude_part(imaginary_part, 1)};
                for (int p = 0; p < 4; p++)
                    if (words[2 + 12 * c + 4 * m + p] !== want[p])
                        fail($sformatf("LAST_FIT channel %0d basis %0d part %0d reads %04h, record gives %04h",
                                       c, m, p, words[2 + 12 * c + 4 * m + p], want[p]));
            end
            if (loose.size() != 7) begin
                fail($sformatf("%0d records from the marker patterns, expected 7", loose.size()));
                foreach (loose[i])
                    $display("    %s", fields(loose[i]));
            end
            else if (loose[0][115:108] !== 8'h50 || loose[1][115:108] !== 8'h54 || loose[2][115:108] !== 8'h14 ||
                     loose[3][115:108] !== 8'h14 || loose[4][115:108] !== 8'h28 || loose[5][115:108] !== 8'h10 ||
                     loose[6][115:108] !== 8'h18)
                fail($sformatf("flags of the marker pattern records %02h %02h %02h %02h %02h %02h %02h, expected 50 54 14 14 28 10 18",
                               loose[0][115:108], loose[1][115:108], loose[2][115:108], loose[3][115:108],
                               loose[4][115:108], loose[5][115:108], loose[6][115:108]));
        end
        else begin
            fail("no record at the port");
        end
        loose_mode = 1'b0;
    endtask

    // resets
    bench_case reset_case;
    int first_marker;
    int cut_bunch;
    int cut_marker;
    int cut_sample;

    function automatic bit [127:0] abandoned_record(input bench_case item, input int bunch);
        return {12'(bunch), 1'b1, 6'b000000, item.records[0][108], 108'h0};
    endfunction

    function automatic void pick_cut(input bench_case item);
        int found[$];
        item.markers(found);
        first_marker = found.size() > 0 ? found[0] : 0;
        cut_bunch = found.size() - 1;
        foreach (found[i])
            if (found[i] >= 320 && cut_bunch == found.size() - 1)
                cut_bunch = i;
        cut_marker = found[cut_bunch];
        cut_sample = cut_marker + 40;
    endfunction

    // samples up to the cut, with no marker after the open bunch's own
    function automatic void queue_prefix(input bench_case item, input int first);
        for (int i = first; i <= cut_sample; i++)
            stream.push_back('{i <= cut_marker ? item.samples[i] : item.samples[i] & ~48'h4000_4000_4000, i});
    endfunction

    // the clk domain leaves reset at the second clk rise after rst_n rises
    task automatic release_reset();
        rst_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
        #0.2;
    endtask

    task automatic wait_driven(input int index);
        while (driven_index < index && !(stream.size() == 0 && driven_index < 0))
            @(posedge sample_clk);
    endtask

    // first marker of a case lands on the first sample after the time given
    task automatic queue_from_marker(input bench_case item, input realtime earliest, input int last = -1);
        do
            @(posedge sample_clk);
        while ($realtime + 10.0 < earliest);
        if (last < 0)
            queue_samples(item, first_marker);
        else
            queue_prefix(item, first_marker);
    endtask

    task automatic expect_prefix(input bench_case item);
        expect_case(item, 0, cut_bunch);
        expect_record(abandoned_record(item, cut_bunch), -1, $sformatf("%s abandoned bunch %0d", item.name, cut_bunch));
    endtask

    // capture reset as a pair of writes, the second one started at a chosen offset from a sample_clk rise
    task automatic capture_reset(input realtime offset, output realtime released);
        reg_write(CONTROL, 16'h0003);
        #200.0;
        @(posedge sample_clk);
        #(offset);
        reg_write(CONTROL, 16'h0001);
        released = u_spi.last_rise;
    endtask

    task automatic random_start();
        rst_n = 1'b1;
        idle_noise = 1'b1;
        fork
            u_spi.scramble(600.0);
            repeat (60) begin
                @(posedge sample_clk);
                #3.0;
                stream.push_back('{{1'b0, 1'($urandom), 14'($urandom), 1'b0, 1'($urandom), 14'($urandom),
                                    1'b0, 1'($urandom), 14'($urandom)}, -1});
            end
        join
        #100.0;
        rst_n = 1'b0;
        #1.0;
        u_spi.checking = 1'b1;
        u_result.checking = 1'b1;
        #99.0;
        release_reset();
        reg_check(ID, 16'hC0B5, "first frame after rst_n");
        check_reset_values("after a random start");
    endtask

    task automatic test_resets();
        realtime released;
        bit [15:0] count;
        bench_case item = load_case("workload_full");
        if (item == null)
            return;
        pick_cut(item);

        // rst_n in mid-train and mid-frame
        apply_config(item);
        arm();
        expect_case(item, 0, cut_bunch);
        queue_prefix(item, 0);
        wait_driven(cut_sample - 200);
        fork
            begin
                bit [15:0] ignored[$];
                u_spi.read_burst(ID, 2, ignored);
            end
            begin
                wait_driven(cut_sample);
                if (expected.size() != 0)
                    fail($sformatf("%0d records not received before rst_n", expected.size()));
                expected.delete();
                rst_n = 1'b0;
                #100.0;
                rst_n = 1'b1;
            end
        join
        wait_stream_done();
        check_reset_values("after rst_n in mid-train");

        // a frame that starts during reset is ignored
        #250.0;
        rst_n = 1'b0;
        fork
            begin
                #30.0;
                reg_write(BASIS_SELECT, 16'h002A);
            end
            begin
                #100.0;
                rst_n = 1'b1;
            end
        join
        reg_check(BASIS_SELECT, 16'h0000, "frame started during reset");

        // a frame in the first cycle after reset
        #200.0;
        rst_n = 1'b0;
        #100.0;
        release_reset();
        reg_write(BASIS_SELECT, 16'h002A);
        reg_check(BASIS_SELECT, 16'h002A, "write in the first cycle after rst_n");

        // capture reset with a bunch open, a read during it, then a marker right after it
        apply_config(item);
        reg_read(RECORD_COUNT, count);
        arm();
        expect_prefix(item);
        queue_prefix(item, 0);
        wait_driven(cut_sample - 315);
        reg_write(CONTROL, 16'h0003);
        reg_check(STATUS, 16'h0201, "STATUS during a capture reset", 16'h0203);
        reg_write(CONTROL, 16'h0001);
        released = u_spi.last_rise;
        count_base = count + cut_bunch + 1;
        expect_case(item);
        queue_from_marker(item, released + 6.0 * period_ns + 20.0 + 300.0);
        queue_zeros(280, item.samples.size());
        end_case(item);
        check_case(item, 1'b0);

        // arm and capture reset together, at the shortest length
        wait_idle("arm with capture reset");
        reg_read(RECORD_COUNT, count);
        count_base = count;
        reg_write(CONTROL, 16'h0003);
        reg_write(CONTROL, 16'h0001);
        released = u_spi.last_rise;
        expect_case(item);
        queue_from_marker(item, released + 6.0 * period_ns + 20.0 + 300.0);
        queue_zeros(280, item.samples.size());
        end_case(item);
        check_case(item, 1'b0);

        // rst_n during a capture reset
        reg_write(CONTROL, 16'h0003);
        rst_n = 1'b0;
        #100.0;
        release_reset();
        check_reset_values("rst_n during a capture reset");
        run_case(item.name, 1'b0);
    endtask

    // release of each reset at every phase of sample_clk
    task automatic test_reset_phase();
        realtime released;
        realtime phase;
        bit [15:0] count;
        bench_case item = load_case("workload_full");
        if (item == null)
            return;
        pick_cut(item);
        idle_noise = 1'b1;

        for (int i = 0; i < 11; i++) begin
            apply_config(item);
            arm();
            expect_case(item, 0, cut_bunch);
            queue_from_marker(item, 0.0, cut_sample);
            wait_driven(cut_sample);
            wait_records(200.0, $sformatf("before rst_n %0d", i));
            rst_n = 1'b0;
            #100.0;
            @(posedge sample_clk);
            #(i * 10.0 / 11.0);
            release_reset();
        end

        apply_config(item);
        reg_read(RECORD_COUNT, count);
        arm();
        released = 0.0;
        for (int i = 0; i < 11; i++) begin
            count_base = count;
            expect_prefix(item);
            queue_from_marker(item, released + 6.0 * period_ns + 20.0 + 300.0, cut_sample);
            wait_driven(cut_sample - 315);
            capture_reset(i * period_ns, released);
            wait_records(1000.0, $sformatf("capture reset %0d", i));
            reg_read(RECORD_COUNT, count);
            if (count != 16'(count_base + cut_bunch + 1))
                fail($sformatf("RECORD_COUNT %0d after capture reset %0d, expected %0d", count, i, count_base + cut_bunch + 1));
        end

        count_base = count;
        expect_case(item);
        queue_from_marker(item, released + 6.0 * period_ns + 20.0 + 300.0);
        queue_zeros(280, item.samples.size());
        idle_noise = 1'b0;
        end_case(item);
        check_case(item);
    endtask

    // reads of the results buffer and the last-bunch set during a train
    task automatic wait_first_sample();
        while (driven_index < 0)
            @(posedge sample_clk);
    endtask

    typedef struct {
        int slot;
        int written;
        int phase;
        bit [127:0] record;
    } slot_read_t;

    // a read is consistent when it equals a record that the port sent for that slot
    function automatic void judge_read(input slot_read_t item, ref int newer, ref int older);
        if (item.written < sent.size() && item.record === sent[item.written])
            newer++;
        else if (item.written >= 128 && item.written - 128 < sent.size() && item.record === sent[item.written - 128])
            older++;
        else
            fail($sformatf("read of slot %0d at phase %0d is neither record %0d nor %0d: %h (%s)", item.slot,
                           item.phase, item.written, item.written - 128, item.record, fields(item.record)));
    endfunction

    task automatic test_train_reads();
        bench_case item = load_case("sustained");
        bit [15:0] count;
        bit [15:0] words[$];
        bit [127:0] record;
        slot_read_t reads[$];
        realtime latency_ns;
        realtime copy_offset;
        realtime write_time;
        int newer = 0;
        int older = 0;
        int target;
        int slot;
        int phase;
        int c0;
        int c1;
        bit matched_set;

        if (item == null)
            return;

        // first pass fills every slot and gives the latency
        reset_chip();
        sent.delete();
        latency_on = 1'b1;
        start_case(item);
        end_case(item);
        check_case(item, 1'b0, 1'b1);
        latency_on = 1'b0;
        if (latency_count == 0) begin
            fail("no record latency measured in the first pass");
            return;
        end
        latency_ns = latency_sum / latency_count * period_ns;
        copy_offset = 50.0 + 1500.0 + 3.0 * period_ns;

        // word 0 read at every clk phase of a record write
        for (int pass = 0; pass < 11; pass++) begin
            start_case(item, 1'b0);
            wait_first_sample();
            for (int k = 0; k < 2; k++) begin
                phase = 2 * pass + k;
                target = 20 + 98 * k;
                slot = (count_base + target) % 128;
                write_time = stream_first + 10.0 * item.close_index[target] + latency_ns;
                if (write_time - copy_offset + (phase - 11) * period_ns > $realtime)
                    #(write_time - copy_offset + (phase - 11) * period_ns - $realtime);
                read_record(slot, record);
                reads.push_back('{slot, count_base + target, phase, record});
            end
            end_case(item);
            check_case(item, 1'b0, 1'b1);
        end
        foreach (reads[i])
            judge_read(reads[i], newer, older);
        $display("slot reads during record writes: %0d returned the new record, %0d the old one", newer, older);
        if (newer == 0 || older == 0)
            fail("the read sweep did not cross a record write");

        // record count and a record read in mid-train
        start_case(item, 1'b0);
        wait_first_sample();
        #2000.0;
        reg_read(RECORD_COUNT, count);
        c0 = count;
        slot = (c0 + 10) % 128;
        read_record(slot, record);
        reg_read(RECORD_COUNT, count);
        c1 = count;
        if (c1 - c0 < 20)
            fail($sformatf("RECORD_COUNT moved from %0d to %0d during a record read in mid-train", c0, c1));
        end_case(item);
        check_case(item, 1'b0, 1'b1);
        matched_set = 1'b0;
        for (int n = c0 - 128; n < c1 && n < sent.size(); n++)
            if (n >= 0 && n % 128 == slot && record === sent[n])
                matched_set = 1'b1;
        if (!matched_set)
            fail($sformatf("mid-train read of slot %0d is no record written there between counts %0d and %0d: %h (%s)",
                           slot, c0, c1, record, fields(record)));

        // last-bunch set read in mid-train
        start_case(item, 1'b0);
        wait_first_sample();
        #5000.0;
        read_last_set(38, words);
        end_case(item);
        matched_set = 1'b0;
        for (int n = count_base; n < sent.size(); n++) begin
            bit [127:0] candidate = sent[n];
            if (words[0] === {4'h0, candidate[127:116]} && words[1] === {8'h00, candidate[115:108]} &&
                words[2] === candidate[105:90] && words[4] === candidate[87:72] &&
                words[14] === candidate[69:54] && words[16] === candidate[51:36] &&
                words[26] === candidate[33:18] && words[28] === candidate[15:0])
                matched_set = 1'b1;
        end
        if (!matched_set)
            fail($sformatf("mid-train last-bunch set matches no record sent: bunch %04h flags %04h", words[0], words[1]));
        check_case(item);
    endtask

    // configuration rules around a train, and a disabled channel's memories
    task automatic write_channel(input bench_case item, input int channel, input bit invert);
        bit [15:0] words[$];
        bit [14:0] start = 0;
        bit [14:0] address;
        foreach (item.writes[i]) begin
            address = item.writes[i][30:16];
            if (address < COEFFICIENTS + 15'(channel * 'h800) || address >= COEFFICIENTS + 15'((channel + 1) * 'h800))
                continue;
            if (words.size() > 0 && address != start + 15'(words.size()))
                flush_burst(start, words);
            if (words.size() == 0)
                start = address;
            words.push_back(invert ? ~item.writes[i][15:0] : item.writes[i][15:0]);
            coefficient_shadow[int'(address)] = words[words.size() - 1];
        end
        flush_burst(start, words);
    endtask

    task automatic read_channel(input bench_case item, input int channel, input int limit);
        bit [15:0] words[$];
        int checked = 0;
        foreach (item.writes[i]) begin
            bit [14:0] address = item.writes[i][30:16];
            if (address < COEFFICIENTS + 15'(channel * 'h800) || address >= COEFFICIENTS + 15'((channel + 1) * 'h800) ||
                address[1:0] != 2'b00 || checked >= limit)
                continue;
            u_spi.read_burst(address, 4, words);
            for (int p = 0; p < 4; p++)
                if (words[p] !== item.writes[i + p][15:0])
                    fail($sformatf("disabled channel %0d read-back at %04h reads %04h, written %04h", channel,
                                   address + 15'(p), words[p], item.writes[i + p][15:0]));
            checked++;
        end
    endtask

    task automatic test_reconfig();
        bit [15:0] count;
        bench_case item = load_case("markers");
        if (item == null)
            return;

        // enable write while armed is dropped
        reg_read(RECORD_COUNT, count);
        count_base = count;
        apply_config(item);
        arm();
        reg_write(CHANNEL_ENABLE, 16'h0005);
        reg_check(STATUS, 16'h0005, "enable write while armed", 16'h0007);
        reg_check(CHANNEL_ENABLE, 16'h0007, "enable after armed write");
        reg_write(STATUS, STICKY_BITS);
        expect_case(item);
        queue_samples(item);
        queue_zeros(280, item.samples.size());
        end_case(item);
        check_case(item);

        // re-arm after a train
        start_case(item, 1'b0);
        end_case(item);
        check_case(item);

        // X memories loaded and read back while X is disabled
        write_channel(item, 0, 1'b1);
        reg_write(CHANNEL_ENABLE, 16'h0006);
        write_channel(item, 0, 1'b0);
        read_channel(item, 0, 8);
        start_case(item);
        end_case(item);
        check_case(item);
    endtask


    // FIFO overflow while clk stands still
    task automatic queue_train(input int bunches);
        for (int i = 0; i < bunches; i++)
            queue_marker(3'b111, 19);
        queue_zeros(280);
    endtask

    task automatic overflow_train(input bit [2:0] enables, input int stall);
        string what = $sformatf("enables %03b, clk stopped for %0d periods", enables, stall);
        bit [15:0] status;
        int flagged = 0;
        int late = 0;

        reg_write(CHANNEL_ENABLE, 16'(enables));
        reg_write(STATUS, STICKY_BITS);
        loose.delete();
        arm();
        queue_train(12);
        if (stall > 0) begin
            while (stream.size() > 280 + 20 * 6 + 7)
                @(posedge sample_clk);
            clk_stopped = 1'b1;
            #(stall * period_ns);
            clk_stopped = 1'b0;
        end
        wait_stream_done();
        reg_write(CONTROL, 16'h0000);
        wait_idle(what);
        repeat (40) @(posedge clk);

        foreach (loose[i])
            if (loose[i][109]) begin
                flagged++;
                if (i >= loose.size() - 4)
                    late++;
            end
        if (loose.size() < 8)
            fail($sformatf("%s: %0d records, expected at least 8", what, loose.size()));
        if (stall > 0 && flagged == 0)
            fail($sformatf("%s: no record flags the FIFO overflow", what));
        if (stall == 0 && flagged != 0)
            fail($sformatf("%s: %0d records flag a FIFO overflow with clk running", what, flagged));
        if (late != 0)
            fail($sformatf("%s: %0d of the last four records flag a FIFO overflow", what, late));
        reg_read(STATUS, status);
        if (status[3] !== (stall > 0))
            fail($sformatf("%s: STATUS %04h, FIFO overflow bit expected %0d", what, status, stall > 0));
    endtask

    task automatic test_overflow();
        bit [2:0] enables[5] = '{3'b100, 3'b001, 3'b010, 3'b011, 3'b111};
        loose_mode = 1'b1;
        write_words(FIT_LENGTH, '{16'h0008, 16'h0008, 16'h0008});
        foreach (enables[i]) begin
            for (int stall = 30; stall < 34; stall++)
                overflow_train(enables[i], stall);
            overflow_train(enables[i], 0);
        end
        loose_mode = 1'b0;
    endtask

    // markers during a capture reset open no bunch
    task automatic test_capture_hold();
        bit [15:0] count;
        realtime start;
        realtime released;

        write_words(FIT_LENGTH, '{16'h0008, 16'h0008, 16'h0008});
        for (int i = 0; i < 6; i++) begin
            reg_read(RECORD_COUNT, count);
            reg_write(CONTROL, 16'h0003);
            #(1.7 * i);

            // The clearing write is seen at the earliest one clk period after its last sclk rise,
            // and the sample_clk domain leaves reset two sample_clk edges after that, so a marker
            // taken at the first sample_clk edge after that period still falls within the reset.
            fork
                reg_write(CONTROL, 16'h0001);
                begin
                    @(negedge spi_cs_n);
                    start = $realtime;
                    forever begin
                        @(posedge sample_clk);
                        if ($realtime > start + u_spi.word_done_offset(0) + period_ns)
                            break;
                        stream.push_back('{48'h4000_4000_4000, -1});
                    end
                end
            join
            released = u_spi.last_rise;
            if (released > start + u_spi.word_done_offset(0) + 0.1 || released < start + u_spi.word_done_offset(0) - 0.1)
                fail("capture hold: clearing write ended off its expected time");
            #(400.0);
            expect_record({12'd0, 8'h40, 108'h0}, -1, $sformatf("capture hold %0d bunch 0", i));
            expect_record({12'd1, 8'h00, 108'h0}, -1, $sformatf("capture hold %0d bunch 1", i));
            expect_record({12'd2, 8'h10, 108'h0}, -1, $sformatf("capture hold %0d bunch 2", i));
            queue_train(3);
            wait_stream_done();
            wait_records(2000.0, $sformatf("capture hold %0d", i));
            reg_check(RECORD_COUNT, count + 16'd3, $sformatf("capture hold %0d record count", i));
        end
        reg_write(CONTROL, 16'h0000);
        wait_idle("capture hold");
    endtask

    // a flush clears the fitter, so a fit length of 0 gives zero amplitudes
    task automatic test_fit_zero();
        bench_case first = load_case("fit_zero_first");
        bench_case second = load_case("fit_zero_second");
        if (first == null || second == null)
            return;
        foreach (second.records[i])
            if (second.records[i][107:72] != '0 || second.records[i][35:0] != '0)
                fail($sformatf("%s record %0d is not zero for X and the reference", second.name, i));
        reg_check(BASIS_COUNT, 16'(BASES), "basis count");

        start_case(first);
        end_case(first);
        check_case(first, 1'b0, 1'b1);

        start_case(second);
        end_case(second);
        check_case(second);
    endtask

    // CONTROL written with a marker on all three buses captured at the given offset after the sclk rise
    // of its 16th data bit, and 350 samples without a marker after it
    task automatic marked_write(input bit [15:0] value, input realtime offset);
        int edges;
        realtime capture;
        realtime start;

        wait_stream_done();
        #250.0;
        @(posedge sample_clk);
        edges = int'($ceil((u_spi.word_done_offset(0) + offset + 150.0) / 10.0));
        capture = $realtime + 10.0 * edges;
        start = capture - offset - u_spi.word_done_offset(0);
        fork
            begin
                #(start - $realtime);
                reg_write(CONTROL, value);
            end
            begin
                repeat (edges - 1) @(posedge sample_clk);
                queue_marker(3'b111, 350);
            end
        join
        if (u_spi.last_rise + offset > capture + 0.001 || u_spi.last_rise + offset < capture - 0.001)
            fail($sformatf("marker captured %0.3f ns after the sclk rise, %0.1f ns wanted", capture - u_spi.last_rise, offset));
    endtask

    task automatic queue_checked_train(input string what);
        expect_record({12'd0, 8'h40, 108'h0}, -1, {what, " bunch 0"});
        expect_record({12'd1, 8'h00, 108'h0}, -1, {what, " bunch 1"});
        expect_record({12'd2, 8'h10, 108'h0}, -1, {what, " bunch 2"});
        queue_train(3);
        reg_write(CONTROL, 16'h0000);
        wait_stream_done();
        wait_records(2000.0, what);
    endtask

    // a marker around the arming write is lost, whatever its phase to the write
    task automatic arm_sweep(input bit after_train, input bit [15:0] value);
        string what = $sformatf("arming %04h after %s", value, after_train ? "a train" : "rst_n");
        string point;
        bit [15:0] count = 0;
        int seen;

        if (after_train) begin
            write_words(FIT_LENGTH, '{16'h0008, 16'h0008, 16'h0008});
            reg_read(RECORD_COUNT, count);
            arm();
            queue_checked_train({what, ", first train"});
            count += 3;
        end

        for (int offset = -10; offset <= 20; offset++) begin
            point = $sformatf("%s, marker %0d ns after the sclk rise", what, offset);
            if (!after_train)
                reset_chip();
            seen = u_result.records;
            marked_write(value, offset);
            if (value[1])
                reg_write(CONTROL, 16'h0001);
            wait_stream_done();
            repeat (40) @(posedge clk);
            if (u_result.records != seen)
                fail($sformatf("%s: %0d records at the port", point, u_result.records - seen));

            // the chip stays armed, so a train after the lost marker starts at bunch 0
            if (after_train) begin
                queue_checked_train({point, ", train"});
                count += 3;
            end
            else begin
                reg_check(RECORD_COUNT, count, point);
            end
        end

        // a marker well after the flush opens a bunch
        if (!after_train)
            reset_chip();
        if (value[1])
            reg_write(CONTROL, value);
        expect_record({12'd0, 8'h50, 108'h0}, -1, {what, ", marker 500 ns after the write"});
        marked_write(16'h0001, 500.0);
        wait_stream_done();
        reg_write(CONTROL, 16'h0000);
        wait_idle(what);
        wait_records(2000.0, what);
        reg_check(RECORD_COUNT, count + 16'd1, {what, ", record count after the marker 500 ns later"});
    endtask

    task automatic test_arm_marker();
        arm_sweep(1'b0, 16'h0001);
        arm_sweep(1'b0, 16'h0003);
        arm_sweep(1'b1, 16'h0001);
        arm_sweep(1'b1, 16'h0003);
    endtask

    // start and verdict
    realtime watchdog_ns = 40_000_000.0;

    initial begin
        #1;
        if (test_name == "resets") begin
            random_start();
        end
        else begin
            u_spi.checking = 1'b1;
            u_result.checking = 1'b1;
            reset_chip(200.0);
        end

        // a run may chain tests with '+', each after a reset of its own
        begin
            string name = "";
            bit first = 1'b1;
            for (int i = 0; i <= test_name.len(); i++) begin
                if (i < test_name.len() && test_name[i] != "+") begin
                    name = {name, test_name.substr(i, i)};
                    continue;
                end
                if (!first)
                    reset_chip(200.0);
                first = 1'b0;

                case (name)
                    "workload": test_workload();
                    "numeric": test_cases('{"fit_length", "saturation", "saturation_turn", "basis_select"});
                    "markers": test_cases('{"markers", "markers_chan_off", "spacing_edges"});
                    "sustained": test_cases('{"sustained"});
                    "flush_open": test_cases('{"flush_open"});
                    "spi": test_spi();
                    "resets": test_resets();
                    "reset_phase": test_reset_phase();
                    "train_reads": test_train_reads();
                    "reconfig": test_reconfig();
                    "overflow": test_overflow();
                    "capture_hold": test_capture_hold();
                    "fit_zero": test_fit_zero();
                    "arm_marker": test_arm_marker();
                    default: fail($sformatf("unknown test %s", name));
                endcase
                name = "";
            end
        end

        finish_run();
    end

    initial begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_run();
    end

    task automatic finish_run();
        int total = all_errors();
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
