// Scan shift bench of the top's flat netlist: scan_in from a stimulus file, scan_out to a response file
`timescale 1ns / 1ps

module ornans_rle_scan_tb;

    localparam int CHAINS = 55;
    localparam int MAX_CYCLES = 8192;
    localparam real PERIOD_NS = 40.0;

    logic              clk = 1'b0;
    logic              rec_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] stimulus [MAX_CYCLES];

    // Test mode passes the reset pins through the synchronizers, so both resets stay inactive.
    ornans_rle dut (
        .clk(clk),
        .rst_n(1'b1),
        .rec_clk(rec_clk),
        .rec_rst_n(1'b1),
        .fail_valid(1'b0),
        .fail_tag(24'd0),
        .fail_data(128'd0),
        .exp_in(144'd0),
        .exp_out(),
        .link_valid(),
        .link_data(),
        .link_ready(1'b0),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // both clocks at the shift period, in phase
    always #(PERIOD_NS / 2) clk = ~clk;
    always #(PERIOD_NS / 2) rec_clk = ~rec_clk;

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
