// AHB-Lite slave for the register map
//
// A legal transfer is handed to the bridge and the data phase waits until the core
// domain has acknowledged it. A bad size or alignment, a reserved address or a core
// domain in reset gets the two-cycle ERROR response instead, and so does a waiting
// transfer when the core reset status sets, which also makes the bridge drop its
// request. The state bits drive hreadyout (low for bit 0) and hresp (bit 1) directly.

module tcc_ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic [2:0]  hsize,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    input  logic        core_reset_status,
    input  logic        fabric_releasing,
    input  logic        bridge_busy,
    input  logic        access_done,
    output logic        access_start,
    output logic        access_abort,
    output logic        busy
);

    typedef enum logic [1:0] {
        IDLE        = 2'b00,
        WAIT        = 2'b01,
        ERROR_LAST  = 2'b10,
        ERROR_FIRST = 2'b11
    } state_t;

    state_t state_q;
    logic   take;
    logic   reserved;
    logic   refused;

    assign take = hsel && hready && htrans[1] && (state_q == IDLE || state_q == ERROR_LAST);
    assign reserved = !haddr[11] && haddr[10:5] != '0;
    assign refused = hsize != 3'b010 || haddr[1:0] != 2'b00 || reserved || core_reset_status;
    assign access_start = take && !refused;
    assign access_abort = state_q == WAIT && core_reset_status;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE, ERROR_LAST: begin
                    if (take) begin
                        state_q <= refused ? ERROR_FIRST : WAIT;
                    end else begin
                        state_q <= IDLE;
                    end
                end
                WAIT: begin
                    if (core_reset_status) begin
                        state_q <= ERROR_FIRST;
                    end else if (access_done) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= ERROR_LAST;
                end
            endcase
        end
    end

    // also held low while the fabric reset is still being released
    assign hreadyout = !state_q[0] && !fabric_releasing;
    assign hresp = state_q[1];
    assign busy = state_q != IDLE || bridge_busy;

endmodule
