// Register FIFO for the lane queues, up to 16 entries. Callers never push when full.

module tcc_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    localparam int POINTER_WIDTH = (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
    localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

    logic [WIDTH-1:0]         entry_q [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer_q;
    logic [POINTER_WIDTH-1:0] read_pointer_q;
    logic [POINTER_WIDTH:0]   count_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < DEPTH; index++) begin
                entry_q[index] <= '0;
            end
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            count_q <= '0;
        end else begin
            // The free entry is written every cycle, so push only moves the pointer
            if (count_q != (POINTER_WIDTH + 1)'(DEPTH)) begin
                entry_q[write_pointer_q] <= push_data;
            end
            if (push) begin
                write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
            end
            if (pop) begin
                read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
            end
            count_q <= count_q + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
        end
    end

    assign head_valid = (count_q != '0);
    assign head_data = entry_q[read_pointer_q];

    no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !push || count_q < (POINTER_WIDTH + 1)'(DEPTH));
    no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);

endmodule
