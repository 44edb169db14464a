// Power-on reset from overlapping reset pins, with records held on the link, at the top's pins
`timescale 1ns / 1ps

module ornans_rle_power_on_reset_tb;

    localparam real REC_PERIOD_NS = 10.0;
    localparam real REC_PHASE_NS = 2.37;
    localparam real PIN_DELAY_NS = 1.5;
    localparam real OVERLAP_NS = 2.0;
    localparam int  POWER_UP_CYCLES = 6;
    localparam int  LONG_RESET_CYCLES = 20;
    localparam int  SETTLE_CYCLES = 2500;
    localparam int  READY_DELAY_CYCLES = 10;
    localparam int  DELIVERY_CYCLES = 6000;
    localparam int  QUIET_REC_CYCLES = 400;
    localparam int  WATCHDOG_CYCLES = 20000;

    localparam logic [7:0]  OLD_MAP = 8'h11;
    localparam logic [7:0]  NEW_MAP = 8'h2A;
    localparam int          OLD_FAIL_ROW = 2;
    localparam int          OLD_RECORDS = 32;
    localparam int          NEW_START_ROW = 32;
    localparam int          NEW_FAIL_ROW = 40;
    localparam int          NEW_COLUMN_STEP = 16;
    localparam int          NEW_RECORDS = 2048 / NEW_COLUMN_STEP;
    localparam logic [19:0] PACKET_ROW = 20'hFFFFF;
    localparam logic [3:0]  SELECT_MAP_START = 4'd2;
    localparam logic [3:0]  SELECT_FLUSH = 4'd3;

    // ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         rec_clk = 1'b0;
    logic         rec_rst_n = 1'b1;
    logic         fail_valid = 1'b0;
    logic [23:0]  fail_tag = '0;
    logic [127:0] fail_data = '0;
    logic [143:0] exp_out;
    logic         link_valid;
    logic [63:0]  link_data;
    logic         link_ready = 1'b0;

    ornans_rle dut (
        .clk(clk),
        .rst_n(rst_n),
        .rec_clk(rec_clk),
        .rec_rst_n(rec_rst_n),
        .fail_valid(fail_valid),
        .fail_tag(fail_tag),
        .fail_data(fail_data),
        .exp_in('0),
        .exp_out(exp_out),
        .link_valid(link_valid),
        .link_data(link_data),
        .link_ready(link_ready),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in('0),
        .scan_out()
    );

    // failures
    int    fail_count = 0;
    string first_failure = "";
    string test_name = "main_reset_long";
    bit    trace = 0;

    function automatic void fail(input string message);
        $display("CHECK FAILED at time %0t, cycle %0d: %s", $time, cycle, message);
        if (fail_count == 0)
            first_failure = message;
        fail_count++;
    endfunction

    // clocks, rec_clk at a phase of its own
    real    period_ns = 8.0;
    longint cycle = 0;
    realtime last_clk_edge = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk) begin
        cycle++;
        last_clk_edge = $realtime;
    end

    initial begin
        #(REC_PHASE_NS);
        forever #(REC_PERIOD_NS / 2.0) rec_clk = ~rec_clk;
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL watchdog, %0d checks failed, first: %s", fail_count, first_failure);
        $finish;
    end

    // records taken at the link
    int          taken = 0;
    int          old_taken = 0;
    int          new_taken = 0;
    bit          seen [4][512];
    int          last_column [4] = '{-1, -1, -1, -1};
    int          quiet = 0;

    function automatic logic [63:0] new_record(input int partition, input int column);
        return {2'b00, 2'(partition), NEW_MAP, 9'(column), 20'(NEW_FAIL_ROW), 20'(NEW_FAIL_ROW), 3'd0};
    endfunction

    task automatic take_record(input logic [63:0] word);
        int partition;
        int column;

        partition = word[61:60];
        column = word[51:43];
        taken++;
        if (trace)
            $display("link %0d %h", taken, word);
        if ($isunknown(word)) begin
            fail($sformatf("link_data %h has unknown bits", word));
        end else if (word[59:52] == OLD_MAP) begin
            old_taken++;
            fail($sformatf("record %h of the old map %0d was delivered after the power-on reset", word, OLD_MAP));
        end else if (word !== new_record(partition, column) || column % NEW_COLUMN_STEP != 0) begin
            fail($sformatf("record %h is not a run record of map %0d at row %0d in a column of step %0d",
                           word, NEW_MAP, NEW_FAIL_ROW, NEW_COLUMN_STEP));
        end else if (seen[partition][column]) begin
            fail($sformatf("record %h of partition %0d column %0d came twice", word, partition, column));
        end else begin
            if (column <= last_column[partition])
                fail($sformatf("record %h of partition %0d column %0d came after column %0d",
                               word, partition, column, last_column[partition]));
            seen[partition][column] = 1;
            last_column[partition] = column;
            new_taken++;
        end
    endtask

    // link side, evaluated at the falling edge for the next rising edge
    bit ready_request = 0;

    always @(negedge rec_clk) begin
        link_ready = ready_request;
        if (link_valid === 1'b1 && link_ready === 1'b1)
            take_record(link_data);
        quiet = (link_valid === 1'b1) ? 0 : quiet + 1;
    end

    // fail stream, driven at the falling edge for the next rising edge

    task automatic drive(input logic valid, input logic [23:0] tag, input logic [127:0] data);
        @(negedge clk);
        fail_valid = valid;
        fail_tag = tag;
        fail_data = data;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) drive(1'b0, '0, '0);
    endtask

    // One band of rows from start_row at the identity group map, where fail_row fails in every
    // step-th column. Column c is bit 32 * (c / 512) + c % 32 of beat (c % 512) / 32.
    task automatic feed_map(input logic [7:0] map, input int start_row, input int fail_row, input int step);
        logic [127:0] data;
        drive(1'b1, {PACKET_ROW, SELECT_MAP_START}, 128'(map));
        for (int r = start_row; r < start_row + 32; r++) begin
            for (int b = 0; b < 16; b++) begin
                data = '0;
                if (r == fail_row)
                    for (int c = 0; c < 2048; c += step)
                        if ((c % 512) / 32 == b)
                            data[32 * (c / 512) + c % 32] = 1'b1;
                drive(1'b1, {20'(r), 4'(b)}, data);
            end
        end
        drive(1'b1, {PACKET_ROW, SELECT_FLUSH}, '0);
        idle(1);
    endtask

    // A pin pulse between two edges of its clock: it falls PIN_DELAY_NS after an edge and rises
    // OVERLAP_NS later, so no synchronizer flop samples it.
    task automatic main_pin_pulse();
        @(posedge clk);
        #(PIN_DELAY_NS);
        rst_n = 1'b0;
        #(OVERLAP_NS);
        rst_n = 1'b1;
        $display("rst_n pulse from %0.3f to %0.3f ns", $realtime - OVERLAP_NS, $realtime);
    endtask

    task automatic record_pin_pulse();
        @(posedge rec_clk);
        #(PIN_DELAY_NS);
        rec_rst_n = 1'b0;
        #(OVERLAP_NS);
        rec_rst_n = 1'b1;
        $display("rec_rst_n pulse from %0.3f to %0.3f ns", $realtime - OVERLAP_NS, $realtime);
    endtask

    // both pins together, at a rec_clk edge whose pulse window holds no clk edge either
    task automatic both_pins_pulse();
        forever begin
            @(posedge rec_clk);
            if (last_clk_edge + period_ns > $realtime + PIN_DELAY_NS + OVERLAP_NS + 0.5)
                break;
        end
        #(PIN_DELAY_NS);
        rst_n = 1'b0;
        rec_rst_n = 1'b0;
        #(OVERLAP_NS);
        rst_n = 1'b1;
        rec_rst_n = 1'b1;
        $display("rst_n and rec_rst_n pulse from %0.3f to %0.3f ns", $realtime - OVERLAP_NS, $realtime);
    endtask

    // main sequence

    initial begin
        void'($value$plusargs("test=%s", test_name));
        trace = $test$plusargs("trace");
        $display("test %s, clk %0.3f ns, rec_clk %0.3f ns", test_name, period_ns, REC_PERIOD_NS);
        if (test_name != "main_reset_long" && test_name != "record_reset_long" && test_name != "both_resets_brief")
            fail({"unknown test ", test_name});

        // Power-up: both resets low together, then released. The pins start high, because the
        // simulator clears a flop on a falling reset edge only, and a gated flop sees no clock edge.
        repeat (POWER_UP_CYCLES) @(posedge rec_clk);
        rst_n = 1'b0;
        rec_rst_n = 1'b0;
        repeat (POWER_UP_CYCLES) @(posedge rec_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge rec_clk);
        rec_rst_n = 1'b1;
        idle(4);

        // The old map's 32 records wait in the FIFO, and five of them on the read side.
        feed_map(OLD_MAP, 0, OLD_FAIL_ROW, 2048 / OLD_RECORDS);
        idle(SETTLE_CYCLES);
        if (link_valid !== 1'b1 || link_data[59:52] !== OLD_MAP)
            fail($sformatf("before the reset link_valid is %b with %h, expected a record of map %0d held",
                           link_valid, link_data, OLD_MAP));

        case (test_name)
            "main_reset_long": begin
                @(negedge clk);
                rst_n = 1'b0;
                fork
                    repeat (LONG_RESET_CYCLES) @(negedge clk);
                    begin
                        repeat (LONG_RESET_CYCLES / 2) @(posedge rec_clk);
                        record_pin_pulse();
                    end
                join
                rst_n = 1'b1;
            end
            "record_reset_long": begin
                @(negedge rec_clk);
                rec_rst_n = 1'b0;
                fork
                    repeat (LONG_RESET_CYCLES) @(negedge rec_clk);
                    begin
                        repeat (LONG_RESET_CYCLES / 2) @(posedge clk);
                        main_pin_pulse();
                    end
                join
                rec_rst_n = 1'b1;
            end
            default: both_pins_pulse();
        endcase

        // link ready for good, then a new map after the power-on reset is over
        idle(READY_DELAY_CYCLES);
        ready_request = 1;
        idle(READY_DELAY_CYCLES);
        feed_map(NEW_MAP, NEW_START_ROW, NEW_FAIL_ROW, NEW_COLUMN_STEP);

        // every record of the new map, and nothing after them
        for (int i = 0; i < DELIVERY_CYCLES && new_taken < NEW_RECORDS; i++)
            @(posedge clk);
        quiet = 0;
        while (quiet < QUIET_REC_CYCLES)
            @(posedge rec_clk);
        if (new_taken != NEW_RECORDS)
            fail($sformatf("%0d of the %0d records of map %0d arrived", new_taken, NEW_RECORDS, NEW_MAP));
        $display("records taken %0d: %0d of map %0d, %0d of the old map %0d", taken, new_taken, NEW_MAP,
                 old_taken, OLD_MAP);

        if (fail_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d checks failed, first: %s", fail_count, first_failure);
        $finish;
    end

endmodule
