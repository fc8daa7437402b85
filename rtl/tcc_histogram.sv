// Histogram fill, bank control and search for one lane.
// Each hit adds into entry {region, bin} of the fill bank by read-modify-write, with the
// read address registered at t and the write latched by the SRAM at t+4. The newest sum
// or clear still in flight to the same bank and entry replaces the read data, and its
// select is worked out one cycle ahead. At each crossing marker the banks swap, and the
// old fill bank is read out in address order through the same bypass, with a clear of
// zero behind every read.

module tcc_histogram (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             sync_reset,
    output logic             busy,
    output logic             init_done,

    input  logic             hit_valid,
    input  logic             hit_last,
    input  logic             hit_present,
    input  logic [7:0]       hit_address,
    input  logic [8:0]       hit_energy,
    input  logic [3:0]       hit_fine,
    output logic             hit_pop,

    output logic [1:0]       bank_write_enable,
    output logic [1:0][7:0]  bank_write_address,
    output logic [1:0][31:0] bank_write_data,
    output logic [1:0]       bank_read_enable,
    output logic [1:0][7:0]  bank_read_address,
    input  logic [1:0][31:0] bank_read_data,

    output logic             bin_valid,
    input  logic             bin_ready,
    output logic [2:0]       bin_region,
    output logic [4:0]       bin_index,
    output logic [13:0]      bin_energy,
    output logic [17:0]      bin_fine
);

    localparam int BIN_BUFFER_DEPTH = 4;

    // One-hot source of the old entry value. No bit set means a clear is the newest write.
    localparam int FROM_WRITE0 = 0;
    localparam int FROM_WRITE1 = 1;
    localparam int FROM_AGE2 = 2;
    localparam int FROM_AGE3 = 3;
    localparam int FROM_BANK0 = 4;
    localparam int FROM_BANK1 = 5;

    typedef struct packed {
        logic       valid;
        logic       bank;
        logic [7:0] address;
    } access_t;

    // Bank control
    logic        init_done_q;
    logic [7:0]  init_address_q;
    logic        fill_bank_q;
    logic        search_active_q;
    logic [7:0]  search_address_q;
    logic [2:0]  search_reserved_q;

    // Fill pipeline
    access_t     fill0_q;
    logic [8:0]  fill0_energy_q;
    logic [3:0]  fill0_fine_q;
    access_t     fill1_q;
    logic [8:0]  fill1_energy_q;
    logic [12:0] fill1_weight_q;
    access_t     fill2_q;
    logic [8:0]  fill2_energy_q;
    logic [12:0] fill2_weight_q;
    logic [5:0]  fill2_select_q;
    access_t     fill3_q;
    access_t     fill4_q;
    logic [31:0] fill4_sum_q;
    logic [31:0] fill5_sum_q;

    // Search pipeline
    access_t     search0_q;
    access_t     search1_q;
    access_t     search2_q;
    logic [5:0]  search2_select_q;
    access_t     search3_q;
    access_t     search4_q;

    logic        search_issue;
    logic        search_free;
    logic        fill_read;
    logic [8:0]  fill_target;
    logic        fill_read_blocked;
    logic        search_read_blocked;
    logic [5:0]  fill_select;
    logic [5:0]  search_select;
    logic [31:0] fill_old;
    logic [31:0] search_old;
    logic [14:0] energy_total;
    logic [18:0] fine_total;
    logic [31:0] fill_sum;
    logic [31:0] bin_head;
    logic        bin_pop;
    logic [7:0]  bin_address_q;

    // Value of the newest in-flight write to a bank entry, as a one-hot select
    function automatic logic [5:0] bypass_select(
        input logic [8:0] target,
        input access_t    write_age1,
        input access_t    write_age2,
        input access_t    write_age3,
        input access_t    clear_age1,
        input access_t    clear_age2,
        input access_t    clear_age3
    );
        logic fill_age1;
        logic fill_age2;
        logic fill_age3;
        logic zero_age1;
        logic zero_age2;
        logic zero_age3;
        logic [5:0] select;
        fill_age1 = write_age1.valid && ({write_age1.bank, write_age1.address} == target);
        fill_age2 = write_age2.valid && ({write_age2.bank, write_age2.address} == target);
        fill_age3 = write_age3.valid && ({write_age3.bank, write_age3.address} == target);
        zero_age1 = clear_age1.valid && ({clear_age1.bank, clear_age1.address} == target);
        zero_age2 = clear_age2.valid && ({clear_age2.bank, clear_age2.address} == target);
        zero_age3 = clear_age3.valid && ({clear_age3.bank, clear_age3.address} == target);
        select = '0;
        if (fill_age1) begin
            select[write_age1.bank ? FROM_WRITE1 : FROM_WRITE0] = 1'b1;
        end else if (zero_age1) begin
            select = '0;
        end else if (fill_age2) begin
            select[FROM_AGE2] = 1'b1;
        end else if (zero_age2) begin
            select = '0;
        end else if (fill_age3) begin
            select[FROM_AGE3] = 1'b1;
        end else if (zero_age3) begin
            select = '0;
        end else begin
            select[target[8] ? FROM_BANK1 : FROM_BANK0] = 1'b1;
        end
        return select;
    endfunction

    function automatic logic [31:0] bypass_value(
        input logic [5:0]  select,
        input logic [31:0] write0,
        input logic [31:0] write1,
        input logic [31:0] age2,
        input logic [31:0] age3,
        input logic [31:0] bank0,
        input logic [31:0] bank1
    );
        return ({32{select[FROM_WRITE0]}} & write0)
             | ({32{select[FROM_WRITE1]}} & write1)
             | ({32{select[FROM_AGE2]}} & age2)
             | ({32{select[FROM_AGE3]}} & age3)
             | ({32{select[FROM_BANK0]}} & bank0)
             | ({32{select[FROM_BANK1]}} & bank1);
    endfunction

    // Bank clear after reset, both banks at once
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_address_q <= '0;
            init_done_q <= 1'b0;
        end else if (!init_done_q && !sync_reset) begin
            init_address_q <= init_address_q + 8'd1;
            if (init_address_q == 8'hff) begin
                init_done_q <= 1'b1;
            end
        end
    end

    assign init_done = init_done_q;

    // Swap and search issue. A marker waits until the search of the other bank has
    // issued its last read, so the next crossing never fills a bank still being read.
    assign search_issue = search_active_q && (search_reserved_q - 3'(bin_pop) < 3'(BIN_BUFFER_DEPTH));
    assign search_free = !search_active_q || (search_issue && search_address_q == 8'hff);
    assign hit_pop = hit_valid && (!hit_last || search_free);
    assign fill_read = hit_pop && hit_present;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank_q <= 1'b0;
            search_active_q <= 1'b0;
            search_address_q <= '0;
        end else if (hit_pop && hit_last) begin
            fill_bank_q <= !fill_bank_q;
            search_active_q <= 1'b1;
            search_address_q <= '0;
        end else if (search_issue) begin
            search_address_q <= search_address_q + 8'd1;
            if (search_address_q == 8'hff) begin
                search_active_q <= 1'b0;
            end
        end
    end

    // A read latched with a write of the same entry is dropped, and the bypass serves it
    assign fill_target = {fill_bank_q, hit_address};
    assign fill_read_blocked = (fill2_q.valid && {fill2_q.bank, fill2_q.address} == fill_target)
                             || (search2_q.valid && {search2_q.bank, search2_q.address} == fill_target);
    assign search_read_blocked = fill2_q.valid && {fill2_q.bank, fill2_q.address} == {!fill_bank_q, search_address_q};

    // Read ports
    always_ff @(posedge clk) begin
        if (sync_reset) begin
            bank_read_enable <= '0;
            bank_read_address <= '0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (fill_bank_q == 1'(bank)) begin
                    bank_read_enable[bank] <= fill_read && !fill_read_blocked;
                    bank_read_address[bank] <= hit_address;
                end else begin
                    bank_read_enable[bank] <= search_issue && !search_read_blocked;
                    bank_read_address[bank] <= search_address_q;
                end
            end
        end
    end

    // Fill stages up to the add
    assign fill_select = bypass_select({fill1_q.bank, fill1_q.address}, fill2_q, fill3_q, fill4_q, search2_q, search3_q, search4_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill0_q <= '0;
            fill0_energy_q <= '0;
            fill0_fine_q <= '0;
            fill1_q <= '0;
            fill1_energy_q <= '0;
            fill1_weight_q <= '0;
            fill2_q <= '0;
            fill2_energy_q <= '0;
            fill2_weight_q <= '0;
            fill2_select_q <= '0;
        end else begin
            fill0_q <= '{valid: fill_read, bank: fill_bank_q, address: hit_address};
            fill0_energy_q <= hit_energy;
            fill0_fine_q <= hit_fine;
            fill1_q <= fill0_q;
            fill1_energy_q <= fill0_energy_q;
            fill1_weight_q <= fill0_energy_q * fill0_fine_q;
            fill2_q <= fill1_q;
            fill2_energy_q <= fill1_energy_q;
            fill2_weight_q <= fill1_weight_q;
            fill2_select_q <= fill_select;
        end
    end

    // Saturating add
    assign fill_old = bypass_value(fill2_select_q, bank_write_data[0], bank_write_data[1], fill4_sum_q, fill5_sum_q, bank_read_data[0], bank_read_data[1]);
    assign energy_total = {1'b0, fill_old[31:18]} + {6'd0, fill2_energy_q};
    assign fine_total = {1'b0, fill_old[17:0]} + {6'd0, fill2_weight_q};
    assign fill_sum[31:18] = energy_total[14] ? 14'h3fff : energy_total[13:0];
    assign fill_sum[17:0] = fine_total[18] ? 18'h3ffff : fine_total[17:0];

    // Write ports: fill sums, clears behind the search, clear after reset
    always_ff @(posedge clk) begin
        if (sync_reset) begin
            bank_write_enable <= '0;
            bank_write_address <= '0;
            bank_write_data <= '0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (fill2_q.valid && fill2_q.bank == 1'(bank)) begin
                    bank_write_enable[bank] <= 1'b1;
                    bank_write_address[bank] <= fill2_q.address;
                    bank_write_data[bank] <= fill_sum;
                end else if (search2_q.valid && search2_q.bank == 1'(bank)) begin
                    bank_write_enable[bank] <= 1'b1;
                    bank_write_address[bank] <= search2_q.address;
                    bank_write_data[bank] <= '0;
                end else begin
                    bank_write_enable[bank] <= !init_done_q;
                    bank_write_address[bank] <= init_address_q;
                    bank_write_data[bank] <= '0;
                end
            end
        end
    end

    // In-flight sums for the bypass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill3_q <= '0;
            fill4_q <= '0;
            fill4_sum_q <= '0;
            fill5_sum_q <= '0;
        end else begin
            fill3_q <= fill2_q;
            fill4_q <= fill3_q;
            fill4_sum_q <= fill3_q.bank ? bank_write_data[1] : bank_write_data[0];
            fill5_sum_q <= fill4_sum_q;
        end
    end

    // Search stages
    assign search_select = bypass_select({search1_q.bank, search1_q.address}, fill2_q, fill3_q, fill4_q, '0, '0, '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search0_q <= '0;
            search1_q <= '0;
            search2_q <= '0;
            search2_select_q <= '0;
            search3_q <= '0;
            search4_q <= '0;
        end else begin
            search0_q <= '{valid: search_issue, bank: !fill_bank_q, address: search_address_q};
            search1_q <= search0_q;
            search2_q <= search1_q;
            search2_select_q <= search_select;
            search3_q <= search2_q;
            search4_q <= search3_q;
        end
    end

    assign search_old = bypass_value(search2_select_q, bank_write_data[0], bank_write_data[1], fill4_sum_q, fill5_sum_q, bank_read_data[0], bank_read_data[1]);

    // Bin buffer ahead of the region unit. A read is issued only with a place held for it
    // and for every read in flight, so back-pressure never stops a read already issued.
    // The place freed by a bin taken at this edge counts, which keeps four entries enough.
    tcc_fifo #(
        .WIDTH (32),
        .DEPTH (BIN_BUFFER_DEPTH)
    ) u_bin_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (search2_q.valid),
        .push_data  (search_old),
        .pop        (bin_pop),
        .head_valid (bin_valid),
        .head_data  (bin_head)
    );

    assign bin_pop = bin_valid && bin_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_reserved_q <= '0;
            bin_address_q <= '0;
        end else begin
            search_reserved_q <= search_reserved_q + 3'(search_issue) - 3'(bin_pop);
            if (bin_pop) begin
                bin_address_q <= bin_address_q + 8'd1;
            end
        end
    end

    assign bin_region = bin_address_q[7:5];
    assign bin_index = bin_address_q[4:0];
    assign bin_energy = bin_head[31:18];
    assign bin_fine = bin_head[17:0];

    assign busy = !init_done_q
               || fill0_q.valid || fill1_q.valid || fill2_q.valid || fill3_q.valid || fill4_q.valid
               || search_active_q || (search_reserved_q != '0)
               || search3_q.valid || search4_q.valid;

    // Checks
    for (genvar bank = 0; bank < 2; bank++) begin : g_port_check
        no_read_on_write: assert property (@(posedge clk) disable iff (!rst_n)
            !(bank_read_enable[bank] && bank_write_enable[bank] && bank_read_address[bank] == bank_write_address[bank]));
    end

    one_writer_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
        !(fill2_q.valid && search2_q.valid && fill2_q.bank == search2_q.bank));
    fill_source_one: assert property (@(posedge clk) disable iff (!rst_n)
        !fill2_q.valid || (fill2_select_q & (fill2_select_q - 6'd1)) == '0);
    fill_source_newest: assert property (@(posedge clk) disable iff (!rst_n)
        !fill2_q.valid || fill2_select_q == bypass_select({fill2_q.bank, fill2_q.address},
            fill3_q, fill4_q, $past(fill4_q), search3_q, search4_q, $past(search4_q)));
    search_source_one: assert property (@(posedge clk) disable iff (!rst_n)
        !search2_q.valid || (search2_select_q & (search2_select_q - 6'd1)) == '0);
    search_source_newest: assert property (@(posedge clk) disable iff (!rst_n)
        !search2_q.valid || search2_select_q == bypass_select({search2_q.bank, search2_q.address},
            fill3_q, fill4_q, $past(fill4_q), '0, '0, '0));
    fill_after_init: assert property (@(posedge clk) disable iff (!rst_n)
        !hit_pop || init_done_q);

endmodule
