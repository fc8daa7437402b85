// Two-stage synchronizer with asynchronous reset

module tcc_sync #(
    parameter int               WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] first_stage_q;
    logic [WIDTH-1:0] second_stage_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage_q <= RESET_VALUE;
            second_stage_q <= RESET_VALUE;
        end else begin
            first_stage_q <= d;
            second_stage_q <= first_stage_q;
        end
    end

    assign q = second_stage_q;

endmodule
