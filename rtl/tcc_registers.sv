// Control and status registers, counters, thresholds and calibration access
//
// Register accesses from the bridge complete in the cycle they start, and calibration
// accesses hold the lane's request until the lane reports it done. A new threshold is
// tagged with the first crossing that neither lane has started, and each lane loads it
// when it starts a crossing at or after the tag. A write that arrives while only one
// lane has loaded the pending value waits in the held entry, so both lanes always
// search a crossing with the same threshold.

module tcc_registers #(
    parameter int PEAKS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_reset,
    input  logic        access_start,
    input  logic [11:2] access_address,
    input  logic        access_write,
    input  logic [31:0] access_write_data,
    output logic        access_done,
    output logic [31:0] access_read_data,
    output logic        gate_open,
    input  logic [1:0]  lane_ticked,
    input  logic [1:0]  init_done,
    input  logic [1:0]  hit_dropped,
    input  logic [1:0]  crossing_start,
    output logic [15:0] lane0_threshold,
    output logic [15:0] lane1_threshold,
    output logic [1:0]  cal_request,
    output logic        cal_write,
    output logic [7:0]  cal_address,
    output logic [31:0] cal_write_data,
    input  logic [1:0]  cal_done,
    input  logic [31:0] lane0_cal_read_data,
    input  logic [31:0] lane1_cal_read_data,
    input  logic        cluster_valid,
    input  logic        cluster_ready,
    input  logic        cluster_header
);

    localparam logic [15:0] THRESHOLD_RESET = 16'd100;

    localparam logic [2:0] CONTROL = 3'd0;
    localparam logic [2:0] STATUS = 3'd1;
    localparam logic [2:0] THRESHOLD = 3'd2;
    localparam logic [2:0] PEAKS_VALUE = 3'd3;
    localparam logic [2:0] CROSSINGS = 3'd4;
    localparam logic [2:0] CLUSTERS = 3'd5;
    localparam logic [2:0] DROPPED0 = 3'd6;
    localparam logic [2:0] DROPPED1 = 3'd7;

    logic        calibration;
    logic        cal_lane;
    logic [2:0]  select;
    logic        register_write;
    logic [31:0] register_read_data;
    logic [1:0]  cal_finish;

    logic        gate_open_q;
    logic [15:0] threshold_written_q;
    logic [31:0] crossings_q;
    logic [31:0] clusters_q;
    logic [31:0] dropped0_q;
    logic [31:0] dropped1_q;
    logic        header_sent_q;
    logic        cluster_sent_q;
    logic [1:0]  dropped_q;

    logic [1:0]  cal_request_q;
    logic        cal_write_q;
    logic [7:0]  cal_address_q;
    logic [31:0] cal_write_data_q;

    logic [1:0]  start_event;
    logic [7:0]  started_q [2];
    logic [7:0]  started_next [2];
    logic [15:0] lane_threshold_q [2];
    logic [1:0]  loads_pending;
    logic [1:0]  holds_pending;
    logic        half_loaded;
    logic        fully_loaded;
    logic [7:0]  first_unstarted;
    logic        threshold_write;
    logic [15:0] pending_value_q;
    logic [7:0]  pending_tag_q;
    logic        pending_valid_q;
    logic [15:0] held_value_q;
    logic        held_valid_q;

    // decode
    assign calibration = access_address[11];
    assign cal_lane = access_address[10];
    assign select = access_address[4:2];
    assign register_write = access_start && !calibration && access_write;
    assign threshold_write = register_write && select == THRESHOLD;

    // The calibration request has only a synchronous reset, because the lanes pass it
    // on to the SRAMs.
    assign cal_finish = cal_request_q & cal_done & lane_ticked;

    always_ff @(posedge clk) begin
        if (sync_reset) begin
            cal_request_q <= 2'b00;
        end else if (access_start && calibration) begin
            cal_request_q[cal_lane] <= 1'b1;
        end else begin
            cal_request_q <= cal_request_q & ~cal_finish;
        end
    end

    always_ff @(posedge clk) begin
        if (access_start && calibration) begin
            cal_write_q <= access_write;
            cal_address_q <= access_address[9:2];
            cal_write_data_q <= access_write_data;
        end
    end

    assign cal_request = cal_request_q;
    assign cal_write = cal_write_q;
    assign cal_address = cal_address_q;
    assign cal_write_data = cal_write_data_q;

    // read back
    always_comb begin
        case (select)
            CONTROL: register_read_data = {31'd0, gate_open_q};
            STATUS: register_read_data = {30'd0, init_done};
            THRESHOLD: register_read_data = {16'd0, threshold_written_q};
            PEAKS_VALUE: register_read_data = 32'(PEAKS);
            CROSSINGS: register_read_data = crossings_q;
            CLUSTERS: register_read_data = clusters_q;
            DROPPED0: register_read_data = dropped0_q;
            default: register_read_data = dropped1_q;
        endcase
    end

    assign access_done = (access_start && !calibration) || (|cal_finish);
    assign access_read_data = !calibration ? register_read_data : cal_lane ? lane1_cal_read_data : lane0_cal_read_data;

    // control and written threshold
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_open_q <= 1'b0;
            threshold_written_q <= THRESHOLD_RESET;
        end else if (register_write) begin
            if (select == CONTROL) begin
                gate_open_q <= access_write_data[0];
            end
            if (select == THRESHOLD) begin
                threshold_written_q <= access_write_data[15:0];
            end
        end
    end

    assign gate_open = gate_open_q;

    // Count events are registered first, so that cluster_ready and the lane pulses only
    // reach a flop in their first cycle. A count therefore lands one cycle late.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_sent_q <= 1'b0;
            cluster_sent_q <= 1'b0;
            dropped_q <= 2'b00;
        end else begin
            header_sent_q <= cluster_valid && cluster_ready && cluster_header;
            cluster_sent_q <= cluster_valid && cluster_ready && !cluster_header;
            dropped_q <= hit_dropped & lane_ticked;
        end
    end

    // counters, where a clear wins over a count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crossings_q <= '0;
            clusters_q <= '0;
            dropped0_q <= '0;
            dropped1_q <= '0;
        end else begin
            if (register_write && select == CROSSINGS) begin
                crossings_q <= '0;
            end else if (header_sent_q) begin
                crossings_q <= crossings_q + 32'd1;
            end
            if (register_write && select == CLUSTERS) begin
                clusters_q <= '0;
            end else if (cluster_sent_q) begin
                clusters_q <= clusters_q + 32'd1;
            end
            if (register_write && select == DROPPED0) begin
                dropped0_q <= '0;
            end else if (dropped_q[0]) begin
                dropped0_q <= dropped0_q + 32'd1;
            end
            if (register_write && select == DROPPED1) begin
                dropped1_q <= '0;
            end else if (dropped_q[1]) begin
                dropped1_q <= dropped1_q + 32'd1;
            end
        end
    end

    // crossings started by each lane, compared modulo 256
    assign start_event = crossing_start & lane_ticked;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic [7:0] since_tag;
        logic [7:0] since_tag_next;

        assign started_next[lane] = started_q[lane] + 8'(start_event[lane]);
        assign since_tag = started_q[lane] - pending_tag_q;
        assign since_tag_next = started_next[lane] - pending_tag_q;
        assign loads_pending[lane] = start_event[lane] && pending_valid_q && !since_tag[7];
        assign holds_pending[lane] = pending_valid_q && !since_tag_next[7] && since_tag_next != 8'd0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                started_q[lane] <= '0;
                lane_threshold_q[lane] <= THRESHOLD_RESET;
            end else begin
                started_q[lane] <= started_next[lane];
                if (loads_pending[lane]) begin
                    lane_threshold_q[lane] <= pending_value_q;
                end
            end
        end
    end

    assign lane0_threshold = lane_threshold_q[0];
    assign lane1_threshold = lane_threshold_q[1];

    // pending and held thresholds
    assign half_loaded = holds_pending[0] ^ holds_pending[1];
    assign fully_loaded = holds_pending[0] && holds_pending[1];
    assign first_unstarted = (started_next[0] - started_next[1]) < 8'd128 ? started_next[0] : started_next[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid_q <= 1'b0;
            held_valid_q <= 1'b0;
        end else if (threshold_write && half_loaded) begin
            held_valid_q <= 1'b1;
        end else if (threshold_write || (fully_loaded && held_valid_q)) begin
            pending_valid_q <= 1'b1;
            held_valid_q <= 1'b0;
        end else if (fully_loaded) begin
            pending_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (threshold_write && half_loaded) begin
            held_value_q <= access_write_data[15:0];
        end else if (threshold_write) begin
            pending_value_q <= access_write_data[15:0];
            pending_tag_q <= first_unstarted;
        end else if (fully_loaded && held_valid_q) begin
            pending_value_q <= held_value_q;
            pending_tag_q <= first_unstarted;
        end
    end

    // no access starts while a calibration access is open
    assert property (@(posedge clk) disable iff (sync_reset)
        !access_start || cal_request_q == 2'b00);

endmodule
