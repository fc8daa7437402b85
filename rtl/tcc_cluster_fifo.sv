// Cluster queue of one lane, read by the arbiter

module tcc_cluster_fifo #(
    parameter int DEPTH = 6
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   push,
    input  tcc_pkg::lane_cluster_t push_data,
    output logic                   full,
    input  logic                   pop,
    output logic                   valid,
    output tcc_pkg::lane_cluster_t head
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    tcc_pkg::lane_cluster_t   entries [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   count;

    assign full = count == COUNT_WIDTH'(DEPTH);
    assign valid = count != '0;
    assign head = entries[read_pointer];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                entries[entry] <= '0;
            end
        end else if (push) begin
            entries[write_pointer] <= push_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + POINTER_WIDTH'(1);
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + POINTER_WIDTH'(1);
            end
            count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
        end
    end

    no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && full));
    no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !valid));

endmodule
