// Lane arbiter in front of the divider
//
// We take one cluster a cycle from the lane cluster queues, alternating when both lanes
// have one. Once a lane's end token has been taken we serve only the other lane until
// its end token has been taken too, so the two end tokens of a crossing always reach
// the sorter before anything of the next crossing. A cluster is only issued while the
// credit counter shows room in the sorter's queue for it and for everything in flight.

module tcc_arbiter #(
    parameter int CREDITS = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [1:0]               lane_cluster_valid,
    input  tcc_pkg::lane_cluster_t   lane0_cluster,
    input  tcc_pkg::lane_cluster_t   lane1_cluster,
    input  logic [1:0]               lane_running,
    input  logic                     shared_running,
    input  logic                     credit_return,
    output logic [1:0]               cluster_pop,
    output logic                     issue_valid,
    output tcc_pkg::shared_cluster_t issue_cluster,
    output logic                     busy
);

    localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

    logic [1:0]                end_taken_q;
    logic                      last_lane_q;
    logic [CREDIT_WIDTH-1:0]   credit_q;
    logic                      issue_valid_q;
    tcc_pkg::shared_cluster_t  issue_cluster_q;
    logic [1:0]                eligible;
    logic                      take;
    logic                      select;
    tcc_pkg::lane_cluster_t    selected;

    // choice of lane
    assign eligible = lane_cluster_valid & lane_running & ~end_taken_q;
    assign take = shared_running && (credit_q != '0) && (|eligible);
    assign select = (&eligible) ? !last_lane_q : eligible[1];
    assign selected = select ? lane1_cluster : lane0_cluster;
    assign cluster_pop = {take && select, take && !select};

    // end tokens of the current crossing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_taken_q <= 2'b00;
            last_lane_q <= 1'b1;
        end else if (take) begin
            last_lane_q <= select;
            if (selected.end_token) begin
                if (end_taken_q[!select]) begin
                    end_taken_q <= 2'b00;
                end else begin
                    end_taken_q[select] <= 1'b1;
                end
            end
        end
    end

    // credits for the sorter queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= CREDIT_WIDTH'(CREDITS);
        end else begin
            credit_q <= credit_q - CREDIT_WIDTH'(take) + CREDIT_WIDTH'(credit_return);
        end
    end

    // issue register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid_q <= 1'b0;
        end else begin
            issue_valid_q <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            issue_cluster_q.end_token <= selected.end_token;
            issue_cluster_q.lane <= select;
            issue_cluster_q.region <= selected.region;
            issue_cluster_q.peak <= selected.peak;
            issue_cluster_q.energy <= selected.energy;
            issue_cluster_q.weighted_time <= selected.weighted_time;
        end
    end

    assign issue_valid = issue_valid_q;
    assign issue_cluster = issue_cluster_q;
    assign busy = issue_valid_q || (|end_taken_q);

    // no pop unless both clocks tick at the end of this cycle
    assert property (@(posedge clk) disable iff (!rst_n)
        (cluster_pop & ~lane_running) == 2'b00 && (cluster_pop == 2'b00 || shared_running));

    // credits never exceed the queue
    assert property (@(posedge clk) disable iff (!rst_n)
        credit_q <= CREDIT_WIDTH'(CREDITS));

endmodule
