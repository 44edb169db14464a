// Four-state reset bench of the top: link_valid must be known once both resets have acted
`timescale 1ns / 1ps

module ornans_rle_reset_x_tb;

    // The bench runs without timing, so clk need not have the speed grade's period. At 8.695 ns its
    // edges stay apart from rec_clk's, which at 8.000 ns they would meet every 40 ns.
    localparam real CLK_PERIOD_NS = 8.695;
    localparam real REC_PERIOD_NS = 10.0;
    localparam int RESET_CYCLES = 8;
    localparam int RUN_CYCLES = 24;

    logic clk = 1'b0;
    logic rec_clk = 1'b0;
    logic rst_n = 1'b0;
    logic rec_rst_n = 1'b0;
    logic link_valid;

    // Every input but the clocks and resets is driven to 0, so functional mode with scan off.
    ornans_rle dut (
        .clk(clk),
        .rst_n(rst_n),
        .rec_clk(rec_clk),
        .rec_rst_n(rec_rst_n),
        .fail_valid(1'b0),
        .fail_tag(24'd0),
        .fail_data(128'd0),
        .exp_in(144'd0),
        .exp_out(),
        .link_valid(link_valid),
        .link_data(),
        .link_ready(1'b0),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(55'd0),
        .scan_out()
    );

    always #(CLK_PERIOD_NS / 2) clk = ~clk;
    always #(REC_PERIOD_NS / 2) rec_clk = ~rec_clk;

    int unknown = 0;
    int samples = 0;

    // link_valid judged at each falling rec_clk edge
    task automatic sample(input int cycle);
        samples++;
        if ($isunknown(link_valid)) begin
            unknown++;
            $error("reset_x: link_valid is %b %0d cycles after the release", link_valid, cycle);
        end
    endtask

    initial begin
        // both resets low for RESET_CYCLES of the slower clock
        repeat (RESET_CYCLES) @(negedge rec_clk);
        sample(0);
        rst_n = 1'b1;
        rec_rst_n = 1'b1;

        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
            @(negedge rec_clk);
            sample(cycle);
        end

        if (unknown == 0)
            $display("reset_x: PASS, link_valid known in %0d of %0d samples", samples, samples);
        else
            $display("reset_x: FAIL, link_valid unknown in %0d of %0d samples", unknown, samples);
        $finish;
    end

endmodule
