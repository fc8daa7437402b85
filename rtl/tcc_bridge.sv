// Request and acknowledge bridge between the AHB slave and the core registers
//
// The fabric side holds address, direction and write data in registers without a reset
// and raises the request until it sees the acknowledge. The core side samples the held
// values on a rising request, performs the access and acknowledges it, unless the
// request fell meanwhile (a fabric reset), in which case it finishes without an
// acknowledge. Each side starts only after seeing the other side's line low, so an old
// acknowledge never completes a new transfer. After a core reset the core side takes a
// request only once the core reset status, as the AHB slave sees it, has been high and
// has cleared again: by then the slave has answered every transfer that it held at the
// reset with ERROR, and the fabric side has dropped the request of each.

module tcc_bridge (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        access_start,
    input  logic        access_abort,
    input  logic [11:2] access_address,
    input  logic        access_write,
    input  logic [31:0] access_write_data,
    output logic        access_done,
    output logic [31:0] access_read_data,
    output logic        fabric_busy,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_sync_reset,
    input  logic        fabric_reset_status,
    output logic        register_start,
    output logic [11:2] register_address,
    output logic        register_write,
    output logic [31:0] register_write_data,
    input  logic        register_done,
    input  logic [31:0] register_read_data
);

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_ISSUE,
        CORE_WAIT,
        CORE_ACKNOWLEDGE
    } core_state_t;

    logic [11:2]  held_address_q;
    logic         held_write_q;
    logic [31:0]  held_write_data_q;
    logic         data_phase_q;
    logic         pending_q;
    logic         request_q;
    logic         acknowledge_synced;
    logic [1:0]   acknowledge_low_q;
    logic [31:0]  fabric_read_data_q;

    logic         request_synced;
    logic         request_low_seen_q;
    logic         status_synced;
    logic         status_seen_q;
    logic         fabric_caught_up;
    core_state_t  core_state_q;
    logic         acknowledge_q;
    logic [11:2]  core_address_q;
    logic         core_write_q;
    logic [31:0]  core_write_data_q;
    logic [31:0]  core_read_data_q;
    logic         core_begin;
    logic         core_finish;

    // held transfer, deliberately without reset
    always_ff @(posedge fabric_clk) begin
        if (access_start) begin
            held_address_q <= access_address;
            held_write_q <= access_write;
        end
        if (data_phase_q) begin
            held_write_data_q <= access_write_data;
        end
    end

    // The acknowledge synchronizer resets to 1, so after a fabric reset we only raise a
    // request once the real acknowledge has been seen low for two cycles.
    tcc_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (acknowledge_q),
        .q     (acknowledge_synced)
    );

    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            acknowledge_low_q <= 2'd0;
        end else if (acknowledge_synced) begin
            acknowledge_low_q <= 2'd0;
        end else if (acknowledge_low_q != 2'd2) begin
            acknowledge_low_q <= acknowledge_low_q + 2'd1;
        end
    end

    // request
    assign access_done = request_q && acknowledge_synced;

    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            data_phase_q <= 1'b0;
            pending_q <= 1'b0;
            request_q <= 1'b0;
        end else if (access_abort) begin
            data_phase_q <= 1'b0;
            pending_q <= 1'b0;
            request_q <= 1'b0;
        end else begin
            data_phase_q <= access_start;
            if (data_phase_q) begin
                pending_q <= 1'b1;
            end else if (pending_q && acknowledge_low_q == 2'd2) begin
                pending_q <= 1'b0;
                request_q <= 1'b1;
            end else if (access_done) begin
                request_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (access_done) begin
            fabric_read_data_q <= core_read_data_q;
        end
    end

    assign access_read_data = fabric_read_data_q;
    assign fabric_busy = data_phase_q || pending_q || request_q || acknowledge_synced || acknowledge_low_q != 2'd2;

    // The request synchronizer resets to 1, so a request that was already high during a
    // core reset is never taken.
    tcc_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request_q),
        .q     (request_synced)
    );

    // The slave's core reset status, brought into the core domain
    tcc_sync u_status_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (fabric_reset_status),
        .q     (status_synced)
    );

    // The status only sets while the core domain is in reset, and it stays high for at
    // least two fabric edges after the synchronous core reset has gone, so the core side
    // always sees it high after its own reset. A request that rises before it has cleared
    // belongs to a transfer that the slave aborts.
    assign fabric_caught_up = status_seen_q && !status_synced;

    assign core_begin = core_state_q == CORE_IDLE && request_low_seen_q && request_synced;
    assign core_finish = (core_state_q == CORE_ISSUE || core_state_q == CORE_WAIT) && register_done;

    always_ff @(posedge core_clk) begin
        if (core_sync_reset) begin
            core_state_q <= CORE_IDLE;
            request_low_seen_q <= 1'b0;
            status_seen_q <= 1'b0;
            acknowledge_q <= 1'b0;
        end else begin
            if (status_synced) begin
                status_seen_q <= 1'b1;
            end
            if (!request_synced && fabric_caught_up) begin
                request_low_seen_q <= 1'b1;
            end else if (core_begin) begin
                request_low_seen_q <= 1'b0;
            end
            case (core_state_q)
                CORE_IDLE: begin
                    if (core_begin) begin
                        core_state_q <= CORE_ISSUE;
                    end
                end
                CORE_ISSUE, CORE_WAIT: begin
                    if (!register_done) begin
                        core_state_q <= CORE_WAIT;
                    end else if (request_synced && !request_low_seen_q) begin
                        core_state_q <= CORE_ACKNOWLEDGE;
                        acknowledge_q <= 1'b1;
                    end else begin
                        core_state_q <= CORE_IDLE;
                    end
                end
                default: begin
                    if (!request_synced) begin
                        core_state_q <= CORE_IDLE;
                        acknowledge_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // sampled transfer and its result
    always_ff @(posedge core_clk) begin
        if (core_begin) begin
            core_address_q <= held_address_q;
            core_write_q <= held_write_q;
            core_write_data_q <= held_write_data_q;
        end
        if (core_finish) begin
            core_read_data_q <= register_read_data;
        end
    end

    assign register_start = core_state_q == CORE_ISSUE;
    assign register_address = core_address_q;
    assign register_write = core_write_q;
    assign register_write_data = core_write_data_q;

    // a second access never starts before the first is acknowledged or abandoned
    assert property (@(posedge core_clk) disable iff (core_sync_reset)
        !core_begin || !acknowledge_q);

endmodule
