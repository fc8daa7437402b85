// Reference model of the TCC output for one crossing

package tcc_model;

    localparam int LANES = 2;
    localparam int REGIONS = 8;
    localparam int BINS = 32;
    localparam int ENERGY_SUM_MAX = 16383;
    localparam int FINE_SUM_MAX = 262143;
    localparam int TIME_MAX = 16383;
    localparam int SENT_MAX = 8;

    typedef struct {
        bit  keep;
        int  energy;
        int  time_value;
        int  bin;
        int  fine;
    } corrected_t;

    typedef struct {
        int  lane;
        int  region;
        int  peak;
        int  energy;
        int  time_value;
    } cluster_t;

    function automatic bit [31:0] lane_word(bit last, bit hit, int region, int channel, int raw_time, int raw_energy);
        bit [31:0] word;
        word[31] = last;
        word[30] = hit;
        word[29:27] = region[2:0];
        word[26:22] = channel[4:0];
        word[21:10] = raw_time[11:0];
        word[9:0] = raw_energy[9:0];
        return word;
    endfunction

    function automatic bit [31:0] calibration_word(int gain, int slope, int offset);
        bit [31:0] word;
        word[31:20] = gain[11:0];
        word[19:12] = slope[7:0];
        word[11:0] = offset[11:0];
        return word;
    endfunction

    function automatic corrected_t correct(int raw_energy, int raw_time, bit [31:0] calibration);
        corrected_t result;
        longint gain;
        longint slope;
        longint offset;
        longint energy;
        longint walk;
        longint time_value;

        gain = longint'(calibration[31:20]);
        slope = longint'(calibration[19:12]);
        offset = longint'(calibration[11:0]);

        energy = (longint'(raw_energy) * gain) >>> 11;
        if (energy > 511)
            energy = 511;
        walk = (slope * (511 - energy)) >>> 8;
        time_value = longint'(raw_time) - offset - walk;

        result.energy = int'(energy);
        result.time_value = int'(time_value);
        result.keep = (time_value >= 0) && (time_value <= 511);
        result.bin = result.keep ? int'(time_value >>> 4) : 0;
        result.fine = result.keep ? int'(time_value & 15) : 0;
        return result;
    endfunction

    function automatic bit [63:0] header_word(int number, int found);
        bit [63:0] word;
        int sent;

        sent = (found < SENT_MAX) ? found : SENT_MAX;
        word = '0;
        word[63] = 1'b1;
        word[62:47] = number[15:0];
        word[46:40] = found[6:0];
        word[39:36] = sent[3:0];
        return word;
    endfunction

    function automatic bit [63:0] cluster_word(cluster_t cluster);
        bit [63:0] word;

        word = '0;
        word[62] = cluster.lane[0];
        word[61:59] = cluster.region[2:0];
        word[58:54] = cluster.peak[4:0];
        word[53:35] = cluster.energy[18:0];
        word[34:21] = cluster.time_value[13:0];
        return word;
    endfunction

    // Ranking by falling energy, then lane, region and peak bin
    function automatic bit ranks_before(cluster_t first, cluster_t second);
        if (first.energy != second.energy)
            return first.energy > second.energy;
        if (first.lane != second.lane)
            return first.lane < second.lane;
        if (first.region != second.region)
            return first.region < second.region;
        return first.peak < second.peak;
    endfunction

    class tcc_crossing_model;

        int energy_sum[LANES][REGIONS][BINS];
        int fine_sum[LANES][REGIONS][BINS];
        int dropped[LANES];
        cluster_t clusters[$];
        bit [63:0] words[$];

        function new();
            clear();
        endfunction

        function void clear();
            for (int lane = 0; lane < LANES; lane++) begin
                dropped[lane] = 0;
                for (int region = 0; region < REGIONS; region++)
                    for (int bin = 0; bin < BINS; bin++) begin
                        energy_sum[lane][region][bin] = 0;
                        fine_sum[lane][region][bin] = 0;
                    end
            end
            clusters.delete();
            words.delete();
        endfunction

        function void add_to_bin(int lane, int region, int bin, int energy, int fine);
            energy_sum[lane][region][bin] += energy;
            if (energy_sum[lane][region][bin] > ENERGY_SUM_MAX)
                energy_sum[lane][region][bin] = ENERGY_SUM_MAX;
            fine_sum[lane][region][bin] += energy * fine;
            if (fine_sum[lane][region][bin] > FINE_SUM_MAX)
                fine_sum[lane][region][bin] = FINE_SUM_MAX;
        endfunction

        // Returns 1 when the hit is kept
        function bit add_hit(int lane, int region, int raw_energy, int raw_time, bit [31:0] calibration);
            corrected_t corrected;

            corrected = correct(raw_energy, raw_time, calibration);
            if (!corrected.keep) begin
                dropped[lane]++;
                return 0;
            end
            add_to_bin(lane, region, corrected.bin, corrected.energy, corrected.fine);
            return 1;
        endfunction

        function int window_sum(int lane, int region, int bin);
            int sum;

            if (bin < 0 || bin >= BINS)
                return 0;
            sum = energy_sum[lane][region][bin];
            if (bin > 0)
                sum += energy_sum[lane][region][bin - 1];
            if (bin < BINS - 1)
                sum += energy_sum[lane][region][bin + 1];
            return sum;
        endfunction

        // Kept peaks of one region, in bin order
        function void region_peaks(int lane, int region, int threshold, int peaks, ref int kept[$]);
            int window[BINS];
            bit candidate[BINS];
            int order[$];

            for (int bin = 0; bin < BINS; bin++)
                window[bin] = window_sum(lane, region, bin);

            for (int bin = 0; bin < BINS; bin++) begin
                bit passes;

                passes = window[bin] > threshold;
                for (int distance = -2; distance <= 2; distance++) begin
                    int neighbour;
                    int neighbour_sum;

                    neighbour = bin + distance;
                    neighbour_sum = (neighbour < 0 || neighbour >= BINS) ? 0 : window[neighbour];
                    if (distance != 0 && window[bin] < neighbour_sum)
                        passes = 0;
                end
                candidate[bin] = passes
                                 && !(bin >= 1 && candidate[bin - 1])
                                 && !(bin >= 2 && candidate[bin - 2]);
                if (candidate[bin])
                    order.push_back(bin);
            end

            // Highest window sum first, the lower bin among equals
            for (int index = 1; index < order.size(); index++) begin
                int position;
                int moving;

                moving = order[index];
                position = index;
                while (position > 0
                       && (window[order[position - 1]] < window[moving]
                           || (window[order[position - 1]] == window[moving] && order[position - 1] > moving))) begin
                    order[position] = order[position - 1];
                    position--;
                end
                order[position] = moving;
            end
            while (order.size() > peaks)
                void'(order.pop_back());
            order.sort();
            kept = order;
        endfunction

        function void region_clusters(int lane, int region, int threshold, int peaks);
            int kept[$];

            region_peaks(lane, region, threshold, peaks, kept);
            for (int index = 0; index < kept.size(); index++) begin
                cluster_t cluster;
                int low;
                int high;
                longint energy;
                longint weighted_time;
                longint time_value;

                low = (index == 0) ? 0 : ((kept[index - 1] + kept[index]) >> 1) + 1;
                high = (index == kept.size() - 1) ? BINS - 1 : (kept[index] + kept[index + 1]) >> 1;
                energy = 0;
                weighted_time = 0;
                for (int bin = low; bin <= high; bin++) begin
                    energy += longint'(energy_sum[lane][region][bin]);
                    weighted_time += 16 * longint'(bin) * longint'(energy_sum[lane][region][bin])
                                     + longint'(fine_sum[lane][region][bin]);
                end
                time_value = (32 * weighted_time) / energy;
                if (time_value > longint'(TIME_MAX))
                    time_value = longint'(TIME_MAX);

                cluster.lane = lane;
                cluster.region = region;
                cluster.peak = kept[index];
                cluster.energy = int'(energy);
                cluster.time_value = int'(time_value);
                clusters.push_back(cluster);
            end
        endfunction

        // Header and cluster words of the crossing
        function void build_words(int threshold, int peaks, int number);
            cluster_t ranked[$];

            clusters.delete();
            words.delete();
            for (int lane = 0; lane < LANES; lane++)
                for (int region = 0; region < REGIONS; region++)
                    region_clusters(lane, region, threshold, peaks);

            foreach (clusters[index]) begin
                int position;

                position = ranked.size();
                while (position > 0 && ranks_before(clusters[index], ranked[position - 1]))
                    position--;
                ranked.insert(position, clusters[index]);
            end

            words.push_back(header_word(number, clusters.size()));
            for (int index = 0; index < ranked.size() && index < SENT_MAX; index++)
                words.push_back(cluster_word(ranked[index]));
        endfunction

    endclass

    // Worked examples of the interface, giving the number of mismatches
    function automatic int check_examples();
        int errors;
        corrected_t corrected;
        tcc_crossing_model crossing;
        int kept[$];
        bit [63:0] expected_cluster;

        errors = 0;

        corrected = correct(300, 1000, calibration_word('h900, 64, 600));
        if (!corrected.keep || corrected.energy != 337 || corrected.time_value != 357
            || corrected.bin != 22 || corrected.fine != 5) begin
            $display("model: time correction example gives E %0d t %0d bin %0d fine %0d",
                     corrected.energy, corrected.time_value, corrected.bin, corrected.fine);
            errors++;
        end

        crossing = new();
        crossing.add_to_bin(0, 0, 5, 101, 0);
        crossing.add_to_bin(0, 0, 9, 100, 0);
        crossing.region_peaks(0, 0, 50, 6, kept);
        if (kept.size() != 2 || kept[0] != 4 || kept[1] != 9) begin
            $display("model: peak example gives %p", kept);
            errors++;
        end

        crossing.clear();
        crossing.add_to_bin(1, 3, 10, 200, 8);
        crossing.build_words(100, 4, 0);
        expected_cluster = '0;
        expected_cluster[62] = 1'b1;
        expected_cluster[61:59] = 3'd3;
        expected_cluster[58:54] = 5'd9;
        expected_cluster[53:35] = 19'd200;
        expected_cluster[34:21] = 14'd5376;
        if (crossing.words.size() != 2 || crossing.words[0] != header_word(0, 1)
            || crossing.words[0][39:36] != 4'd1 || crossing.words[1] != expected_cluster) begin
            $display("model: cluster example gives %p", crossing.words);
            errors++;
        end

        return errors;
    endfunction

endpackage
