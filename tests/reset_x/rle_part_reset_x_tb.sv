// Four-state reset bench of the partition: its record outputs must be known once rst_n has acted
`timescale 1ns / 1ps

module rle_part_reset_x_tb;

    localparam real PERIOD_NS = 8.695;
    localparam int RESET_CYCLES = 8;
    localparam int RUN_CYCLES = 24;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       record_valid;
    logic [4:0] record_level;
    logic       record_overflow;

    // Every input but the clock and reset is driven to 0, so no feed, no grant and scan off.
    rle_part dut (
        .clk(clk),
        .rst_n(rst_n),
        .feed_valid(1'b0),
        .feed_first(1'b0),
        .feed_flush(1'b0),
        .feed_row(20'd0),
        .feed_beat(4'd0),
        .feed_data(32'd0),
        .cfg_gap(4'd0),
        .cfg_map(8'd0),
        .record_valid(record_valid),
        .record_data(),
        .record_level(record_level),
        .record_overflow(record_overflow),
        .record_grant(1'b0),
        .record_grant_overflow(1'b0),
        .stop(1'b0),
        .scan_en(1'b0),
        .scan_in(12'd0),
        .scan_out()
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    int unknown = 0;
    int samples = 0;

    // control outputs judged at each falling clk edge
    task automatic sample(input int cycle);
        samples++;
        if ($isunknown({record_valid, record_level, record_overflow})) begin
            unknown++;
            $error("reset_x: record_valid %b, record_level %b, record_overflow %b %0d cycles after the release",
                   record_valid, record_level, record_overflow, cycle);
        end
    endtask

    initial begin
        repeat (RESET_CYCLES) @(negedge clk);
        sample(0);
        rst_n = 1'b1;

        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
            @(negedge clk);
            sample(cycle);
        end

        if (unknown == 0)
            $display("reset_x: PASS, record_valid, record_level and record_overflow known in %0d of %0d samples",
                     samples, samples);
        else
            $display("reset_x: FAIL, record outputs unknown in %0d of %0d samples", unknown, samples);
        $finish;
    end

endmodule
