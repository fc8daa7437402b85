// Core and fabric resets, and the core reset status seen by the AHB slave
//
// Both resets assert at once and release through a two-flop synchronizer in their own
// domain, except in test mode where the raw inputs act directly. The synchronous core
// reset follows two clock edges later, so it asserts and releases only at edges. The
// status flop is set while the core is in reset and only clears once the synchronous
// reset has gone, and two more flops bring it to a clean fabric-clock level.

module tcc_reset_control (
    input  logic core_clk,
    input  logic fabric_clk,
    input  logic core_rst_n,
    input  logic hresetn,
    input  logic test_mode,
    output logic core_reset_n,
    output logic core_sync_reset,
    output logic fabric_reset_n,
    output logic fabric_releasing,
    output logic core_reset_status
);

    logic core_release_n;
    logic fabric_release_n;
    logic sync_reset_first_q;
    logic sync_reset_q;
    logic status_capture_q;
    logic status_middle_q;
    logic status_q;

    // core reset
    tcc_sync u_core_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_release_n)
    );

    assign core_reset_n = test_mode ? core_rst_n : core_release_n;

    // synchronous core reset, deliberately without a reset of its own
    always_ff @(posedge core_clk) begin
        sync_reset_first_q <= !core_reset_n;
        sync_reset_q <= sync_reset_first_q;
    end

    assign core_sync_reset = sync_reset_q;

    // fabric reset
    tcc_sync u_fabric_sync (
        .clk   (fabric_clk),
        .rst_n (hresetn),
        .d     (1'b1),
        .q     (fabric_release_n)
    );

    assign fabric_reset_n = test_mode ? hresetn : fabric_release_n;

    // The slave stays in reset for two edges after hresetn rises. It holds hreadyout low
    // meanwhile, so that a transfer in the first cycle after the reset waits instead of
    // being lost.
    assign fabric_releasing = hresetn && !fabric_reset_n;

    // core reset status
    always_ff @(posedge fabric_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_capture_q <= 1'b1;
        end else begin
            status_capture_q <= core_sync_reset;
        end
    end

    // The slave must only see the last flop. Using the asynchronously set flop directly
    // could leave its state bits in different states after a short core reset.
    always_ff @(posedge fabric_clk) begin
        status_middle_q <= status_capture_q;
        status_q <= status_middle_q;
    end

    assign core_reset_status = status_q;

endmodule
