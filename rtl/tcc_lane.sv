// One hit lane: input buffer, time correction, histogram banks and region unit.
// Only the input buffer runs on the free core clock. It hands a word over when the
// lane's gated clock is running and the time correction holds a place for it.

module tcc_lane #(
    parameter int PEAKS = 4
) (
    input  logic                   clk,
    input  logic                   gated_clk,
    input  logic                   rst_n,
    input  logic                   sync_reset,
    input  logic                   clock_running,
    output logic                   busy,
    input  logic                   hit_valid,
    input  logic [31:0]            hit_data,
    output logic                   hit_ready,
    output logic                   cluster_valid,
    output tcc_pkg::lane_cluster_t cluster,
    input  logic                   cluster_pop,
    output logic                   crossing_start,
    input  logic [15:0]            threshold,
    output logic                   init_done,
    output logic                   hit_dropped,
    input  logic                   cal_request,
    input  logic                   cal_write,
    input  logic [7:0]             cal_address,
    input  logic [31:0]            cal_write_data,
    output logic                   cal_done,
    output logic [31:0]            cal_read_data
);

    logic             input_busy;
    logic             word_valid;
    logic [31:0]      word;
    logic             word_ready;
    logic             word_load;
    logic             word_credit;
    logic             word_credit_next;

    logic             correction_busy;
    logic             cal_read_enable;
    logic [7:0]       cal_read_address;
    logic [31:0]      cal_lookup_data;
    logic             corrected_valid;
    logic             corrected_last;
    logic             corrected_present;
    logic [7:0]       corrected_address;
    logic [8:0]       corrected_energy;
    logic [3:0]       corrected_fine;
    logic             corrected_pop;

    logic             access_busy;
    logic             cal_write_enable;
    logic             cal_port0_read_enable;
    logic [7:0]       cal_port0_address;
    logic [31:0]      cal_port0_write_data;

    logic             histogram_busy;
    logic [1:0]       bank_write_enable;
    logic [1:0][7:0]  bank_write_address;
    logic [1:0][31:0] bank_write_data;
    logic [1:0]       bank_read_enable;
    logic [1:0][7:0]  bank_read_address;
    logic [1:0][31:0] bank_read_data;

    logic             bin_valid;
    logic             bin_ready;
    logic [2:0]       bin_region;
    logic [4:0]       bin_index;
    logic [13:0]      bin_energy;
    logic [17:0]      bin_fine;
    logic             region_busy;

    // Free-clock input
    tcc_input_buffer u_input_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .enable          (init_done),
        .busy            (input_busy),
        .hit_valid       (hit_valid),
        .hit_data        (hit_data),
        .hit_ready       (hit_ready),
        .word_valid      (word_valid),
        .word            (word),
        .word_ready      (word_ready),
        .word_ready_next (word_credit_next)
    );

    assign word_ready = clock_running && word_credit;
    assign word_load = word_valid && word_ready;

    // Time correction and calibration RAM
    tcc_time_correction u_time_correction (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .sync_reset       (sync_reset),
        .busy             (correction_busy),
        .word_load        (word_load),
        .word             (word),
        .word_credit      (word_credit),
        .word_credit_next (word_credit_next),
        .cal_read_enable  (cal_read_enable),
        .cal_read_address (cal_read_address),
        .cal_read_data    (cal_lookup_data),
        .hit_valid        (corrected_valid),
        .hit_last         (corrected_last),
        .hit_present      (corrected_present),
        .hit_address      (corrected_address),
        .hit_energy       (corrected_energy),
        .hit_fine         (corrected_fine),
        .hit_pop          (corrected_pop),
        .hit_dropped      (hit_dropped)
    );

    tcc_cal_access u_cal_access (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .sync_reset       (sync_reset),
        .busy             (access_busy),
        .request          (cal_request),
        .write            (cal_write),
        .address          (cal_address),
        .write_data       (cal_write_data),
        .done             (cal_done),
        .hit_read_load    (word_load && word[30]),
        .hit_read_address (word[29:22]),
        .ram_write_enable (cal_write_enable),
        .ram_read_enable  (cal_port0_read_enable),
        .ram_address      (cal_port0_address),
        .ram_write_data   (cal_port0_write_data)
    );

    tcc_sram_256x32 u_cal_ram (
        .clk               (gated_clk),
        .write_enable      (cal_write_enable),
        .port0_read_enable (cal_port0_read_enable),
        .port0_address     (cal_port0_address),
        .write_data        (cal_port0_write_data),
        .port0_read_data   (cal_read_data),
        .read_enable       (cal_read_enable),
        .read_address      (cal_read_address),
        .read_data         (cal_lookup_data)
    );

    // Histogram banks
    tcc_histogram u_histogram (
        .clk                (gated_clk),
        .rst_n              (rst_n),
        .sync_reset         (sync_reset),
        .busy               (histogram_busy),
        .init_done          (init_done),
        .hit_valid          (corrected_valid),
        .hit_last           (corrected_last),
        .hit_present        (corrected_present),
        .hit_address        (corrected_address),
        .hit_energy         (corrected_energy),
        .hit_fine           (corrected_fine),
        .hit_pop            (corrected_pop),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data),
        .bank_read_enable   (bank_read_enable),
        .bank_read_address  (bank_read_address),
        .bank_read_data     (bank_read_data),
        .bin_valid          (bin_valid),
        .bin_ready          (bin_ready),
        .bin_region         (bin_region),
        .bin_index          (bin_index),
        .bin_energy         (bin_energy),
        .bin_fine           (bin_fine)
    );

    tcc_sram_256x32 u_bank0_ram (
        .clk               (gated_clk),
        .write_enable      (bank_write_enable[0]),
        .port0_read_enable (1'b0),
        .port0_address     (bank_write_address[0]),
        .write_data        (bank_write_data[0]),
        .port0_read_data   (),
        .read_enable       (bank_read_enable[0]),
        .read_address      (bank_read_address[0]),
        .read_data         (bank_read_data[0])
    );

    tcc_sram_256x32 u_bank1_ram (
        .clk               (gated_clk),
        .write_enable      (bank_write_enable[1]),
        .port0_read_enable (1'b0),
        .port0_address     (bank_write_address[1]),
        .write_data        (bank_write_data[1]),
        .port0_read_data   (),
        .read_enable       (bank_read_enable[1]),
        .read_address      (bank_read_address[1]),
        .read_data         (bank_read_data[1])
    );

    // Peaks and clusters
    tcc_region_unit #(
        .PEAKS (PEAKS)
    ) u_region_unit (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .busy           (region_busy),
        .bin_valid      (bin_valid),
        .bin_ready      (bin_ready),
        .bin_region     (bin_region),
        .bin_index      (bin_index),
        .bin_energy     (bin_energy),
        .bin_fine       (bin_fine),
        .threshold      (threshold),
        .crossing_start (crossing_start),
        .cluster_valid  (cluster_valid),
        .cluster        (cluster),
        .cluster_pop    (cluster_pop)
    );

    assign busy = input_busy || correction_busy || access_busy || histogram_busy || region_busy || cluster_valid;

    // A calibration write never meets a hit read of its channel
    cal_write_apart: assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(cal_write_enable && cal_read_enable && cal_port0_address == cal_read_address));

endmodule
