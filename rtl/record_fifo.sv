// Record FIFO: 256 x 64 in two two-port SRAMs, written on clk and read on rec_clk
//
// The write side owns the write pointer and the level, the read side the committed and read pointers
// and the link. Each pointer crosses to the other clock in Gray code through a two-flop synchronizer.
// Pointers and synchronizers are cleared only by the power-on reset of their domain, so a reset of one
// domain alone never moves a pointer that the other domain is sampling.

module record_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        por_n,
    input  logic        rec_clk,
    input  logic        rec_rst_n,
    input  logic        rec_por_n,
    input  logic        scan_en,

    input  logic        write_valid,
    input  logic [63:0] write_record,
    output logic [8:0]  level,
    output logic        stop,

    output logic        link_valid,
    output logic [63:0] link_data,
    input  logic        link_ready
);

    logic [8:0]  write_gray;
    logic [8:0]  write_gray_sync;
    logic [8:0]  read_gray;
    logic [8:0]  read_gray_sync;
    logic        sram_write_enable;
    logic [7:0]  sram_write_address;
    logic        sram_read_enable;
    logic [7:0]  sram_read_address;
    logic [63:0] sram_read_data;

    // The level, the prefetch and the link register follow the pointers, so a power-on reset that
    // clears the pointers clears them too, even when it is too short for a domain's own reset.
    logic write_side_rst_n;
    logic read_side_rst_n;

    assign write_side_rst_n = rst_n & por_n;
    assign read_side_rst_n = rec_rst_n & rec_por_n;

    record_fifo_write u_write (
        .clk(clk),
        .rst_n(write_side_rst_n),
        .pointer_rst_n(por_n),
        .scan_en(scan_en),
        .write_valid(write_valid),
        .read_gray_sync(read_gray_sync),
        .write_gray(write_gray),
        .sram_write_enable(sram_write_enable),
        .sram_write_address(sram_write_address),
        .level(level),
        .stop(stop)
    );

    // pointer crossings
    sync_bit #(
        .WIDTH(9)
    ) u_sync_write_gray (
        .clk(rec_clk),
        .rst_n(rec_por_n),
        .data_in(write_gray),
        .data_out(write_gray_sync)
    );

    sync_bit #(
        .WIDTH(9)
    ) u_sync_read_gray (
        .clk(clk),
        .rst_n(por_n),
        .data_in(read_gray),
        .data_out(read_gray_sync)
    );

    // storage, record bits [31:0] and [63:32]
    sram_2p_256x32 u_sram_low (
        .write_clk(clk),
        .write_rst_n(por_n),
        .write_enable(sram_write_enable),
        .write_address(sram_write_address),
        .write_data(write_record[31:0]),
        .read_clk(rec_clk),
        .read_rst_n(rec_por_n),
        .read_enable(sram_read_enable),
        .read_address(sram_read_address),
        .read_data(sram_read_data[31:0])
    );

    sram_2p_256x32 u_sram_high (
        .write_clk(clk),
        .write_rst_n(por_n),
        .write_enable(sram_write_enable),
        .write_address(sram_write_address),
        .write_data(write_record[63:32]),
        .read_clk(rec_clk),
        .read_rst_n(rec_por_n),
        .read_enable(sram_read_enable),
        .read_address(sram_read_address),
        .read_data(sram_read_data[63:32])
    );

    record_fifo_read u_read (
        .rec_clk(rec_clk),
        .rst_n(read_side_rst_n),
        .pointer_rst_n(rec_por_n),
        .write_gray_sync(write_gray_sync),
        .read_gray(read_gray),
        .sram_read_enable(sram_read_enable),
        .sram_read_address(sram_read_address),
        .sram_read_data(sram_read_data),
        .scan_en(scan_en),
        .link_valid(link_valid),
        .link_data(link_data),
        .link_ready(link_ready)
    );

endmodule
