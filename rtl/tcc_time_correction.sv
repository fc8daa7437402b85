// Time correction of lane words, from input buffer to the hit FIFO.
// Each hit reads its channel's calibration word, which arrives two edges after the
// address is registered, then runs through two multiplies (each split in halves)
// to give the corrected energy and time. The pipeline never stalls, so a word is
// taken only when the hit FIFO holds a place for it and for every word in flight.

module tcc_time_correction (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_reset,
    output logic        busy,

    input  logic        word_load,
    input  logic [31:0] word,
    output logic        word_credit,
    output logic        word_credit_next,

    output logic        cal_read_enable,
    output logic [7:0]  cal_read_address,
    input  logic [31:0] cal_read_data,

    output logic        hit_valid,
    output logic        hit_last,
    output logic        hit_present,
    output logic [7:0]  hit_address,
    output logic [8:0]  hit_energy,
    output logic [3:0]  hit_fine,
    input  logic        hit_pop,

    output logic        hit_dropped
);

    // Seven words in flight and two more places, so the registered credit keeps up with
    // one word per cycle
    localparam int FIFO_DEPTH = 9;
    localparam int HIT_WIDTH = 23;

    typedef struct packed {
        logic        last;
        logic        hit;
        logic [2:0]  region;
        logic [11:0] raw_time;
        logic [9:0]  raw_energy;
    } raw_word_t;

    typedef struct packed {
        logic        last;
        logic        present;
        logic [7:0]  address;
        logic [8:0]  energy;
        logic [3:0]  fine;
    } corrected_hit_t;

    raw_word_t      incoming;
    raw_word_t      stage0_word_q;
    raw_word_t      stage1_word_q;
    raw_word_t      stage2_word_q;
    logic [2:0]     word_valid_q;

    logic [11:0]    gain;
    logic [7:0]     slope;
    logic [11:0]    offset;

    logic           stage3_valid_q;
    logic           stage3_last_q;
    logic           stage3_hit_q;
    logic [2:0]     stage3_region_q;
    logic [15:0]    stage3_product_low_q;
    logic [15:0]    stage3_product_high_q;
    logic [12:0]    stage3_difference_q;
    logic [7:0]     stage3_slope_q;

    logic [21:0]    energy_product;
    logic [8:0]     energy_limited;

    logic           stage4_valid_q;
    logic           stage4_last_q;
    logic           stage4_hit_q;
    logic [2:0]     stage4_region_q;
    logic [8:0]     stage4_energy_q;
    logic [12:0]    stage4_difference_q;
    logic [7:0]     stage4_slope_q;

    logic [8:0]     energy_complement;

    logic           stage5_valid_q;
    logic           stage5_last_q;
    logic           stage5_hit_q;
    logic [2:0]     stage5_region_q;
    logic [8:0]     stage5_energy_q;
    logic [12:0]    stage5_difference_q;
    logic [12:0]    stage5_walk_low_q;
    logic [12:0]    stage5_walk_high_q;

    logic [16:0]    walk_product;

    logic           stage6_valid_q;
    logic           stage6_last_q;
    logic           stage6_hit_q;
    logic [2:0]     stage6_region_q;
    logic [8:0]     stage6_energy_q;
    logic [12:0]    stage6_difference_q;
    logic [8:0]     stage6_walk_q;

    logic [13:0]    corrected_time;
    logic           in_window;
    logic           keep;
    corrected_hit_t fifo_entry;
    corrected_hit_t fifo_head;

    logic [3:0]     reserved_q;
    logic [3:0]     reserved_next;
    logic           hit_dropped_q;

    // Calibration lookup, registers in front of the SRAM wrapper
    assign incoming = '{
        last: word[31],
        hit: word[30],
        region: word[29:27],
        raw_time: word[21:10],
        raw_energy: word[9:0]
    };

    always_ff @(posedge clk) begin
        if (sync_reset) begin
            cal_read_enable <= 1'b0;
            cal_read_address <= '0;
        end else begin
            cal_read_enable <= word_load && word[30];
            cal_read_address <= word[29:22];
        end
    end

    // Wait for the calibration word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid_q <= '0;
            stage0_word_q <= '0;
            stage1_word_q <= '0;
            stage2_word_q <= '0;
        end else begin
            word_valid_q <= {word_valid_q[1:0], word_load};
            stage0_word_q <= incoming;
            stage1_word_q <= stage0_word_q;
            stage2_word_q <= stage1_word_q;
        end
    end

    // Energy gain product in halves, time offset
    assign gain = cal_read_data[31:20];
    assign slope = cal_read_data[19:12];
    assign offset = cal_read_data[11:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid_q <= 1'b0;
            stage3_last_q <= 1'b0;
            stage3_hit_q <= 1'b0;
            stage3_region_q <= '0;
            stage3_product_low_q <= '0;
            stage3_product_high_q <= '0;
            stage3_difference_q <= '0;
            stage3_slope_q <= '0;
        end else begin
            stage3_valid_q <= word_valid_q[2];
            stage3_last_q <= stage2_word_q.last;
            stage3_hit_q <= stage2_word_q.hit;
            stage3_region_q <= stage2_word_q.region;
            stage3_product_low_q <= stage2_word_q.raw_energy * gain[5:0];
            stage3_product_high_q <= stage2_word_q.raw_energy * gain[11:6];
            stage3_difference_q <= {1'b0, stage2_word_q.raw_time} - {1'b0, offset};
            stage3_slope_q <= slope;
        end
    end

    // Corrected energy
    assign energy_product = {stage3_product_high_q, 6'd0} + {6'd0, stage3_product_low_q};
    assign energy_limited = (energy_product[21:20] != 2'd0) ? 9'd511 : energy_product[19:11];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid_q <= 1'b0;
            stage4_last_q <= 1'b0;
            stage4_hit_q <= 1'b0;
            stage4_region_q <= '0;
            stage4_energy_q <= '0;
            stage4_difference_q <= '0;
            stage4_slope_q <= '0;
        end else begin
            stage4_valid_q <= stage3_valid_q;
            stage4_last_q <= stage3_last_q;
            stage4_hit_q <= stage3_hit_q;
            stage4_region_q <= stage3_region_q;
            stage4_energy_q <= energy_limited;
            stage4_difference_q <= stage3_difference_q;
            stage4_slope_q <= stage3_slope_q;
        end
    end

    // Time-walk product in halves (511 - E is the bitwise complement of E)
    assign energy_complement = ~stage4_energy_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_valid_q <= 1'b0;
            stage5_last_q <= 1'b0;
            stage5_hit_q <= 1'b0;
            stage5_region_q <= '0;
            stage5_energy_q <= '0;
            stage5_difference_q <= '0;
            stage5_walk_low_q <= '0;
            stage5_walk_high_q <= '0;
        end else begin
            stage5_valid_q <= stage4_valid_q;
            stage5_last_q <= stage4_last_q;
            stage5_hit_q <= stage4_hit_q;
            stage5_region_q <= stage4_region_q;
            stage5_energy_q <= stage4_energy_q;
            stage5_difference_q <= stage4_difference_q;
            stage5_walk_low_q <= stage4_slope_q[3:0] * energy_complement;
            stage5_walk_high_q <= stage4_slope_q[7:4] * energy_complement;
        end
    end

    // Time walk
    assign walk_product = {stage5_walk_high_q, 4'd0} + {4'd0, stage5_walk_low_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6_valid_q <= 1'b0;
            stage6_last_q <= 1'b0;
            stage6_hit_q <= 1'b0;
            stage6_region_q <= '0;
            stage6_energy_q <= '0;
            stage6_difference_q <= '0;
            stage6_walk_q <= '0;
        end else begin
            stage6_valid_q <= stage5_valid_q;
            stage6_last_q <= stage5_last_q;
            stage6_hit_q <= stage5_hit_q;
            stage6_region_q <= stage5_region_q;
            stage6_energy_q <= stage5_energy_q;
            stage6_difference_q <= stage5_difference_q;
            stage6_walk_q <= walk_product[16:8];
        end
    end

    // Corrected time, window check and hit FIFO. Every word goes into the FIFO, a dropped
    // hit or an empty word as an entry without a hit, to keep the window check off the
    // credit path.
    assign corrected_time = {stage6_difference_q[12], stage6_difference_q} - {5'd0, stage6_walk_q};
    assign in_window = (corrected_time[13:9] == 5'd0);
    assign keep = stage6_hit_q && in_window;

    assign fifo_entry = '{
        last: stage6_last_q,
        present: keep,
        address: {stage6_region_q, corrected_time[8:4]},
        energy: stage6_energy_q,
        fine: corrected_time[3:0]
    };

    tcc_fifo #(
        .WIDTH (HIT_WIDTH),
        .DEPTH (FIFO_DEPTH)
    ) u_hit_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (stage6_valid_q),
        .push_data  (fifo_entry),
        .pop        (hit_pop),
        .head_valid (hit_valid),
        .head_data  (fifo_head)
    );

    assign hit_last = fifo_head.last;
    assign hit_present = fifo_head.present;
    assign hit_address = fifo_head.address;
    assign hit_energy = fifo_head.energy;
    assign hit_fine = fifo_head.fine;

    // Places held in the FIFO for words in flight
    assign reserved_next = reserved_q + 4'(word_load) - 4'(hit_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_q <= '0;
        end else begin
            reserved_q <= reserved_next;
        end
    end

    assign word_credit = (reserved_q < 4'(FIFO_DEPTH));
    assign word_credit_next = (reserved_next < 4'(FIFO_DEPTH));

    // Dropped-hit pulse, held while the gate is shut
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_dropped_q <= 1'b0;
        end else begin
            hit_dropped_q <= stage6_valid_q && stage6_hit_q && !in_window;
        end
    end

    assign hit_dropped = hit_dropped_q;
    assign busy = (reserved_q != '0) || hit_dropped_q;

    no_load_without_credit: assert property (@(posedge clk) disable iff (!rst_n) !word_load || word_credit);

endmodule
