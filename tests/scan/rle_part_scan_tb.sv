// Scan shift bench of the partition's netlist: scan_in from a stimulus file, scan_out to a response file
`timescale 1ns / 1ps

module rle_part_scan_tb;

    localparam int CHAINS = 12;
    localparam int MAX_CYCLES = 8192;
    localparam real PERIOD_NS = 40.0;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] stimulus [MAX_CYCLES];

    // functional inputs held idle, resets inactive
    rle_part dut (
        .clk(clk),
        .rst_n(1'b1),
        .feed_valid(1'b0),
        .feed_first(1'b0),
        .feed_flush(1'b0),
        .feed_row(20'd0),
        .feed_beat(4'd0),
        .feed_data(32'd0),
        .cfg_gap(4'd0),
        .cfg_map(8'd0),
        .record_valid(),
        .record_data(),
        .record_level(),
        .record_overflow(),
        .record_grant(1'b0),
        .record_grant_overflow(1'b0),
        .stop(1'b0),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    // Each cycle: new scan_in after the falling edge, scan_out recorded before the rising edge
    initial begin
        string stimulus_path;
        string response_path;
        int    cycles;
        int    response;

        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)
                || !$value$plusargs("cycles=%d", cycles))
            $fatal(1, "scan bench: +stimulus=, +response= and +cycles= are needed");
        if (cycles > MAX_CYCLES)
            $fatal(1, "scan bench: %0d cycles, at most %0d", cycles, MAX_CYCLES);
        $readmemb(stimulus_path, stimulus, 0, cycles - 1);
        response = $fopen(response_path, "w");
        if (response == 0)
            $fatal(1, "scan bench: cannot write %s", response_path);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            scan_in = stimulus[cycle];
            #(PERIOD_NS / 4);
            $fdisplay(response, "%b", scan_out);
        end
        $fclose(response);
        $display("scan bench: %0d cycles shifted", cycles);
        $finish;
    end

endmodule
