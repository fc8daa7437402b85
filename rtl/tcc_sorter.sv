// Cluster sorter and output port
//
// Timed clusters wait in a short queue and are inserted one a cycle into the filling
// list, which keeps the eight best of the crossing in falling energy order (ties to the
// lower lane, then region, then peak bin). When the second end token of the crossing
// reaches the head of the queue and the previous crossing has left, the filling list is
// copied into the sending list and sent as a header word and up to eight cluster words.
// Until then the end token waits at the head, which is why the queue needs credits.

module tcc_sorter #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    result_valid,
    input  tcc_pkg::timed_cluster_t result_cluster,
    output logic                    queue_pop,
    output logic                    cluster_valid,
    output logic [63:0]             cluster_data,
    input  logic                    cluster_ready,
    output logic                    busy
);

    import tcc_pkg::*;

    localparam int LIST_SIZE = 8;
    localparam int QUEUE_COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
    localparam int KEY_WIDTH = CLUSTER_ENERGY_WIDTH + 9;

    typedef struct packed {
        logic                            lane;
        logic [2:0]                      region;
        logic [4:0]                      peak;
        logic [CLUSTER_ENERGY_WIDTH-1:0] energy;
        logic [CLUSTER_TIME_WIDTH-1:0]   time_value;
    } entry_t;

    timed_cluster_t               queue [QUEUE_DEPTH];
    logic [QUEUE_COUNT_WIDTH-1:0] queue_count_q;
    logic [QUEUE_COUNT_WIDTH-1:0] write_index;
    timed_cluster_t               head;
    logic                         head_valid;
    logic                         insert;
    logic                         swap;

    entry_t                       fill_list_q [LIST_SIZE];
    logic [3:0]                   fill_count_q;
    logic [6:0]                   found_q;
    logic                         end_seen_q;
    entry_t                       incoming;
    logic [KEY_WIDTH-1:0]         incoming_key;
    logic [LIST_SIZE-1:0]         ranks_before;

    entry_t                       send_list_q [LIST_SIZE];
    logic [3:0]                   send_count_q;
    logic [6:0]                   send_found_q;
    logic [3:0]                   send_position_q;
    logic                         send_active_q;
    logic [15:0]                  crossing_q;
    logic [15:0]                  send_crossing_q;
    logic                         output_free;
    entry_t                       send_entry;
    logic                         cluster_valid_q;
    logic [63:0]                  cluster_data_q;

    // head of the queue
    assign head = queue[0];
    assign head_valid = queue_count_q != '0;
    assign insert = head_valid && !head.end_token;
    assign swap = head_valid && head.end_token && end_seen_q && !send_active_q;
    assign queue_pop = head_valid && (!head.end_token || !end_seen_q || !send_active_q);

    // queue, shifting towards the head
    assign write_index = queue_count_q - QUEUE_COUNT_WIDTH'(queue_pop);

    // Each entry's register is declared in its own generate block, so that
    // synthesis and the RTL read give its bits the same names (an unpacked
    // array of structs written from a generate loop was renamed by
    // synthesis, and sign-off's rtl check paired its bits wrongly).
    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
        timed_cluster_t entry_q;
        timed_cluster_t behind;

        assign queue[index] = entry_q;

        if (index < QUEUE_DEPTH - 1) begin : g_inner
            assign behind = queue[index+1];
        end else begin : g_last
            assign behind = entry_q;
        end

        always_ff @(posedge clk) begin
            if (result_valid && (queue_pop ? queue_count_q == QUEUE_COUNT_WIDTH'(index + 1) : queue_count_q == QUEUE_COUNT_WIDTH'(index))) begin
                entry_q <= result_cluster;
            end else if (queue_pop) begin
                entry_q <= behind;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count_q <= '0;
        end else begin
            queue_count_q <= write_index + QUEUE_COUNT_WIDTH'(result_valid);
        end
    end

    // Keys are compared as a tree of four-bit groups, which keeps the insert path short.
    function automatic logic ranks_ahead(input logic [KEY_WIDTH-1:0] left, input logic [KEY_WIDTH-1:0] right);
        logic [31:0] left_padded;
        logic [31:0] right_padded;
        logic [7:0]  greater;
        logic [7:0]  equal;

        left_padded = 32'(left);
        right_padded = 32'(right);
        for (int group = 0; group < 8; group++) begin
            greater[group] = left_padded[group*4 +: 4] > right_padded[group*4 +: 4];
            equal[group] = left_padded[group*4 +: 4] == right_padded[group*4 +: 4];
        end
        for (int width = 8; width > 1; width = width / 2) begin
            for (int pair = 0; pair < width / 2; pair++) begin
                greater[pair] = greater[2*pair+1] || (equal[2*pair+1] && greater[2*pair]);
                equal[pair] = equal[2*pair+1] && equal[2*pair];
            end
        end
        return greater[0];
    endfunction

    // rank against the filling list
    assign incoming.lane = head.lane;
    assign incoming.region = head.region;
    assign incoming.peak = head.peak;
    assign incoming.energy = head.energy;
    assign incoming.time_value = head.time_value;
    assign incoming_key = {head.energy, !head.lane, ~head.region, ~head.peak};

    for (genvar index = 0; index < LIST_SIZE; index++) begin : g_rank
        logic [KEY_WIDTH-1:0] key;

        assign key = {fill_list_q[index].energy, !fill_list_q[index].lane, ~fill_list_q[index].region, ~fill_list_q[index].peak};
        assign ranks_before[index] = fill_count_q <= 4'(index) || ranks_ahead(incoming_key, key);
    end

    // insert, moving the lower-ranked entries down
    for (genvar index = 0; index < LIST_SIZE; index++) begin : g_fill
        entry_t above;
        logic   lands_here;

        if (index > 0) begin : g_inner
            assign above = fill_list_q[index-1];
            assign lands_here = !ranks_before[index-1];
        end else begin : g_first
            assign above = incoming;
            assign lands_here = 1'b1;
        end

        always_ff @(posedge clk) begin
            if (insert && ranks_before[index]) begin
                fill_list_q[index] <= lands_here ? incoming : above;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count_q <= '0;
            found_q <= '0;
            end_seen_q <= 1'b0;
        end else if (insert) begin
            if (fill_count_q != 4'(LIST_SIZE)) begin
                fill_count_q <= fill_count_q + 4'd1;
            end
            found_q <= found_q + 7'd1;
        end else if (swap) begin
            fill_count_q <= '0;
            found_q <= '0;
            end_seen_q <= 1'b0;
        end else if (queue_pop) begin
            end_seen_q <= 1'b1;
        end
    end

    // swap into the sending list
    always_ff @(posedge clk) begin
        if (swap) begin
            send_list_q <= fill_list_q;
            send_count_q <= fill_count_q;
            send_found_q <= found_q;
            send_crossing_q <= crossing_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crossing_q <= '0;
        end else if (swap) begin
            crossing_q <= crossing_q + 16'd1;
        end
    end

    // header and cluster words
    assign output_free = !cluster_valid_q || cluster_ready;
    assign send_entry = send_list_q[3'(send_position_q - 4'd1)];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_active_q <= 1'b0;
            send_position_q <= '0;
            cluster_valid_q <= 1'b0;
        end else begin
            if (swap) begin
                send_active_q <= 1'b1;
                send_position_q <= '0;
            end else if (send_active_q && output_free) begin
                send_position_q <= send_position_q + 4'd1;
                if (send_position_q == send_count_q) begin
                    send_active_q <= 1'b0;
                end
            end
            if (output_free) begin
                cluster_valid_q <= send_active_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send_active_q && output_free) begin
            if (send_position_q == '0) begin
                cluster_data_q <= {1'b1, send_crossing_q, send_found_q, send_count_q, 36'd0};
            end else begin
                cluster_data_q <= {1'b0, send_entry.lane, send_entry.region, send_entry.peak, send_entry.energy, send_entry.time_value, 21'd0};
            end
        end
    end

    assign cluster_valid = cluster_valid_q;
    assign cluster_data = cluster_data_q;
    assign busy = head_valid || fill_count_q != '0 || end_seen_q || send_active_q || cluster_valid_q;

    // the credits keep the queue from overflowing
    assert property (@(posedge clk) disable iff (!rst_n)
        !result_valid || write_index < QUEUE_COUNT_WIDTH'(QUEUE_DEPTH));

endmodule
