// Peak search of one lane
//
// We form the window sums W[b] = H[b-1] + H[b] + H[b+1] as the bins stream
// in and compare each new sum with the two before it, so the test for bin b
// is complete when bin b+3 arrives. Bin 31 closes the region, and its
// arrival decides bins 28 to 31 together with W taken as 0 past bin 31, so
// a region never waits for the next one. That cycle can give two candidates
// (bin 28 and one of bins 29 to 31), and the second one follows a cycle
// later.

module tcc_peak_search (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bin_valid,
    input  logic [2:0]  bin_region,
    input  logic [4:0]  bin_index,
    input  logic [13:0] bin_energy,
    input  logic [15:0] threshold,
    output logic        candidate_valid,
    output logic [4:0]  candidate_bin,
    output logic [15:0] candidate_window,
    output logic        region_done,
    output logic [2:0]  region
);

    // Test results of one window sum against its two predecessors
    typedef struct packed {
        logic over_threshold;
        logic at_least_one_back;
        logic at_most_one_back;
        logic at_least_two_back;
        logic at_most_two_back;
    } window_flags_t;

    // The sum being decided needs only its threshold and rise flags
    typedef struct packed {
        logic over_threshold;
        logic at_least_one_back;
        logic at_least_two_back;
    } center_flags_t;

    // Window sums
    // A bin with index k gives W[k-1]. Bin 31 also gives W[31], since H[32]
    // is 0.
    logic [13:0] energy_one_back;
    logic [13:0] energy_two_back;
    logic [15:0] new_window;
    logic [15:0] new_last_window;

    always_comb begin
        new_window = 16'(bin_energy);
        if (bin_index >= 5'd1) begin
            new_window = new_window + 16'(energy_one_back);
        end
        if (bin_index >= 5'd2) begin
            new_window = new_window + 16'(energy_two_back);
        end
        new_last_window = 16'(bin_energy) + 16'(energy_one_back);
    end

    logic        sum_valid;
    logic [2:0]  sum_region;
    logic [4:0]  sum_index;
    logic [15:0] sum_window;
    logic [15:0] sum_last_window;
    logic [15:0] window_one_back;
    logic [15:0] window_two_back;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_one_back <= '0;
            energy_two_back <= '0;
            sum_valid <= 1'b0;
            sum_region <= '0;
            sum_index <= '0;
            sum_window <= '0;
            sum_last_window <= '0;
            window_one_back <= '0;
            window_two_back <= '0;
        end else begin
            sum_valid <= bin_valid;
            if (bin_valid) begin
                energy_one_back <= bin_energy;
                energy_two_back <= energy_one_back;
                sum_region <= bin_region;
                sum_index <= bin_index;
                sum_window <= new_window;
                sum_last_window <= new_last_window;
                window_one_back <= sum_window;
                window_two_back <= window_one_back;
            end
        end
    end

    // Neighbour compares
    // Sums before bin 0 count as 0, and every sum is at least 0.
    logic [15:0]   previous_window;
    logic [15:0]   second_window;
    window_flags_t new_flags;
    window_flags_t new_last_flags;

    always_comb begin
        previous_window = (sum_index >= 5'd2) ? window_one_back : 16'd0;
        second_window = (sum_index >= 5'd3) ? window_two_back : 16'd0;

        new_flags.over_threshold = 1'b0;
        new_flags.at_least_one_back = sum_window >= previous_window;
        new_flags.at_most_one_back = sum_window <= previous_window;
        new_flags.at_least_two_back = sum_window >= second_window;
        new_flags.at_most_two_back = sum_window <= second_window;

        new_last_flags.over_threshold = 1'b0;
        new_last_flags.at_least_one_back = sum_last_window >= sum_window;
        new_last_flags.at_most_one_back = sum_last_window <= sum_window;
        new_last_flags.at_least_two_back = sum_last_window >= window_one_back;
        new_last_flags.at_most_two_back = sum_last_window <= window_one_back;
    end

    logic          compare_valid;
    logic [2:0]    compare_region;
    logic [4:0]    compare_index;
    logic [15:0]   compare_window;
    logic [15:0]   compare_last_window;
    window_flags_t compare_flags;
    window_flags_t compare_last_flags;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            compare_region <= '0;
            compare_index <= '0;
            compare_window <= '0;
            compare_last_window <= '0;
            compare_flags <= '0;
            compare_last_flags <= '0;
        end else begin
            compare_valid <= sum_valid;
            if (sum_valid) begin
                compare_region <= sum_region;
                compare_index <= sum_index;
                compare_window <= sum_window;
                compare_last_window <= sum_last_window;
                compare_flags <= new_flags;
                compare_last_flags <= new_last_flags;
            end
        end
    end

    // Threshold compare
    // This stage is two cycles behind the bin that completes the sum. The
    // threshold input is the crossing's own copy, loaded three cycles after
    // bin 0 of region 0, so W[0] of a crossing already sees the new value
    // and W[31] of region 7 still sees the old one.
    window_flags_t threshold_flags;
    window_flags_t threshold_last_flags;

    always_comb begin
        threshold_flags = compare_flags;
        threshold_flags.over_threshold = compare_window > threshold;
        threshold_last_flags = compare_last_flags;
        threshold_last_flags.over_threshold = compare_last_window > threshold;
    end

    logic          flag_valid;
    logic [2:0]    flag_region;
    logic [4:0]    flag_index;
    window_flags_t flags;
    window_flags_t flags_one_back;
    center_flags_t flags_two_back;
    window_flags_t last_flags;
    logic [15:0]   flag_window;
    logic [15:0]   flag_window_one_back;
    logic [15:0]   flag_window_two_back;
    logic [15:0]   flag_last_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_valid <= 1'b0;
            flag_region <= '0;
            flag_index <= '0;
            flags <= '0;
            flags_one_back <= '0;
            flags_two_back <= '0;
            last_flags <= '0;
            flag_window <= '0;
            flag_window_one_back <= '0;
            flag_window_two_back <= '0;
            flag_last_window <= '0;
        end else begin
            flag_valid <= compare_valid;
            if (compare_valid) begin
                flag_region <= compare_region;
                flag_index <= compare_index;
                flags <= threshold_flags;
                flags_one_back <= flags;
                flags_two_back.over_threshold <= flags_one_back.over_threshold;
                flags_two_back.at_least_one_back <= flags_one_back.at_least_one_back;
                flags_two_back.at_least_two_back <= flags_one_back.at_least_two_back;
                last_flags <= threshold_last_flags;
                flag_window <= compare_window;
                flag_window_one_back <= flag_window;
                flag_window_two_back <= flag_window_one_back;
                flag_last_window <= compare_last_window;
            end
        end
    end

    // Candidate decision
    // With bin k = flag_index, flags_two_back belongs to W[k-3], the bin
    // being decided, and flags to W[k-1].
    logic candidate_one_back;
    logic candidate_two_back;
    logic passes;
    logic passes_29;
    logic passes_30;
    logic passes_31;
    logic is_candidate;
    logic is_candidate_29;
    logic is_candidate_30;
    logic is_candidate_31;
    logic decides;
    logic closes_region;

    always_comb begin
        passes = flags_two_back.over_threshold
               & flags_two_back.at_least_one_back
               & flags_two_back.at_least_two_back
               & flags_one_back.at_most_one_back
               & flags.at_most_two_back;
        passes_29 = flags_one_back.over_threshold
                  & flags_one_back.at_least_one_back
                  & flags_one_back.at_least_two_back
                  & flags.at_most_one_back
                  & last_flags.at_most_two_back;
        passes_30 = flags.over_threshold
                  & flags.at_least_one_back
                  & flags.at_least_two_back
                  & last_flags.at_most_one_back;
        passes_31 = last_flags.over_threshold
                  & last_flags.at_least_one_back
                  & last_flags.at_least_two_back;

        is_candidate = passes & ~candidate_one_back & ~candidate_two_back;
        is_candidate_29 = passes_29 & ~is_candidate & ~candidate_one_back;
        is_candidate_30 = passes_30 & ~is_candidate_29 & ~is_candidate;
        is_candidate_31 = passes_31 & ~is_candidate_30 & ~is_candidate_29;

        decides = flag_valid & (flag_index >= 5'd3);
        closes_region = flag_valid & (flag_index == 5'd31);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_one_back <= 1'b0;
            candidate_two_back <= 1'b0;
        end else if (flag_valid) begin
            candidate_one_back <= decides & is_candidate;
            candidate_two_back <= decides & candidate_one_back;
        end
    end

    // Tail candidate
    // The next region decides nothing before its bin 3, so the cycle after
    // bin 31 is always free for the tail candidate.
    logic        tail_valid;
    logic [4:0]  tail_bin;
    logic [15:0] tail_window;
    logic        tail_region_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_valid <= 1'b0;
            tail_bin <= '0;
            tail_window <= '0;
            tail_region_done <= 1'b0;
        end else begin
            tail_valid <= closes_region & (is_candidate_29 | is_candidate_30 | is_candidate_31);
            tail_region_done <= closes_region;
            if (closes_region) begin
                if (is_candidate_29) begin
                    tail_bin <= 5'd29;
                    tail_window <= flag_window_one_back;
                end else if (is_candidate_30) begin
                    tail_bin <= 5'd30;
                    tail_window <= flag_window;
                end else begin
                    tail_bin <= 5'd31;
                    tail_window <= flag_last_window;
                end
            end
        end
    end

    // Candidates to the peak list
    // region_done comes with the tail cycle, after every candidate of the
    // region.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_bin <= '0;
            candidate_window <= '0;
            region_done <= 1'b0;
            region <= '0;
        end else begin
            candidate_valid <= (decides & is_candidate) | tail_valid;
            region_done <= tail_region_done;
            if (tail_region_done) begin
                candidate_bin <= tail_bin;
                candidate_window <= tail_window;
            end else if (flag_valid) begin
                candidate_bin <= flag_index - 5'd3;
                candidate_window <= flag_window_two_back;
                region <= flag_region;
            end
        end
    end

    one_candidate: assert property (@(posedge clk) disable iff (!rst_n) !(tail_region_done && decides));

endmodule
