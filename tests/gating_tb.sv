`timescale 1ns/1ps

module gating_tb;

    localparam int SAMPLE_LIMIT = 1 << 15;
    localparam int RECORD_LIMIT = 512;
    localparam int WRITE_LIMIT = 1024;

    localparam bit [14:0] ID = 15'h0000;
    localparam bit [14:0] CONTROL = 15'h0001;
    localparam bit [14:0] CHANNEL_ENABLE = 15'h0002;
    localparam bit [14:0] STATUS = 15'h0003;
    localparam bit [14:0] RECORD_COUNT = 15'h0004;
    localparam bit [14:0] BASIS_SELECT = 15'h0005;
    localparam bit [14:0] GAIN_SHIFT = 15'h0010;
    localparam bit [14:0] LAST_BUNCH = 15'h0100;
    localparam bit [14:0] RESULTS = 15'h2000;
    localparam bit [14:0] COEFFICIENTS = 15'h4000;

    localparam bit [15:0] STICKY_BITS = 16'h01FC;
    localparam realtime SETTLE_NS = 3000.0;

    // clocks and pins
    realtime period_ns = 7.2727;
    realtime sample_phase = 3.1;
    int seed = 1;
    string test_name = "close";
    string case_folder = "tests/gating";

    logic clk = 1'b0;
    bit clk_stopped = 1'b0;
    logic sample_clk = 1'b0;
    logic rst_n = 1'b1;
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

    // verdict
    int errors = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors <= 100)
            $display("check failed at %0.1f ns: %s", $realtime, text);
    endfunction

    // converter buses
    typedef struct {
        bit [47:0] word;
        int index;
    } lane_entry_t;

    lane_entry_t stream[$];
    bit idle_noise = 1'b0;
    realtime capture_time[SAMPLE_LIMIT];
    int driven_index = -1;

    always @(posedge sample_clk) begin
        lane_entry_t entry;
        #3.0;
        if (stream.size() > 0) begin
            entry = stream.pop_front();
            lanes <= entry.word;
            driven_index = entry.index;
            if (entry.index >= 0 && entry.index < SAMPLE_LIMIT)
                capture_time[entry.index] = $realtime + 7.0;
        end
        else begin
            lanes <= idle_noise ? {2'b00, 14'($urandom), 2'b00, 14'($urandom), 2'b00, 14'($urandom)} : 48'h0;
            driven_index = -1;
        end
    end

    // zeros after a case keep counting its samples, for the window that closes by the clip
    task automatic queue_case(input bench_case item);
        foreach (item.samples[i])
            stream.push_back('{item.samples[i], i});
        for (int i = 0; i < 280; i++)
            stream.push_back('{48'h0, item.samples.size() + i});
    endtask

    task automatic wait_stream_done();
        while (stream.size() > 0)
            @(posedge sample_clk);
        @(posedge sample_clk);
    endtask

    task automatic wait_driven(input int index);
        while (driven_index < index && stream.size() > 0)
            @(posedge sample_clk);
    endtask

    // expected records and scoring
    typedef struct {
        bit [127:0] record;
        bit [127:0] mask;
        int close;
        bit timed;
        string label;
    } expected_t;

    expected_t expected[$];
    int matched = 0;
    int timed_count = 0;
    realtime worst_latency = 0.0;
    bit [127:0] received[$];

    function automatic string fields(input bit [127:0] record);
        return $sformatf("bunch %0d flags %08b X %05h %05h Y %05h %05h ref %05h %05h",
                         record[127:116], record[115:108], record[107:90], record[89:72],
                         record[71:54], record[53:36], record[35:18], record[17:0]);
    endfunction

    function automatic void expect_record(input bit [127:0] record, input int close, input string label,
                                          input bit timed = 1'b0, input bit [127:0] mask = '1);
        expected.push_back('{record, mask, close, timed, label});
    endfunction

    function automatic void score(input bit [127:0] record, input realtime first_word);
        realtime latency;
        received.push_back(record);
        if (expected.size() == 0) begin
            fail($sformatf("unexpected record %h (%s)", record, fields(record)));
            return;
        end
        if ((record & expected[0].mask) !== (expected[0].record & expected[0].mask)) begin
            fail($sformatf("%s\n    expected %h (%s)\n    got      %h (%s)", expected[0].label,
                           expected[0].record, fields(expected[0].record), record, fields(record)));
        end
        else begin
            matched++;
            if (expected[0].timed && expected[0].close >= 0) begin
                latency = (first_word - capture_time[expected[0].close]) / period_ns;
                $display("record latency %0.2f clk cycles: %s", latency, expected[0].label);
                timed_count++;
                if (latency > worst_latency)
                    worst_latency = latency;
            end
        end
        void'(expected.pop_front());
    endfunction

    always @(posedge clk) begin
        while (u_result.received.size() > 0) begin
            score(u_result.received[0].record, u_result.received[0].first_word);
            void'(u_result.received.pop_front());
        end
    end

    task automatic wait_records(input string where, input realtime limit = 5000.0);
        realtime start = $realtime;
        while (expected.size() > 0 && $realtime - start < limit)
            @(posedge clk);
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

    task automatic write_words(input bit [14:0] address, input bit [15:0] data[$]);
        u_spi.write_burst(address, data);
    endtask

    task automatic burst_check(input bit [14:0] address, input bit [15:0] want[$], input string what);
        bit [15:0] words[$];
        u_spi.read_burst(address, want.size(), words);
        foreach (want[i])
            if (words[i] !== want[i])
                fail($sformatf("%s: register %04h reads %04h, expected %04h", what, address + 15'(i), words[i], want[i]));
    endtask

    task automatic reset_chip(input realtime low_time = 200.0);
        rst_n = 1'b0;
        #(low_time);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
    endtask

    task automatic arm();
        reg_write(CONTROL, 16'h0001);
        #(16.0 * period_ns + 350.0);
    endtask

    task automatic disarm(input string where);
        bit [15:0] status;
        reg_write(CONTROL, 16'h0000);
        for (int i = 0; i < 50; i++) begin
            reg_read(STATUS, status);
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
        if (item.meta[1] > 0)
            $readmemh({folder, "records.hex"}, record_file);
        for (int i = 0; i < item.meta[1]; i++)
            item.records.push_back(record_file[i]);
        $readmemh({folder, "lastfit.hex"}, last_file);
        for (int i = 0; i < item.meta[5]; i++)
            item.last_set.push_back(last_file[i]);
        item.find_windows();
        return item;
    endfunction

    // configuration writes, merged into bursts
    task automatic apply_config(input bench_case item);
        bit [15:0] words[$];
        bit [14:0] start = 0;
        bit [14:0] address;

        foreach (item.writes[i]) begin
            address = item.writes[i][30:16];
            if (words.size() > 0 && address != start + 15'(words.size())) begin
                u_spi.write_burst(start, words);
                words.delete();
            end
            if (words.size() == 0)
                start = address;
            words.push_back(item.writes[i][15:0]);
        end
        if (words.size() > 0)
            u_spi.write_burst(start, words);
    endtask

    task automatic check_registers(input bench_case item, input string what);
        bit [15:0] words[$];
        u_spi.read_burst(CHANNEL_ENABLE, 21, words);
        foreach (item.writes[i])
            if (item.writes[i][30:16] >= CHANNEL_ENABLE && item.writes[i][30:16] < 15'h0017 &&
                words[item.writes[i][30:16] - CHANNEL_ENABLE] !== item.writes[i][15:0])
                fail($sformatf("%s: register %04h reads %04h, written %04h", what, item.writes[i][30:16],
                               words[item.writes[i][30:16] - CHANNEL_ENABLE], item.writes[i][15:0]));
    endtask

    function automatic bit [15:0] written(input bench_case item, input bit [14:0] address);
        bit [15:0] data = 16'h0000;
        foreach (item.writes[i])
            if (item.writes[i][30:16] == address)
                data = item.writes[i][15:0];
        return data;
    endfunction

    // a case played while armed, its records expected in order
    int count_base = 0;

    function automatic void expect_case(input bench_case item, input int gap = 0);
        int found[$];
        item.markers(found);
        for (int i = 0; i < item.records.size(); i++)
            expect_record(item.records[i], i < item.close_index.size() ? item.close_index[i] : -1,
                          $sformatf("%s record %0d", item.name, i),
                          gap > 0 && i < found.size() && (i == 0 || found[i] - found[i - 1] > gap));
    endfunction

    task automatic play(input bench_case item, input int gap = 0);
        bit [15:0] count;
        reg_read(RECORD_COUNT, count);
        count_base = count;
        expect_case(item, gap);
        queue_case(item);
    endtask

    task automatic finish_case(input bench_case item);
        wait_stream_done();
        disarm(item.name);
        wait_records(item.name);
        reg_check(RECORD_COUNT, 16'(count_base + item.records.size()), {item.name, " record count"});
    endtask

    task automatic status_check(input bit [15:0] want, input string what, input bit [15:0] mask = 16'h03FF);
        reg_check(STATUS, want, what, mask);
        reg_write(STATUS, STICKY_BITS);
    endtask

    // gate probe
    int core_closes[3] = '{0, 0, 0};
    int core_opens[3] = '{0, 0, 0};
    int sample_opens[3] = '{0, 0, 0};
    int sync_cycles[3] = '{0, 0, 0};
    int closed_cycles[3] = '{0, 0, 0};
    int shortest_close[3] = '{0, 0, 0};
    int close_lengths[3][int];

    logic [2:0] core_gate;
    logic [2:0] sample_gate;
    logic [2:0] sync_gate;
    bit [2:0] core_seen = '1;
    bit [2:0] sample_seen = '1;
    bit probing = 1'b0;
    string channel_names[3] = '{"x", "y", "ref"};

    task automatic read_gates();
        for (int c = 0; c < 3; c++) begin
            core_gate[c] = cell_probe::enable({"u_core.u_channel_", channel_names[c], ".u_clk_gate.u_cell"});
            sample_gate[c] = cell_probe::enable({"u_core.u_channel_", channel_names[c], ".u_sample_clk_gate.u_cell"});
            sync_gate[c] = cell_probe::enable({"u_core.u_channel_", channel_names[c], ".u_sync_clk_gate.u_cell"});
        end
    endtask

    // the latch takes the enable at the rising edge, so it is read in the low phase before it
    always @(negedge clk) begin
        read_gates();
        if (probing) begin
            for (int c = 0; c < 3; c++) begin
                if (core_seen[c] && !core_gate[c]) begin
                    core_closes[c]++;
                    closed_cycles[c] = 0;
                end
                if (!core_gate[c])
                    closed_cycles[c]++;
                if (sync_gate[c])
                    sync_cycles[c]++;
                if (!core_seen[c] && core_gate[c]) begin
                    core_opens[c]++;
                    if (close_lengths[c].exists(closed_cycles[c]))
                        close_lengths[c][closed_cycles[c]]++;
                    else
                        close_lengths[c][closed_cycles[c]] = 1;
                end
            end
        end
        core_seen = core_gate;
    end

    always @(negedge sample_clk) begin
        read_gates();
        if (probing)
            for (int c = 0; c < 3; c++)
                if (!sample_seen[c] && sample_gate[c])
                    sample_opens[c]++;
        sample_seen = sample_gate;
    end

    task automatic probe_start();
        probing = 1'b1;
        for (int c = 0; c < 3; c++) begin
            core_closes[c] = 0;
            core_opens[c] = 0;
            sample_opens[c] = 0;
            sync_cycles[c] = 0;
            close_lengths[c].delete();
        end
    endtask

    task automatic probe_closed(input string what, input bit [2:0] channels = 3'b111);
        @(negedge clk);
        read_gates();
        if ((core_gate & channels) !== 3'b000 || (sample_gate & channels) !== 3'b000)
            fail($sformatf("probe: %s: clk gate enables %03b, sample_clk gate enables %03b, expected closed",
                           what, core_gate, sample_gate));
    endtask

    function automatic string probe_lengths(input int c);
        string text = "";
        int length;
        if (close_lengths[c].first(length))
            do
                text = {text, $sformatf(" %0d:%0d", length, close_lengths[c][length])};
            while (close_lengths[c].next(length));
        return text;
    endfunction

    // FIFO pointers, for RTL runs only: no other run keeps the channel hierarchy
`ifdef GATING_PROBE
    wire [15:0] fifo_pointers[3] = '{
        {dut.u_core.u_channel_x.u_fifo.write_gray, dut.u_core.u_channel_x.u_fifo.write_gray_sync,
         dut.u_core.u_channel_x.u_fifo.read_gray, dut.u_core.u_channel_x.u_fifo.read_gray_sync},
        {dut.u_core.u_channel_y.u_fifo.write_gray, dut.u_core.u_channel_y.u_fifo.write_gray_sync,
         dut.u_core.u_channel_y.u_fifo.read_gray, dut.u_core.u_channel_y.u_fifo.read_gray_sync},
        {dut.u_core.u_channel_ref.u_fifo.write_gray, dut.u_core.u_channel_ref.u_fifo.write_gray_sync,
         dut.u_core.u_channel_ref.u_fifo.read_gray, dut.u_core.u_channel_ref.u_fifo.read_gray_sync}};

    task automatic probe_flushed(input string what);
        @(negedge clk);
        for (int c = 0; c < 3; c++)
            if (fifo_pointers[c] != 16'h0000)
                fail($sformatf("probe: %s: channel %0d FIFO pointers (write, write synchronized, read, read synchronized) %h, expected 0000",
                               what, c, fifo_pointers[c]));
    endtask
`else
    task automatic probe_flushed(input string what);
    endtask
`endif

    // converter bits past the pads, held at zero while a capture port's enable is low
    bit [2:0] channels_disabled = 3'b000;

`ifdef GATING_PROBE
    wire [2:0] capture_enables = {dut.u_core.u_capture_ref.enable_sync, dut.u_core.u_capture_y.enable_sync,
                                  dut.u_core.u_capture_x.enable_sync};
    wire [2:0] capture_test_modes = {dut.u_core.u_capture_ref.test_mode, dut.u_core.u_capture_y.test_mode,
                                     dut.u_core.u_capture_x.test_mode};
    wire [13:0] pad_samples[3] = '{dut.u_core.u_capture_x.pad_sample, dut.u_core.u_capture_y.pad_sample,
                                   dut.u_core.u_capture_ref.pad_sample};
    wire [13:0] held_samples[3] = '{dut.u_core.u_capture_x.held_sample, dut.u_core.u_capture_y.held_sample,
                                    dut.u_core.u_capture_ref.held_sample};

    int held_edges[3] = '{0, 0, 0};
    int changed_edges[3] = '{0, 0, 0};
    int passed_edges[3] = '{0, 0, 0};
    bit [13:0] toggled_bits[3] = '{0, 0, 0};
    logic [13:0] previous_pads[3];
    bit [2:0] held_before = 3'b000;

    // The bus changes 3 ns after the rising edge, so the falling edge sees what the next rising
    // edge loads.
    always @(negedge sample_clk) begin
        for (int c = 0; c < 3; c++) begin
            if (capture_enables[c] === 1'b0 && capture_test_modes[c] === 1'b0) begin
                held_edges[c]++;
                if (held_samples[c] !== 14'd0)
                    fail($sformatf("probe: channel %0d disabled, held sample %h for converter bits %h, expected 0000",
                                   c, held_samples[c], pad_samples[c]));
                if (held_before[c] && pad_samples[c] !== previous_pads[c]) begin
                    changed_edges[c]++;
                    toggled_bits[c] |= pad_samples[c] ^ previous_pads[c];
                end
                held_before[c] = 1'b1;
            end
            else begin
                held_before[c] = 1'b0;
                if (capture_enables[c] === 1'b1 || capture_test_modes[c] === 1'b1) begin
                    passed_edges[c]++;
                    if (held_samples[c] !== pad_samples[c])
                        fail($sformatf("probe: channel %0d enabled, held sample %h for converter bits %h",
                                       c, held_samples[c], pad_samples[c]));
                end
            end
            previous_pads[c] = pad_samples[c];
        end
    end

    // A held channel must have seen every converter bit toggle, or the zero check above proved nothing.
    task automatic probe_hold_summary();
        $display("probe: held sample checked against zero on %0d %0d %0d sample_clk edges (converter bits changing on %0d %0d %0d), against the converter bits on %0d %0d %0d (X Y ref)",
                 held_edges[0], held_edges[1], held_edges[2], changed_edges[0], changed_edges[1], changed_edges[2],
                 passed_edges[0], passed_edges[1], passed_edges[2]);
        for (int c = 0; c < 3; c++) begin
            if (channels_disabled[c] && held_edges[c] == 0)
                fail($sformatf("probe: channel %0d never held, although the test disables it", c));
            if (held_edges[c] > 0 && toggled_bits[c] != 14'h3FFF)
                fail($sformatf("probe: channel %0d held on %0d edges, but only converter bits %h toggled meanwhile",
                               c, held_edges[c], toggled_bits[c]));
        end
    endtask
`else
    task automatic probe_hold_summary();
    endtask
`endif

    // a marker at and around the cycle in which each clk branch closes after a clipped bunch
    task automatic test_close();
        bench_case item = load_case("close_sweep");
        int found[$];
        if (item == null)
            return;
        apply_config(item);
        check_registers(item, "close sweep configuration");
        arm();
        #(SETTLE_NS);
        probe_closed("armed before the sweep");
        probe_start();
        play(item);
        finish_case(item);
        item.markers(found);
        for (int c = 0; c < 3; c++) begin
            $display("probe: channel %0d clk branch closed %0d times for %0d markers after a clip, closed cycles before reopening (cycles:count)%s",
                     c, core_closes[c], found.size() / 2, probe_lengths(c));
            if (core_closes[c] >= found.size() / 2 + 1)
                fail($sformatf("probe: channel %0d closed at every gap, so no marker met a closing branch", c));
            if (!close_lengths[c].exists(1))
                fail($sformatf("probe: channel %0d never reopened one cycle after closing", c));
        end
    endtask

    // first bunches after quiet stretches, with their record latency
    task automatic test_quiet();
        bench_case item = load_case("quiet_gaps");
        if (item == null)
            return;
        apply_config(item);
        arm();
        idle_noise = 1'b1;
        #(4.0 * SETTLE_NS);
        probe_closed("armed with the converters running");
        probe_start();
        play(item, 400);
        finish_case(item);
        idle_noise = 1'b0;
        status_check(16'h0050, "quiet stretches, lone X and reference disagreements", 16'h00FC);

        $display("FIGURE first_record_latency_cycles %0.2f", worst_latency);
        if (timed_count < 9)
            fail($sformatf("%0d first records after a quiet stretch timed, expected 9", timed_count));
        else if (worst_latency > 20.0)
            fail($sformatf("record latency %0.2f clk cycles after a quiet stretch, above 20", worst_latency));
        for (int c = 0; c < 3; c++) begin
            $display("probe: channel %0d clk branch closed %0d times", c, core_closes[c]);
            if (core_closes[c] < 9)
                fail($sformatf("probe: channel %0d closed %0d times, expected a close in every quiet stretch", c, core_closes[c]));
        end
    endtask

    // SPI access to the tables and registers of enabled channels whose gates are closed
    task automatic test_access();
        bench_case first = load_case("reset_train");
        bench_case second = load_case("access_tables");
        bit [15:0] words[$];
        bit [15:0] want[$];
        bit [14:0] address;
        bit [63:0] word;
        if (first == null || second == null)
            return;

        apply_config(first);
        arm();
        play(first);
        finish_case(first);
        #(SETTLE_NS);
        probe_closed("idle after a train");

        // registers, results and last-bunch set read while closed
        burst_check(ID, '{16'hC0B5, 16'h0000, 16'h0007, 16'h0000, 16'h0007, 16'h0000, 16'h0001}, "registers while closed");
        want.delete();
        foreach (first.last_set[i])
            want.push_back(first.last_set[i]);
        burst_check(LAST_BUNCH, want, "last-bunch set while closed");
        want.delete();
        for (int w = 0; w < 8; w++)
            want.push_back(first.records[6][127 - 16 * w -: 16]);
        burst_check(RESULTS + 15'(8 * 6), want, "results slot 6 while closed");

        // new tables and registers, loaded and read back while closed
        probe_closed("before the table writes");
        apply_config(second);
        probe_closed("after the table writes");
        check_registers(second, "registers written while closed");
        for (int c = 0; c < 3; c++) begin
            for (int t = 0; t < 2; t++) begin
                address = COEFFICIENTS + 15'(c * 'h800 + t * 'h400 + (t == 0 ? 4 * 12 : 0));
                want.delete();
                for (int p = 0; p < 16; p++)
                    want.push_back(written(second, address + 15'(p)));
                burst_check(address, want, $sformatf("channel %0d table %0d read back while closed", c, t));
            end
        end

        // a word staged across a closed stretch, over a wrong word read back first
        for (int c = 0; c < 3; c++) begin
            address = COEFFICIENTS + 15'(c * 'h800 + 4 * 15);
            write_words(address, '{16'h5A5A, 16'hA5A5, 16'h0F0F, 16'hF0F0});
            burst_check(address, '{16'h5A5A, 16'hA5A5, 16'h0F0F, 16'hF0F0}, $sformatf("channel %0d wrong word", c));
            #(SETTLE_NS);
            probe_closed("after the wrong word");
            write_words(address, '{written(second, address), written(second, address + 1), written(second, address + 2)});
            #(SETTLE_NS);
            probe_closed("with three parts staged");
            reg_write(address + 3, written(second, address + 3));
            #(SETTLE_NS);
            burst_check(address, '{written(second, address), written(second, address + 1), written(second, address + 2),
                                   written(second, address + 3)}, $sformatf("channel %0d staged word", c));
        end
        status_check(16'h0000, "table access while idle");

        // armed and closed: basis select is served, a table access is dropped
        arm();
        #(SETTLE_NS);
        probe_closed("armed before the second train");
        reg_write(BASIS_SELECT, 16'h0015);
        reg_check(BASIS_SELECT, 16'h0015, "basis select written while armed and closed");
        address = COEFFICIENTS + 15'('h800 + 4 * 12);
        write_words(address, '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF});
        status_check(16'h0005, "table write while armed and closed", 16'h0007);
        burst_check(address, '{16'h0000}, "table read while armed and closed");
        status_check(16'h0005, "table read while armed and closed", 16'h0007);
        status_check(16'h0001, "configuration error cleared", 16'h0007);

        play(second);
        finish_case(second);
        burst_check(address, '{written(second, address), written(second, address + 1), written(second, address + 2),
                               written(second, address + 3)}, "table word after the dropped write");
    endtask

    // enable changes while the gates are closed, then a train at each setting
    task automatic test_enables();
        string names[4] = '{"enables_y_off", "enables_y_only", "enables_none", "enables_all"};
        bit [2:0] masks[4] = '{3'b101, 3'b010, 3'b000, 3'b111};
        bench_case item;
        bench_case full = load_case("enables_all");
        if (full == null)
            return;
        foreach (masks[n])
            channels_disabled |= ~masks[n];

        apply_config(full);
        #(SETTLE_NS);
        foreach (names[n]) begin
            item = load_case(names[n]);
            if (item == null)
                return;
            probe_closed({"idle before ", names[n]});
            reg_write(CHANNEL_ENABLE, 16'(masks[n]));
            reg_check(CHANNEL_ENABLE, 16'(masks[n]), {names[n], " enable"});
            #(SETTLE_NS);
            probe_closed({"after the enable write of ", names[n]});
            arm();
            #(SETTLE_NS);
            probe_closed({"armed for ", names[n]});

            // a write while armed is dropped, even with every gate closed
            reg_write(CHANNEL_ENABLE, 16'(~masks[n]));
            status_check(16'h0005, {names[n], " enable write while armed"}, 16'h0007);
            reg_check(CHANNEL_ENABLE, 16'(masks[n]), {names[n], " enable after the armed write"});

            probe_start();
            play(item);
            finish_case(item);
            status_check(16'h0000, {names[n], " status"}, 16'h000C);
            for (int c = 0; c < 3; c++)
                if (!masks[n][c] && (core_opens[c] != 0 || sample_opens[c] != 0 || sync_cycles[c] != 0))
                    fail($sformatf("probe: disabled channel %0d opened its clk gate %0d times, its sample_clk gate %0d times and its synchronizer gate for %0d cycles in %s",
                                   c, core_opens[c], sample_opens[c], sync_cycles[c], names[n]));
            #(SETTLE_NS);
        end
    endtask

    // each reset alone while the gates are closed, then a train
    task automatic test_resets();
        bench_case item = load_case("reset_train");
        if (item == null)
            return;

        apply_config(item);
        arm();
        play(item);
        wait_stream_done();
        wait_records("first train");
        #(SETTLE_NS);
        probe_closed("armed after the first train");

        // capture reset alone, arm kept
        reg_write(CONTROL, 16'h0003);
        reg_check(STATUS, 16'h0201, "during the capture reset", 16'h0203);
        reg_write(CONTROL, 16'h0001);
        #(SETTLE_NS);
        probe_closed("after the capture reset");
        play(item);
        wait_stream_done();
        wait_records("train after the capture reset");
        reg_check(RECORD_COUNT, 16'(count_base + item.records.size()), "record count after the capture reset");
        #(SETTLE_NS);

        // arming alone
        disarm("before arming");
        #(SETTLE_NS);
        probe_closed("disarmed");
        arm();
        #(SETTLE_NS);
        probe_closed("after arming");
        play(item);
        wait_stream_done();
        wait_records("train after arming");
        reg_check(RECORD_COUNT, 16'(count_base + item.records.size()), "record count after arming");
        #(SETTLE_NS);

        // rst_n alone, armed
        probe_closed("before rst_n");
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        burst_check(ID, '{16'hC0B5, 16'h0000, 16'h0007, 16'h0000, 16'h0000, 16'h0000, 16'h0001}, "after rst_n");
        burst_check(GAIN_SHIFT, '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0100, 16'h0100, 16'h0100}, "after rst_n");
        #(SETTLE_NS);
        probe_closed("after rst_n");
        apply_config(item);
        arm();
        play(item);
        finish_case(item);
        status_check(16'h0000, "after the trains", 16'h03FC);
    endtask

    // clk stopped outside a write span, then within one until the FIFOs overflow
    task automatic stop_clk(input int index, input int periods);
        wait_driven(index);
        if (driven_index != index)
            fail($sformatf("clk stop meant for sample %0d came at sample %0d", index, driven_index));
        clk_stopped = 1'b1;
        #(periods * period_ns);
        clk_stopped = 1'b0;
    endtask

    task automatic test_overflow();
        bench_case outside = load_case("overflow_outside");
        bench_case spanned = load_case("overflow_inside");
        int found[$];
        bit [127:0] flagged;
        if (outside == null || spanned == null)
            return;

        apply_config(outside);
        reg_write(STATUS, STICKY_BITS);
        arm();
        outside.markers(found);
        play(outside);
        stop_clk(found[2] + 264, 300);
        stop_clk(found[2] + 520, 300);
        stop_clk(found[2] + 800, 300);
        finish_case(outside);
        status_check(16'h0000, "clk stopped outside a write span", 16'h00FC);

        arm();
        spanned.markers(found);
        reg_read(RECORD_COUNT, flagged[15:0]);
        count_base = flagged[15:0];
        flagged = spanned.records[0];
        flagged[109] = 1'b1;
        expect_record(flagged, -1, "overflowed bunch, amplitudes not compared", 1'b0, {20'hFFFFF, 108'h0});
        for (int i = 1; i < spanned.records.size(); i++)
            expect_record(spanned.records[i], -1, $sformatf("%s record %0d", spanned.name, i));
        queue_case(spanned);
        stop_clk(found[0] + 100, 40);
        finish_case(spanned);
        status_check(16'h0008, "clk stopped within a write span", 16'h00FC);
    endtask

    // X and the reference disabled across an arming flush, enabled again while disarmed, then markers
    // Each round drives the first marker one sample later after the last sclk rise of the enable
    // write, so that the markers cover the 15 cycles in which a read side that the flush missed
    // would still be catching up with the write side.
    localparam int REARM_ROUNDS = 8;
    localparam realtime REARM_FIRST_NS = 10.0;
    localparam realtime SELECT_GAP_NS = 300.0;

    task automatic test_rearm();
        bench_case train = load_case("rearm_train");
        bench_case partial = load_case("rearm_partial");
        bench_case idle = load_case("rearm_idle");
        bit [15:0] disabled;
        realtime lag;
        string round_name;
        if (train == null || partial == null || idle == null)
            return;

        apply_config(train);
        reg_write(STATUS, STICKY_BITS);
        arm();
        play(train);
        finish_case(train);
        disabled = written(partial, CHANNEL_ENABLE);
        channels_disabled = ~disabled[2:0];

        for (int round = 0; round < REARM_ROUNDS; round++) begin
            lag = REARM_FIRST_NS + 10.0 * round;
            round_name = $sformatf("round %0d (marker %0.0f ns after the enable write)", round, lag);

            // disabled at rest, through the flush and a train
            reg_write(CHANNEL_ENABLE, disabled);
            arm();
            probe_flushed({round_name, " after arming with channels disabled"});
            play(partial);
            finish_case(partial);
            status_check(16'h0000, {round_name, " before the markers"});

            // enabled while disarmed, the markers timed from the write's last sclk rise
            // The frame must start on the sample_clk edge, so the wait covers the gap between frames.
            #(SELECT_GAP_NS);
            @(posedge sample_clk);
            fork
                reg_write(CHANNEL_ENABLE, 16'h0007);
                begin
                    repeat (32) @(posedge spi_sclk);
                    #(lag - 1.0);
                    queue_case(idle);
                end
            join
            wait_stream_done();
            status_check(16'h0000, {round_name, " after the markers"});

            // armed again, every channel exact
            arm();
            play(train);
            finish_case(train);
        end
        status_check(16'h0000, "after the last train");
    endtask

    // start and verdict
    realtime watchdog_ns = 5_000_000.0;

    initial begin
        #1;
        reset_chip();
        u_spi.checking = 1'b1;
        u_result.checking = 1'b1;

        case (test_name)
            "close": test_close();
            "quiet": test_quiet();
            "access": test_access();
            "enables": test_enables();
            "resets": test_resets();
            "overflow": test_overflow();
            "rearm": test_rearm();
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
        probe_hold_summary();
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
