// tcc from an all-unknown start through reset, idle cycles and one register read
`timescale 1ns / 1ps

module tcc_reset_x_tb;

    localparam real CORE_PERIOD = 12.475;
    localparam real FABRIC_PERIOD = 20.0;
    localparam int RESET_CYCLES = 8;
    localparam int SETTLE_CYCLES = 4;
    localparam int IDLE_CYCLES = 400;
    localparam int TAIL_CYCLES = 200;
    localparam int READ_TIMEOUT = 64;
    localparam logic [11:0] STATUS_ADDRESS = 12'h004;
    localparam logic [31:0] STATUS_EXPECTED = 32'h0000_0003;
    localparam int OUTPUTS = 6;

    logic        core_clk = 1'b0;
    logic        hclk = 1'b0;
    logic        core_rst_n;
    logic        hresetn;
    logic        hit0_valid;
    logic [31:0] hit0_data;
    logic        hit0_ready;
    logic        hit1_valid;
    logic [31:0] hit1_data;
    logic        hit1_ready;
    logic        cluster_valid;
    logic [63:0] cluster_data;
    logic        cluster_ready;
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    logic        bus_ready;
    logic        data_phase = 1'b0;
    logic        core_window = 1'b0;
    logic        fabric_window = 1'b0;
    logic        fabric_released = 1'b0;

    int          checked [OUTPUTS];
    int          unknown [OUTPUTS];
    realtime     first_unknown [OUTPUTS];
    logic [7:0]  scan_out_unknown = 8'h00;
    realtime     core_release;
    realtime     fabric_release;

    tcc dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .hit0_valid    (hit0_valid),
        .hit0_data     (hit0_data),
        .hit0_ready    (hit0_ready),
        .hit1_valid    (hit1_valid),
        .hit1_data     (hit1_data),
        .hit1_ready    (hit1_ready),
        .cluster_valid (cluster_valid),
        .cluster_data  (cluster_data),
        .cluster_ready (cluster_ready),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // clocks
    always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

    initial begin
        #3.3;
        forever #(FABRIC_PERIOD / 2.0) hclk = !hclk;
    end

    // The bus returns this slave's hreadyout while its transfer is in the data phase.
    assign ahb_hready = data_phase ? ahb_hreadyout : bus_ready;

    // sampling
    task automatic note(input int index, input logic is_unknown);
        checked[index] = checked[index] + 1;
        if (is_unknown) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
            end
            unknown[index] = unknown[index] + 1;
        end
    endtask

    always @(posedge core_clk) begin
        if (core_window) begin
            note(0, $isunknown(hit0_ready));
            note(1, $isunknown(hit1_ready));
            note(2, $isunknown(cluster_valid));
            note(5, $isunknown(scan_out));
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                if ($isunknown(scan_out[bit_index])) begin
                    scan_out_unknown[bit_index] = 1'b1;
                end
            end
        end
    end

    always @(posedge hclk) begin
        if (fabric_window) begin
            note(3, $isunknown(ahb_hreadyout));
            note(4, $isunknown(ahb_hresp));
        end
    end

    task automatic report(input int index, input string name);
        if (checked[index] == 0) begin
            $display("RESULT %s FAIL never sampled", name);
        end else if (unknown[index] != 0) begin
            $display("RESULT %s FAIL unknown in %0d of %0d samples, first at %0.3f ns",
                     name, unknown[index], checked[index], first_unknown[index]);
        end else begin
            $display("RESULT %s PASS %0d samples", name, checked[index]);
        end
    endtask

    // core side
    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            checked[index] = 0;
            unknown[index] = 0;
        end
        test_mode = 1'b0;
        scan_en = 1'b0;
        core_rst_n = 1'b0;

        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        hit0_valid = 1'b0;
        hit1_valid = 1'b0;
        cluster_ready = 1'b1;

        // release away from the clock edges, since the reset is asynchronous
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
        core_release = $realtime;
        $display("core_rst_n released at %0.3f ns", core_release);

        repeat (SETTLE_CYCLES) @(posedge core_clk);
        #0.1;
        core_window = 1'b1;
    end

    // fabric side
    initial begin
        hresetn = 1'b0;
        repeat (RESET_CYCLES + 2) @(posedge hclk);
        @(negedge hclk);
        ahb_hsel = 1'b0;
        bus_ready = 1'b1;

        #(FABRIC_PERIOD / 4.0);
        hresetn = 1'b1;
        fabric_release = $realtime;
        fabric_released = 1'b1;
        $display("hresetn released at %0.3f ns", fabric_release);

        repeat (SETTLE_CYCLES) @(posedge hclk);
        #0.1;
        fabric_window = 1'b1;
    end

    // one STATUS read once both lanes have cleared their banks
    task automatic read_status();
        int waits;
        logic [31:0] data;
        logic response;

        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = STATUS_ADDRESS;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        @(posedge hclk);
        data_phase <= 1'b1;

        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'bxx;
        ahb_haddr = 'x;
        ahb_hwrite = 1'bx;
        ahb_hsize = 'x;

        waits = 0;
        @(posedge hclk);
        while (ahb_hreadyout !== 1'b1 && waits < READ_TIMEOUT) begin
            waits = waits + 1;
            @(posedge hclk);
        end
        data = ahb_hrdata;
        response = ahb_hresp;
        data_phase <= 1'b0;

        if (waits >= READ_TIMEOUT) begin
            $display("RESULT ahb_read FAIL no hreadyout within %0d cycles", READ_TIMEOUT);
        end else if (response !== 1'b0) begin
            $display("RESULT ahb_read FAIL hresp %b after %0d wait states", response, waits);
        end else if (data !== STATUS_EXPECTED) begin
            $display("RESULT ahb_read FAIL STATUS read %h, expected %h", data, STATUS_EXPECTED);
        end else begin
            $display("RESULT ahb_read PASS STATUS %h OKAY after %0d wait states", data, waits);
        end
    endtask

    initial begin
        wait (core_window && fabric_window);
        repeat (IDLE_CYCLES) @(posedge core_clk);
        read_status();
        repeat (TAIL_CYCLES) @(posedge core_clk);

        report(0, "hit0_ready");
        report(1, "hit1_ready");
        report(2, "cluster_valid");
        report(3, "ahb_hreadyout");
        report(4, "ahb_hresp");
        report(5, "scan_out");
        if (scan_out_unknown != 8'h00) begin
            $display("scan_out bits unknown at some sample: %b (bit 7 first)", scan_out_unknown);
        end
        $display("RESET_X END at %0.3f ns", $realtime);
        $finish;
    end

    // watchdog
    initial begin
        #50000;
        $display("RESET_X TIMEOUT at %0.3f ns", $realtime);
        $finish;
    end

endmodule
