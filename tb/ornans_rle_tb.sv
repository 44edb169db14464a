// Self-checking testbench of ornans_rle, driven by the reference model's case files
`timescale 1ns / 1ps

module ornans_rle_tb;

    localparam int MAX_ITEMS = 65536;
    localparam int MAX_RECORDS = 32768;
    localparam int MAX_ERRORS = 4096;
    localparam int MAX_BANDS = 1024;
    localparam int MAX_OVERFLOWS = 4096;
    localparam real REC_PERIOD_NS = 10.0;
    localparam int QUIET_REC_CYCLES = 400;
    localparam int DRAIN_LIMIT = 200000;
    localparam int WATCHDOG_MARGIN = 250000;
    localparam int LOST_MAX = 16383;
    localparam int ERROR_COUNT_MAX = 65535;
    localparam int REPORT_LIMIT = 20;

    // ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         rec_clk = 1'b0;
    logic         rec_rst_n = 1'b0;
    logic         fail_valid = 1'b0;
    logic [23:0]  fail_tag = '0;
    logic [127:0] fail_data = '0;
    logic [143:0] exp_in = '0;
    logic [143:0] exp_out;
    logic         link_valid;
    logic [63:0]  link_data;
    logic         link_ready = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;

    ornans_rle dut (
        .clk(clk),
        .rst_n(rst_n),
        .rec_clk(rec_clk),
        .rec_rst_n(rec_rst_n),
        .fail_valid(fail_valid),
        .fail_tag(fail_tag),
        .fail_data(fail_data),
        .exp_in(exp_in),
        .exp_out(exp_out),
        .link_valid(link_valid),
        .link_data(link_data),
        .link_ready(link_ready),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in('0),
        .scan_out()
    );

    // run settings
    real   period_ns = 8.695;
    string test_name = "workload";
    int    seed = 1;
    bit    trace = 0;
    string cases = "tests/cases";
    string stim_path;
    string exp_path;

    // failures
    int    fail_count = 0;
    string first_failure = "";

    function automatic void fail(input string message);
        if (fail_count < REPORT_LIMIT)
            $display("CHECK FAILED at time %0t: %s", $time, message);
        if (fail_count == 0)
            first_failure = message;
        fail_count++;
    endfunction

    // xorshift random numbers, the same in every simulator
    logic [31:0] main_random = 32'h1234_5678;
    logic [31:0] rec_random = 32'h8765_4321;

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] x;
        x = state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    // stimulus items
    byte          item_kind [MAX_ITEMS];
    int           item_count [MAX_ITEMS];
    logic [23:0]  item_tag [MAX_ITEMS];
    logic [127:0] item_data [MAX_ITEMS];
    int           items = 0;
    longint       stim_cycles = 0;

    // expected results
    bit           light = 0;
    int           min_burst = 0;
    bit           figure = 0;
    int           rotation = 0;
    int           map_of_number [256];
    bit           map_may_be_lost [256];
    int           maps = 0;
    logic [63:0]  expected_word [4][MAX_RECORDS];
    int           expected_map [4][MAX_RECORDS];
    int           expected_start_band [4][MAX_RECORDS];
    int           expected_lost_band [4][MAX_RECORDS];
    bit           received [4][MAX_RECORDS];
    int           expected_count [4];
    int           next_expected [4];
    logic [63:0]  error_word [MAX_ERRORS];
    bit           error_droppable [MAX_ERRORS];
    int           errors = 0;
    int           next_error = 0;
    bit           error_saturated = 0;
    int           band_map [MAX_BANDS];
    int           band_number [MAX_BANDS];
    int           band_beats [MAX_BANDS];
    int           bands = 0;

    // overflow records seen
    int           overflow_partition [MAX_OVERFLOWS];
    int           overflow_first_map [MAX_OVERFLOWS];
    int           overflow_first_band [MAX_OVERFLOWS];
    int           overflow_last_map [MAX_OVERFLOWS];
    int           overflow_last_band [MAX_OVERFLOWS];
    int           overflow_lost [MAX_OVERFLOWS];
    int           overflows = 0;

    // files

    task automatic read_stimulus();
        int    fd;
        int    n;
        string line;
        string word;
        int    count;
        logic [23:0]  tag;
        logic [127:0] data;

        fd = $fopen(stim_path, "r");
        if (fd == 0) begin
            fail({"cannot open ", stim_path});
            return;
        end
        while (!$feof(fd)) begin
            line = "";
            n = $fgets(line, fd);
            if (n <= 0 || line.len() == 0 || line.getc(0) == "#")
                continue;
            word = "";
            count = 0;
            tag = '0;
            data = '0;
            if (items >= MAX_ITEMS) begin
                fail("stimulus too long");
                break;
            end
            case (line.getc(0))
                "Z", "M", "N", "L", "P", "Q": begin
                    n = $sscanf(line, "%s %d", word, count);
                    if (n != 2) fail({"bad stimulus line: ", line});
                end
                "B": begin
                    n = $sscanf(line, "%s %h %h", word, tag, data);
                    count = 1;
                    if (n != 3) fail({"bad stimulus line: ", line});
                end
                "S": begin
                    n = $sscanf(line, "%s %d %h %h", word, count, tag, data);
                    if (n != 4) fail({"bad stimulus line: ", line});
                end
                "E": ;
                default: fail({"unknown stimulus line: ", line});
            endcase
            item_kind[items] = byte'(line.getc(0));
            item_count[items] = count;
            item_tag[items] = tag;
            item_data[items] = data;
            items++;
            if (line.getc(0) == "Z" || line.getc(0) == "B" || line.getc(0) == "S")
                stim_cycles += count;
            if (line.getc(0) == "E")
                break;
        end
        $fclose(fd);
        if (items == 0 || item_kind[items - 1] != "E")
            fail({"stimulus has no end line: ", stim_path});
    endtask

    task automatic read_expected();
        int    fd;
        int    n;
        string line;
        string word;
        int    a;
        int    b;
        int    c;
        int    d;
        logic [63:0] w;
        bit    ended;

        ended = 0;
        fd = $fopen(exp_path, "r");
        if (fd == 0) begin
            fail({"cannot open ", exp_path});
            return;
        end
        while (!$feof(fd)) begin
            line = "";
            n = $fgets(line, fd);
            if (n <= 0 || line.len() == 0 || line.getc(0) == "#")
                continue;
            case (line.getc(0))
                "T": begin
                    n = $sscanf(line, "%s %d %d %d %d", word, a, b, c, d);
                    if (n != 5) fail({"bad expected line: ", line});
                    light = a[0];
                    min_burst = b;
                    figure = c[0];
                    rotation = d;
                end
                "M": begin
                    n = $sscanf(line, "%s %d %d %d", word, a, b, c);
                    if (n != 4 || a != maps || b < 0 || b > 255 || map_of_number[b] != -1)
                        fail({"bad expected line: ", line});
                    else begin
                        map_of_number[b] = a;
                        map_may_be_lost[a] = c[0];
                        maps++;
                    end
                end
                "R": begin
                    n = $sscanf(line, "%s %d %h %d %d %d", word, a, w, b, c, d);
                    if (n != 6 || a < 0 || a > 3 || expected_count[a] >= MAX_RECORDS)
                        fail({"bad expected line: ", line});
                    else begin
                        expected_word[a][expected_count[a]] = w;
                        expected_map[a][expected_count[a]] = b;
                        expected_start_band[a][expected_count[a]] = c;
                        expected_lost_band[a][expected_count[a]] = d;
                        expected_count[a]++;
                    end
                end
                "E": begin
                    n = $sscanf(line, "%s %h %d", word, w, a);
                    if (n != 3 || errors >= MAX_ERRORS)
                        fail({"bad expected line: ", line});
                    else begin
                        error_word[errors] = w;
                        error_droppable[errors] = a[0];
                        errors++;
                    end
                end
                "C": begin
                    n = $sscanf(line, "%s %d %d %d", word, a, b, c);
                    if (n != 4 || bands >= MAX_BANDS)
                        fail({"bad expected line: ", line});
                    else begin
                        band_map[bands] = a;
                        band_number[bands] = b;
                        band_beats[bands] = c;
                        bands++;
                    end
                end
                "X": ended = 1;
                default: fail({"unknown expected line: ", line});
            endcase
            if (ended)
                break;
        end
        $fclose(fd);
        if (!ended)
            fail({"expected file has no end line: ", exp_path});
    endtask

    // clocks, with rec_clk at a phase of its own

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        int  phase_seed;
        real phase;
        phase_seed = 1;
        void'($value$plusargs("seed=%d", phase_seed));
        phase = 0.37 + (((phase_seed * 7919) % 97) / 10.0);
        #(phase);
        forever #(REC_PERIOD_NS / 2.0) rec_clk = ~rec_clk;
    end

    // stimulus state shared with the clock processes
    logic   main_reset_next = 1'b0;
    bit     main_pulse_next = 0;
    bit     rec_pulse_request = 0;
    bit     rec_pulse_done = 0;
    logic   rec_reset_request = 1'b0;
    logic   rec_reset_next = 1'b0;
    int     link_percent = 100;
    int     link_percent_next = 100;
    longint cycle = 0;
    longint first_beat_cycle = -1;
    longint last_beat_cycle = -1;
    bit     stimulus_done = 0;

    task automatic drive(input logic valid, input logic [23:0] tag, input logic [127:0] data);
        @(negedge clk);
        cycle++;
        if (rst_n && !main_reset_next && link_valid === 1'b1)
            offered_at_main_reset++;
        rst_n = main_reset_next;
        rec_reset_request = rec_reset_next;
        link_percent = link_percent_next;
        fail_valid = valid;
        if (main_pulse_next) begin
            // the pulse falls between two sampling edges and bypasses the synchronizer
            main_pulse_next = 0;
            #(period_ns / 4.0);
            test_mode = 1'b1;
            #0.5;
            rst_n = 1'b0;
            #0.5;
            rst_n = 1'b1;
            #0.5;
            test_mode = 1'b0;
        end
        if (valid) begin
            fail_tag = tag;
            fail_data = data;
            if (tag[23:4] != 20'hFFFFF) begin
                if (first_beat_cycle < 0)
                    first_beat_cycle = cycle;
                last_beat_cycle = cycle;
            end
        end else begin
            // idle cycles carry junk that must be ignored
            main_random = next_random(main_random);
            fail_tag = main_random[23:0];
            fail_data = {4{main_random}};
        end
    endtask

    task automatic run_stimulus();
        logic [19:0] row;
        logic [3:0]  beat;
        for (int i = 0; i < items; i++) begin
            case (item_kind[i])
                "Z": for (int k = 0; k < item_count[i]; k++) drive(1'b0, '0, '0);
                "B": drive(1'b1, item_tag[i], item_data[i]);
                "S": begin
                    row = item_tag[i][23:4];
                    beat = item_tag[i][3:0];
                    for (int k = 0; k < item_count[i]; k++) begin
                        drive(1'b1, {row, beat}, item_data[i]);
                        beat = beat + 4'd1;
                        if (beat == 4'd0)
                            row = row + 20'd1;
                    end
                end
                "M": main_reset_next = item_count[i][0];
                "N": rec_reset_next = item_count[i][0];
                "L": link_percent_next = item_count[i];
                "P": main_pulse_next = 1;
                "Q": rec_pulse_request = 1;
                default: ;
            endcase
        end
        // idle to the end, link always ready
        link_percent_next = 100;
        drive(1'b0, '0, '0);
    endtask

    // pass-through bus: exp_out after edge N is exp_in sampled at edge N-1

    logic [143:0] exp_sampled_before = '0;
    int           exp_edges = 0;

    always @(negedge clk) begin
        if (exp_edges >= 2 && exp_out !== exp_sampled_before)
            fail($sformatf("exp_out %h is not exp_in of two cycles before, %h", exp_out, exp_sampled_before));
        exp_sampled_before = exp_in;
        exp_edges++;
        main_random = next_random(main_random);
        exp_in[31:0] = main_random;
        main_random = next_random(main_random);
        exp_in[63:32] = main_random;
        main_random = next_random(main_random);
        exp_in[95:64] = main_random;
        main_random = next_random(main_random);
        exp_in[127:96] = main_random;
        main_random = next_random(main_random);
        exp_in[143:128] = main_random[15:0];
        if (main_random[31:28] == 4'hF)
            exp_in = '1;
        else if (main_random[31:28] == 4'hE)
            exp_in = '0;
    end

    // link side, evaluated at the falling edge for the next rising edge

    logic [3:0]  rec_reset_seen = 4'b1111;
    int          rec_edges = 0;
    bit          pending = 0;
    logic [63:0] pending_data = '0;
    bit          reoffer = 0;
    logic [63:0] reoffer_data = '0;
    int          streak = 0;
    int          longest_streak = 0;
    int          quiet = 0;
    longint      handshakes = 0;
    int          reoffers = 0;
    int          error_records = 0;
    int          offered_at_main_reset = 0;

    // one rec_clk edge of the link, seen just before it
    task automatic link_edge(input bit in_reset);
        bit take;

        if (rec_pulse_done) begin
            if (link_valid !== 1'b0)
                fail("link_valid is not low after a rec_rst_n pulse in test mode");
            if (pending) begin
                reoffer = 1;
                reoffer_data = pending_data;
            end
            pending = 0;
            rec_pulse_done = 0;
        end

        if (in_reset) begin
            if (link_valid !== 1'b0)
                fail("link_valid is not low while the rec_clk logic is in reset");
            if (pending) begin
                reoffer = 1;
                reoffer_data = pending_data;
            end
            pending = 0;
        end else if (pending) begin
            if (link_valid !== 1'b1)
                fail("link_valid fell before its record moved");
            else if (link_data !== pending_data)
                fail($sformatf("link_data changed from %h to %h before the record moved", pending_data, link_data));
        end

        rec_random = next_random(rec_random);
        link_ready = (link_percent >= 100) || (int'(rec_random[15:0] % 100) < link_percent);

        take = (link_valid === 1'b1) && link_ready && !in_reset;
        if (link_valid === 1'b1 && reoffer) begin
            if (link_data !== reoffer_data)
                fail($sformatf("record %h offered before rec_rst_n was not offered again first (got %h)",
                               reoffer_data, link_data));
            reoffer = 0;
            reoffers++;
        end
        if (link_valid === 1'b1 && $isunknown(link_data))
            fail("link_data has unknown bits");

        if (take) begin
            if (trace)
                $display("link %0d %h", handshakes, link_data);
            take_record(link_data);
            handshakes++;
            streak++;
            if (streak > longest_streak)
                longest_streak = streak;
        end else
            streak = 0;

        pending = (link_valid === 1'b1) && !take;
        pending_data = link_data;
        quiet = (link_valid === 1'b1) ? 0 : quiet + 1;
    endtask

    always @(negedge rec_clk) begin
        bit in_reset;

        // rec_rst_n for the coming edge; [k] is its value k edges before
        rec_rst_n = rec_reset_request;
        rec_reset_seen = {rec_reset_seen[2:0], rec_rst_n};
        in_reset = !rec_reset_seen[2] || !rec_reset_seen[3];
        rec_edges++;

        // the link says nothing before the power-up reset has acted
        if (rec_edges < 3)
            link_ready = 1'b0;
        else
            link_edge(in_reset);
    end

    // rec_rst_n pulse in test mode, just after a rising edge so that no handshake meets it

    always @(posedge rec_clk) begin
        if (rec_pulse_request) begin
            rec_pulse_request = 0;
            #1.0;
            test_mode = 1'b1;
            #0.5;
            rec_rst_n = 1'b0;
            #0.5;
            rec_rst_n = 1'b1;
            #0.5;
            test_mode = 1'b0;
            rec_pulse_done = 1;
        end
    end

    // received records

    int rotation_seen = 0;
    int rotation_last = 0;

    task automatic take_record(input logic [63:0] word);
        int p;
        int j;
        int count;
        int previous;
        logic [63:0] key;

        p = word[61:60];

        // round robin while every partition is backlogged
        if (word[63:62] != 2'b11 && rotation_seen < rotation) begin
            if (rotation_seen > 0 && p != (rotation_last + 1) % 4)
                fail($sformatf("record %0d came from partition %0d after partition %0d, not in round robin",
                               rotation_seen, p, rotation_last));
            rotation_last = p;
            rotation_seen++;
        end

        case (word[63:62])
            2'b00, 2'b01: begin
                j = next_expected[p];
                while (j < expected_count[p] && expected_word[p][j] !== word)
                    j++;
                if (j == expected_count[p])
                    fail($sformatf("partition %0d sent record %h that the model does not have at or after its place %0d",
                                   p, word, next_expected[p]));
                else begin
                    received[p][j] = 1;
                    next_expected[p] = j + 1;
                end
            end
            2'b10: begin
                if (overflows >= MAX_OVERFLOWS)
                    fail("too many overflow records");
                else begin
                    overflow_partition[overflows] = p;
                    overflow_first_map[overflows] = map_of_number[word[59:52]];
                    overflow_first_band[overflows] = word[51:37];
                    overflow_last_map[overflows] = map_of_number[word[36:29]];
                    overflow_last_band[overflows] = word[28:14];
                    overflow_lost[overflows] = word[13:0];
                    $display("overflow record %h: partition %0d, maps %0d..%0d, bands %0d..%0d, lost %0d",
                             word, p, word[59:52], word[36:29], word[51:37], word[28:14], word[13:0]);
                    if (map_of_number[word[59:52]] < 0 || map_of_number[word[36:29]] < 0)
                        fail($sformatf("overflow record %h names a map that never ran", word));
                    else if (map_of_number[word[59:52]] > map_of_number[word[36:29]]
                             || (word[59:52] == word[36:29] && word[51:37] > word[28:14]))
                        fail($sformatf("overflow record %h ends before it starts", word));

                    // Bands leave the engine in order, so each overflow record of a partition
                    // ends at a later band than the one before it.
                    previous = overflows - 1;
                    while (previous >= 0 && overflow_partition[previous] != p)
                        previous--;
                    if (previous >= 0 && overflow_last_map[previous] >= 0 && overflow_last_map[overflows] >= 0) begin
                        overflow_last_band_advances: assert (overflow_last_map[overflows] > overflow_last_map[previous]
                            || (overflow_last_map[overflows] == overflow_last_map[previous]
                                && overflow_last_band[overflows] > overflow_last_band[previous]))
                        else fail($sformatf("overflow record %h of partition %0d ends at map %0d band %0d, not after the one before it (map %0d band %0d)",
                                            word, p, overflow_last_map[overflows], overflow_last_band[overflows],
                                            overflow_last_map[previous], overflow_last_band[previous]));
                    end
                    overflows++;
                end
            end
            default: begin
                error_records++;
                count = word[15:0];
                key = {word[63:16], 16'd1};
                $display("error record %h: map %0d, code %0d, row %0h, beat %0d, count %0d",
                         word, word[59:52], word[51:48], word[47:28], word[27:24], count);
                if (word[61:60] != 2'b00 || word[23:16] != 8'd0 || count == 0)
                    fail($sformatf("malformed error record %h", word));
                j = next_error;
                while (j < errors && error_word[j] !== key && (error_droppable[j] || error_saturated))
                    j++;
                if (j >= errors || error_word[j] !== key)
                    fail($sformatf("error record %h is not the model's next error (%0d of %0d, expected %h)",
                                   word, next_error, errors, next_error < errors ? error_word[next_error] : 64'd0));
                else if (j + count > errors)
                    fail($sformatf("error record %h counts more errors than the model has", word));
                else begin
                    next_error = j + count;
                    error_saturated = (count == ERROR_COUNT_MAX);
                end
            end
        endcase
    endtask

    // final accounting

    function automatic bit covers(input int o, input int map, input int band);
        bit after_first;
        bit before_last;
        after_first = overflow_first_map[o] < map
                      || (overflow_first_map[o] == map && overflow_first_band[o] <= band);
        before_last = map < overflow_last_map[o]
                      || (map == overflow_last_map[o] && band <= overflow_last_band[o]);
        return after_first && before_last;
    endfunction

    function automatic bit processed(input int map, input int band);
        for (int b = 0; b < bands; b++)
            if (band_map[b] == map && band_number[b] == band)
                return 1;
        return 0;
    endfunction

    // An overflow record starts at the band it was made in or at the start band of a
    // record it lost, and ends at the band of its last update.
    task automatic check_overflow_bounds();
        bit known_start;
        for (int o = 0; o < overflows; o++) begin
            if (overflow_first_map[o] < 0 || overflow_last_map[o] < 0)
                continue;
            known_start = processed(overflow_first_map[o], overflow_first_band[o]);
            for (int k = 0; k < expected_count[overflow_partition[o]] && !known_start; k++)
                if (!received[overflow_partition[o]][k]
                    && expected_map[overflow_partition[o]][k] == overflow_first_map[o]
                    && expected_start_band[overflow_partition[o]][k] == overflow_first_band[o])
                    known_start = 1;
            if (!known_start)
                fail($sformatf("overflow record %0d of partition %0d starts at map %0d band %0d, which holds no loss",
                               o, overflow_partition[o], overflow_first_map[o], overflow_first_band[o]));
            if (!processed(overflow_last_map[o], overflow_last_band[o]))
                fail($sformatf("overflow record %0d of partition %0d ends at map %0d band %0d, which was never processed",
                               o, overflow_partition[o], overflow_last_map[o], overflow_last_band[o]));
        end
    endtask

    task automatic final_checks();
        int  required_missing;
        int  optional_missing;
        int  lost_sum;
        bit  saturated;
        bit  covered;
        bit  start_covered;
        bit  loss_covered;
        int  received_total;
        longint confirmed;
        bit  touched;
        real bits_per_cycle;

        received_total = 0;
        for (int p = 0; p < 4; p++) begin
            required_missing = 0;
            optional_missing = 0;
            for (int k = 0; k < expected_count[p]; k++) begin
                if (received[p][k]) begin
                    received_total++;
                    continue;
                end
                if (map_may_be_lost[expected_map[p][k]]) begin
                    optional_missing++;
                    continue;
                end
                required_missing++;
                start_covered = 0;
                loss_covered = 0;
                covered = 0;
                for (int o = 0; o < overflows; o++) begin
                    if (overflow_partition[o] != p)
                        continue;
                    if (covers(o, expected_map[p][k], expected_start_band[p][k])
                        && covers(o, expected_map[p][k], expected_lost_band[p][k]))
                        covered = 1;
                end
                if (!covered)
                    fail($sformatf("partition %0d lost record %0d (%h, map %0d, bands %0d..%0d) with no overflow record covering it",
                                   p, k, expected_word[p][k], expected_map[p][k],
                                   expected_start_band[p][k], expected_lost_band[p][k]));
            end

            lost_sum = 0;
            saturated = 0;
            for (int o = 0; o < overflows; o++) begin
                if (overflow_partition[o] != p)
                    continue;
                lost_sum += overflow_lost[o];
                if (overflow_lost[o] == LOST_MAX)
                    saturated = 1;
            end
            if (light && required_missing > 0)
                fail($sformatf("partition %0d lost %0d records in a light test", p, required_missing));
            if (lost_sum < required_missing && !saturated)
                fail($sformatf("partition %0d: overflow records count %0d lost, %0d records are missing",
                               p, lost_sum, required_missing));
            if (lost_sum > required_missing + optional_missing)
                fail($sformatf("partition %0d: overflow records count %0d lost, only %0d records are missing",
                               p, lost_sum, required_missing + optional_missing));
            $display("partition %0d: %0d of %0d records, %0d lost (%0d may be lost by a reset), overflow count %0d",
                     p, expected_count[p] - required_missing - optional_missing, expected_count[p],
                     required_missing, optional_missing, lost_sum);
        end

        check_overflow_bounds();
        if (light && overflows > 0)
            fail($sformatf("%0d overflow records in a light test", overflows));

        for (int j = next_error; j < errors; j++)
            if (!error_droppable[j] && !error_saturated) begin
                fail($sformatf("error %0d of %0d (%h) never arrived", j, errors, error_word[j]));
                break;
            end
        $display("errors: %0d in the model, %0d accounted for by %0d error records", errors, next_error, error_records);

        if (min_burst > 0 && longest_streak < min_burst)
            fail($sformatf("longest run of back-to-back handshakes is %0d, expected at least %0d",
                           longest_streak, min_burst));
        $display("handshakes %0d, longest back-to-back run %0d, overflow records %0d",
                 handshakes, longest_streak, overflows);
        $display("records offered again after rec_rst_n %0d, main resets with a record offered %0d",
                 reoffers, offered_at_main_reset);

        if (figure) begin
            confirmed = 0;
            for (int b = 0; b < bands; b++) begin
                touched = 0;
                for (int p = 0; p < 4; p++)
                    for (int k = 0; k < expected_count[p]; k++)
                        if (!received[p][k] && expected_map[p][k] == band_map[b]
                            && expected_start_band[p][k] <= band_number[b]
                            && band_number[b] <= expected_lost_band[p][k])
                            touched = 1;
                if (!touched)
                    confirmed += band_beats[b];
            end
            if (first_beat_cycle < 0)
                fail("the workload has no beat");
            else begin
                bits_per_cycle = 128.0 * confirmed / real'(last_beat_cycle - first_beat_cycle + 1);
                $display("FIGURE fail_bits_per_cycle %0.2f", bits_per_cycle);
                $display("FIGURE cycles %0d", cycle);
            end
        end
    endtask

    // watchdog

    initial begin
        wait (items > 0);
        repeat (stim_cycles + WATCHDOG_MARGIN) @(posedge clk);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL watchdog, %0d checks failed, first: %s", fail_count, first_failure);
        $finish;
    end

    // main sequence

    initial begin
        int drain;

        for (int i = 0; i < 256; i++) begin
            map_of_number[i] = -1;
            map_may_be_lost[i] = 0;
        end
        for (int p = 0; p < 4; p++) begin
            expected_count[p] = 0;
            next_expected[p] = 0;
            for (int k = 0; k < MAX_RECORDS; k++)
                received[p][k] = 0;
        end

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        main_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        rec_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
        if (main_random == 0) main_random = 1;
        if (rec_random == 0) rec_random = 1;

        void'($value$plusargs("cases=%s", cases));
        stim_path = $sformatf("%s/%s_%0d.stim", cases, test_name, seed);
        exp_path = $sformatf("%s/%s_%0d.exp", cases, test_name, seed);
        begin
            int probe;
            probe = $fopen(stim_path, "r");
            if (probe == 0) begin
                stim_path = {cases, "/", test_name, ".stim"};
                exp_path = {cases, "/", test_name, ".exp"};
            end else
                $fclose(probe);
        end
        $display("test %s, seed %0d, clk %0.3f ns, files %s and %s", test_name, seed, period_ns, stim_path, exp_path);

        read_expected();
        read_stimulus();
        if (fail_count == 0) begin
            run_stimulus();
            stimulus_done = 1;
            drain = 0;
            while (quiet < QUIET_REC_CYCLES && drain < DRAIN_LIMIT) begin
                @(posedge rec_clk);
                drain++;
            end
            if (drain >= DRAIN_LIMIT)
                fail("the link never went quiet after the stimulus");
            final_checks();
        end

        if (fail_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d checks failed, first: %s", fail_count, first_failure);
        $finish;
    end

endmodule
