// Time-histogram cluster concentrator, top level

module tcc #(
    parameter int PEAKS = 4
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        hit0_valid,
    input  logic [31:0] hit0_data,
    output logic        hit0_ready,
    input  logic        hit1_valid,
    input  logic [31:0] hit1_data,
    output logic        hit1_ready,
    output logic        cluster_valid,
    output logic [63:0] cluster_data,
    input  logic        cluster_ready,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int QUEUE_DEPTH = 8;

    logic                     fabric_clk;
    logic                     ahb_clk;
    logic                     lane0_clk;
    logic                     lane1_clk;
    logic                     shared_clk;

    logic                     core_reset_n;
    logic                     core_sync_reset;
    logic                     fabric_reset_n;
    logic                     fabric_releasing;
    logic                     core_reset_status;

    logic                     gate_open;
    logic [1:0]               lane_busy;
    logic [1:0]               lane_running;
    logic [1:0]               lane_ticked;
    logic                     shared_running;
    logic                     shared_busy;
    logic                     arbiter_busy;
    logic                     divider_busy;
    logic                     sorter_busy;
    logic                     slave_busy;

    logic [1:0]               lane_cluster_valid;
    tcc_pkg::lane_cluster_t   lane0_cluster;
    tcc_pkg::lane_cluster_t   lane1_cluster;
    logic [1:0]               cluster_pop;
    logic [1:0]               crossing_start;
    logic [1:0]               init_done;
    logic [1:0]               hit_dropped;
    logic [15:0]              lane0_threshold;
    logic [15:0]              lane1_threshold;
    logic [1:0]               cal_request;
    logic                     cal_write;
    logic [7:0]               cal_address;
    logic [31:0]              cal_write_data;
    logic [1:0]               cal_done;
    logic [31:0]              lane0_cal_read_data;
    logic [31:0]              lane1_cal_read_data;

    logic                     issue_valid;
    tcc_pkg::shared_cluster_t issue_cluster;
    logic                     result_valid;
    tcc_pkg::timed_cluster_t  result_cluster;
    logic                     credit_return;

    logic                     access_start;
    logic                     access_abort;
    logic                     access_done;
    logic                     bridge_busy;
    logic                     register_start;
    logic [11:2]              register_address;
    logic                     register_write;
    logic [31:0]              register_write_data;
    logic                     register_done;
    logic [31:0]              register_read_data;

    // clocks and resets
    tcc_clock_mux u_hclk_mux (
        .clk0    (hclk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (fabric_clk)
    );

    tcc_reset_control u_reset_control (
        .core_clk          (core_clk),
        .fabric_clk        (fabric_clk),
        .core_rst_n        (core_rst_n),
        .hresetn           (hresetn),
        .test_mode         (test_mode),
        .core_reset_n      (core_reset_n),
        .core_sync_reset   (core_sync_reset),
        .fabric_reset_n    (fabric_reset_n),
        .fabric_releasing  (fabric_releasing),
        .core_reset_status (core_reset_status)
    );

    tcc_clock_control u_clock_control (
        .clk                (core_clk),
        .sync_reset         (core_sync_reset),
        .gate_open          (gate_open),
        .lane_busy          (lane_busy),
        .cal_request        (cal_request),
        .lane_cluster_valid (lane_cluster_valid),
        .shared_busy        (shared_busy),
        .lane_running       (lane_running),
        .lane_ticked        (lane_ticked),
        .shared_running     (shared_running)
    );

    tcc_clock_gate u_lane0_gate (
        .clk         (core_clk),
        .enable      (lane_running[0]),
        .test_enable (scan_en),
        .gated_clk   (lane0_clk)
    );

    tcc_clock_gate u_lane1_gate (
        .clk         (core_clk),
        .enable      (lane_running[1]),
        .test_enable (scan_en),
        .gated_clk   (lane1_clk)
    );

    tcc_clock_gate u_shared_gate (
        .clk         (core_clk),
        .enable      (shared_running),
        .test_enable (scan_en),
        .gated_clk   (shared_clk)
    );

    tcc_clock_gate u_ahb_gate (
        .clk         (fabric_clk),
        .enable      (ahb_hsel || slave_busy),
        .test_enable (scan_en),
        .gated_clk   (ahb_clk)
    );

    // lanes
    tcc_lane #(
        .PEAKS (PEAKS)
    ) u_lane0 (
        .clk            (core_clk),
        .gated_clk      (lane0_clk),
        .rst_n          (core_reset_n),
        .sync_reset     (core_sync_reset),
        .clock_running  (lane_running[0]),
        .busy           (lane_busy[0]),
        .hit_valid      (hit0_valid),
        .hit_data       (hit0_data),
        .hit_ready      (hit0_ready),
        .cluster_valid  (lane_cluster_valid[0]),
        .cluster        (lane0_cluster),
        .cluster_pop    (cluster_pop[0]),
        .crossing_start (crossing_start[0]),
        .threshold      (lane0_threshold),
        .init_done      (init_done[0]),
        .hit_dropped    (hit_dropped[0]),
        .cal_request    (cal_request[0]),
        .cal_write      (cal_write),
        .cal_address    (cal_address),
        .cal_write_data (cal_write_data),
        .cal_done       (cal_done[0]),
        .cal_read_data  (lane0_cal_read_data)
    );

    tcc_lane #(
        .PEAKS (PEAKS)
    ) u_lane1 (
        .clk            (core_clk),
        .gated_clk      (lane1_clk),
        .rst_n          (core_reset_n),
        .sync_reset     (core_sync_reset),
        .clock_running  (lane_running[1]),
        .busy           (lane_busy[1]),
        .hit_valid      (hit1_valid),
        .hit_data       (hit1_data),
        .hit_ready      (hit1_ready),
        .cluster_valid  (lane_cluster_valid[1]),
        .cluster        (lane1_cluster),
        .cluster_pop    (cluster_pop[1]),
        .crossing_start (crossing_start[1]),
        .threshold      (lane1_threshold),
        .init_done      (init_done[1]),
        .hit_dropped    (hit_dropped[1]),
        .cal_request    (cal_request[1]),
        .cal_write      (cal_write),
        .cal_address    (cal_address),
        .cal_write_data (cal_write_data),
        .cal_done       (cal_done[1]),
        .cal_read_data  (lane1_cal_read_data)
    );

    // shared cluster path
    tcc_arbiter #(
        .CREDITS (QUEUE_DEPTH)
    ) u_arbiter (
        .clk                (shared_clk),
        .rst_n              (core_reset_n),
        .lane_cluster_valid (lane_cluster_valid),
        .lane0_cluster      (lane0_cluster),
        .lane1_cluster      (lane1_cluster),
        .lane_running       (lane_running),
        .shared_running     (shared_running),
        .credit_return      (credit_return),
        .cluster_pop        (cluster_pop),
        .issue_valid        (issue_valid),
        .issue_cluster      (issue_cluster),
        .busy               (arbiter_busy)
    );

    tcc_divider u_divider (
        .clk            (shared_clk),
        .rst_n          (core_reset_n),
        .issue_valid    (issue_valid),
        .issue_cluster  (issue_cluster),
        .result_valid   (result_valid),
        .result_cluster (result_cluster),
        .busy           (divider_busy)
    );

    tcc_sorter #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_sorter (
        .clk            (shared_clk),
        .rst_n          (core_reset_n),
        .result_valid   (result_valid),
        .result_cluster (result_cluster),
        .queue_pop      (credit_return),
        .cluster_valid  (cluster_valid),
        .cluster_data   (cluster_data),
        .cluster_ready  (cluster_ready),
        .busy           (sorter_busy)
    );

    assign shared_busy = arbiter_busy || divider_busy || sorter_busy;

    // register access
    tcc_ahb_slave u_ahb_slave (
        .clk               (ahb_clk),
        .rst_n             (fabric_reset_n),
        .hsel              (ahb_hsel),
        .haddr             (ahb_haddr),
        .htrans            (ahb_htrans),
        .hsize             (ahb_hsize),
        .hready            (ahb_hready),
        .hreadyout         (ahb_hreadyout),
        .hresp             (ahb_hresp),
        .core_reset_status (core_reset_status),
        .fabric_releasing  (fabric_releasing),
        .bridge_busy       (bridge_busy),
        .access_done       (access_done),
        .access_start      (access_start),
        .access_abort      (access_abort),
        .busy              (slave_busy)
    );

    tcc_bridge u_bridge (
        .fabric_clk          (ahb_clk),
        .fabric_rst_n        (fabric_reset_n),
        .access_start        (access_start),
        .access_abort        (access_abort),
        .access_address      (ahb_haddr[11:2]),
        .access_write        (ahb_hwrite),
        .access_write_data   (ahb_hwdata),
        .access_done         (access_done),
        .access_read_data    (ahb_hrdata),
        .fabric_busy         (bridge_busy),
        .core_clk            (core_clk),
        .core_rst_n          (core_reset_n),
        .core_sync_reset     (core_sync_reset),
        .fabric_reset_status (core_reset_status),
        .register_start      (register_start),
        .register_address    (register_address),
        .register_write      (register_write),
        .register_write_data (register_write_data),
        .register_done       (register_done),
        .register_read_data  (register_read_data)
    );

    tcc_registers #(
        .PEAKS (PEAKS)
    ) u_registers (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .sync_reset          (core_sync_reset),
        .access_start        (register_start),
        .access_address      (register_address),
        .access_write        (register_write),
        .access_write_data   (register_write_data),
        .access_done         (register_done),
        .access_read_data    (register_read_data),
        .gate_open           (gate_open),
        .lane_ticked         (lane_ticked),
        .init_done           (init_done),
        .hit_dropped         (hit_dropped),
        .crossing_start      (crossing_start),
        .lane0_threshold     (lane0_threshold),
        .lane1_threshold     (lane1_threshold),
        .cal_request         (cal_request),
        .cal_write           (cal_write),
        .cal_address         (cal_address),
        .cal_write_data      (cal_write_data),
        .cal_done            (cal_done),
        .lane0_cal_read_data (lane0_cal_read_data),
        .lane1_cal_read_data (lane1_cal_read_data),
        .cluster_valid       (cluster_valid),
        .cluster_ready       (cluster_ready),
        .cluster_header      (cluster_data[63])
    );

    // scan insertion connects the chains
    assign scan_out = 8'h00;

endmodule
