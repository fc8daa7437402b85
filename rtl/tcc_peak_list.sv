// Peak list of one region
//
// The list keeps the PEAKS candidates with the highest window sum, highest
// first. A new candidate is placed behind every entry whose sum is at least
// its own, which gives ties to the lower bin because bins arrive in rising
// order. The list closes with the region's last candidate and starts empty
// for the next region.

module tcc_peak_list #(
    parameter int PEAKS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  candidate_valid,
    input  logic [4:0]            candidate_bin,
    input  logic [15:0]           candidate_window,
    input  logic                  region_done,
    input  logic [2:0]            region,
    output logic                  closed,
    output logic [2:0]            closed_region,
    output logic [PEAKS-1:0]      closed_valid,
    output logic [PEAKS-1:0][4:0] closed_bin
);

    // Insertion
    logic [PEAKS-1:0]       entry_valid;
    logic [PEAKS-1:0][4:0]  entry_bin;
    logic [PEAKS-1:0][15:0] entry_window;
    logic [PEAKS-1:0]       stays;
    logic [PEAKS-1:0]       next_valid;
    logic [PEAKS-1:0][4:0]  next_bin;
    logic [PEAKS-1:0][15:0] next_window;

    always_comb begin
        for (int position = 0; position < PEAKS; position++) begin
            stays[position] = ~candidate_valid | (entry_valid[position] & (entry_window[position] >= candidate_window));
        end

        for (int position = 0; position < PEAKS; position++) begin
            if (stays[position]) begin
                next_valid[position] = entry_valid[position];
                next_bin[position] = entry_bin[position];
                next_window[position] = entry_window[position];
            end else if (position == 0) begin
                next_valid[position] = 1'b1;
                next_bin[position] = candidate_bin;
                next_window[position] = candidate_window;
            end else if (stays[position - 1]) begin
                next_valid[position] = 1'b1;
                next_bin[position] = candidate_bin;
                next_window[position] = candidate_window;
            end else begin
                next_valid[position] = entry_valid[position - 1];
                next_bin[position] = entry_bin[position - 1];
                next_window[position] = entry_window[position - 1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_bin <= '0;
            entry_window <= '0;
        end else if (region_done) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= next_valid;
            entry_bin <= next_bin;
            entry_window <= next_window;
        end
    end

    // Closed list for the peak slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed <= 1'b0;
            closed_region <= '0;
            closed_valid <= '0;
            closed_bin <= '0;
        end else begin
            closed <= region_done;
            if (region_done) begin
                closed_region <= region;
                closed_valid <= next_valid;
                closed_bin <= next_bin;
            end
        end
    end

endmodule
