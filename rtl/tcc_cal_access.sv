// Register access to the calibration RAM through its port 0

module tcc_cal_access (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_reset,
    output logic        busy,

    input  logic        request,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic        done,

    input  logic        hit_read_load,
    input  logic [7:0]  hit_read_address,

    output logic        ram_write_enable,
    output logic        ram_read_enable,
    output logic [7:0]  ram_address,
    output logic [31:0] ram_write_data
);

    typedef enum logic [1:0] {
        IDLE,
        ISSUED,
        CAPTURE,
        SERVED
    } access_state_t;

    access_state_t state_q;
    logic          done_q;
    logic          channel_busy;
    logic          start_write;
    logic          start_read;

    // A write waits while a hit reads the same channel at the same edge
    assign channel_busy = hit_read_load && (hit_read_address == address);
    assign start_write = (state_q == IDLE) && request && write && !channel_busy;
    assign start_read = (state_q == IDLE) && request && !write;

    // Port 0 registers
    always_ff @(posedge clk) begin
        if (sync_reset) begin
            ram_write_enable <= 1'b0;
            ram_read_enable <= 1'b0;
            ram_address <= '0;
            ram_write_data <= '0;
        end else begin
            ram_write_enable <= start_write;
            ram_read_enable <= start_read;
            ram_address <= address;
            ram_write_data <= write_data;
        end
    end

    // Sequence and done pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            done_q <= 1'b0;
        end else begin
            done_q <= 1'b0;
            case (state_q)
                IDLE: begin
                    if (start_write || start_read) begin
                        state_q <= ISSUED;
                    end
                end
                ISSUED: begin
                    if (write) begin
                        done_q <= 1'b1;
                        state_q <= SERVED;
                    end else begin
                        state_q <= CAPTURE;
                    end
                end
                CAPTURE: begin
                    done_q <= 1'b1;
                    state_q <= SERVED;
                end
                default: begin
                    if (!request) begin
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    assign done = done_q;
    assign busy = (state_q != IDLE) || done_q;

endmodule
