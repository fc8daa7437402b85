// 256x32 memory with one write port and one read port, IHP two-port macro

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

    logic        port0_enable;
    logic [31:0] port0_dout;
    logic [31:0] read_dout;
    logic        port0_read_pending_q;
    logic        read_pending_q;
    logic [31:0] port0_read_data_q;
    logic [31:0] read_data_q;

    assign port0_enable = write_enable | port0_read_enable;

    // Port A writes and reads back, port B reads. The kit requires A_DLY and B_DLY tied high.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (port0_enable),
        .A_WEN       (write_enable),
        .A_REN       (port0_read_enable),
        .A_ADDR      (port0_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (port0_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // read latched by the macro
    always_ff @(posedge clk) begin
        port0_read_pending_q <= port0_read_enable;
        read_pending_q <= read_enable;
    end

    // capture one edge after the access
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
