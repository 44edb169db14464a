// Macro accesses of the SRAM wrappers against the requests at their ports

// A macro port may be enabled only in the cycle after its wrapper was asked for that access,
// since the wrapper registers every enable at the macro's pins.
module macro_pin_check #(
    parameter string PORT = ""
) (
    input logic clk,
    input logic rst_n,
    input logic request,
    input logic macro_enable
);

    logic reset_seen = 1'b0;
    logic request_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= request;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else if (reset_seen && macro_enable && !request_q) begin
            $error("access check: %m: %s enabled with no request in the cycle before", PORT);
        end
    end

endmodule

// banks
bind sram_1p_512x32 macro_pin_check #("A_MEN") u_check_enable (
    .clk(clk), .rst_n(rst_n), .request(read | write), .macro_enable(u_macro.A_MEN));
bind sram_1p_512x32 macro_pin_check #("A_MEN with A_WEN") u_check_write (
    .clk(clk), .rst_n(rst_n), .request(write), .macro_enable(u_macro.A_MEN & u_macro.A_WEN));
bind sram_1p_512x32 macro_pin_check #("A_MEN with A_REN") u_check_read (
    .clk(clk), .rst_n(rst_n), .request(read), .macro_enable(u_macro.A_MEN & u_macro.A_REN));

// record macros, read on port A and written on port B
bind sram_2p_512x32 macro_pin_check #("A_MEN") u_check_read (
    .clk(clk), .rst_n(rst_n), .request(read), .macro_enable(u_macro.A_MEN));
bind sram_2p_512x32 macro_pin_check #("B_MEN") u_check_write (
    .clk(clk), .rst_n(rst_n), .request(write), .macro_enable(u_macro.B_MEN));
bind sram_2p_512x16 macro_pin_check #("A_MEN") u_check_read (
    .clk(clk), .rst_n(rst_n), .request(read), .macro_enable(u_macro.A_MEN));
bind sram_2p_512x16 macro_pin_check #("B_MEN") u_check_write (
    .clk(clk), .rst_n(rst_n), .request(write), .macro_enable(u_macro.B_MEN));

// FIFO, written on port A and read on port B
bind sram_2p_256x32 macro_pin_check #("A_MEN") u_check_write (
    .clk(write_clk), .rst_n(write_rst_n), .request(write_enable), .macro_enable(u_macro.A_MEN));
bind sram_2p_256x32 macro_pin_check #("B_MEN") u_check_read (
    .clk(read_clk), .rst_n(read_rst_n), .request(read_enable), .macro_enable(u_macro.B_MEN));
