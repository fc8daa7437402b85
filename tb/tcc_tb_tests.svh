// Runs of tcc_tb, one task each

    //------------------------------------------------------------------
    // Shared patterns

    // Random calibration that keeps every hit of stage_random_hit inside the time window
    task automatic load_random_calibration(int lane, int address);
        ahb_queue(1'b1, cal_address(lane, address),
                  calibration_word(random_range('h700, 'h900), random_range(0, 63), random_range(0, 63)));
    endtask

    function automatic void stage_random_hit(int lane, int address, int gap = 0);
        corrected_t corrected;
        bit [31:0] calibration;
        int raw_energy;
        int target;
        int walk;

        calibration = cal_committed[lane][address];
        raw_energy = random_range(1, 1023);
        corrected = correct(raw_energy, 0, calibration);
        walk = (int'(calibration[19:12]) * (511 - corrected.energy)) >> 8;
        target = random_range(0, 511);
        stage_hit(lane, address / 32, address % 32, target + int'(calibration[11:0]) + walk, raw_energy, gap);
    endfunction

    // A region with PEAKS + 1 separate peaks of falling energy
    function automatic void stage_rich_region(int lane, int region, int base);
        for (int peak = 0; peak < 5; peak++)
            stage_energy(lane, region, 2 + 6 * peak, peak, base + 40 * peak + 10 * lane + region);
    endfunction

    // Three peaks whose number above the threshold tells which threshold a lane used
    function automatic void stage_ladder(int lane, int region, int base);
        stage_energy(lane, region, 4, 3, base);
        stage_energy(lane, region, 14, 7, base + 100);
        stage_energy(lane, region, 24, 11, base + 200);
    endfunction

    //------------------------------------------------------------------
    // Full load, then idle, for the throughput figure and the power windows

    task automatic test_workload();
        localparam int CROSSINGS = 10;
        longint interval;
        longint steady_cycles;
        realtime load_start;
        realtime load_end;
        realtime idle_start;

        start_run();
        ahb_ops.delete();
        for (int lane = 0; lane < 2; lane++)
            for (int address = 0; address < 256; address++)
                load_random_calibration(lane, address);
        ahb_run();
        write_threshold(400);
        ready_mode = READY_HIGH;

        for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
            for (int lane = 0; lane < 2; lane++)
                for (int word = 0; word < 256; word++)
                    stage_random_hit(lane, random_range(0, 255));
            emit_crossing();
        end
        wait_lanes_accepted();

        load_start = lane_first_time[0][1];
        load_end = $realtime;
        steady_cycles = 0;
        for (int lane = 0; lane < 2; lane++) begin
            if (lane_first[lane].size() != CROSSINGS) begin
                fail($sformatf("lane %0d started %0d crossings, %0d were sent", lane, lane_first[lane].size(), CROSSINGS));
                finish_run();
            end
            for (int crossing = 1; crossing < CROSSINGS - 1; crossing++)
                if (lane_first[lane][crossing + 1] - lane_first[lane][crossing] != 256)
                    fail($sformatf("lane %0d took %0d cycles for full crossing %0d, with no idle cycle expected",
                                   lane, lane_first[lane][crossing + 1] - lane_first[lane][crossing], crossing));
            interval = lane_first[lane][CROSSINGS - 1] - lane_first[lane][1];
            if (interval > steady_cycles)
                steady_cycles = interval;
        end
        $display("FIGURE crossing_cycles %0d", (steady_cycles + CROSSINGS - 3) / (CROSSINGS - 2));

        wait_drain();
        check_counters();

        idle_start = $realtime;
        wait_cycles(1000);
        $display("FIGURE load_start_ns %0d", longint'(load_start));
        $display("FIGURE load_end_ns %0d", longint'(load_end));
        $display("FIGURE idle_start_ns %0d", longint'(idle_start));
        $display("FIGURE idle_end_ns %0d", longint'($realtime));
        if (words_accepted[0] != 256 * CROSSINGS || words_accepted[1] != 256 * CROSSINGS)
            fail("words accepted during the idle window");
    endtask

    //------------------------------------------------------------------
    // Same-bin hazards in the fill and across the bank swap

    // Last hits of one crossing and the first of the next to one bin, then the crossing after
    // into the bins that the search clears last
    task automatic swap_sequence(int region, int bin);
        for (int lane = 0; lane < 2; lane++) begin
            for (int word = 0; word < 296; word++)
                stage_energy(lane, random_range(0, 6), random_range(0, 31), random_range(0, 15), 1);
            stage_energy(lane, 7, 29, 4, 150);
            stage_energy(lane, 7, 30, 9, 150);
            stage_energy(lane, 7, 31, 14, 150);
            shuffle_staged(lane);
            for (int word = 0; word < 4; word++)
                stage_energy(lane, region, bin, 3 + word, 100 + lane);
        end
        emit_crossing();

        for (int lane = 0; lane < 2; lane++)
            for (int word = 0; word < 4; word++)
                stage_energy(lane, region, bin, 5 + word, 50 + 10 * lane);
        emit_crossing();

        for (int lane = 0; lane < 2; lane++) begin
            stage_energy(lane, 7, 31, 2, 40);
            stage_energy(lane, 7, 30, 6, 40);
            stage_energy(lane, 7, 29, 10, 40);
            stage_energy(lane, 7, 31, 12, 40 + lane);
            stage_energy(lane, 7, 30, 1, 40);
        end
        emit_crossing();
    endtask

    task automatic test_same_bin();
        start_run();
        load_identity_channels();
        write_threshold(100);
        ready_mode = READY_HIGH;

        // distances 1 to 4 made of hits to other bins
        for (int lane = 0; lane < 2; lane++) begin
            for (int repeat_count = 0; repeat_count < 3; repeat_count++)
                for (int distance = 1; distance <= 4; distance++) begin
                    stage_energy(lane, distance, 10, distance + repeat_count, 70 + 5 * distance + lane);
                    for (int filler = 1; filler < distance; filler++)
                        stage_energy(lane, 0, 30, filler, 1);
                    stage_energy(lane, distance, 10, 15 - distance, 60 + repeat_count);
                end
        end
        emit_crossing();

        // bursts, alternating neighbours and idle cycles between same-bin hits
        for (int lane = 0; lane < 2; lane++) begin
            for (int word = 0; word < 6; word++)
                stage_energy(lane, 5, 20, word, 45 + word);
            for (int word = 0; word < 8; word++)
                stage_energy(lane, 6, 8 + word % 2, word, 30 + word);
            for (int distance = 1; distance <= 4; distance++) begin
                stage_energy(lane, 7, 12, distance, 40 + lane, distance);
                stage_energy(lane, 7, 12, 2 * distance, 35, distance);
            end
        end
        emit_crossing();

        // both sums saturate, and the energy sum just reaches and just passes its limit
        for (int word = 0; word < 40; word++)
            stage_energy(0, 0, 10, 15, 511);
        for (int word = 0; word < 40; word++)
            stage_energy(0, 1, 20, 0, 511);
        for (int word = 0; word < 57; word++)
            stage_energy(0, 2, 3, 9, 511);
        for (int word = 0; word < 32; word++)
            stage_energy(1, 2, 5, 7, 511);
        stage_energy(1, 2, 5, 7, 31);
        for (int word = 0; word < 32; word++)
            stage_energy(1, 3, 15, 7, 511);
        stage_energy(1, 3, 15, 7, 32);
        for (int bin = 9; bin <= 11; bin++)
            for (int word = 0; word < 33; word++)
                stage_energy(1, 4, bin, bin, 511);
        emit_crossing();

        swap_sequence(1, 7);
        swap_sequence(7, 31);
        for (int lane = 0; lane < 2; lane++)
            stage_energy(lane, 3, 16, 8, 300);
        emit_crossing();
        wait_drain();
        check_counters();
    endtask

    //------------------------------------------------------------------
    // Crossing shapes

    // Gap before a word: alternating, pairs, random, bursts of three and a late second word
    function automatic int toggle_gap(int pattern, int word);
        case (pattern % 5)
            0:       return word % 2;
            1:       return (word % 4 >= 2) ? 1 : 0;
            2:       return random_range(0, 2);
            3:       return (word % 4 == 3) ? 2 : 0;
            default: return (word == 1) ? random_range(1, 4) : 0;
        endcase
    endfunction

    task automatic test_crossings();
        start_run();
        load_identity_channels();
        ahb_ops.delete();
        ahb_queue(1'b1, cal_address(0, 5), calibration_word('h800, 0, 100));
        ahb_queue(1'b1, cal_address(1, 5), calibration_word('h800, 255, 0));
        ahb_queue(1'b1, cal_address(0, 37), calibration_word('hFFF, 40, 20));
        ahb_queue(1'b1, cal_address(1, 37), calibration_word('h000, 16, 0));
        ahb_run();
        write_threshold(60);
        ready_mode = READY_HIGH;

        // short crossings back to back
        for (int crossing = 0; crossing < 6; crossing++) begin
            for (int lane = 0; lane < 2; lane++) begin
                int length;

                length = random_range(1, 5);
                for (int word = 0; word < length; word++)
                    stage_energy(lane, random_range(0, 7), random_range(0, 31), random_range(0, 15), random_range(20, 300));
            end
            emit_crossing();
        end

        // marker-only crossings on one lane, the other and both
        stage_energy(1, 2, 12, 4, 200);
        emit_crossing();
        stage_energy(0, 6, 3, 4, 220);
        emit_crossing();
        emit_crossing();
        emit_crossing(5, 0);

        // dropped hits that carry the marker, t below 0 on lane 0 and above 511 on lane 1
        stage_energy(0, 1, 5, 5, 120);
        stage_hit(0, 0, 5, 50, 300);
        stage_energy(1, 4, 9, 0, 130);
        stage_hit(1, 0, 0, 1000, 300);
        emit_crossing();
        stage_energy(0, 3, 3, 3, 140);
        stage_energy(1, 3, 3, 3, 150);
        emit_crossing();

        // time window limits and the walk, gain and offset fields
        stage_hit(0, 0, 5, 99, 200);
        stage_hit(0, 0, 5, 100, 200);
        stage_hit(0, 0, 5, 611, 200);
        stage_hit(0, 0, 5, 612, 200);
        stage_hit(0, 0, 0, 511, 300);
        stage_hit(0, 0, 0, 512, 300);
        stage_hit(0, 0, 31, 4095, 1023);
        stage_hit(0, 1, 5, 700, 400);
        stage_hit(0, 1, 5, 300, 100);
        stage_hit(1, 0, 5, 600, 11);
        stage_hit(1, 0, 5, 100, 500);
        stage_hit(1, 0, 5, 97, 1);
        stage_hit(1, 1, 5, 200, 1023);
        stage_hit(1, 1, 5, 30, 0);
        stage_hit(1, 1, 5, 31, 0);
        emit_crossing();

        // words with neither hit nor last at the start, in the middle and before a marker
        for (int lane = 0; lane < 2; lane++) begin
            stage_word(lane, lane_word(1'b0, 1'b0, random_range(0, 7), random_range(0, 31), random_range(0, 4095),
                                       random_range(0, 1023)));
            stage_energy(lane, 2, 20, 1, 180 + lane);
            stage_word(lane, {2'b00, 30'($urandom())});
            stage_word(lane, {2'b00, 30'($urandom())}, 3);
            stage_energy(lane, 5, 7, 2, 190);
        end
        emit_crossing();
        stage_word(0, {2'b00, 30'($urandom())});
        stage_word(0, {2'b00, 30'($urandom())});
        stage_word(1, {2'b00, 30'($urandom())});
        emit_crossing();

        // longer than 256 words
        for (int crossing = 0; crossing < 2; crossing++) begin
            for (int lane = 0; lane < 2; lane++) begin
                int length;

                length = (crossing == 0) ? 300 + 100 * lane : 260 - lane * 4;
                for (int word = 0; word < length; word++)
                    stage_energy(lane, random_range(0, 7), random_range(0, 31), random_range(0, 15), random_range(1, 8));
                stage_energy(lane, 4, 16, 8, 250 + lane);
                shuffle_staged(lane);
            end
            emit_crossing();
        end
        for (int lane = 0; lane < 2; lane++)
            stage_energy(lane, 1, 1, 1, 90);
        emit_crossing();
        wait_drain();

        // valid toggling in the first words after the lanes have gone idle, some of them during a
        // calibration read that wakes lane 0, and while a crossing waits for the search of the
        // one before
        for (int pass = 0; pass < 32; pass++) begin
            int pattern;

            wait_drain();
            wait_cycles(random_range(0, 40));
            pattern = pass % 5;
            for (int lane = 0; lane < 2; lane++)
                for (int word = 0; word < 3 + pass % 6; word++)
                    stage_energy(lane, random_range(0, 7), random_range(0, 31), random_range(0, 15),
                                 random_range(20, 200), toggle_gap(pattern, word));
            if (pass % 4 == 2) begin
                bit [31:0] data;

                fork
                    read_register(cal_address(0, 5), data);
                    begin
                        wait_cycles(random_range(0, 12));
                        emit_crossing();
                    end
                join
            end else
                emit_crossing(0, (pass % 4 == 3) ? random_range(1, 6) : 0);
            if (pass % 2 == 1)
                for (int crossing = 0; crossing < 2; crossing++) begin
                    for (int lane = 0; lane < 2; lane++)
                        for (int word = 0; word < 20; word++)
                            stage_energy(lane, random_range(0, 7), random_range(0, 31), random_range(0, 15),
                                         random_range(1, 60), toggle_gap(pattern + crossing, word));
                    emit_crossing();
                end
        end
        wait_drain();
        check_counters();
    endtask

    //------------------------------------------------------------------
    // Back-pressure from the output port

    task automatic emit_rich_crossing(int extra_words = 0);
        for (int lane = 0; lane < 2; lane++) begin
            for (int region = 0; region < 8; region++)
                stage_rich_region(lane, region, 100 + random_range(0, 30));
            for (int word = 0; word < extra_words; word++)
                stage_energy(lane, random_range(0, 7), random_range(0, 31), random_range(0, 15), 1);
            shuffle_staged(lane);
        end
        emit_crossing();
    endtask

    task automatic test_backpressure();
        bit stalled;

        start_run();
        load_identity_channels();
        write_threshold(50);

        // a long stall while crossings keep arriving
        ready_mode = READY_LOW;
        for (int crossing = 0; crossing < 8; crossing++)
            emit_rich_crossing();
        stalled = 1'b0;
        for (int wait_count = 0; wait_count < 3000; wait_count++) begin
            @(posedge core_clk);
            if (lane_busy[0] && !lane_ready[0])
                stalled = 1'b1;
        end
        $display("long stall: lane inputs %s", stalled ? "stopped" : "kept accepting");
        ready_mode = READY_HIGH;
        wait_drain();

        // random ready at several duty cycles
        for (int pass = 0; pass < 3; pass++) begin
            ready_mode = (pass == 2) ? READY_ALTERNATE : READY_RANDOM;
            ready_percent = (pass == 0) ? 25 : 75;
            for (int crossing = 0; crossing < 4; crossing++)
                emit_rich_crossing(random_range(0, 40));
            wait_lanes_accepted();
            ready_mode = READY_RANDOM;
            wait_drain();
        end

        // a stall that starts right after the bank swap while the next crossing fills
        ready_mode = READY_HIGH;
        for (int pass = 0; pass < 2; pass++) begin
            int swapped;

            emit_rich_crossing(60);
            emit_rich_crossing(200);
            swapped = lane_crossing[0] + 1;
            while (lane_crossing[0] < swapped || lane_crossing[1] < swapped)
                @(posedge core_clk);
            ready_mode = READY_LOW;
            wait_cycles(1500 + 400 * pass);
            ready_mode = READY_HIGH;
            wait_drain();
        end

        // ready dropped exactly while a header is offered
        ready_mode = READY_HIGH;
        emit_rich_crossing();
        emit_rich_crossing();
        for (int count = 0; count < 2; count++) begin
            while (!(cluster_valid && cluster_data[63]))
                @(posedge core_clk);
            ready_mode = READY_LOW;
            wait_cycles(20);
            ready_mode = READY_HIGH;
            wait_cycles(3);
        end
        wait_drain();
        check_counters();
    endtask

    //------------------------------------------------------------------
    // Peak search and cluster patterns

    task automatic peaks_crossing(int threshold);
        wait_drain();
        write_threshold(threshold);
        emit_crossing();
    endtask

    // One cluster of any energy up to 523,760. Bins are filled outwards from bin 15, each one
    // lower than the last, so the window sums rise strictly to a single candidate.
    function automatic void stage_cluster(int lane, int region, int energy);
        for (int step = 0; step < 32 && energy > 0; step++) begin
            int bin;
            int part;

            bin = (step % 2 == 1) ? 15 + (step + 1) / 2 : 15 - step / 2;
            part = (energy > 16383 - step) ? 16383 - step : energy;
            stage_energy(lane, region, bin, step % 16, part);
            energy -= part;
        end
    endfunction

    task automatic test_peaks();
        int order[$];
        int pairs[$];

        start_run();
        load_identity_channels();
        ready_mode = READY_HIGH;

        // tie example of the interface, candidates 4 and 9
        stage_energy(0, 0, 5, 0, 101);
        stage_energy(0, 0, 9, 0, 100);
        peaks_crossing(50);

        // worked cluster example of the interface
        stage_energy(1, 3, 10, 8, 200);
        peaks_crossing(100);

        // a window plateau of nine bins (candidates 9, 12 and 15) and two equal bins
        stage_energy(0, 1, 10, 2, 300);
        stage_energy(0, 1, 13, 5, 300);
        stage_energy(0, 1, 16, 8, 300);
        stage_energy(1, 1, 20, 4, 150);
        stage_energy(1, 1, 21, 12, 150);
        peaks_crossing(100);

        // peaks at bins 0, 1, 30 and 31
        stage_energy(0, 2, 0, 3, 200);
        stage_energy(0, 2, 31, 9, 150);
        stage_energy(0, 3, 2, 0, 200);
        stage_energy(0, 4, 27, 6, 300);
        stage_energy(0, 4, 31, 15, 200);
        stage_energy(1, 7, 0, 0, 300);
        stage_energy(1, 7, 3, 13, 150);
        peaks_crossing(100);

        // bin 10 is a peak only when bin 7 is empty
        stage_energy(0, 5, 7, 1, 40);
        stage_energy(0, 5, 10, 6, 10);
        stage_energy(0, 5, 11, 2, 5);
        stage_energy(0, 6, 10, 6, 10);
        stage_energy(0, 6, 11, 2, 5);
        peaks_crossing(10);

        // peaks exactly three apart, and two apart where only one survives
        stage_energy(1, 0, 10, 0, 200);
        stage_energy(1, 0, 13, 15, 300);
        stage_energy(1, 2, 10, 4, 200);
        stage_energy(1, 2, 12, 4, 200);
        peaks_crossing(100);

        // more candidates than PEAKS, with ties at the cut
        order = '{100, 300, 200, 300, 200, 150, 200, 100};
        foreach (order[index])
            stage_energy(0, 7, 1 + 4 * index, index, order[index]);
        for (int index = 0; index < 8; index++)
            stage_energy(1, 6, 1 + 4 * index, 15 - index, 200);
        peaks_crossing(50);

        // equality with the threshold
        stage_energy(0, 0, 5, 1, 100);
        stage_energy(0, 1, 20, 1, 101);
        stage_energy(1, 0, 9, 2, 30);
        stage_energy(1, 0, 10, 3, 40);
        stage_energy(1, 0, 11, 4, 30);
        stage_energy(1, 1, 25, 4, 34);
        stage_energy(1, 1, 26, 4, 33);
        stage_energy(1, 1, 27, 4, 34);
        peaks_crossing(100);
        stage_energy(0, 3, 3, 0, 1);
        stage_energy(1, 3, 30, 15, 1);
        peaks_crossing(0);
        for (int bin = 9; bin <= 11; bin++)
            stage_energy(1, 5, bin, 5, 33 * 511);
        stage_energy(0, 5, 20, 5, 16383);
        peaks_crossing(49148);
        stage_energy(0, 5, 20, 5, 16383);
        peaks_crossing(65535);

        // more than eight clusters, with energy ties across lanes, regions and peaks
        for (int lane = 0; lane < 2; lane++)
            for (int region = 0; region < 8; region++)
                stage_energy(lane, region, 16, 8, 200);
        peaks_crossing(100);
        for (int lane = 0; lane < 2; lane++)
            for (int region = 0; region < 8; region++) begin
                stage_energy(lane, region, 5, region, 200);
                stage_energy(lane, region, 25, lane, 200);
            end
        peaks_crossing(100);
        for (int lane = 0; lane < 2; lane++)
            for (int region = 0; region < 8; region++)
                stage_energy(lane, region, 3 + 3 * region, 7, (lane == 1 && region >= 4) ? 260 : 250);
        peaks_crossing(100);

        // Four pairs of cluster energies, each pair differing first in one 4-bit group. One
        // lane sends the first of every pair, the other lane starts 300 cycles later and sends
        // the second, so each second cluster meets its partner at places 0, 2, 4 and 6 of the
        // ranking, or 1, 3, 5 and 7 behind a larger cluster. The second is one above or one
        // below its partner.
        for (int group = 0; group < 5; group++)
            for (int pass = 0; pass < 4; pass++) begin
                int first_lane;
                int offset;
                int shift;
                int coefficients[$];

                first_lane = pass % 2;
                offset = (pass == 0 || pass == 3) ? 1 : -1;
                shift = pass / 2;
                coefficients = (group == 4) ? '{6, 4, 3, 1} : '{14, 11, 7, 3};
                if (shift == 1)
                    stage_cluster(first_lane, 0, ((group == 4) ? 7 : 15) * (1 << (4 * group)) + 256);
                foreach (coefficients[index]) begin
                    int energy;

                    energy = coefficients[index] * (1 << (4 * group)) + ((group <= 1) ? 256 : 0);
                    energy -= (offset > 0) ? 1 : 0;
                    stage_cluster(first_lane, index + shift, energy);
                    stage_cluster(1 - first_lane, index, energy + offset);
                end
                wait_drain();
                emit_crossing((first_lane == 0) ? 0 : 300, (first_lane == 1) ? 0 : 300);
            end

        // equal cluster energies in one region, where the higher peak has the higher window sum:
        // the lower peak gets 200 in its window and 30 more three bins further down
        pairs = '{3, 19, 3, 11, 3, 7, 20, 23};
        for (int index = 0; index < 8; index += 2) begin
            for (int lane = 0; lane < 2; lane++) begin
                stage_energy(lane, 2 + lane, pairs[index] - 3, 1, 30);
                stage_energy(lane, 2 + lane, pairs[index] + 1, 4, 200);
                stage_energy(lane, 2 + lane, pairs[index + 1] + 1, 9, 230);
            end
            stage_energy(1, 6, pairs[index] + 1, 4, 230);
            peaks_crossing(100);
        end

        // ties and near ties across lanes while lane 0 starts its crossing late
        for (int pass = 0; pass < 4; pass++) begin
            wait_drain();
            write_threshold(100);
            for (int region = 0; region < 8; region++) begin
                int energy;

                energy = 200 + 8 * region;
                stage_energy(0, region, 12, 3, energy + ((region % 4 == pass) ? 1 : 0));
                stage_energy(1, (region + pass) % 8, 12, 3, energy);
            end
            emit_crossing(100 + 100 * pass, 0);
        end

        // random sparse regions near the threshold
        for (int crossing = 0; crossing < 6; crossing++) begin
            for (int lane = 0; lane < 2; lane++)
                for (int hit = 0; hit < 24; hit++)
                    stage_energy(lane, random_range(0, 1), random_range(0, 31), random_range(0, 15), random_range(10, 120));
            peaks_crossing(random_range(60, 250));
        end
        wait_drain();
        check_counters();
    endtask

    //------------------------------------------------------------------
    // Lane skew, threshold and calibration writes during traffic

    task automatic emit_ladder_lane(int lane, int first_gap);
        stage_ladder(lane, 0, 150 + 10 * lane);
        stage_ladder(lane, 1, 170 + 10 * lane);
        for (int word = 0; word < 20; word++)
            stage_energy(lane, random_range(2, 7), random_range(0, 31), random_range(0, 15), 1);
        shuffle_staged(lane);
        emit_lane(lane, first_gap);
    endtask

    task automatic wait_lane_ahead(int limit);
        int waited;

        waited = 0;
        while (!(lane_crossing[0] > lane_crossing[1] && lane_busy[1])) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail("bench: lane 0 never got a crossing ahead of lane 1");
                return;
            end
        end
    endtask

    // Hits of one channel on consecutive cycles while its calibration word is rewritten
    task automatic calibration_race(int lane, int address, bit [31:0] old_word, bit [31:0] new_word);
        longint accepted;
        bit [31:0] data;

        load_calibration(lane, address, old_word);
        load_calibration(1 - lane, 0, IDENTITY_CAL);
        for (int word = 0; word < 40; word++)
            stage_hit(lane, address / 32, address % 32, 300, 400);
        foreach (staged[lane][index])
            lane_queue[lane].push_back(staged[lane][index]);
        staged[lane].delete();
        accepted = words_accepted[lane];
        while (words_accepted[lane] < accepted + 3)
            @(posedge core_clk);
        ahb_write(cal_address(lane, address), new_word);
        for (int word = 0; word < 10; word++)
            stage_hit(lane, address / 32, address % 32, 300, 400);
        stage_energy(1 - lane, 0, 8, 8, 120);
        emit_crossing();

        // a read of the word while hits read it
        for (int word = 0; word < 30; word++)
            stage_hit(lane, address / 32, address % 32, 300, 400);
        emit_crossing();
        accepted = words_accepted[lane];
        while (words_accepted[lane] < accepted + 2)
            @(posedge core_clk);
        read_register(cal_address(lane, address), data);
        if (data != new_word)
            fail($sformatf("CAL%0d[%0d] read %h while hits read it, expected %h", lane, address, data, new_word));
        wait_drain();
    endtask

    // Writes to channels that no hit uses while both lanes read a hit every cycle
    task automatic calibration_under_load();
        int free_channel[2];
        longint accepted;

        free_channel = '{3 * 32 + 12, 6 * 32 + 20};
        for (int crossing = 0; crossing < 6; crossing++) begin
            for (int lane = 0; lane < 2; lane++) begin
                for (int word = 0; word < 250; word++)
                    stage_energy(lane, random_range(0, 7), random_range(0, 31), random_range(0, 15),
                                 random_range(1, 8));
                stage_energy(lane, crossing % 8, 12, 5, 300 + lane);
                shuffle_staged(lane);
            end
            emit_crossing();
        end
        accepted = words_accepted[0];
        while (words_accepted[0] < accepted + 300)
            @(posedge core_clk);
        for (int write = 0; write < 12; write++) begin
            int lane;

            lane = write % 2;
            ahb_write(cal_address(lane, free_channel[lane]), $urandom());
        end
        ahb_ops.delete();
        for (int lane = 0; lane < 2; lane++)
            ahb_queue(1'b1, cal_address(lane, free_channel[lane]), $urandom());
        for (int lane = 0; lane < 2; lane++)
            ahb_queue(1'b0, cal_address(lane, free_channel[lane]), 32'd0);
        ahb_run();
        if (lanes_idle())
            fail("bench: the lanes ran dry before the calibration writes under load ended");
        wait_drain();
    endtask

    task automatic test_skew();
        start_run();
        load_identity_channels();
        write_threshold(100);
        ready_mode = READY_HIGH;

        // lane 1 several crossings behind lane 0
        for (int crossing = 0; crossing < 5; crossing++)
            emit_ladder_lane(0, 0);
        for (int crossing = 0; crossing < 5; crossing++)
            emit_ladder_lane(1, crossing == 0 ? 1500 : 0);
        wait_drain();

        // two threshold writes in quick succession while lane 0 is a crossing ahead
        for (int pass = 0; pass < 3; pass++) begin
            for (int crossing = 0; crossing < 4; crossing++) begin
                emit_ladder_lane(0, crossing == 0 ? 0 : 150);
                emit_ladder_lane(1, crossing == 0 ? 120 + 60 * pass : 150);
            end
            wait_lane_ahead(3000);
            ahb_ops.delete();
            ahb_queue(1'b1, THRESHOLD_ADDRESS, 32'(200 + 100 * pass));
            ahb_queue(1'b1, THRESHOLD_ADDRESS, 32'(250 + 100 * pass));
            ahb_run();
            wait_lane_ahead(3000);
            write_threshold(120 + 40 * pass);
            write_threshold(330 - 20 * pass);
            wait_drain();
        end

        // calibration writes against consecutive reads of one channel, on each lane
        calibration_race(0, 2 * 32 + 7, IDENTITY_CAL, calibration_word('h600, 32, 100));
        calibration_race(1, 5 * 32 + 19, calibration_word('h700, 10, 20), calibration_word('hA00, 200, 0));
        calibration_under_load();
        check_counters();
    endtask

    //------------------------------------------------------------------
    // Core reset

    task automatic short_traffic(int crossings);
        for (int crossing = 0; crossing < crossings; crossing++) begin
            for (int lane = 0; lane < 2; lane++) begin
                stage_energy(lane, random_range(0, 7), random_range(0, 31), random_range(0, 15), random_range(150, 400));
                stage_energy(lane, random_range(0, 7), random_range(0, 31), random_range(0, 15), random_range(150, 400));
            end
            emit_crossing();
        end
    endtask

    task automatic check_registers_after_reset();
        expect_register(THRESHOLD_ADDRESS, 32'd100, "THRESHOLD after core reset");
        expect_register(CONTROL_ADDRESS, 32'd0, "CONTROL after core reset");
        expect_register(CROSSINGS_ADDRESS, 32'd0, "CROSSINGS after core reset");
        expect_register(CLUSTERS_ADDRESS, 32'd0, "CLUSTERS after core reset");
        expect_register(DROPPED0_ADDRESS, 32'd0, "DROPPED0 after core reset");
        expect_register(DROPPED1_ADDRESS, 32'd0, "DROPPED1 after core reset");
    endtask

    task automatic check_identity_kept();
        for (int lane = 0; lane < 2; lane++)
            for (int region = 0; region < 8; region += 3)
                expect_register(cal_address(lane, region * 32 + 31), cal_committed[lane][region * 32 + 31],
                                "calibration word after core reset");
    endtask

    // Cal write with a core reset pulse shorter than one core period in its data phase
    task automatic reset_during_write(int address, bit [31:0] word, int delay_hclk);
        bit [31:0] data;

        load_calibration(0, address, 32'h5A5A_0000 + 32'(address));
        ahb_ops.delete();
        ahb_queue(1'b1, cal_address(0, address), word);
        @(posedge hclk);
        fork
            ahb_execute();
            begin
                repeat (delay_hclk) @(posedge hclk);
                @(posedge core_clk);
                #2.0;
                core_reset(4.0);
            end
        join
        $display("core reset pulse %0d hclk cycles into a calibration write: %s", delay_hclk,
                 ahb_ops[0].response ? "ERROR" : "OKAY");
        wait_ready_rise();
        read_register(cal_address(0, address), data);
    endtask

    // Reset some cycles after both lanes ended a full crossing, while its search runs
    task automatic reset_during_search(int delay, real low_ns, bit gate_open);
        int start_crossing;

        ahb_write(CONTROL_ADDRESS, 32'(gate_open));
        start_crossing = lane_crossing[0];
        for (int lane = 0; lane < 2; lane++) begin
            for (int region = 0; region < 8; region++)
                stage_energy(lane, region, random_range(0, 31), random_range(0, 15), random_range(150, 400));
            for (int word = 0; word < 240; word++)
                stage_energy(lane, random_range(0, 7), random_range(0, 31), random_range(0, 15),
                             random_range(1, 8));
            shuffle_staged(lane);
        end
        emit_crossing();
        short_traffic(1);
        while (lane_crossing[0] <= start_crossing || lane_crossing[1] <= start_crossing)
            @(posedge core_clk);
        wait_cycles(delay);
        @(posedge core_clk);
        #(1.0 + 3.0 * (delay % 3));
        core_reset(low_ns);
        wait_ready_rise();

        // the first crossing after the reset
        for (int lane = 0; lane < 2; lane++)
            for (int region = 0; region < 8; region++)
                stage_energy(lane, region, random_range(0, 31), random_range(0, 15), random_range(150, 400));
        emit_crossing();
        short_traffic(1);
        wait_drain();
        check_counters();
    endtask

    // Reset while a calibration write waits for consecutive hits of its channel, then the words
    // at every address one bit away and a first write after the reset. Channels with two or three
    // bits set keep these addresses off the identity channels 0 and 31.
    task automatic reset_during_held_write(int lane, int address, int delay_hclk, real low_ns);
        longint accepted;
        int fresh;
        bit [31:0] data;

        load_calibration(lane, address, IDENTITY_CAL);
        for (int bit_index = 0; bit_index < 8; bit_index++)
            load_calibration(lane, address ^ (1 << bit_index),
                             32'h3C00_0000 + 32'(address ^ (1 << bit_index)));
        for (int word = 0; word < 60; word++)
            stage_hit(lane, address / 32, address % 32, 300, 100);
        emit_crossing();
        accepted = words_accepted[lane];
        while (words_accepted[lane] < accepted + 4)
            @(posedge core_clk);
        ahb_ops.delete();
        ahb_queue(1'b1, cal_address(lane, address), 32'h9000_0000 + 32'(delay_hclk));
        @(posedge hclk);
        fork
            ahb_execute();
            begin
                repeat (delay_hclk) @(posedge hclk);
                #3.0;
                core_reset(low_ns);
            end
        join
        wait_ready_rise();

        fresh = address ^ 8'b1010_0011;
        load_calibration(lane, fresh, 32'h0F0F_0000 + 32'(delay_hclk));
        expect_register(cal_address(lane, fresh), 32'h0F0F_0000 + 32'(delay_hclk),
                        "first calibration write after a core reset");
        read_register(cal_address(lane, address), data);
        for (int bit_index = 0; bit_index < 8; bit_index++)
            read_register(cal_address(lane, address ^ (1 << bit_index)), data);
    endtask

    // A register write whose address phase is followed, offset_ns later, by a core reset pulse
    // of low_ns. The write starts phase_ns after a core clock edge, so that the sweep meets the
    // core clock at every phase. A write that ends with ERROR must have no effect, and one that
    // ends with OKAY was performed before the reset, so the register reads its reset value either
    // way.
    task automatic reset_pulse_after_address(bit [11:0] address, bit [31:0] word, bit [31:0] reset_value,
                                             real phase_ns, real offset_ns, real low_ns, ref int error_count_out);
        ahb_ops.delete();
        ahb_queue(1'b1, address, word);
        @(posedge core_clk);
        #(phase_ns);
        @(posedge hclk);
        fork
            ahb_execute();
            begin
                @(posedge hclk);
                #(offset_ns);
                core_reset(low_ns);
            end
        join
        if (!ahb_ops[0].done)
            fail($sformatf("write of %h with a core reset pulse %.1f ns after its address phase not answered",
                           address, offset_ns));
        if (ahb_ops[0].response)
            error_count_out++;
        repeat (10) @(posedge hclk);
        expect_register(address, reset_value,
                        $sformatf("register %h after a %.1f ns core reset pulse %.1f ns after a write's address phase (%s)",
                                  address, low_ns, offset_ns, ahb_ops[0].response ? "ERROR" : "OKAY"));
    endtask

    // A calibration write whose address phase is followed, offset_ns later, by a core reset pulse
    // of low_ns, against an old word written before it. The block takes the write data at the
    // end of the data phase, so a pulse that falls before that edge comes before the write could
    // be performed, and the word keeps its old value whatever the response. A write that ends
    // with OKAY was performed. Calibration words are not reset, so they show a write that a core
    // reset should have stopped, where a register's reset value hides it.
    task automatic reset_pulse_during_cal_write(int lane, int channel, bit [31:0] old_word, bit [31:0] word,
                                                real phase_ns, real offset_ns, real low_ns,
                                                ref int error_count_out, ref int early_count_out);
        bit [31:0] data;
        realtime fall_time;
        bit early;
        bit got_error;

        load_calibration(lane, channel, old_word);
        if (!ahb_ops[0].done || ahb_ops[0].response)
            fail($sformatf("write of the old word to CAL%0d[%0d] did not complete with OKAY", lane, channel));
        ahb_ops.delete();
        ahb_queue(1'b1, cal_address(lane, channel), word);
        @(posedge core_clk);
        #(phase_ns);
        @(posedge hclk);
        fork
            ahb_execute();
            begin
                @(posedge hclk);
                #(offset_ns);
                fall_time = $realtime;
                core_reset(low_ns);
            end
        join
        if (!ahb_ops[0].done)
            fail($sformatf("calibration write with a core reset pulse %.1f ns after its address phase not answered",
                           offset_ns));
        early = fall_time < ahb_ops[0].address_time + HCLK_PERIOD_NS;
        got_error = ahb_ops[0].response;
        if (got_error) begin
            error_count_out++;
            if (early)
                early_count_out++;
        end
        repeat (10) @(posedge hclk);
        read_register(cal_address(lane, channel), data);
        if (!got_error && data != word)
            fail($sformatf("CAL%0d[%0d] read %h after a write of %h that got OKAY before a %.1f ns core reset pulse",
                           lane, channel, data, word, low_ns));
        if (early && data != old_word)
            fail($sformatf("CAL%0d[%0d] read %h, a %.1f ns core reset pulse fell %.1f ns after the address phase, before the write data %h was taken; expected the old %h",
                           lane, channel, data, low_ns, offset_ns, word, old_word));
    endtask

    task automatic test_core_reset();
        bit [31:0] data;
        int start_crossing;
        longint start_words;
        int waited;
        int search_delays[$];
        int channels[$];

        start_run();
        load_identity_channels();
        load_calibration(0, 100, 32'h1234_5678);
        write_threshold(200);
        ahb_write(CONTROL_ADDRESS, 32'd1);
        ready_mode = READY_HIGH;
        short_traffic(3);
        wait_drain();

        // reset between the two lanes' markers of a crossing, with output held
        ready_mode = READY_LOW;
        start_crossing = lane_crossing[0];
        start_words = words_accepted[0];
        short_traffic(2);
        for (int word = 0; word < 200; word++)
            stage_energy(0, random_range(0, 7), random_range(0, 31), random_range(0, 15), random_range(1, 50));
        stage_energy(1, 4, 4, 4, 250);
        emit_crossing();
        waited = 0;
        while (!(lane_crossing[1] == start_crossing + 3 && lane_crossing[0] == start_crossing + 2
                 && words_accepted[0] > start_words + 44)) begin
            @(posedge core_clk);
            waited++;
            if (waited > DRAIN_LIMIT) begin
                fail("bench: lanes never stood between the markers of one crossing");
                finish_run();
            end
        end
        @(posedge core_clk);
        #3.0;
        core_rst_n = 1'b0;

        // every transfer is answered with ERROR while the core is in reset
        ahb_expect_error(1'b1, THRESHOLD_ADDRESS, 3'b010);
        ahb_expect_error(1'b0, cal_address(1, 31), 3'b010);

        // a hit word and an AHB transfer in the first cycle after the reset
        for (int lane = 0; lane < 2; lane++)
            stage_energy(lane, 2, 9, 9, 222 + lane);
        emit_crossing();
        ready_mode = READY_HIGH;
        ahb_ops.delete();
        ahb_queue(1'b1, THRESHOLD_ADDRESS, 32'd300);
        @(posedge hclk);
        fork
            ahb_execute();
            begin
                #1.0;
                core_rst_n = 1'b1;
            end
        join
        $display("write in the first cycle after the core reset: %s", ahb_ops[0].response ? "ERROR" : "OKAY");
        repeat (10) @(posedge hclk);
        read_register(STATUS_ADDRESS, data);
        if (data != 0)
            fail($sformatf("STATUS read %h during the bank clear", data));
        wait_ready_rise();
        expect_register(STATUS_ADDRESS, 32'd3, "STATUS");
        wait_drain();
        if (headers_sent != 1)
            fail($sformatf("%0d headers after the reset, one crossing was sent", headers_sent));
        short_traffic(2);
        wait_drain();
        check_counters();
        write_threshold(100);
        check_identity_kept();
        expect_register(cal_address(0, 100), 32'h1234_5678, "calibration word after core reset");

        // short pulses during a calibration write, at several points of its data phase
        for (int delay_hclk = 1; delay_hclk <= 4; delay_hclk++) begin
            ahb_write(CONTROL_ADDRESS, 32'd1);
            write_threshold(77);
            short_traffic(1);
            wait_drain();
            reset_during_write(100 + delay_hclk, 32'hA5A5_0000 + delay_hclk, delay_hclk);
            check_registers_after_reset();
        end

        // short pulses from the address phase of a register write to 10 ns after it, at every
        // phase of the core clock
        begin
            int errors_seen;
            real widths[4];

            widths = '{0.3, 0.8, 3.0, 8.0};
            errors_seen = 0;
            for (int trial = 0; trial < 168; trial++)
                reset_pulse_after_address(trial % 2 ? CONTROL_ADDRESS : THRESHOLD_ADDRESS,
                                          trial % 2 ? 32'd1 : 32'h0000_0203, trial % 2 ? 32'd0 : 32'd100,
                                          0.5 + real'((trial * 7) % 24) * 0.5, 0.2 + real'(trial % 21) * 0.5,
                                          widths[(trial / 21) % 4], errors_seen);
            $display("register writes with a core reset pulse after the address phase: %0d of 168 got ERROR",
                     errors_seen);
        end

        // the same for calibration writes, with pulses from the address phase to 40 ns after it,
        // across the data phase and the cycles in which the request is raised
        begin
            int errors_seen;
            int early_seen;
            real widths[4];

            widths = '{0.3, 0.8, 3.0, 8.0};
            errors_seen = 0;
            early_seen = 0;
            wait_ready_rise();
            for (int trial = 0; trial < 320; trial++)
                reset_pulse_during_cal_write(trial % 2, 40 + trial % 20, 32'h0F0F_0000 + 32'(trial),
                                             32'hF0F0_0000 + 32'(trial), 0.5 + real'((trial * 7) % 24) * 0.5,
                                             0.2 + real'(trial % 80) * 0.5, widths[(trial / 80) % 4],
                                             errors_seen, early_seen);
            $display("calibration writes with a core reset pulse after the address phase: %0d of 320 got ERROR, %0d of them with the pulse before the write data was taken",
                     errors_seen, early_seen);
            check_identity_kept();
        end
        wait_ready_rise();

        // resets while the searches run, with the clock gates free or held open
        search_delays = '{1, 2, 5, 12, 40, 100, 180, 250, 254, 257, 260, 263, 267, 275, 300, 420};
        foreach (search_delays[index])
            reset_during_search(search_delays[index], (index % 2 == 0) ? 4.0 : 3.0 * core_period_ns,
                                index % 3 == 1);

        // resets while a calibration write is held by hits of its channel
        channels = '{6, 10, 12, 21, 9, 18, 22, 13};
        foreach (channels[index])
            reset_during_held_write(index % 2, 32 * ((3 * index) % 8) + channels[index], index,
                                    (index % 3 == 0) ? 4.0 : 60.0);

        // a short pulse alone, straddling a core clock edge, during traffic
        short_traffic(3);
        wait_cycles(30);
        @(posedge core_clk);
        #(core_period_ns - 2.0);
        core_reset(4.0);
        wait_ready_rise();
        check_registers_after_reset();
        short_traffic(2);
        wait_drain();
        check_counters();
        check_identity_kept();
    endtask

    //------------------------------------------------------------------
    // Fabric reset

    // A write whose data phase meets a fabric reset, then a write in the first cycle after it
    task automatic fabric_reset_during(bit write, bit [11:0] address, bit [31:0] word, int delay_hclk,
                                       bit [11:0] next_address, bit [31:0] next_word);
        ahb_ops.delete();
        ahb_queue(write, address, word);
        @(posedge hclk);
        fork
            ahb_execute();
            begin
                repeat (delay_hclk) @(posedge hclk);
                #4.0;
                hresetn = 1'b0;
            end
        join
        repeat (3) @(posedge hclk);

        // the next address phase is on the bus when the reset ends
        ahb_ops.delete();
        ahb_queue(1'b1, next_address, next_word);
        ahb_queue(1'b0, next_address, 32'd0);
        @(posedge hclk);
        fork
            ahb_execute();
            begin
                #1.0;
                hresetn = 1'b1;
            end
        join
        if (!ahb_ops[0].done || ahb_ops[0].response || !ahb_ops[1].done || ahb_ops[1].response)
            fail("transfers in the first cycles after the fabric reset not served");
        else if (ahb_ops[1].read_data != next_word)
            fail($sformatf("read after the fabric reset returned %h, %h was written", ahb_ops[1].read_data, next_word));
    endtask

    task automatic test_fabric_reset();
        bit [31:0] data;

        start_run();
        load_identity_channels();
        write_threshold(150);
        ahb_write(CONTROL_ADDRESS, 32'd1);
        ready_mode = READY_HIGH;

        // fabric reset during traffic, with the core going on
        short_traffic(6);
        wait_cycles(200);
        @(posedge hclk);
        #5.0;
        hresetn = 1'b0;
        repeat (5) @(posedge hclk);
        #3.0;
        hresetn = 1'b1;
        wait_drain();
        expect_register(THRESHOLD_ADDRESS, 32'd150, "THRESHOLD after fabric reset");
        expect_register(CONTROL_ADDRESS, 32'd1, "CONTROL after fabric reset");

        // the slave takes no transfer while in reset
        @(posedge hclk);
        #1.0;
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #1.0;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b1;
        ahb_haddr <= THRESHOLD_ADDRESS;
        ahb_hsize <= 3'b010;
        @(posedge hclk);
        #1.0;
        ahb_hwdata <= 32'd999;
        repeat (3) @(posedge hclk);
        #1.0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        repeat (2) @(posedge hclk);
        expect_register(THRESHOLD_ADDRESS, 32'd150, "THRESHOLD after a transfer during fabric reset");

        // writes and reads cut by the reset at each point of the handshake
        for (int delay_hclk = 0; delay_hclk <= 10; delay_hclk++) begin
            fabric_reset_during(1'b1, THRESHOLD_ADDRESS, 32'(400 + delay_hclk), delay_hclk,
                                THRESHOLD_ADDRESS, 32'(500 + delay_hclk));
            load_calibration(1, 200, 32'h0BAD_0000 + 32'(delay_hclk));
            fabric_reset_during(1'b1, cal_address(1, 200), 32'hC0DE_0000 + delay_hclk, delay_hclk,
                                cal_address(1, 201), 32'hBEEF_0000 + delay_hclk);
            read_register(cal_address(1, 200), data);
            fabric_reset_during(1'b0, cal_address(0, 31), 32'd0, delay_hclk,
                                CONTROL_ADDRESS, 32'(delay_hclk % 2));
        end

        // traffic with a reset during a read of a channel that hits use
        write_threshold(100);
        for (int pass = 0; pass < 3; pass++) begin
            short_traffic(3);
            wait_cycles(20 + 30 * pass);
            fabric_reset_during(1'b0, cal_address(0, 32 + 31), 32'd0, 3 + pass, THRESHOLD_ADDRESS, 32'(110 + pass));
        end
        wait_drain();
        check_counters();
    endtask

    //------------------------------------------------------------------
    // Register map and AHB-Lite responses

    task automatic test_registers();
        bit [31:0] data;
        int channels[$];
        bit [31:0] words[2][$];
        bit [11:0] reserved[$];
        bit [11:0] counters[$];

        start_run();
        expect_register(CONTROL_ADDRESS, 32'd0, "CONTROL reset value");
        expect_register(THRESHOLD_ADDRESS, 32'd100, "THRESHOLD reset value");
        expect_register(CROSSINGS_ADDRESS, 32'd0, "CROSSINGS reset value");
        expect_register(CLUSTERS_ADDRESS, 32'd0, "CLUSTERS reset value");
        expect_register(DROPPED0_ADDRESS, 32'd0, "DROPPED0 reset value");
        expect_register(DROPPED1_ADDRESS, 32'd0, "DROPPED1 reset value");

        // read/write and reserved bits
        ahb_write(CONTROL_ADDRESS, 32'hFFFF_FFFF);
        expect_register(CONTROL_ADDRESS, 32'd1, "CONTROL");
        ahb_write(CONTROL_ADDRESS, 32'hFFFF_FFFE);
        expect_register(CONTROL_ADDRESS, 32'd0, "CONTROL");
        write_threshold('hDEAD_BEEF);
        expect_register(THRESHOLD_ADDRESS, 32'h0000_BEEF, "THRESHOLD");
        write_threshold('hFFFF);
        write_threshold(0);
        expect_register(THRESHOLD_ADDRESS, 32'd0, "THRESHOLD");

        // read-only registers ignore writes
        ahb_write(STATUS_ADDRESS, 32'hFFFF_FFFC);
        expect_register(STATUS_ADDRESS, 32'd3, "STATUS after a write");
        ahb_write(PEAKS_ADDRESS, 32'hFFFF_FFFF);
        expect_register(PEAKS_ADDRESS, 32'(peaks_parameter), "PEAKS after a write");

        // ERROR cases, each without effect
        for (int size = 0; size < 8; size++)
            if (size != 2) begin
                ahb_expect_error(1'b1, THRESHOLD_ADDRESS, 3'(size));
                ahb_expect_error(1'b0, cal_address(0, 3), 3'(size));
            end
        for (int offset = 1; offset < 4; offset++) begin
            ahb_expect_error(1'b1, THRESHOLD_ADDRESS + 12'(offset), 3'b010);
            ahb_expect_error(1'b0, cal_address(1, 9) + 12'(offset), 3'b010);
        end
        reserved = '{12'h020, 12'h024, 12'h100, 12'h3FC, 12'h400, 12'h7F8, 12'h7FC};
        foreach (reserved[index]) begin
            ahb_expect_error(1'b1, reserved[index], 3'b010);
            ahb_expect_error(1'b0, reserved[index], 3'b010);
        end
        expect_register(THRESHOLD_ADDRESS, 32'd0, "THRESHOLD after rejected writes");

        // IDLE, BUSY and unselected transfers
        ahb_ops.delete();
        ahb_queue(1'b1, THRESHOLD_ADDRESS, 32'd11, 3'b010, 2'b00);
        ahb_queue(1'b1, THRESHOLD_ADDRESS, 32'd12, 3'b010, 2'b01);
        ahb_queue(1'b1, THRESHOLD_ADDRESS, 32'd13, 3'b010, 2'b10, 1'b0);
        ahb_queue(1'b0, THRESHOLD_ADDRESS, 32'd0, 3'b010, 2'b01);
        ahb_queue(1'b1, CONTROL_ADDRESS, 32'd1, 3'b010, 2'b11, 1'b0);
        ahb_run();
        expect_register(THRESHOLD_ADDRESS, 32'd0, "THRESHOLD after IDLE and BUSY transfers");

        // an address phase with hready low is not taken
        @(posedge hclk);
        while (!ahb_ready_sample)
            @(posedge hclk);
        #1.0;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b1;
        ahb_haddr <= THRESHOLD_ADDRESS;
        ahb_hsize <= 3'b010;
        hready_low <= 1'b1;
        @(posedge hclk);
        #1.0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= 32'd55;
        hready_low <= 1'b0;
        @(posedge hclk);
        expect_register(THRESHOLD_ADDRESS, 32'd0, "THRESHOLD after an address phase with hready low");

        // back-to-back transfers, SEQ among them, with an ERROR in the stream
        ahb_ops.delete();
        ahb_queue(1'b1, THRESHOLD_ADDRESS, 32'd1);
        ahb_queue(1'b0, THRESHOLD_ADDRESS, 32'd0);
        ahb_queue(1'b1, CONTROL_ADDRESS, 32'd1, 3'b010, 2'b11);
        ahb_queue(1'b0, CONTROL_ADDRESS, 32'd0, 3'b010, 2'b11);
        ahb_queue(1'b1, cal_address(0, 5), 32'h0102_0304);
        ahb_queue(1'b1, cal_address(1, 5), 32'hF0E0_D0C0);
        ahb_queue(1'b0, cal_address(0, 5), 32'd0);
        ahb_queue(1'b1, 12'h020, 32'd7);
        ahb_queue(1'b0, cal_address(1, 5), 32'd0);
        ahb_queue(1'b1, THRESHOLD_ADDRESS, 32'd2);
        ahb_queue(1'b0, THRESHOLD_ADDRESS, 32'd0, 3'b010, 2'b01);
        ahb_queue(1'b0, THRESHOLD_ADDRESS, 32'd0);
        ahb_run();
        foreach (ahb_ops[index])
            if (!ahb_ops[index].done)
                fail($sformatf("back-to-back transfer %0d did not complete", index));
        if (ahb_ops[1].read_data != 1 || ahb_ops[3].read_data != 1 || ahb_ops[6].read_data != 32'h0102_0304
            || ahb_ops[8].read_data != 32'hF0E0_D0C0 || ahb_ops[11].read_data != 2)
            fail("back-to-back reads did not return the words just written");

        // calibration read-back of both lanes, every address bit in both states
        channels = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 254, 253, 251, 247, 239, 223, 191, 127};
        ahb_ops.delete();
        for (int lane = 0; lane < 2; lane++)
            foreach (channels[index]) begin
                bit [31:0] word;

                word = (index == 0) ? 32'hFFFF_FFFF : (index == 1) ? 32'd0 : $urandom();
                words[lane].push_back(word);
                ahb_queue(1'b1, cal_address(lane, channels[index]), word);
            end
        ahb_run();
        ahb_ops.delete();
        for (int lane = 0; lane < 2; lane++)
            foreach (channels[index])
                ahb_queue(1'b0, cal_address(lane, channels[index]), 32'd0);
        ahb_run();

        // counters count sent words and dropped hits, and any write clears them
        load_identity_channels();
        ahb_ops.delete();
        ahb_queue(1'b1, cal_address(0, 66), calibration_word('h800, 0, 50));
        ahb_queue(1'b1, cal_address(1, 66), calibration_word('h800, 0, 50));
        ahb_run();
        write_threshold(100);
        ready_mode = READY_HIGH;
        for (int crossing = 0; crossing < 3; crossing++) begin
            for (int lane = 0; lane < 2; lane++) begin
                for (int region = 0; region < 5; region++)
                    stage_energy(lane, region, 8 + crossing, 3, 150 + region);
                for (int drop = 0; drop <= crossing + lane; drop++)
                    stage_hit(lane, 2, 2, 20, 100);
            end
            emit_crossing();
        end
        wait_drain();
        check_counters();
        counters = '{CROSSINGS_ADDRESS, CLUSTERS_ADDRESS, DROPPED0_ADDRESS, DROPPED1_ADDRESS};
        foreach (counters[index]) begin
            ahb_write(counters[index], $urandom());
            expect_register(counters[index], 32'd0, "counter after a write");
        end
        for (int lane = 0; lane < 2; lane++) begin
            stage_energy(lane, 6, 20, 3, 300);
            stage_hit(lane, 2, 2, 30, 100);
        end
        emit_crossing();
        wait_drain();
        check_counters();

        // read-back of both lanes in turn with the lane clocks running, with writes between the
        // reads, first with the gates held open and then during traffic
        ahb_write(CONTROL_ADDRESS, 32'd1);
        for (int pass = 0; pass < 2; pass++) begin
            if (pass == 1) begin
                ahb_write(CONTROL_ADDRESS, 32'd0);
                for (int crossing = 0; crossing < 2; crossing++) begin
                    for (int lane = 0; lane < 2; lane++)
                        for (int word = 0; word < 200; word++)
                            stage_energy(lane, random_range(0, 7), random_range(0, 31), random_range(0, 15),
                                         random_range(1, 8));
                    emit_crossing();
                end
                wait_cycles(20);
            end
            ahb_ops.delete();
            foreach (channels[index]) begin
                ahb_queue(1'b0, cal_address(1, channels[index]), 32'd0);
                ahb_queue(1'b0, cal_address(0, channels[index]), 32'd0);
                if (index % 3 == 0) begin
                    ahb_queue(1'b0, cal_address(1, channels[index]), 32'd0);
                    ahb_queue(1'b1, cal_address(1, 200 + pass), $urandom());
                    ahb_queue(1'b0, cal_address(1, channels[index]), 32'd0);
                    ahb_queue(1'b1, cal_address(0, 200 + pass), $urandom());
                end
            end
            ahb_run();
        end
        wait_drain();

        // ERROR during a core reset, and registers back to their reset values
        write_threshold(321);
        @(posedge core_clk);
        #2.0;
        core_rst_n = 1'b0;
        ahb_expect_error(1'b0, STATUS_ADDRESS, 3'b010);
        ahb_expect_error(1'b1, CONTROL_ADDRESS, 3'b010);
        #1.0;
        core_rst_n = 1'b1;
        repeat (10) @(posedge hclk);
        read_register(STATUS_ADDRESS, data);
        wait_ready_rise();
        check_registers_after_reset();
    endtask

    //------------------------------------------------------------------
    // Random traffic, calibration, thresholds and back-pressure

    task automatic test_random();
        int used[2][$];
        int spare[2][$];

        start_run();
        ahb_ops.delete();
        for (int lane = 0; lane < 2; lane++)
            for (int address = 0; address < 256; address++)
                if ($urandom() % 6 == 0) begin
                    used[lane].push_back(address);
                    load_random_calibration(lane, address);
                end else if (spare[lane].size() < 12)
                    spare[lane].push_back(address);
        ahb_run();
        write_threshold(random_range(150, 600));

        for (int crossing = 0; crossing < 48; crossing++) begin
            int lag;

            if (crossing % 4 == 0) begin
                int choice;

                choice = random_range(0, 3);
                ready_mode = (choice == 3) ? READY_ALTERNATE : (choice == 0) ? READY_HIGH : READY_RANDOM;
                ready_percent = random_range(10, 90);
            end
            lag = ($urandom() % 4 == 0) ? random_range(0, 400) : 0;
            for (int lane = 0; lane < 2; lane++) begin
                int length;

                length = ($urandom() % 8 == 0) ? 0 : random_range(1, 280);
                for (int word = 0; word < length; word++) begin
                    int gap;

                    gap = ($urandom() % 10 == 0) ? random_range(1, 3) : 0;
                    if ($urandom() % 40 == 0)
                        stage_word(lane, {2'b00, 30'($urandom())}, gap);
                    else
                        stage_random_hit(lane, used[lane][$urandom() % used[lane].size()], gap);
                end
                if (staged[lane].size() > 0 && $urandom() % 5 == 0) begin
                    lane_item_t item;

                    item = staged[lane][staged[lane].size() - 1];
                    item.word[21:10] = ($urandom() % 2) ? 12'd4095 : 12'd0;
                    staged[lane][staged[lane].size() - 1] = item;
                end
                emit_lane(lane, lane == 1 ? lag : 0);
            end

            // register traffic while the crossing is under way
            wait_cycles(random_range(0, 200));
            case ($urandom() % 4)
                0: write_threshold(random_range(100, 700));
                1: begin
                    ahb_ops.delete();
                    ahb_queue(1'b1, THRESHOLD_ADDRESS, 32'(random_range(100, 700)));
                    ahb_queue(1'b1, THRESHOLD_ADDRESS, 32'(random_range(100, 700)));
                    ahb_run();
                end
                2: begin
                    int lane;
                    int index;
                    bit [31:0] data;

                    lane = random_range(0, 1);
                    if (spare[lane].size() > 0) begin
                        index = int'($urandom() % spare[lane].size());
                        ahb_ops.delete();
                        load_random_calibration(lane, spare[lane][index]);
                        ahb_run();
                        read_register(cal_address(lane, spare[lane][index]), data);
                        used[lane].push_back(spare[lane][index]);
                        spare[lane].delete(index);
                    end
                end
                default: begin
                    bit [31:0] data;
                    read_register(STATUS_ADDRESS, data);
                end
            endcase
            if (crossing % 6 == 5) begin
                ready_mode = READY_HIGH;
                wait_drain();
                check_counters();
            end
        end
        ready_mode = READY_HIGH;
        wait_drain();
        check_counters();
    endtask
