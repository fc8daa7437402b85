// Shift mode of a tcc netlist: a pseudo-random pattern through all eight chains
`timescale 1ns / 1ps

module tcc_scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 50.0;
    localparam int MARGIN = 160;
    localparam int MAX_CYCLES = 8192;

    logic        core_clk = 1'b0;
    logic        hclk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic        hit0_ready;
    logic        hit1_ready;
    logic        cluster_valid;
    logic [63:0] cluster_data;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;

    int                    length [CHAINS];
    int                    inverted [CHAINS];
    logic [31:0]           seed [CHAINS];
    logic [MAX_CYCLES-1:0] sent [CHAINS];
    logic [MAX_CYCLES-1:0] received [CHAINS];
    int                    cycles;
    int                    failures;

    // Functional inputs stay low and hclk stays still, since the clock mux
    // gives the fabric flops core_clk in test mode.
    tcc dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .hit0_valid    (1'b0),
        .hit0_data     (32'h0),
        .hit0_ready    (hit0_ready),
        .hit1_valid    (1'b0),
        .hit1_data     (32'h0),
        .hit1_ready    (hit1_ready),
        .cluster_valid (cluster_valid),
        .cluster_data  (cluster_data),
        .cluster_ready (1'b0),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'h0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (32'h0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(PERIOD / 2.0) core_clk = !core_clk;

    function automatic logic [31:0] next_seed(input logic [31:0] value);
        logic [31:0] state;
        state = value;
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    // Bits sent from cycle 0 that match the samples when the chain is delay long
    function automatic int matching(input int chain, input int delay);
        int count;
        count = 0;
        for (int cycle = delay; cycle < cycles; cycle++) begin
            if (received[chain][cycle] === (sent[chain][cycle - delay] ^ inverted[chain][0])) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic judge(input int chain);
        int early;
        int wrong;
        int delay;
        int found;
        string measured;

        early = 0;
        for (int cycle = 0; cycle < length[chain]; cycle++) begin
            if (!$isunknown(received[chain][cycle])) begin
                early++;
            end
        end
        wrong = (cycles - length[chain]) - matching(chain, length[chain]);

        if (early == 0 && wrong == 0) begin
            $display("RESULT chain%0d PASS length %0d, %0d bits compared, inverted %0d",
                     chain, length[chain], cycles - length[chain], inverted[chain]);
        end else begin
            found = -1;
            for (delay = 0; delay <= cycles - MARGIN && found < 0; delay++) begin
                if (matching(chain, delay) == cycles - delay) begin
                    found = delay;
                end
            end
            if (found < 0) begin
                measured = "no delay matches the pattern";
            end else begin
                measured = $sformatf("the pattern comes out after %0d cycles", found);
            end
            $display("RESULT chain%0d FAIL length %0d in the database, early known samples %0d, wrong bits %0d of %0d, %s",
                     chain, length[chain], early, wrong, cycles - length[chain], measured);
            failures++;
        end
    endtask

    initial begin
        string name;
        int value;

        failures = 0;
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN_SHIFT ERROR no +length%0d", chain);
                $finish;
            end
            length[chain] = value;
            name = $sformatf("inverted%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN_SHIFT ERROR no +inverted%0d", chain);
                $finish;
            end
            inverted[chain] = value;
            if (length[chain] + MARGIN > cycles) begin
                cycles = length[chain] + MARGIN;
            end
            seed[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN_SHIFT ERROR %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $display("shifting %0d cycles of %0.1f ns", cycles, PERIOD);

        // Rising edges fall at 25 + 50 * cycle. A bit is driven 12.5 ns ahead of
        // its edge, in the low phase, and scan_out is read 1 ns before that, so
        // a chain of length L returns bit n in sample n + L for either edge.
        #11.5;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][cycle] = scan_out[chain];
            end
            #1.0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seed[chain] = next_seed(seed[chain]);
                sent[chain][cycle] = seed[chain][0];
                scan_in[chain] = seed[chain][0];
            end
            #(PERIOD - 1.0);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            judge(chain);
        end
        $display("SCAN_SHIFT END %0d chains failed at %0.1f ns", failures, $realtime);
        $finish;
    end

endmodule
