// Two-entry skid buffer at the lane input, on the free core clock

module tcc_input_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    output logic        busy,
    input  logic        hit_valid,
    input  logic [31:0] hit_data,
    output logic        hit_ready,
    output logic        word_valid,
    output logic [31:0] word,
    input  logic        word_ready,
    input  logic        word_ready_next
);

    logic [31:0] head_q;
    logic [31:0] spare_q;
    logic [1:0]  count_q;
    logic        ready_q;
    logic        word_in;
    logic        word_out;
    logic [1:0]  next_count;

    assign word_in = hit_valid & ready_q;
    assign word_out = word_valid & word_ready;
    assign next_count = count_q + 2'(word_in) - 2'(word_out);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q <= '0;
            spare_q <= '0;
            count_q <= '0;
            ready_q <= 1'b0;
        end else begin
            if (word_in && (count_q == 2'd0 || (count_q == 2'd1 && word_out))) begin
                head_q <= hit_data;
            end else if (word_out && count_q == 2'd2) begin
                head_q <= spare_q;
            end
            if (word_in && (count_q == 2'd2 || (count_q == 2'd1 && !word_out))) begin
                spare_q <= hit_data;
            end
            count_q <= next_count;
            // A full buffer stays ready when its head will leave at the next edge. A waiting
            // head keeps the lane busy, so its clock runs next cycle, and the time correction
            // has promised the room. This removes the bubble while the lane gate opens.
            ready_q <= enable && (next_count != 2'd2 || word_ready_next);
        end
    end

    assign hit_ready = ready_q;
    assign word_valid = (count_q != 2'd0);
    assign word = head_q;
    assign busy = word_valid;

    no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(word_in && count_q == 2'd2 && !word_out));

endmodule
