// Overflow record across two maps of the same number, at the partition's ports
`timescale 1ns / 1ps

module rle_part_repeated_map_tb;

    localparam int VARIANTS = 3;
    localparam int QUEUE_DEPTH = 16;
    localparam int FAILING_COLUMNS = 60;
    localparam int MIN_GAP = 1100;
    localparam int SETTLE_CYCLES = 2000;
    localparam int WATCHDOG_CYCLES = 20000;

    localparam logic [7:0]  MAP = 8'd5;
    localparam logic [19:0] FIRST_START_ROW = 20'd3200;
    localparam logic [19:0] FIRST_FAIL_ROW = 20'd3205;
    localparam logic [19:0] SECOND_START_ROW = 20'd96;
    localparam logic [19:0] SECOND_FAIL_ROW = 20'd100;
    localparam int          FIRST_BAND = 100;
    localparam int          SECOND_BAND = 3;
    localparam int          FIRST_LOST = FAILING_COLUMNS - QUEUE_DEPTH;
    localparam int          TOTAL_LOST = FIRST_LOST + FAILING_COLUMNS;

    // ports, shared by every variant but the outputs
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        feed_valid = 1'b0;
    logic        feed_first = 1'b0;
    logic        feed_flush = 1'b0;
    logic [19:0] feed_row = '0;
    logic [3:0]  feed_beat = '0;
    logic [31:0] feed_data = '0;
    logic [3:0]  cfg_gap = '0;
    logic [7:0]  cfg_map = '0;
    logic        record_grant = 1'b0;
    logic        record_grant_overflow = 1'b0;
    logic        stop = 1'b0;

    logic        record_valid [VARIANTS];
    logic [61:0] record_data [VARIANTS];
    logic [4:0]  record_level [VARIANTS];
    logic        record_overflow [VARIANTS];

    // one partition for each allowed RUNS_PER_BAND, the design's 3 first
    for (genvar v = 0; v < VARIANTS; v++) begin : g_variant
        rle_part #(
            .RUNS_PER_BAND(VARIANTS - v)
        ) dut (
            .clk(clk),
            .rst_n(rst_n),
            .feed_valid(feed_valid),
            .feed_first(feed_first),
            .feed_flush(feed_flush),
            .feed_row(feed_row),
            .feed_beat(feed_beat),
            .feed_data(feed_data),
            .cfg_gap(cfg_gap),
            .cfg_map(cfg_map),
            .record_valid(record_valid[v]),
            .record_data(record_data[v]),
            .record_level(record_level[v]),
            .record_overflow(record_overflow[v]),
            .record_grant(record_grant),
            .record_grant_overflow(record_grant_overflow),
            .stop(stop),
            .scan_en(1'b0),
            .scan_in('0),
            .scan_out()
        );
    end

    // failures
    int    fail_count = 0;
    string first_failure = "";

    function automatic void fail(input string message);
        $display("CHECK FAILED at time %0t, cycle %0d: %s", $time, cycle, message);
        if (fail_count == 0)
            first_failure = message;
        fail_count++;
    endfunction

    // clock
    real    period_ns = 8.0;
    longint cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk)
        cycle++;

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL watchdog, %0d checks failed, first: %s", fail_count, first_failure);
        $finish;
    end

    // stimulus, driven at the falling edge for the next rising edge

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            feed_valid = 1'b0;
            feed_first = 1'b0;
            feed_flush = 1'b0;
            record_grant = 1'b0;
            record_grant_overflow = 1'b0;
        end
    endtask

    // columns 0 to FAILING_COLUMNS - 1 fail in the beat's share
    function automatic logic [31:0] failing_share(input logic [3:0] beat);
        logic [31:0] share;
        for (int i = 0; i < 32; i++)
            share[i] = (32 * int'(beat) + i) < FAILING_COLUMNS;
        return share;
    endfunction

    // one band of a map at gap 0 with one failing row, then the flush
    task automatic feed_map(input logic [19:0] start_row, input logic [19:0] fail_row);
        for (int r = 0; r < 32; r++) begin
            for (int b = 0; b < 16; b++) begin
                @(negedge clk);
                feed_valid = 1'b1;
                feed_first = (r == 0 && b == 0);
                feed_row = start_row + 20'(r);
                feed_beat = 4'(b);
                feed_data = (feed_row == fail_row) ? failing_share(4'(b)) : '0;
                cfg_gap = 4'd0;
                cfg_map = MAP;
            end
        end
        @(negedge clk);
        feed_valid = 1'b0;
        feed_first = 1'b0;
        feed_flush = 1'b1;
        feed_data = '0;
        @(negedge clk);
        feed_flush = 1'b0;
    endtask

    // A grant sampled at edge N gives its record from edge N+1 to edge N+2.
    task automatic grant(input bit overflow, output logic [61:0] words [VARIANTS]);
        @(negedge clk);
        record_grant = !overflow;
        record_grant_overflow = overflow;
        @(negedge clk);
        record_grant = 1'b0;
        record_grant_overflow = 1'b0;
        @(negedge clk);
        for (int v = 0; v < VARIANTS; v++) begin
            if (record_valid[v] !== 1'b1)
                fail($sformatf("RUNS_PER_BAND %0d: no record_valid after a grant", VARIANTS - v));
            words[v] = record_data[v];
        end
    endtask

    function automatic string overflow_text(input logic [61:0] word);
        return $sformatf("first map %0d band %0d, last map %0d band %0d, lost %0d",
                         word[59:52], word[51:37], word[36:29], word[28:14], word[13:0]);
    endfunction

    // main sequence

    logic [61:0] words [VARIANTS];
    logic [61:0] expected;

    initial begin
        $display("test repeated_map, clk %0.3f ns, RUNS_PER_BAND %0d down to 1", period_ns, VARIANTS);

        // reset
        idle(4);
        rst_n = 1'b1;
        idle(4);

        // Band 100 closes 60 runs, 16 are queued and 44 dropped.
        feed_map(FIRST_START_ROW, FIRST_FAIL_ROW);
        idle(MIN_GAP - 1);
        for (int v = 0; v < VARIANTS; v++)
            if (record_overflow[v] !== 1'b1 || record_level[v] !== 5'(QUEUE_DEPTH))
                fail($sformatf("RUNS_PER_BAND %0d: after map %0d band %0d record_overflow is %b and record_level %0d, expected 1 and %0d",
                               VARIANTS - v, MAP, FIRST_BAND, record_overflow[v], record_level[v], QUEUE_DEPTH));

        // The next map has the same number, and its band 3 loses all 60 runs to the full queue.
        feed_map(SECOND_START_ROW, SECOND_FAIL_ROW);
        idle(SETTLE_CYCLES);

        // one overflow record for both maps, in processing order
        expected = {2'b10, MAP, 15'(FIRST_BAND), MAP, 15'(SECOND_BAND), 14'(TOTAL_LOST)};
        grant(1, words);
        for (int v = 0; v < VARIANTS; v++) begin
            $display("RUNS_PER_BAND %0d: overflow record %h: %s", VARIANTS - v, words[v], overflow_text(words[v]));
            if (words[v] !== expected)
                fail($sformatf("RUNS_PER_BAND %0d: overflow record %h has %s, expected %s",
                               VARIANTS - v, words[v], overflow_text(words[v]), overflow_text(expected)));
        end

        // the queued run records of band 100, columns 0 to 15
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
            expected = {2'b00, MAP, 9'(k), FIRST_FAIL_ROW, FIRST_FAIL_ROW, 3'd0};
            grant(0, words);
            for (int v = 0; v < VARIANTS; v++)
                if (words[v] !== expected)
                    fail($sformatf("RUNS_PER_BAND %0d: run record %0d is %h, expected %h", VARIANTS - v, k, words[v], expected));
        end

        idle(4);
        for (int v = 0; v < VARIANTS; v++)
            if (record_valid[v] !== 1'b0 || record_level[v] !== 5'd0 || record_overflow[v] !== 1'b0)
                fail($sformatf("RUNS_PER_BAND %0d: after the drain record_valid is %b, record_level %0d and record_overflow %b",
                               VARIANTS - v, record_valid[v], record_level[v], record_overflow[v]));

        if (fail_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d checks failed, first: %s", fail_count, first_failure);
        $finish;
    end

endmodule
