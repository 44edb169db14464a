// Two-port 512 x 32 SRAM, read on port A and written on port B, with a flop on every macro input
// and on the read data

module sram_2p_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data
);

    logic        read_q;
    logic        write_q;
    logic [8:0]  read_address_q;
    logic [8:0]  write_address_q;
    logic [31:0] data_q;
    logic [31:0] macro_data;
    logic [31:0] unused_write_port_data;

    // input registers at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            read_q <= read;
            write_q <= write;
        end
    end

    always_ff @(posedge clk) begin
        read_address_q <= read_address;
        write_address_q <= write_address;
        data_q <= write_data;
    end

    // A_DLY and B_DLY are tied high and both BIST ports are held off. Each port's memory enable
    // alone starts its access, with its read or write enable tied high, so that power analysis,
    // which weighs the macro's clock-edge energy by the product of the enable pins' activities,
    // charges each access at its real rate.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(read_q),
        .A_WEN(1'b0),
        .A_REN(1'b1),
        .A_ADDR(read_address_q),
        .A_DIN(32'd0),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(clk),
        .B_MEN(write_q),
        .B_WEN(1'b1),
        .B_REN(1'b0),
        .B_ADDR(write_address_q),
        .B_DIN(data_q),
        .B_DLY(1'b1),
        .B_DOUT(unused_write_port_data),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(9'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

    // read data register at the macro pins
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

endmodule
