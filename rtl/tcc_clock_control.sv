// Root clock gate enables, with running and ticked flags

module tcc_clock_control (
    input  logic       clk,
    input  logic       sync_reset,
    input  logic       gate_open,
    input  logic [1:0] lane_busy,
    input  logic [1:0] cal_request,
    input  logic [1:0] lane_cluster_valid,
    input  logic       shared_busy,
    output logic [1:0] lane_running,
    output logic [1:0] lane_ticked,
    output logic       shared_running
);

    logic [1:0] lane_running_q;
    logic [1:0] lane_ticked_q;
    logic       shared_running_q;

    // The enables reset to 1 so that the gated branches are clocked through a core reset.
    always_ff @(posedge clk) begin
        if (sync_reset) begin
            lane_running_q <= 2'b11;
            lane_ticked_q <= 2'b11;
            shared_running_q <= 1'b1;
        end else begin
            lane_running_q <= lane_busy | cal_request | {2{gate_open}};
            lane_ticked_q <= lane_running_q;
            shared_running_q <= (|lane_cluster_valid) || shared_busy || gate_open;
        end
    end

    assign lane_running = lane_running_q;
    assign lane_ticked = lane_ticked_q;
    assign shared_running = shared_running_q;

endmodule
