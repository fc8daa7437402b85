// Peak slots that turn a closed region into clusters
//
// The closed list comes sorted by window sum, so we first sort it by bin.
// Slot i takes the midpoint between its peak and the next one as its upper
// boundary (bin 31 for the last peak). The slots read their boundary sums
// one per cycle through the buffer's read port, each slot then subtracts the
// sums of the slot below it, and the clusters leave from slot 0 in rising
// peak order. Region 7 adds the end token.

module tcc_peak_slots #(
    parameter int PEAKS = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   list_closed,
    input  logic [2:0]             list_region,
    input  logic [PEAKS-1:0]       list_valid,
    input  logic [PEAKS-1:0][4:0]  list_bin,
    output logic [4:0]             read_address,
    input  logic [18:0]            read_energy_sum,
    input  logic [27:0]            read_time_sum,
    input  logic                   queue_full,
    output logic                   queue_push,
    output tcc_pkg::lane_cluster_t queue_data,
    output logic                   finish
);

    localparam int COUNT_WIDTH = $clog2(PEAKS + 1);

    typedef enum logic [2:0] {
        IDLE,
        SORT,
        BOUND,
        READ,
        SUBTRACT,
        EMIT
    } step_t;

    step_t step;

    // Rank of each list entry by bin
    logic [PEAKS-1:0][2:0] list_rank;
    logic [PEAKS-1:0][2:0] rank;

    always_comb begin
        for (int entry = 0; entry < PEAKS; entry++) begin
            list_rank[entry] = '0;
            for (int other = 0; other < PEAKS; other++) begin
                if (list_valid[other] && list_bin[other] < list_bin[entry]) begin
                    list_rank[entry] = list_rank[entry] + 3'd1;
                end
            end
        end
    end

    // Peaks in bin order
    logic [PEAKS-1:0]      sorted_valid;
    logic [PEAKS-1:0][4:0] sorted_bin;

    always_comb begin
        sorted_valid = '0;
        sorted_bin = '0;
        for (int slot = 0; slot < PEAKS; slot++) begin
            for (int entry = 0; entry < PEAKS; entry++) begin
                if (list_valid[entry] && rank[entry] == 3'(slot)) begin
                    sorted_valid[slot] = 1'b1;
                    sorted_bin[slot] = list_bin[entry];
                end
            end
        end
    end

    // Upper boundaries
    logic [PEAKS-1:0]      peak_valid;
    logic [PEAKS-1:0][4:0] peak_bin;
    logic [PEAKS-1:0][4:0] boundary;

    always_comb begin
        for (int slot = 0; slot < PEAKS; slot++) begin
            boundary[slot] = 5'd31;
            if (slot + 1 < PEAKS) begin
                if (peak_valid[slot + 1]) begin
                    boundary[slot] = 5'((6'(peak_bin[slot]) + 6'(peak_bin[slot + 1])) >> 1);
                end
            end
        end
    end

    // Boundary reads
    // The read data is registered before it enters the slots, and slot
    // PEAKS-1 takes it one cycle after its address was presented.
    logic [PEAKS-1:0][4:0]  high_bin;
    logic [18:0]            boundary_energy;
    logic [27:0]            boundary_time;
    logic [COUNT_WIDTH-1:0] read_count;

    assign read_address = high_bin[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary_energy <= '0;
            boundary_time <= '0;
        end else begin
            boundary_energy <= read_energy_sum;
            boundary_time <= read_time_sum;
        end
    end

    // Queue output from slot 0
    logic [2:0]             slot_region;
    logic [PEAKS-1:0][18:0] slot_energy;
    logic [PEAKS-1:0][27:0] slot_time;
    logic                   sends_token;

    always_comb begin
        queue_data.end_token = ~peak_valid[0];
        queue_data.region = peak_valid[0] ? slot_region : 3'd0;
        queue_data.peak = peak_valid[0] ? peak_bin[0] : 5'd0;
        queue_data.energy = peak_valid[0] ? slot_energy[0] : 19'd0;
        queue_data.weighted_time = peak_valid[0] ? slot_time[0] : 28'd0;

        sends_token = ~peak_valid[0] & (slot_region == 3'd7);
        queue_push = (step == EMIT) & ~queue_full & (peak_valid[0] | sends_token);
        finish = (step == EMIT) & ~peak_valid[0] & (~sends_token | ~queue_full);
    end

    // Steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= IDLE;
            slot_region <= '0;
            rank <= '0;
            peak_valid <= '0;
            peak_bin <= '0;
            high_bin <= '0;
            read_count <= '0;
            slot_energy <= '0;
            slot_time <= '0;
        end else begin
            case (step)
                IDLE: begin
                    if (list_closed) begin
                        slot_region <= list_region;
                        rank <= list_rank;
                        step <= SORT;
                    end
                end
                SORT: begin
                    peak_valid <= sorted_valid;
                    peak_bin <= sorted_bin;
                    step <= BOUND;
                end
                BOUND: begin
                    high_bin <= boundary;
                    read_count <= '0;
                    step <= READ;
                end
                READ: begin
                    high_bin <= {5'd31, high_bin[PEAKS-1:1]};
                    if (read_count != '0) begin
                        slot_energy <= {boundary_energy, slot_energy[PEAKS-1:1]};
                        slot_time <= {boundary_time, slot_time[PEAKS-1:1]};
                    end
                    read_count <= read_count + COUNT_WIDTH'(1);
                    if (read_count == COUNT_WIDTH'(PEAKS)) begin
                        step <= SUBTRACT;
                    end
                end
                SUBTRACT: begin
                    for (int slot = 1; slot < PEAKS; slot++) begin
                        slot_energy[slot] <= slot_energy[slot] - slot_energy[slot - 1];
                        slot_time[slot] <= slot_time[slot] - slot_time[slot - 1];
                    end
                    step <= EMIT;
                end
                EMIT: begin
                    if (queue_push) begin
                        peak_valid <= {1'b0, peak_valid[PEAKS-1:1]};
                        peak_bin <= {5'd0, peak_bin[PEAKS-1:1]};
                        slot_energy <= {19'd0, slot_energy[PEAKS-1:1]};
                        slot_time <= {28'd0, slot_time[PEAKS-1:1]};
                    end
                    if (finish) begin
                        step <= IDLE;
                    end
                end
                default: begin
                    step <= IDLE;
                end
            endcase
        end
    end

    // The unit holds back bin 31 of a region until the previous region has
    // left the slots.
    closed_while_idle: assert property (@(posedge clk) disable iff (!rst_n) !list_closed || step == IDLE);

endmodule
