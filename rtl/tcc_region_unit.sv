// Region unit of one lane, from the search stream to the cluster queue
//
// The search stream brings the 256 bins of a crossing, region by region. We
// find the candidates of each region and keep the PEAKS strongest, while the
// running sums of the region go into the region buffer. As the next region
// streams in, the peak slots form the clusters from those sums and queue
// them for the arbiter, with an end token after region 7.

module tcc_region_unit #(
    parameter int PEAKS = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    output logic                   busy,
    input  logic                   bin_valid,
    output logic                   bin_ready,
    input  logic [2:0]             bin_region,
    input  logic [4:0]             bin_index,
    input  logic [13:0]            bin_energy,
    input  logic [17:0]            bin_fine,
    input  logic [15:0]            threshold,
    output logic                   crossing_start,
    output logic                   cluster_valid,
    output tcc_pkg::lane_cluster_t cluster,
    input  logic                   cluster_pop
);

    // Bin intake
    logic        accept;
    logic        taken;
    logic [2:0]  taken_region;
    logic [4:0]  taken_index;
    logic [13:0] taken_energy;
    logic [17:0] taken_fine;

    assign accept = bin_valid & bin_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 1'b0;
            taken_region <= 3'd7;
            taken_index <= 5'd31;
            taken_energy <= '0;
            taken_fine <= '0;
        end else begin
            taken <= accept;
            if (accept) begin
                taken_region <= bin_region;
                taken_index <= bin_index;
                taken_energy <= bin_energy;
                taken_fine <= bin_fine;
            end
        end
    end

    // Flow control
    // Bin 31 of a region is held back until the previous region has left
    // the peak slots. The held buffer and the slots are then free when bin
    // 31 reaches them, and every other bin can be taken at once.
    logic       region_pending;
    logic       pending_next;
    logic [4:0] last_index;
    logic       slots_finish;

    always_comb begin
        last_index = accept ? bin_index : taken_index;
        pending_next = (accept & (bin_index == 5'd31)) | (region_pending & ~slots_finish);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_pending <= 1'b0;
            bin_ready <= 1'b0;
        end else begin
            region_pending <= pending_next;
            bin_ready <= (last_index != 5'd30) | ~pending_next;
        end
    end

    // Crossing threshold
    // The threshold input is stable from the second cycle after
    // crossing_start, so we copy it then and keep the copy for the whole
    // crossing. The last window sums of a crossing are compared after the
    // next crossing has started.
    logic [1:0]  start_delay;
    logic [15:0] crossing_threshold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crossing_start <= 1'b0;
            start_delay <= '0;
            crossing_threshold <= '0;
        end else begin
            crossing_start <= accept & (bin_region == 3'd0) & (bin_index == 5'd0);
            start_delay <= {start_delay[0], crossing_start};
            if (start_delay[1]) begin
                crossing_threshold <= threshold;
            end
        end
    end

    // Peak search and list
    logic        candidate_valid;
    logic [4:0]  candidate_bin;
    logic [15:0] candidate_window;
    logic        region_done;
    logic [2:0]  done_region;

    tcc_peak_search u_peak_search (
        .clk              (clk),
        .rst_n            (rst_n),
        .bin_valid        (taken),
        .bin_region       (taken_region),
        .bin_index        (taken_index),
        .bin_energy       (taken_energy),
        .threshold        (crossing_threshold),
        .candidate_valid  (candidate_valid),
        .candidate_bin    (candidate_bin),
        .candidate_window (candidate_window),
        .region_done      (region_done),
        .region           (done_region)
    );

    logic                  list_closed;
    logic [2:0]            list_region;
    logic [PEAKS-1:0]      list_valid;
    logic [PEAKS-1:0][4:0] list_bin;

    tcc_peak_list #(
        .PEAKS (PEAKS)
    ) u_peak_list (
        .clk              (clk),
        .rst_n            (rst_n),
        .candidate_valid  (candidate_valid),
        .candidate_bin    (candidate_bin),
        .candidate_window (candidate_window),
        .region_done      (region_done),
        .region           (done_region),
        .closed           (list_closed),
        .closed_region    (list_region),
        .closed_valid     (list_valid),
        .closed_bin       (list_bin)
    );

    // Running sums
    logic [4:0]  read_address;
    logic [18:0] read_energy_sum;
    logic [27:0] read_time_sum;

    tcc_region_buffer u_region_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .bin_valid       (taken),
        .bin_index       (taken_index),
        .bin_energy      (taken_energy),
        .bin_fine        (taken_fine),
        .read_address    (read_address),
        .read_energy_sum (read_energy_sum),
        .read_time_sum   (read_time_sum)
    );

    // Clusters
    logic                   queue_full;
    logic                   queue_push;
    tcc_pkg::lane_cluster_t queue_data;

    tcc_peak_slots #(
        .PEAKS (PEAKS)
    ) u_peak_slots (
        .clk             (clk),
        .rst_n           (rst_n),
        .list_closed     (list_closed),
        .list_region     (list_region),
        .list_valid      (list_valid),
        .list_bin        (list_bin),
        .read_address    (read_address),
        .read_energy_sum (read_energy_sum),
        .read_time_sum   (read_time_sum),
        .queue_full      (queue_full),
        .queue_push      (queue_push),
        .queue_data      (queue_data),
        .finish          (slots_finish)
    );

    tcc_cluster_fifo #(
        .DEPTH (PEAKS + 2)
    ) u_cluster_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (queue_push),
        .push_data (queue_data),
        .full      (queue_full),
        .pop       (cluster_pop),
        .valid     (cluster_valid),
        .head      (cluster)
    );

    // A partly received region, a region in the pipeline or the slots, a
    // queued cluster or the threshold copy keeps the lane clock running.
    assign busy = (taken_index != 5'd31) | region_pending | cluster_valid | crossing_start | (|start_delay);

    // Bins arrive in order, region 0 bin 0 to region 7 bin 31.
    in_order: assert property (@(posedge clk) disable iff (!rst_n)
        !accept || ((bin_index == taken_index + 5'd1) && (bin_region == ((taken_index == 5'd31) ? taken_region + 3'd1 : taken_region))));

endmodule
