// FIFO write side: write pointer, level and stop on clk

module record_fifo_write (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       pointer_rst_n,
    input  logic       scan_en,

    input  logic       write_valid,
    input  logic [8:0] read_gray_sync,
    output logic [8:0] write_gray,
    output logic       sram_write_enable,
    output logic [7:0] sram_write_address,

    output logic [8:0] level,
    output logic       stop
);

    localparam logic [8:0] STOP_LEVEL = 9'd249;
    localparam logic [8:0] FULL_LEVEL = 9'd256;

    function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
        logic [8:0] binary;
        binary[8] = gray[8];
        for (int i = 7; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    // write pointer, kept through a reset of clk alone
    logic [8:0] write_pointer_q;
    logic [8:0] write_gray_q;
    logic [8:0] write_pointer_next;

    assign write_pointer_next = write_pointer_q + 9'd1;

    logic pointer_clk;

    clock_gate u_gate_pointer (
        .clk(clk),
        .enable(write_valid),
        .test_enable(scan_en),
        .gated_clk(pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            write_pointer_q <= 9'd0;
            write_gray_q <= 9'd0;
        end else begin
            write_pointer_q <= write_pointer_next;
            write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    assign write_gray = write_gray_q;
    assign sram_write_enable = write_valid;
    assign sram_write_address = write_pointer_q[7:0];

    // level and stop
    //
    // Stop loop, seven flops: level_q, stop_q, the arbiter's grant register, the partition's grant input
    // register and record output register, the landing register, and the FIFO write register
    // (write_pointer_q with the SRAM input flops). Stop at 249 leaves an entry for each of the seven
    // records that can still arrive once stop is seen. Both registers reset to full and stopped so that
    // the level is never understated.
    logic [8:0] level_q;
    logic       stop_q;
    logic [8:0] read_pointer_sync;

    assign read_pointer_sync = gray_to_binary(read_gray_sync);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_q <= FULL_LEVEL;
            stop_q <= 1'b1;
        end else begin
            level_q <= write_pointer_q - read_pointer_sync;
            stop_q <= (level_q >= STOP_LEVEL);
        end
    end

    assign level = level_q;
    assign stop = stop_q;

    // A power-up state can break these invariants before the first reset, so they wait for one.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // never written while full
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !write_valid || (9'(write_pointer_q - read_pointer_sync) < FULL_LEVEL));

endmodule
