// 256x32 memory with one write port and one read port, sky130 1rw1r macro

module tcc_sram_256x32 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic        port0_read_enable,
    input  logic [7:0]  port0_address,
    input  logic [31:0] write_data,
    output logic [31:0] port0_read_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] port0_dout;
    logic [31:0] read_dout;
    logic        port0_read_pending_q;
    logic        read_pending_q;
    logic [31:0] port0_read_data_q;
    logic [31:0] read_data_q;

    // Port 0 writes and reads back, port 1 reads. Both ports read at the falling edge,
    // so the data is only valid until the next rising edge.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (!(write_enable || port0_read_enable)),
        .web0   (!write_enable),
        .wmask0 (4'hF),
        .addr0  (port0_address),
        .din0   (write_data),
        .dout0  (port0_dout),
        .clk1   (clk),
        .csb1   (!read_enable),
        .addr1  (read_address),
        .dout1  (read_dout)
    );

    // read latched by the macro
    always_ff @(posedge clk) begin
        port0_read_pending_q <= port0_read_enable;
        read_pending_q <= read_enable;
    end

    // capture at the pins
    always_ff @(posedge clk) begin
        if (port0_read_pending_q) begin
            port0_read_data_q <= port0_dout;
        end
        if (read_pending_q) begin
            read_data_q <= read_dout;
        end
    end

    assign port0_read_data = port0_read_data_q;
    assign read_data = read_data_q;

endmodule
