// Shared widths and cluster records

package tcc_pkg;

    localparam int ENERGY_SUM_WIDTH = 14;
    localparam int FINE_SUM_WIDTH = 18;
    localparam int WINDOW_WIDTH = 16;
    localparam int CLUSTER_ENERGY_WIDTH = 19;
    localparam int CLUSTER_WTIME_WIDTH = 28;
    localparam int CLUSTER_TIME_WIDTH = 14;

    // Lane output: one cluster, or the lane's end-of-crossing token
    typedef struct packed {
        logic                            end_token;
        logic [2:0]                      region;
        logic [4:0]                      peak;
        logic [CLUSTER_ENERGY_WIDTH-1:0] energy;
        logic [CLUSTER_WTIME_WIDTH-1:0]  weighted_time;
    } lane_cluster_t;

    // Arbiter output, into the divider
    typedef struct packed {
        logic                            end_token;
        logic                            lane;
        logic [2:0]                      region;
        logic [4:0]                      peak;
        logic [CLUSTER_ENERGY_WIDTH-1:0] energy;
        logic [CLUSTER_WTIME_WIDTH-1:0]  weighted_time;
    } shared_cluster_t;

    // Divider output, into the sorter
    typedef struct packed {
        logic                            end_token;
        logic                            lane;
        logic [2:0]                      region;
        logic [4:0]                      peak;
        logic [CLUSTER_ENERGY_WIDTH-1:0] energy;
        logic [CLUSTER_TIME_WIDTH-1:0]   time_value;
    } timed_cluster_t;

endpackage
