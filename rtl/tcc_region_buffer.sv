// Region buffer pair with the running sums of the filling region and the held copy
//
// Each bin b adds H[b] to the energy sum and 16 * b * H[b] + F[b] to the
// weighted-time sum, and the sums after bin b are written to entry b of the
// fill buffer. When bin 31 is written, the whole region moves to the held
// buffer in one cycle, and the peak slots read it there while the next
// region fills. Cluster boundaries (p(i) + p(i+1)) >> 1 lie between 1 and
// 29 for peaks three or more bins apart, and the last cluster ends at 31,
// so entries 0 and 30 are never read and are not stored.

module tcc_region_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bin_valid,
    input  logic [4:0]  bin_index,
    input  logic [13:0] bin_energy,
    input  logic [17:0] bin_fine,
    input  logic [4:0]  read_address,
    output logic [18:0] read_energy_sum,
    output logic [27:0] read_time_sum
);

    // Bin times energy
    logic        product_valid;
    logic [4:0]  product_index;
    logic [13:0] product_energy;
    logic [17:0] product_fine;
    logic [18:0] product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_index <= '0;
            product_energy <= '0;
            product_fine <= '0;
            product <= '0;
        end else begin
            product_valid <= bin_valid;
            if (bin_valid) begin
                product_index <= bin_index;
                product_energy <= bin_energy;
                product_fine <= bin_fine;
                product <= 19'(bin_index) * 19'(bin_energy);
            end
        end
    end

    // Weighted time of the bin, below 2^23
    logic        weight_valid;
    logic [4:0]  weight_index;
    logic [13:0] weight_energy;
    logic [22:0] weight_time;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_valid <= 1'b0;
            weight_index <= '0;
            weight_energy <= '0;
            weight_time <= '0;
        end else begin
            weight_valid <= product_valid;
            if (product_valid) begin
                weight_index <= product_index;
                weight_energy <= product_energy;
                weight_time <= {product, 4'd0} + 23'(product_fine);
            end
        end
    end

    // Running sums
    logic        sum_valid;
    logic [4:0]  sum_index;
    logic [18:0] energy_sum;
    logic [27:0] time_sum;
    logic [18:0] energy_base;
    logic [27:0] time_base;

    always_comb begin
        energy_base = (weight_index == 5'd0) ? 19'd0 : energy_sum;
        time_base = (weight_index == 5'd0) ? 28'd0 : time_sum;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_index <= '0;
            energy_sum <= '0;
            time_sum <= '0;
        end else begin
            sum_valid <= weight_valid;
            if (weight_valid) begin
                sum_index <= weight_index;
                energy_sum <= energy_base + 19'(weight_energy);
                time_sum <= time_base + 28'(weight_time);
            end
        end
    end

    // Fill and held buffers
    //
    // The storage has no reset, because every entry is written before the
    // slots read it. Without a reset each bit maps to one enable flop.
    logic        moves;
    logic [18:0] held_energy [32];
    logic [27:0] held_time [32];

    assign moves = sum_valid & (sum_index == 5'd31);

    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        if (entry == 0 || entry == 30) begin : g_unread
            assign held_energy[entry] = '0;
            assign held_time[entry] = '0;
        end else if (entry == 31) begin : g_last
            always_ff @(posedge clk) begin
                if (moves) begin
                    held_energy[entry] <= energy_sum;
                    held_time[entry] <= time_sum;
                end
            end
        end else begin : g_stored
            logic [18:0] fill_energy;
            logic [27:0] fill_time;

            always_ff @(posedge clk) begin
                if (sum_valid && sum_index == 5'(entry)) begin
                    fill_energy <= energy_sum;
                    fill_time <= time_sum;
                end
            end

            always_ff @(posedge clk) begin
                if (moves) begin
                    held_energy[entry] <= fill_energy;
                    held_time[entry] <= fill_time;
                end
            end
        end
    end

    // Read port of the peak slots
    assign read_energy_sum = held_energy[read_address];
    assign read_time_sum = held_time[read_address];

endmodule
