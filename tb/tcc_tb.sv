// Self-checking top-level testbench of the TCC

module tcc_tb;

    import tcc_model::*;

    localparam real HCLK_PERIOD_NS = 20.0;
    localparam int AHB_WAIT_LIMIT = 200;
    localparam int ERROR_LIMIT = 20;
    localparam int COMBINATION_LIMIT = 4096;
    localparam int DRAIN_LIMIT = 40000;

    // The clear writes 256 entries of each bank, and ready is specified to rise 259 to 261 cycles
    // after the release, so a ready earlier than 240 cycles means it was cut short.
    localparam int CLEAR_MIN_CYCLES = 240;

    // A hit accepted shortly before a calibration write starts can still read its word after
    // the write, so hits in this many cycles before the address phase may use either word.
    localparam int CAL_OPTION_WINDOW = 64;

    // Calibration write to a channel that no hit reads, from address phase to OKAY
    localparam int CAL_WRITE_LIMIT = 16;

    localparam bit [11:0] CONTROL_ADDRESS = 12'h000;
    localparam bit [11:0] STATUS_ADDRESS = 12'h004;
    localparam bit [11:0] THRESHOLD_ADDRESS = 12'h008;
    localparam bit [11:0] PEAKS_ADDRESS = 12'h00C;
    localparam bit [11:0] CROSSINGS_ADDRESS = 12'h010;
    localparam bit [11:0] CLUSTERS_ADDRESS = 12'h014;
    localparam bit [11:0] DROPPED0_ADDRESS = 12'h018;
    localparam bit [11:0] DROPPED1_ADDRESS = 12'h01C;
    localparam bit [11:0] CAL0_ADDRESS = 12'h800;
    localparam bit [11:0] CAL1_ADDRESS = 12'hC00;

    localparam bit [31:0] IDENTITY_CAL = 32'h8000_0000;

    // Clocks and resets
    real core_period_ns = 12.475;
    real core_high_ns = 6.237;
    real core_low_ns = 6.238;
    logic core_clk = 1'b0;
    logic hclk = 1'b0;
    logic core_rst_n = 1'b1;
    logic hresetn = 1'b1;
    longint cycle = 0;
    longint hclk_cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
        core_low_ns = core_period_ns - core_high_ns;
        forever begin
            #(core_low_ns);
            core_clk = 1'b1;
            #(core_high_ns);
            core_clk = 1'b0;
        end
    end

    // 20 ns against 12.475 ns, so the phase between the clocks drifts through every value
    initial begin
        #3.7;
        forever begin
            #(HCLK_PERIOD_NS / 2.0);
            hclk = ~hclk;
        end
    end

    always @(posedge core_clk)
        cycle <= cycle + 1;

    always @(posedge hclk)
        hclk_cycle <= hclk_cycle + 1;

    // Ports
    logic [1:0]  lane_valid = 2'b00;
    logic [31:0] lane_data[2] = '{32'd0, 32'd0};
    wire  [1:0]  lane_ready;
    wire         hit0_ready;
    wire         hit1_ready;
    wire         cluster_valid;
    wire  [63:0] cluster_data;
    logic        cluster_ready = 1'b0;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = 12'd0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'b010;
    logic [31:0] ahb_hwdata = 32'd0;
    logic        hready_low = 1'b0;
    wire         ahb_hready;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [31:0] ahb_hrdata;
    wire  [7:0]  scan_out;

    assign lane_ready = {hit1_ready, hit0_ready};
    assign ahb_hready = ahb_hreadyout && !hready_low;

    tcc dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .hit0_valid    (lane_valid[0]),
        .hit0_data     (lane_data[0]),
        .hit0_ready    (hit0_ready),
        .hit1_valid    (lane_valid[1]),
        .hit1_data     (lane_data[1]),
        .hit1_ready    (hit1_ready),
        .cluster_valid (cluster_valid),
        .cluster_data  (cluster_data),
        .cluster_ready (cluster_ready),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Run state
    string  test_name = "workload";
    int     seed = 1;
    int     error_count = 0;
    int     peaks_parameter = 0;
    bit     reset_seen = 1'b0;
    realtime core_fall_time = -1.0e9;
    realtime core_rise_time = -1.0e9;
    int     reset_epoch = 0;
    longint release_cycle = 0;
    longint ready_rise_cycle[2] = '{-1, -1};
    realtime ready_rise_time[2] = '{-1.0, -1.0};

    int     repeated_count = 0;
    int     kind_count[string];
    int     cal_writes_timed = 0;
    longint cal_write_longest = 0;

    // The interface allows 12 held words. +lane_hold lowers the bound only to see the check fail.
    int     lane_hold = 12;
    int     lane_hold_most[2] = '{0, 0};

    function automatic void finish_run();
        if (cal_writes_timed > 0)
            $display("%0d calibration writes to channels that no hit reads, longest %0d hclk cycles",
                     cal_writes_timed, cal_write_longest);
        $display("lanes 0 and 1 held at most %0d and %0d words ahead of the earliest fill, bound %0d",
                 lane_hold_most[0], lane_hold_most[1], lane_hold);
        if (repeated_count > 0)
            $display("%0d more errors of kinds already shown", repeated_count);
        if (error_count == 0 && repeated_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in %s", error_count + repeated_count, test_name);
        $finish;
    endfunction

    // A rule broken over and over is shown twice and then only counted, so that the run goes on
    // to its other checks.
    function automatic void fail(string message, string kind = "");
        if (kind != "") begin
            if (!kind_count.exists(kind))
                kind_count[kind] = 0;
            kind_count[kind]++;
            if (kind_count[kind] > 2) begin
                repeated_count++;
                return;
            end
        end
        $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
        error_count++;
        if (error_count >= ERROR_LIMIT)
            finish_run();
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'($urandom() % (high - low + 1));
    endfunction

    //------------------------------------------------------------------
    // Lane drivers

    typedef struct {
        bit [31:0] word;
        int        gap;
    } lane_item_t;

    lane_item_t lane_queue[2][$];
    bit         lane_busy[2] = '{1'b0, 1'b0};
    bit [31:0]  lane_current[2] = '{32'd0, 32'd0};
    int         lane_gap[2] = '{0, 0};
    bit         lane_flushed = 1'b0;

    // The channel receivers share the core reset, so a reset drops whatever they hold
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n && !lane_flushed) begin
            for (int lane = 0; lane < 2; lane++) begin
                lane_queue[lane].delete();
                lane_busy[lane] = 1'b0;
                lane_gap[lane] = 0;
                lane_valid[lane] <= 1'b0;
            end
            lane_flushed = 1'b1;
        end else begin
            if (core_rst_n)
                lane_flushed = 1'b0;
            for (int lane = 0; lane < 2; lane++) begin
                if (lane_valid[lane] && lane_ready[lane] && core_rst_n)
                    lane_busy[lane] = 1'b0;
                if (!lane_busy[lane] && lane_queue[lane].size() > 0) begin
                    if (lane_gap[lane] < lane_queue[lane][0].gap)
                        lane_gap[lane]++;
                    else begin
                        lane_current[lane] = lane_queue[lane][0].word;
                        void'(lane_queue[lane].pop_front());
                        lane_busy[lane] = 1'b1;
                        lane_gap[lane] = 0;
                    end
                end
                lane_valid[lane] <= lane_busy[lane];
                lane_data[lane] <= lane_busy[lane] ? lane_current[lane] : $urandom();
            end
        end
    end

    function automatic bit lanes_idle();
        return lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !lane_busy[0] && !lane_busy[1];
    endfunction

    //------------------------------------------------------------------
    // Calibration and threshold state seen by the bench

    bit [31:0] cal_committed[2][256];
    bit        cal_known[2][256];
    bit        cal_read_by_hit[2][256];
    bit        cal_pending[2][256];
    bit [31:0] cal_pending_word[2][256];

    initial begin
        for (int lane = 0; lane < 2; lane++)
            for (int address = 0; address < 256; address++) begin
                cal_committed[lane][address] = 32'd0;
                cal_known[lane][address] = 1'b0;
                cal_read_by_hit[lane][address] = 1'b0;
                cal_pending[lane][address] = 1'b0;
                cal_pending_word[lane][address] = 32'd0;
            end
    end

    // Write history of THRESHOLD since the last core reset. An entry's okay is the core cycle of
    // its OKAY, or -1 while unconfirmed. A write that had no effect keeps its slot with value -1.
    int     threshold_value[$];
    longint threshold_start[$];
    longint threshold_okay[$];
    int     threshold_used = 0;

    function automatic void reset_threshold_history();
        threshold_value.delete();
        threshold_start.delete();
        threshold_okay.delete();
        threshold_value.push_back(100);
        threshold_start.push_back(0);
        threshold_okay.push_back(0);
        threshold_used = 0;
    endfunction

    initial
        reset_threshold_history();

    bit     control_value = 1'b0;
    bit     control_known = 1'b1;
    longint headers_sent = 0;
    longint clusters_sent = 0;
    int     dropped_low[2] = '{0, 0};
    int     dropped_high[2] = '{0, 0};
    bit     counters_known = 1'b1;

    //------------------------------------------------------------------
    // Accepted words, grouped into crossings

    tcc_crossing_record open_records[$];
    int                 record_base = 0;
    int                 lane_crossing[2] = '{0, 0};
    longint             lane_first[2][$];
    longint             lane_marker[2][$];
    realtime            lane_first_time[2][$];
    longint             words_accepted[2] = '{0, 0};

    // Earliest fill of each lane: one word per cycle, and the first word of a
    // crossing no earlier than the start of the previous crossing's search. A
    // lane never holds more than lane_hold words ahead of this schedule.

    typedef struct packed {
        bit first;
        bit last;
    } fill_word_t;

    fill_word_t         fill_queue[2][$];
    longint             fill_cycle[2] = '{0, 0};
    longint             search_start[2] = '{-1000, -1000};

    function automatic void advance_fill(int lane, longint limit);
        while (fill_cycle[lane] < limit) begin
            if (fill_queue[lane].size() == 0) begin
                fill_cycle[lane] = limit;
                break;
            end
            fill_cycle[lane]++;
            if (!fill_queue[lane][0].first || fill_cycle[lane] >= search_start[lane]) begin
                if (fill_queue[lane][0].last) begin
                    longint start;

                    start = fill_cycle[lane] + 1;
                    if (search_start[lane] + 256 > start)
                        start = search_start[lane] + 256;
                    search_start[lane] = start;
                end
                void'(fill_queue[lane].pop_front());
            end
        end
    endfunction

    function automatic void reset_fill();
        for (int lane = 0; lane < 2; lane++) begin
            fill_queue[lane].delete();
            fill_cycle[lane] = cycle;
            search_start[lane] = -1000;
        end
    endfunction

    function automatic tcc_crossing_record record_for(int number);
        while (record_base + open_records.size() <= number) begin
            tcc_crossing_record record;
            record = new(record_base + open_records.size());
            open_records.push_back(record);
        end
        return open_records[number - record_base];
    endfunction

    function automatic int dropped_by(tcc_crossing_record::hit_record_t hit, int option);
        corrected_t corrected;
        corrected = correct(hit.raw_energy, hit.raw_time, hit.calibration[option]);
        return corrected.keep ? 0 : 1;
    endfunction

    function automatic void count_dropped(tcc_crossing_record::hit_record_t hit, int sign);
        int first;
        int second;

        first = dropped_by(hit, 0);
        second = (hit.options == 2) ? dropped_by(hit, 1) : first;
        dropped_low[hit.lane] += sign * ((first != 0 && second != 0) ? 1 : 0);
        dropped_high[hit.lane] += sign * ((first != 0 || second != 0) ? 1 : 0);
    endfunction

    function automatic void accept_word(int lane, bit [31:0] word);
        tcc_crossing_record record;
        int number;

        number = lane_crossing[lane];
        if (number < record_base) begin
            fail($sformatf("bench: lane %0d word %h for crossing %0d, already judged", lane, word, number));
            return;
        end
        record = record_for(number);
        words_accepted[lane]++;

        advance_fill(lane, cycle);
        fill_queue[lane].push_back('{first: !record.started[lane], last: word[31]});
        if (fill_queue[lane].size() > lane_hold_most[lane])
            lane_hold_most[lane] = fill_queue[lane].size();
        if (fill_queue[lane].size() > lane_hold)
            fail($sformatf("lane %0d holds %0d words ahead of its earliest fill (crossing %0d)",
                           lane, fill_queue[lane].size(), number), "lane hold");

        if (!record.started[lane]) begin
            record.started[lane] = 1'b1;
            record.first_cycle[lane] = cycle;
            lane_first[lane].push_back(cycle);
            lane_first_time[lane].push_back($realtime);
        end

        if (word[30]) begin
            tcc_crossing_record::hit_record_t hit;
            int address;

            address = int'(word[29:22]);
            hit.lane = lane;
            hit.region = int'(word[29:27]);
            hit.channel = int'(word[26:22]);
            hit.raw_time = int'(word[21:10]);
            hit.raw_energy = int'(word[9:0]);
            hit.accept_cycle = cycle;
            hit.options = 1;
            hit.calibration[0] = cal_committed[lane][address];
            hit.calibration[1] = cal_committed[lane][address];
            cal_read_by_hit[lane][address] = 1'b1;
            if (!cal_known[lane][address])
                fail($sformatf("bench: hit on lane %0d channel %0d before its calibration word was loaded",
                               lane, address));
            if (cal_pending[lane][address] && cal_pending_word[lane][address] != cal_committed[lane][address]) begin
                hit.options = 2;
                hit.calibration[1] = cal_pending_word[lane][address];
            end
            count_dropped(hit, 1);
            record.hits.push_back(hit);
        end

        if (word[31]) begin
            record.ended[lane] = 1'b1;
            record.marker_cycle[lane] = cycle;
            lane_marker[lane].push_back(cycle);
            lane_crossing[lane]++;
        end
    endfunction

    // Once a calibration write starts, recent hits of its channel may read either word
    function automatic void widen_recent_hits(int lane, int address, bit [31:0] word);
        foreach (open_records[index])
            foreach (open_records[index].hits[position]) begin
                tcc_crossing_record::hit_record_t hit;

                hit = open_records[index].hits[position];
                if (hit.lane == lane && hit.region * 32 + hit.channel == address
                    && hit.accept_cycle + CAL_OPTION_WINDOW >= cycle && hit.calibration[0] != word) begin
                    if (hit.options == 2 && hit.calibration[1] != word)
                        fail($sformatf("bench: a hit of lane %0d channel %0d would have three calibration words",
                                       lane, address));
                    count_dropped(hit, -1);
                    hit.options = 2;
                    hit.calibration[1] = word;
                    count_dropped(hit, 1);
                    open_records[index].hits[position] = hit;
                end
            end
    endfunction

    always @(posedge core_clk)
        if (core_rst_n && reset_seen)
            for (int lane = 0; lane < 2; lane++)
                if (lane_valid[lane] && lane_ready[lane])
                    accept_word(lane, lane_data[lane]);

    //------------------------------------------------------------------
    // Scoreboard

    function automatic bit same_words(bit [63:0] first[$], bit [63:0] second[$]);
        if (first.size() != second.size())
            return 0;
        foreach (first[index])
            if (first[index] !== second[index])
                return 0;
        return 1;
    endfunction

    function automatic void judge_crossing(bit [63:0] seen[$], realtime seen_time[$]);
        tcc_crossing_record record;
        tcc_crossing_model model;
        int first_index;
        int last_index;
        longint start;
        int group_of[$];
        int group_size[$];
        int group_lane[$];
        int group_address[$];
        int group_energy[$];
        int group_time[$];
        bit [31:0] group_first[$];
        bit [31:0] group_second[$];
        int combinations;
        int tried;
        bit [63:0] expected[$];

        if (open_records.size() == 0 || !open_records[0].complete()) begin
            fail($sformatf("header %h sent before both lanes ended crossing %0d", seen[0], record_base));
            return;
        end
        record = open_records.pop_front();
        record_base++;

        // thresholds this crossing may have used, in write order
        start = record.earliest_start();
        first_index = threshold_used;
        for (int index = threshold_used + 1; index < threshold_value.size(); index++)
            if (threshold_value[index] >= 0 && threshold_okay[index] >= 0 && threshold_okay[index] < start)
                first_index = index;
        last_index = first_index;
        for (int index = first_index + 1; index < threshold_value.size(); index++)
            if (threshold_start[index] <= cycle)
                last_index = index;

        // hits that may have read either of two calibration words, grouped where interchangeable
        foreach (record.hits[index]) begin
            tcc_crossing_record::hit_record_t hit;
            int found;

            hit = record.hits[index];
            found = -1;
            if (hit.options == 2) begin
                foreach (group_size[group])
                    if (group_lane[group] == hit.lane && group_address[group] == hit.region * 32 + hit.channel
                        && group_energy[group] == hit.raw_energy && group_time[group] == hit.raw_time
                        && group_first[group] == hit.calibration[0] && group_second[group] == hit.calibration[1])
                        found = group;
                if (found < 0) begin
                    found = group_size.size();
                    group_size.push_back(0);
                    group_lane.push_back(hit.lane);
                    group_address.push_back(hit.region * 32 + hit.channel);
                    group_energy.push_back(hit.raw_energy);
                    group_time.push_back(hit.raw_time);
                    group_first.push_back(hit.calibration[0]);
                    group_second.push_back(hit.calibration[1]);
                end
                group_size[found]++;
            end
            group_of.push_back(found);
        end
        combinations = 1;
        foreach (group_size[group]) begin
            combinations *= group_size[group] + 1;
            if (combinations > COMBINATION_LIMIT) begin
                fail($sformatf("bench: crossing %0d has too many calibration choices to enumerate", record.number));
                return;
            end
        end

        model = new();
        tried = 0;
        for (int index = first_index; index <= last_index; index++) begin
            if (threshold_value[index] < 0)
                continue;
            for (int combination = 0; combination < combinations; combination++) begin
                int remaining;
                int newer[$];
                int used[$];

                remaining = combination;
                foreach (group_size[group]) begin
                    newer.push_back(remaining % (group_size[group] + 1));
                    used.push_back(0);
                    remaining = remaining / (group_size[group] + 1);
                end
                model.clear();
                foreach (record.hits[position]) begin
                    tcc_crossing_record::hit_record_t hit;
                    int option;

                    hit = record.hits[position];
                    option = 0;
                    if (group_of[position] >= 0) begin
                        if (used[group_of[position]] < newer[group_of[position]])
                            option = 1;
                        used[group_of[position]]++;
                    end
                    void'(model.add_hit(hit.lane, hit.region, hit.raw_energy, hit.raw_time, hit.calibration[option]));
                end
                model.build_words(threshold_value[index], peaks_parameter, record.number % 65536);
                tried++;
                if (index == first_index && combination == 0)
                    expected = model.words;
                if (same_words(model.words, seen)) begin
                    threshold_used = index;
                    return;
                end
            end
        end

        fail($sformatf("crossing %0d: output differs from the model (%0d hits, threshold %0d, %0d variants tried)",
                       record.number, record.hits.size(), threshold_value[first_index], tried));
        for (int index = 0; index < seen.size() || index < expected.size(); index++) begin
            string expected_text;
            string seen_text;

            expected_text = (index < expected.size()) ? $sformatf("%h", expected[index]) : "none";
            seen_text = (index < seen.size()) ? $sformatf("%h at %0.3f ns", seen[index], seen_time[index]) : "none";
            $display("    word %0d expected %s seen %s%s", index, expected_text, seen_text,
                     (index < expected.size() && index < seen.size() && expected[index] == seen[index]) ? "" : "  <--");
        end
    endfunction

    //------------------------------------------------------------------
    // Output sink

    int        ready_mode = 0;
    int        ready_percent = 100;
    bit [63:0] output_words[$];
    realtime   output_times[$];
    int        output_remaining = 0;
    bit        output_open = 1'b0;
    bit        hold_pending = 1'b0;
    bit [63:0] hold_word = 64'd0;
    bit [2:0]  ready_history = 3'b000;
    bit        previous_transfer_inner = 1'b0;

    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_ALTERNATE = 3;

    always @(posedge core_clk) begin
        case (ready_mode)
            READY_HIGH:      cluster_ready <= 1'b1;
            READY_LOW:       cluster_ready <= 1'b0;
            READY_RANDOM:    cluster_ready <= ($urandom() % 100) < ready_percent;
            READY_ALTERNATE: cluster_ready <= !cluster_ready;
            default:         cluster_ready <= 1'b1;
        endcase
    end

    function automatic void output_word(bit [63:0] word);
        if (word[63]) begin
            if (output_open) begin
                fail($sformatf("header %h while %0d cluster words of the previous crossing were still due",
                               word, output_remaining));
                judge_crossing(output_words, output_times);
            end
            headers_sent++;
            output_words.delete();
            output_times.delete();
            output_words.push_back(word);
            output_times.push_back($realtime);
            output_remaining = int'(word[39:36]);
            output_open = 1'b1;
            if (output_remaining > SENT_MAX)
                fail($sformatf("header %h announces %0d cluster words", word, output_remaining));
        end else begin
            clusters_sent++;
            if (!output_open) begin
                fail($sformatf("cluster word %h with no header before it", word));
                return;
            end
            output_words.push_back(word);
            output_times.push_back($realtime);
            output_remaining--;
        end
        if (output_remaining <= 0) begin
            output_open = 1'b0;
            judge_crossing(output_words, output_times);
        end
    endfunction

    always @(posedge core_clk) begin
        if (core_rst_n && reset_seen) begin
            bit transfer;

            if (hold_pending && (!cluster_valid || cluster_data !== hold_word))
                fail($sformatf("cluster output dropped or changed word %h before it was taken", hold_word));
            if (previous_transfer_inner && ready_history == 3'b111 && cluster_ready && !cluster_valid)
                fail("gap between the output words of one crossing while cluster_ready was high", "output gap");

            transfer = cluster_valid && cluster_ready;
            hold_pending = cluster_valid && !cluster_ready;
            hold_word = cluster_data;
            ready_history = {ready_history[1:0], cluster_ready};
            if (transfer)
                output_word(cluster_data);
            previous_transfer_inner = transfer && output_open;
        end else begin
            hold_pending = 1'b0;
            ready_history = 3'b000;
            previous_transfer_inner = 1'b0;
        end
    end

    //------------------------------------------------------------------
    // Reset checks

    function automatic void check_core_reset_outputs();
        if (hit0_ready !== 1'b0 || hit1_ready !== 1'b0 || cluster_valid !== 1'b0)
            fail($sformatf("core reset asserted but hit0_ready %b hit1_ready %b cluster_valid %b",
                           hit0_ready, hit1_ready, cluster_valid));
    endfunction

    function automatic void check_fabric_reset_outputs();
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("fabric reset asserted but hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    endfunction

    always @(negedge core_rst_n) begin
        reset_seen = 1'b1;
        core_fall_time = $realtime;
        reset_epoch++;
        open_records.delete();
        record_base = 0;
        lane_crossing = '{0, 0};
        lane_first[0].delete();
        lane_first[1].delete();
        lane_marker[0].delete();
        lane_marker[1].delete();
        lane_first_time[0].delete();
        lane_first_time[1].delete();
        reset_fill();
        foreach (cal_read_by_hit[lane, address])
            cal_read_by_hit[lane][address] = 1'b0;
        output_open = 1'b0;
        output_words.delete();
        output_times.delete();
        reset_threshold_history();
        control_value = 1'b0;
        control_known = 1'b1;
        headers_sent = 0;
        clusters_sent = 0;
        dropped_low = '{0, 0};
        dropped_high = '{0, 0};
        counters_known = 1'b1;
        ready_rise_cycle = '{-1, -1};
        ready_rise_time = '{-1.0, -1.0};
        #0.1;
        if (!core_rst_n)
            check_core_reset_outputs();
    end

    always @(posedge core_rst_n) begin
        core_rise_time = $realtime;
        release_cycle = cycle;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n && reset_seen)
            check_core_reset_outputs();
        if (core_rst_n && reset_seen)
            for (int lane = 0; lane < 2; lane++)
                if (lane_ready[lane] && ready_rise_cycle[lane] < 0) begin
                    ready_rise_cycle[lane] = cycle;
                    ready_rise_time[lane] = $realtime;
                    if (cycle - release_cycle < CLEAR_MIN_CYCLES)
                        fail($sformatf("hit%0d_ready rose %0d cycles after the core reset ended, before the bank clear",
                                       lane, cycle - release_cycle));
                end
    end

    always @(negedge hresetn) begin
        reset_seen = 1'b1;
        #0.1;
        if (!hresetn)
            check_fabric_reset_outputs();
    end

    always @(posedge hclk)
        if (!hresetn && reset_seen)
            check_fabric_reset_outputs();

    // The slave leaves reset a few hclk cycles after hresetn rises, and holds
    // ahb_hreadyout low meanwhile.
    localparam int FABRIC_RELEASE_CYCLES = 3;

    longint hresetn_rise_cycle = -100;

    always @(posedge hresetn)
        hresetn_rise_cycle = hclk_cycle;

    //------------------------------------------------------------------
    // AHB-Lite master

    typedef struct {
        bit        select;
        bit [1:0]  trans;
        bit        write;
        bit [11:0] address;
        bit [2:0]  size;
        bit [31:0] write_data;
        bit        done;
        bit        aborted;
        bit        response;
        bit [31:0] read_data;
        realtime   address_time;
        longint    address_cycle;
        bit        in_reset;
        int        epoch;
        int        history_index;
    } ahb_op_t;

    ahb_op_t ahb_ops[$];

    // The slave outputs are taken at the falling edge, half a cycle ahead of the rising edge
    // that ends a transfer, so the master does not depend on how the simulator orders a task
    // resumed by that edge against the design's registers.
    bit        ahb_ready_sample = 1'b1;
    bit        ahb_response_sample = 1'b0;
    bit [31:0] ahb_data_sample = 32'd0;

    always @(negedge hclk) begin
        ahb_ready_sample = ahb_hreadyout && !hready_low;
        ahb_response_sample = ahb_hresp;
        ahb_data_sample = ahb_hrdata;
    end

    function automatic void ahb_queue(bit write, bit [11:0] address, bit [31:0] data,
                                      bit [2:0] size = 3'b010, bit [1:0] trans = 2'b10, bit select = 1'b1);
        ahb_op_t op;

        op.select = select;
        op.trans = trans;
        op.write = write;
        op.address = address;
        op.size = size;
        op.write_data = data;
        op.done = 1'b0;
        op.aborted = 1'b0;
        op.response = 1'b0;
        op.read_data = 32'd0;
        op.address_time = 0.0;
        op.address_cycle = 0;
        op.in_reset = 1'b0;
        op.epoch = 0;
        op.history_index = -1;
        ahb_ops.push_back(op);
    endfunction

    function automatic bit is_transfer(ahb_op_t op);
        return op.select && op.trans[1];
    endfunction

    function automatic bit is_legal(ahb_op_t op);
        return op.size == 3'b010 && op.address[1:0] == 2'b00 && !(op.address >= 12'h020 && op.address < 12'h800);
    endfunction

    function automatic int cal_lane(bit [11:0] address);
        return address[10] ? 1 : 0;
    endfunction

    function automatic int cal_channel(bit [11:0] address);
        return int'(address[9:2]);
    endfunction

    function automatic bit [11:0] cal_address(int lane, int address);
        return (lane == 0 ? CAL0_ADDRESS : CAL1_ADDRESS) + 12'(address * 4);
    endfunction

    // Address phase taken
    function automatic void ahb_started(int index);
        ahb_op_t op;

        op = ahb_ops[index];
        op.address_time = $realtime;
        op.address_cycle = hclk_cycle;
        op.in_reset = !core_rst_n;
        op.epoch = reset_epoch;
        if (is_transfer(op) && is_legal(op) && op.write && !op.in_reset) begin
            if (op.address == THRESHOLD_ADDRESS) begin
                threshold_value.push_back(int'(op.write_data[15:0]));
                threshold_start.push_back(cycle);
                threshold_okay.push_back(-1);
                op.history_index = threshold_value.size() - 1;
            end
            if (op.address >= CAL0_ADDRESS) begin
                int lane;
                int address;

                lane = cal_lane(op.address);
                address = cal_channel(op.address);
                cal_pending[lane][address] = 1'b1;
                cal_pending_word[lane][address] = op.write_data;
                if (cal_known[lane][address])
                    widen_recent_hits(lane, address, op.write_data);
            end
        end
        ahb_ops[index] = op;
    endfunction

    function automatic void threshold_settled(ahb_op_t op, bit performed);
        if (op.history_index < 0 || op.epoch != reset_epoch)
            return;
        if (performed)
            threshold_okay[op.history_index] = cycle;
        else
            threshold_value[op.history_index] = -1;
    endfunction

    function automatic void check_read(ahb_op_t op, bit [31:0] data);
        case (op.address)
            CONTROL_ADDRESS:
                if (!control_known) begin
                    if (data[31:1] != 0)
                        fail($sformatf("CONTROL read %h", data));
                    control_value = data[0];
                    control_known = 1'b1;
                end else if (data != {31'd0, control_value})
                    fail($sformatf("CONTROL read %h, expected %h", data, {31'd0, control_value}));
            STATUS_ADDRESS: begin
                if (data[31:2] != 0)
                    fail($sformatf("STATUS read %h, reserved bits set", data));
                for (int lane = 0; lane < 2; lane++) begin
                    if (ready_rise_cycle[lane] >= 0 && op.address_time > ready_rise_time[lane] && !data[lane])
                        fail($sformatf("STATUS read %h, lane %0d bit clear after hit%0d_ready rose", data, lane, lane));
                    if (ready_rise_cycle[lane] < 0 && data[lane])
                        fail($sformatf("STATUS read %h, lane %0d bit set before hit%0d_ready rose", data, lane, lane));
                end
            end
            THRESHOLD_ADDRESS: begin
                int last_confirmed;
                bit matched;

                last_confirmed = 0;
                foreach (threshold_value[index])
                    if (threshold_value[index] >= 0 && threshold_okay[index] >= 0)
                        last_confirmed = index;
                matched = 1'b0;
                for (int index = last_confirmed; index < threshold_value.size(); index++)
                    if (threshold_value[index] >= 0 && data == 32'(threshold_value[index]))
                        matched = 1'b1;
                if (!matched)
                    fail($sformatf("THRESHOLD read %h, expected %h", data, threshold_value[last_confirmed]));
            end
            PEAKS_ADDRESS:
                if (peaks_parameter == 0) begin
                    if (data[31:3] != 0 || data < 2 || data > 6)
                        fail($sformatf("PEAKS read %h, outside 2 to 6", data));
                    peaks_parameter = int'(data[2:0]);
                end else if (data != 32'(peaks_parameter))
                    fail($sformatf("PEAKS read %h, expected %0d", data, peaks_parameter));
            default:
                if (op.address >= CAL0_ADDRESS) begin
                    int lane;
                    int address;

                    lane = cal_lane(op.address);
                    address = cal_channel(op.address);
                    if (cal_pending[lane][address]) begin
                        if (data != cal_committed[lane][address] && data != cal_pending_word[lane][address])
                            fail($sformatf("CAL%0d[%0d] read %h, neither the old %h nor the new %h", lane, address,
                                           data, cal_committed[lane][address], cal_pending_word[lane][address]));
                        cal_committed[lane][address] = data;
                        cal_pending[lane][address] = 1'b0;
                        cal_known[lane][address] = 1'b1;
                    end else if (cal_known[lane][address] && data != cal_committed[lane][address])
                        fail($sformatf("CAL%0d[%0d] read %h, expected %h", lane, address, data,
                                       cal_committed[lane][address]));
                end
        endcase
    endfunction

    function automatic void apply_write(ahb_op_t op);
        case (op.address)
            CONTROL_ADDRESS: begin
                control_value = op.write_data[0];
                control_known = 1'b1;
            end
            THRESHOLD_ADDRESS:
                threshold_settled(op, 1'b1);
            CROSSINGS_ADDRESS:
                headers_sent = 0;
            CLUSTERS_ADDRESS:
                clusters_sent = 0;
            DROPPED0_ADDRESS: begin
                dropped_low[0] = 0;
                dropped_high[0] = 0;
            end
            DROPPED1_ADDRESS: begin
                dropped_low[1] = 0;
                dropped_high[1] = 0;
            end
            default:
                if (op.address >= CAL0_ADDRESS) begin
                    int lane;
                    int address;

                    lane = cal_lane(op.address);
                    address = cal_channel(op.address);
                    cal_committed[lane][address] = op.write_data;
                    cal_known[lane][address] = 1'b1;
                    cal_pending[lane][address] = 1'b0;
                end
        endcase
    endfunction

    // A write that no hit holds back is done within the bound
    function automatic void check_write_time(ahb_op_t op);
        longint taken;

        taken = hclk_cycle - op.address_cycle;
        cal_writes_timed++;
        if (taken > cal_write_longest)
            cal_write_longest = taken;
        if (taken > CAL_WRITE_LIMIT)
            fail($sformatf("write of %h took %0d hclk cycles from its address phase, no hit reads the channel",
                           op.address, taken), "calibration write time");
    endfunction

    // Response of a finished transfer against the interface rules, and its effect on the bench state
    function automatic void ahb_finished(int index, bit response, bit [31:0] data);
        ahb_op_t op;
        bit reset_during;
        bit reset_late;
        bit after_release;
        bit must_error;
        bit may_error;
        string name;

        op = ahb_ops[index];
        op.done = 1'b1;
        op.response = response;
        op.read_data = data;
        ahb_ops[index] = op;
        if (!is_transfer(op)) begin
            if (response)
                fail($sformatf("IDLE or BUSY transfer (htrans %b hsel %b) answered with ERROR", op.trans, op.select));
            return;
        end

        name = $sformatf("%s of %h (size %0d)", op.write ? "write" : "read", op.address, op.size);
        reset_during = core_fall_time > op.address_time && core_fall_time < $realtime - HCLK_PERIOD_NS;
        reset_late = core_fall_time > op.address_time && !reset_during;
        after_release = op.address_time >= core_rise_time && op.address_time - core_rise_time <= 8.0 * HCLK_PERIOD_NS;
        must_error = !is_legal(op) || op.in_reset || reset_during;
        may_error = after_release || reset_late;

        if (response && !must_error && !may_error)
            fail($sformatf("%s answered with ERROR", name));
        if (!response && must_error)
            fail($sformatf("%s answered with OKAY, expected ERROR", name));

        if (!response) begin
            if (op.write && op.address >= CAL0_ADDRESS && !may_error
                && op.address_cycle - hresetn_rise_cycle > 4 * CAL_WRITE_LIMIT
                && !cal_read_by_hit[cal_lane(op.address)][cal_channel(op.address)])
                check_write_time(op);
            if (op.write)
                apply_write(op);
            else
                check_read(op, data);
            return;
        end

        // An ERROR has no effect, unless a core reset fell after the core side may have taken it
        if (op.write && is_legal(op) && !op.in_reset) begin
            threshold_settled(op, 1'b0);
            if (op.address >= CAL0_ADDRESS && !(reset_during || reset_late))
                cal_pending[cal_lane(op.address)][cal_channel(op.address)] = 1'b0;
        end
    endfunction

    // A fabric reset fell during the transfer: it was performed whole or not at all
    function automatic void ahb_aborted(int index);
        ahb_op_t op;

        op = ahb_ops[index];
        op.aborted = 1'b1;
        ahb_ops[index] = op;
        if (!is_transfer(op) || !is_legal(op) || !op.write || op.in_reset)
            return;
        case (op.address)
            CONTROL_ADDRESS:
                control_known = 1'b0;
            CROSSINGS_ADDRESS, CLUSTERS_ADDRESS, DROPPED0_ADDRESS, DROPPED1_ADDRESS:
                counters_known = 1'b0;
            default: ;
        endcase
    endfunction

    function automatic void drive_address(int index);
        if (index < ahb_ops.size()) begin
            ahb_hsel <= ahb_ops[index].select;
            ahb_htrans <= ahb_ops[index].trans;
            ahb_hwrite <= ahb_ops[index].write;
            ahb_haddr <= ahb_ops[index].address;
            ahb_hsize <= ahb_ops[index].size;
        end else begin
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b00;
            ahb_hwrite <= 1'($urandom());
            ahb_haddr <= 12'($urandom());
            ahb_hsize <= 3'($urandom());
        end
    endfunction

    // Runs every queued operation, pipelined, from a rising edge of hclk. Inputs change 1 ns after
    // each edge, because Verilator lets a task resumed by the edge update them before the design
    // has sampled it.
    task automatic ahb_execute();
        int issue;
        int data_phase;
        int waits;
        bit error_first;
        bit stop;

        issue = 0;
        data_phase = -1;
        waits = 0;
        error_first = 1'b0;
        stop = 1'b0;
        #1.0;
        drive_address(issue);
        while (!stop && (data_phase >= 0 || issue < ahb_ops.size())) begin
            bit ready;
            bit response;
            bit [31:0] data;
            bit [31:0] write_data;

            @(posedge hclk);
            ready = ahb_ready_sample;
            response = ahb_response_sample;
            data = ahb_data_sample;
            write_data = $urandom();

            if (!hresetn) begin
                if (data_phase >= 0)
                    ahb_aborted(data_phase);
                for (int index = issue; index < ahb_ops.size(); index++) begin
                    ahb_op_t op;
                    op = ahb_ops[index];
                    op.aborted = 1'b1;
                    ahb_ops[index] = op;
                end
                issue = ahb_ops.size();
                data_phase = -1;
                stop = 1'b1;
            end else begin
                if (data_phase >= 0) begin
                    if (error_first && !(ready && response))
                        fail($sformatf("ERROR response of %h not followed by its second cycle",
                                       ahb_ops[data_phase].address));
                    if (ready) begin
                        if (response && !error_first)
                            fail($sformatf("one-cycle ERROR response to %h", ahb_ops[data_phase].address));
                        if (!is_transfer(ahb_ops[data_phase]) && waits > 0)
                            fail("wait states on an IDLE or BUSY transfer");
                        ahb_finished(data_phase, response, data);
                        data_phase = -1;
                    end else begin
                        waits++;
                        if (waits > AHB_WAIT_LIMIT) begin
                            fail($sformatf("no response to the transfer at %h after %0d hclk cycles",
                                           ahb_ops[data_phase].address, waits));
                            data_phase = -1;
                            issue = ahb_ops.size();
                            stop = 1'b1;
                        end
                    end
                end else if (!ready && hclk_cycle - hresetn_rise_cycle > FABRIC_RELEASE_CYCLES)
                    fail("hreadyout low with no transfer in progress", "idle wait state");
                error_first = !ready && response;

                if (!stop && ready && data_phase < 0 && issue < ahb_ops.size()) begin
                    data_phase = issue;
                    ahb_started(data_phase);
                    if (ahb_ops[data_phase].write)
                        write_data = ahb_ops[data_phase].write_data;
                    issue++;
                    waits = 0;
                end else if (data_phase >= 0 && ahb_ops[data_phase].write)
                    write_data = ahb_ops[data_phase].write_data;
            end

            #1.0;
            ahb_hwdata <= write_data;
            drive_address(issue);
        end
    endtask

    task automatic ahb_run();
        @(posedge hclk);
        ahb_execute();
    endtask

    task automatic ahb_write(bit [11:0] address, bit [31:0] data);
        ahb_ops.delete();
        ahb_queue(1'b1, address, data);
        ahb_run();
    endtask

    task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
        ahb_ops.delete();
        ahb_queue(1'b0, address, 32'd0);
        ahb_run();
        data = ahb_ops[0].read_data;
    endtask

    task automatic ahb_expect_error(bit write, bit [11:0] address, bit [2:0] size);
        ahb_ops.delete();
        ahb_queue(write, address, $urandom(), size);
        ahb_run();
        if (!ahb_ops[0].done || !ahb_ops[0].response)
            fail($sformatf("%s of %h size %0d not answered with ERROR", write ? "write" : "read", address, size));
    endtask

    task automatic write_threshold(int value);
        ahb_write(THRESHOLD_ADDRESS, 32'(value));
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data);
        ahb_read(address, data);
        if (!ahb_ops[0].done || ahb_ops[0].response)
            fail($sformatf("read of %h did not complete with OKAY", address));
    endtask

    task automatic expect_register(bit [11:0] address, bit [31:0] expected, string name);
        bit [31:0] data;

        read_register(address, data);
        if (data != expected)
            fail($sformatf("%s read %h, expected %h", name, data, expected));
    endtask

    task automatic check_counters();
        bit [31:0] data;

        if (!counters_known)
            return;
        read_register(CROSSINGS_ADDRESS, data);
        if (data != 32'(headers_sent))
            fail($sformatf("CROSSINGS read %0d, %0d header words were sent", data, headers_sent));
        read_register(CLUSTERS_ADDRESS, data);
        if (data != 32'(clusters_sent))
            fail($sformatf("CLUSTERS read %0d, %0d cluster words were sent", data, clusters_sent));
        for (int lane = 0; lane < 2; lane++) begin
            read_register(lane == 0 ? DROPPED0_ADDRESS : DROPPED1_ADDRESS, data);
            if (int'(data) < dropped_low[lane] || int'(data) > dropped_high[lane])
                fail($sformatf("DROPPED%0d read %0d, expected %0d to %0d", lane, data,
                               dropped_low[lane], dropped_high[lane]));
        end
    endtask

    //------------------------------------------------------------------
    // Stimulus tasks

    lane_item_t staged[2][$];
    int         identity_channels[$];

    function automatic void stage_word(int lane, bit [31:0] word, int gap = 0);
        lane_item_t item;

        item.word = word;
        item.gap = gap;
        staged[lane].push_back(item);
    endfunction

    function automatic void stage_hit(int lane, int region, int channel, int raw_time, int raw_energy, int gap = 0);
        stage_word(lane, lane_word(1'b0, 1'b1, region, channel, raw_time, raw_energy), gap);
    endfunction

    // Energy above 511 is split over several hits of the same bin and fine time
    function automatic void stage_energy(int lane, int region, int bin, int fine, int energy, int gap = 0);
        while (energy > 0) begin
            int part;
            int channel;

            part = (energy > 511) ? 511 : energy;
            channel = identity_channels[$urandom() % identity_channels.size()];
            stage_hit(lane, region, channel, bin * 16 + fine, part, gap);
            energy -= part;
            gap = 0;
        end
    endfunction

    function automatic void shuffle_staged(int lane);
        for (int index = staged[lane].size() - 1; index > 0; index--) begin
            int other;
            lane_item_t item;

            other = int'($urandom() % (index + 1));
            item = staged[lane][index];
            staged[lane][index] = staged[lane][other];
            staged[lane][other] = item;
        end
    endfunction

    // Ends the staged words of each lane as one crossing and hands them to the drivers
    function automatic void emit_crossing(int first_gap0 = 0, int first_gap1 = 0);
        for (int lane = 0; lane < 2; lane++) begin
            lane_item_t item;

            if (staged[lane].size() == 0)
                stage_word(lane, lane_word(1'b1, 1'b0, 0, 0, 0, 0));
            item = staged[lane][staged[lane].size() - 1];
            item.word[31] = 1'b1;
            staged[lane][staged[lane].size() - 1] = item;
            item = staged[lane][0];
            item.gap += (lane == 0) ? first_gap0 : first_gap1;
            staged[lane][0] = item;
            foreach (staged[lane][index])
                lane_queue[lane].push_back(staged[lane][index]);
            staged[lane].delete();
        end
    endfunction

    function automatic void emit_lane(int lane, int first_gap = 0);
        lane_item_t item;

        if (staged[lane].size() == 0)
            stage_word(lane, lane_word(1'b1, 1'b0, 0, 0, 0, 0));
        item = staged[lane][staged[lane].size() - 1];
        item.word[31] = 1'b1;
        staged[lane][staged[lane].size() - 1] = item;
        item = staged[lane][0];
        item.gap += first_gap;
        staged[lane][0] = item;
        foreach (staged[lane][index])
            lane_queue[lane].push_back(staged[lane][index]);
        staged[lane].delete();
    endfunction

    task automatic load_calibration(int lane, int address, bit [31:0] word);
        ahb_write(cal_address(lane, address), word);
    endtask

    // Channels 0 and 31 of every region get a word that leaves energy and time unchanged
    task automatic load_identity_channels();
        identity_channels = '{0, 31};
        ahb_ops.delete();
        for (int lane = 0; lane < 2; lane++)
            for (int region = 0; region < 8; region++)
                foreach (identity_channels[index])
                    ahb_queue(1'b1, cal_address(lane, region * 32 + identity_channels[index]), IDENTITY_CAL);
        ahb_run();
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_lanes_accepted(int limit = DRAIN_LIMIT);
        int waited;

        waited = 0;
        while (!lanes_idle()) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("lane words still waiting after %0d cycles (lane 0 %0d, lane 1 %0d queued)",
                               limit, lane_queue[0].size(), lane_queue[1].size()));
                finish_run();
            end
        end
    endtask

    // Every queued word accepted and every crossing sent
    task automatic wait_drain(int limit = DRAIN_LIMIT);
        int waited;

        wait_lanes_accepted(limit);
        waited = 0;
        while (open_records.size() > 0 || output_open) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("crossing %0d not sent %0d cycles after its words were accepted", record_base, limit));
                finish_run();
            end
        end
        wait_cycles(4);
    endtask

    task automatic wait_ready_rise();
        int waited;

        waited = 0;
        while (ready_rise_cycle[0] < 0 || ready_rise_cycle[1] < 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > 2000) begin
                fail("hit ready did not rise within 2000 cycles of the core reset");
                finish_run();
            end
        end
    endtask

    // Both resets start from a real falling edge, so no output is judged before they have acted
    task automatic start_run();
        #1.0;
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (6) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        repeat (4) @(posedge core_clk);
        #2.0;
        core_rst_n = 1'b1;
        wait_ready_rise();
        expect_register(STATUS_ADDRESS, 32'd3, "STATUS");
        ahb_write(PEAKS_ADDRESS, 32'd0);
        begin
            bit [31:0] data;
            read_register(PEAKS_ADDRESS, data);
        end
        if (peaks_parameter < 2)
            finish_run();
        $display("run %s, seed %0d, PEAKS %0d", test_name, seed, peaks_parameter);
    endtask

    task automatic core_reset(real low_ns);
        core_rst_n = 1'b0;
        #(low_ns);
        core_rst_n = 1'b1;
    endtask

    //------------------------------------------------------------------
    // Runs

    `include "tcc_tb_tests.svh"

    initial begin
        int model_errors;

        void'($value$plusargs("test=%s", test_name));
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if ($value$plusargs("lane_hold=%d", lane_hold))
            $display("lane hold bound set to %0d words", lane_hold);
        void'($urandom(seed));

        model_errors = check_examples();
        if (model_errors != 0)
            fail($sformatf("reference model fails %0d worked examples of the interface", model_errors));

        case (test_name)
            "workload":     test_workload();
            "same_bin":     test_same_bin();
            "crossings":    test_crossings();
            "backpressure": test_backpressure();
            "peaks":        test_peaks();
            "skew":         test_skew();
            "core_reset":   test_core_reset();
            "fabric_reset": test_fabric_reset();
            "registers":    test_registers();
            "random":       test_random();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    // Watchdog
    initial begin
        #4000000.0;
        fail("watchdog: run still going after 4 ms of simulated time");
        finish_run();
    end

endmodule
