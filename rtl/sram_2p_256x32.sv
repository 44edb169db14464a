// 256 x 32 two-port SRAM, written on port A and read on port B, with registered pins
//
// Every address, data and enable pin is driven from a flop here and the read data goes straight into a
// flop at the macro, because the slow-corner access time leaves only about 1.2 ns of the cycle. The
// enable flops are cleared by the pointer reset of their side, never by a single-domain reset, so a
// write that has already moved the write pointer always reaches the array.

module sram_2p_256x32 (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,

    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic        write_enable_q;
    logic [7:0]  write_address_q;
    logic [31:0] write_data_q;
    logic        read_enable_q;
    logic [7:0]  read_address_q;
    logic [31:0] read_data_q;
    logic [31:0] macro_read_data;
    logic [31:0] write_port_data_unused;

    // port A inputs
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_enable_q <= 1'b0;
        end else begin
            write_enable_q <= write_enable;
        end
    end

    always_ff @(posedge write_clk) begin
        write_address_q <= write_address;
        write_data_q <= write_data;
    end

    // port B inputs
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_enable_q <= 1'b0;
        end else begin
            read_enable_q <= read_enable;
        end
    end

    always_ff @(posedge read_clk) begin
        read_address_q <= read_address;
    end

    // Each port's memory enable alone starts its access, with its write or read enable tied high,
    // so that power analysis, which weighs the macro's clock-edge energy by the product of the
    // enable pins' activities, charges each access at its real rate.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(write_clk),
        .A_MEN(write_enable_q),
        .A_WEN(1'b1),
        .A_REN(1'b0),
        .A_ADDR(write_address_q),
        .A_DIN(write_data_q),
        .A_DLY(1'b1),
        .A_DOUT(write_port_data_unused),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(read_clk),
        .B_MEN(read_enable_q),
        .B_WEN(1'b0),
        .B_REN(1'b1),
        .B_ADDR(read_address_q),
        .B_DIN(32'd0),
        .B_DLY(1'b1),
        .B_DOUT(macro_read_data),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

    // read data, registered at the macro
    always_ff @(posedge read_clk) begin
        read_data_q <= macro_read_data;
    end

    assign read_data = read_data_q;

endmodule
