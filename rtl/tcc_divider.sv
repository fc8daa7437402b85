// Cluster time divider
//
// We divide 32 times the weighted time by the energy with a restoring divider that
// resolves one quotient bit per pipeline stage, most significant first. The remainder
// starts as the weighted time shifted right by nine, and if that is not below the
// energy the quotient would need more than 14 bits, so the time saturates at 16383.
// The pipeline never stalls, because the arbiter issues only into free sorter credit.

module tcc_divider (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     issue_valid,
    input  tcc_pkg::shared_cluster_t issue_cluster,
    output logic                     result_valid,
    output tcc_pkg::timed_cluster_t  result_cluster,
    output logic                     busy
);

    import tcc_pkg::*;

    localparam int STAGES = CLUSTER_TIME_WIDTH;
    localparam int FRACTION_BITS = 5;
    localparam int LOW_BITS = STAGES - FRACTION_BITS;
    localparam int REMAINDER_WIDTH = CLUSTER_ENERGY_WIDTH;

    // The shift field holds the dividend bits still to enter at the top and collects
    // quotient bits at the bottom.
    typedef struct packed {
        logic                            end_token;
        logic                            lane;
        logic [2:0]                      region;
        logic [4:0]                      peak;
        logic [CLUSTER_ENERGY_WIDTH-1:0] energy;
        logic                            saturate;
        logic [REMAINDER_WIDTH-1:0]      remainder;
        logic [STAGES-1:0]               shift;
    } stage_t;

    stage_t          stage_in [STAGES];
    stage_t          stage_out [STAGES];
    stage_t          stage_q [STAGES-1];
    logic [STAGES-1:0] stage_valid;
    logic [STAGES-2:0] valid_q;
    logic            result_valid_q;
    timed_cluster_t  result_q;
    stage_t          last;

    // dividend entry
    always_comb begin
        stage_in[0].end_token = issue_cluster.end_token;
        stage_in[0].lane = issue_cluster.lane;
        stage_in[0].region = issue_cluster.region;
        stage_in[0].peak = issue_cluster.peak;
        stage_in[0].energy = issue_cluster.energy;
        stage_in[0].remainder = issue_cluster.weighted_time[CLUSTER_WTIME_WIDTH-1:LOW_BITS];
        stage_in[0].shift = {issue_cluster.weighted_time[LOW_BITS-1:0], FRACTION_BITS'(0)};
        stage_in[0].saturate = issue_cluster.weighted_time[CLUSTER_WTIME_WIDTH-1:LOW_BITS] >= issue_cluster.energy;
    end

    assign stage_valid[0] = issue_valid;

    // one quotient bit per stage
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        logic [REMAINDER_WIDTH:0]   candidate;
        logic [REMAINDER_WIDTH+1:0] difference;
        logic                       fits;

        assign candidate = {stage_in[stage].remainder, stage_in[stage].shift[STAGES-1]};
        assign difference = {1'b0, candidate} - {2'b00, stage_in[stage].energy};
        assign fits = !difference[REMAINDER_WIDTH+1];

        always_comb begin
            stage_out[stage] = stage_in[stage];
            stage_out[stage].remainder = fits ? difference[REMAINDER_WIDTH-1:0] : candidate[REMAINDER_WIDTH-1:0];
            stage_out[stage].shift = {stage_in[stage].shift[STAGES-2:0], fits};
        end

        if (stage < STAGES - 1) begin : g_register
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid_q[stage] <= 1'b0;
                end else begin
                    valid_q[stage] <= stage_valid[stage];
                end
            end

            always_ff @(posedge clk) begin
                stage_q[stage] <= stage_out[stage];
            end

            assign stage_in[stage+1] = stage_q[stage];
            assign stage_valid[stage+1] = valid_q[stage];
        end
    end

    // result with saturation
    assign last = stage_out[STAGES-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid_q <= 1'b0;
        end else begin
            result_valid_q <= stage_valid[STAGES-1];
        end
    end

    always_ff @(posedge clk) begin
        result_q.end_token <= last.end_token;
        result_q.lane <= last.lane;
        result_q.region <= last.region;
        result_q.peak <= last.peak;
        result_q.energy <= last.energy;
        if (last.energy == '0) begin
            result_q.time_value <= '0;
        end else if (last.saturate) begin
            result_q.time_value <= '1;
        end else begin
            result_q.time_value <= last.shift;
        end
    end

    assign result_valid = result_valid_q;
    assign result_cluster = result_q;
    assign busy = (|valid_q) || result_valid_q;

endmodule
