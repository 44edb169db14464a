// Partition access checker: banks, record macros and clock gates against their access rules

`define ACCESS_FAIL(access, rule) $error("access check: %m: %s enabled when %s", access, rule)

module partition_access_check (
    input logic              clk,
    input logic              rst_n,

    // partition pins
    input logic              feed_valid,
    input logic              feed_first,
    input logic              feed_flush,
    input logic [19:0]       feed_row,
    input logic [3:0]        feed_beat,
    input logic              stop,
    input logic              record_valid,
    input logic [4:0]        record_level,

    // stages: band handed to the read-out, word to the transposer, column at E0, column at E5
    input logic              band_done,
    input logic              word_valid,
    input logic              column_valid,
    input logic [8:0]        column_index,
    input logic              column_first_of_map,
    input logic              queue_valid,
    input logic [8:0]        queue_column,
    input logic [1:0]        queue_count,

    // bank ports
    input logic [1:0]        bank_read,
    input logic [1:0]        bank_write,
    input logic [1:0][8:0]   bank_address,

    // record macro ports
    input logic              low_read,
    input logic [8:0]        low_read_address,
    input logic              low_write,
    input logic [8:0]        low_write_address,
    input logic              high_read,
    input logic [8:0]        high_read_address,
    input logic              high_write,
    input logic [8:0]        high_write_address,
    input logic [15:0]       high_write_data,

    // clock gate enables
    input logic              feed_input_gate,
    input logic              feed_band_gate,
    input logic              feed_descriptor_gate,
    input logic              feed_row_valid_gate,
    input logic              pending_gate,
    input logic              active_gate,
    input logic [31:0]       row_gates,
    input logic              column_gate,
    input logic              descriptor_gate,
    input logic [5:1]        stage_gates,
    input logic [5:1]        stage_band_gates,
    input logic              tile_gate,
    input logic              keep_gate,
    input logic [15:0]       entry_gates,
    input logic              loss_gate,
    input logic              last_column_gate,
    input logic              overflow_gate,
    input logic              output_gate
);

    localparam int QUEUE_DEPTH = 16;
    localparam int WORDS_PER_BAND = 512;
    localparam int OPEN_BIT = 8;

    // Checks wait for the first reset, and a check that looks one cycle ahead also needs
    // rst_n high at both edges, since a reset between them clears what it looks for.
    logic reset_seen = 1'b0;
    logic settled;
    logic settled_before;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= 1'b0;
            settled_before <= 1'b0;
        end else begin
            settled <= 1'b1;
            settled_before <= settled;
        end
    end

    logic checking;
    logic checking_ahead;

    assign checking = reset_seen & rst_n;
    assign checking_ahead = checking & settled_before;

    // ------------------------------------------------------------------
    // P0 and the open band, as the interface's section Bands gives them
    // ------------------------------------------------------------------

    logic        p0_valid;
    logic        p0_first;
    logic        p0_flush;
    logic [19:0] p0_row;
    logic [3:0]  p0_beat;
    logic        map_open;
    logic        band_open;
    logic [14:0] open_band;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_valid <= 1'b0;
            p0_first <= 1'b0;
            p0_flush <= 1'b0;
        end else begin
            p0_valid <= feed_valid;
            p0_first <= feed_first;
            p0_flush <= feed_flush;
        end
    end

    always_ff @(posedge clk) begin
        if (feed_valid) begin
            p0_row <= feed_row;
            p0_beat <= feed_beat;
        end
    end

    logic same_band;
    logic band_opens;
    logic band_complete;
    logic map_flushed;
    logic empty_band;

    assign same_band = band_open & ~p0_first & (p0_row[19:5] == open_band);
    assign band_opens = p0_valid & ~same_band;
    assign band_complete = p0_valid & same_band & (p0_beat == 4'd15) & (p0_row[4:0] == 5'd31);
    assign map_flushed = p0_flush & map_open;
    assign empty_band = map_flushed & ~band_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_open <= 1'b0;
            band_open <= 1'b0;
            open_band <= 15'd0;
        end else if (band_opens) begin
            map_open <= map_open | p0_first;
            band_open <= 1'b1;
            open_band <= p0_row[19:5];
        end else if (p0_valid) begin
            band_open <= ~band_complete;
        end else if (map_flushed) begin
            map_open <= 1'b0;
            band_open <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // stage history: the column at E0 k cycles ago is at Ek now
    // ------------------------------------------------------------------

    logic [5:1]      stage_valid;
    logic [5:1][8:0] stage_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[4:1], column_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_index <= {stage_index[4:1], column_index};
    end

    logic [5:0]      at_stage;
    logic [5:0][8:0] at_index;

    assign at_stage = {stage_valid, column_valid};
    assign at_index = {stage_index, column_index};

    // ------------------------------------------------------------------
    // banks
    // ------------------------------------------------------------------

    // A band handed to the read-out is read once, 512 words in 512 cycles.
    logic [10:0] reads_owed;
    logic        any_bank_read;

    assign any_bank_read = |bank_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads_owed <= '0;
        end else begin
            reads_owed <= reads_owed + (band_done ? 11'(WORDS_PER_BAND) : 11'd0)
                        - ((any_bank_read && reads_owed != '0) ? 11'd1 : 11'd0);
        end
    end

    always @(posedge clk) begin
        if (checking) begin
            if ((|bank_write) && !p0_valid) begin
                `ACCESS_FAIL("bank write", "no beat is at P0");
            end
            if (&bank_write) begin
                `ACCESS_FAIL("bank write", "the other bank takes the beat");
            end
            if (any_bank_read && reads_owed == '0) begin
                `ACCESS_FAIL("bank read", "no band handed to the read-out has words left to read");
            end
            if (&bank_read) begin
                `ACCESS_FAIL("bank read", "the other bank is read");
            end
        end
    end

    // ------------------------------------------------------------------
    // record macros
    // ------------------------------------------------------------------

    // Open bit of each column's stored record, as the writes left it, and whether the band of
    // the column last seen at E0 is a map's first. A tile's flag is taken at its first column,
    // before any column of the tile is written in this band.
    logic [15:0][31:0] stored_open;
    logic [511:0]      first_at_e0;
    logic              tile_flag;
    logic              tile_open;

    assign tile_open = (column_index[4:0] == 5'd0) ? (|stored_open[column_index[8:5]]) : tile_flag;

    always_ff @(posedge clk) begin
        if (column_valid) begin
            first_at_e0[column_index] <= column_first_of_map;
            tile_flag <= tile_open;
        end
        if (high_write) begin
            stored_open[high_write_address[8:5]][high_write_address[4:0]] <= high_write_data[OPEN_BIT];
        end
    end

    logic written_at_e5;
    logic record_changes;

    assign written_at_e5 = queue_valid & (queue_column == high_write_address);
    assign record_changes = high_write_data[OPEN_BIT]
                          | stored_open[high_write_address[8:5]][high_write_address[4:0]]
                          | first_at_e0[high_write_address];

    always @(posedge clk) begin
        if (checking) begin
            if (low_read && !(column_valid && !column_first_of_map && tile_open && low_read_address == column_index)) begin
                `ACCESS_FAIL("512 x 32 record read", "no column at E0 of a band after a map's first has an open run in its tile");
            end
            if (high_read && !(column_valid && !column_first_of_map && tile_open && high_read_address == column_index)) begin
                `ACCESS_FAIL("512 x 16 record read", "no column at E0 of a band after a map's first has an open run in its tile");
            end
            if (high_write && !(written_at_e5 && record_changes)) begin
                `ACCESS_FAIL("512 x 16 record write", "the column at E5 keeps no open run, had none and is not in a map's first band");
            end
            if (low_write && !(high_write && high_write_address == low_write_address && high_write_data[OPEN_BIT])) begin
                `ACCESS_FAIL("512 x 32 record write", "the column's record does not stay open");
            end
        end
    end

    // ------------------------------------------------------------------
    // clock gates
    // ------------------------------------------------------------------

    // One cycle back for the gates whose registers are read in the next cycle
    logic        row_gates_q;
    logic        word_valid_q;
    logic        column_gate_q;
    logic        descriptor_gate_q;
    logic        active_gate_q;
    logic        keep_gate_q;
    logic        output_gate_q;
    logic        queue_last_q;
    logic        band_overflowed;
    logic        band_overflowed_q;
    logic        stop_q;
    logic        drop_possible;
    logic [4:0]  entries_loaded;

    assign drop_possible = queue_valid & (5'(queue_count) + record_level > 5'(QUEUE_DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_gates_q <= 1'b0;
            word_valid_q <= 1'b0;
            column_gate_q <= 1'b0;
            descriptor_gate_q <= 1'b0;
            active_gate_q <= 1'b0;
            keep_gate_q <= 1'b0;
            output_gate_q <= 1'b0;
            queue_last_q <= 1'b0;
            band_overflowed <= 1'b0;
            band_overflowed_q <= 1'b0;
            stop_q <= 1'b0;
        end else begin
            row_gates_q <= |row_gates;
            word_valid_q <= word_valid;
            column_gate_q <= column_gate;
            descriptor_gate_q <= descriptor_gate;
            active_gate_q <= active_gate;
            keep_gate_q <= keep_gate;
            output_gate_q <= output_gate;
            queue_last_q <= queue_valid & (queue_column == 9'd511);
            stop_q <= stop;
            // a band overflows if its registered stop was high at one of its columns or if it
            // may have dropped a record
            if (queue_valid) begin
                band_overflowed <= ((queue_column != 9'd0) & band_overflowed) | stop_q | drop_possible;
            end
            band_overflowed_q <= band_overflowed | (queue_valid & (stop_q | drop_possible));
        end
    end

    always_comb begin
        entries_loaded = '0;
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
            entries_loaded = entries_loaded + 5'(entry_gates[e]);
        end
    end

    always @(posedge clk) begin
        if (checking) begin
            // feed
            if (feed_input_gate && !(feed_valid || feed_flush)) begin
                `ACCESS_FAIL("feed input gate", "the pins carry no beat and no flush");
            end
            if (feed_band_gate && !(band_opens || empty_band)) begin
                `ACCESS_FAIL("feed band gate", "no band opens at P0 and no flush makes an empty last band");
            end
            if (feed_descriptor_gate && !band_opens) begin
                `ACCESS_FAIL("feed descriptor gate", "no band opens at P0");
            end
            if (feed_row_valid_gate && !(band_opens || (p0_valid && p0_beat == 4'd15))) begin
                `ACCESS_FAIL("feed row mask gate", "no band opens at P0 and no row ends there");
            end

            // read-out
            if (pending_gate && !(band_done && any_bank_read)) begin
                `ACCESS_FAIL("pending band gate", "no band is handed over while a read-out runs");
            end

            // engine stages
            for (int k = 1; k <= 5; k++) begin
                if (stage_gates[k] && !at_stage[k - 1]) begin
                    `ACCESS_FAIL($sformatf("E%0d gate", k), $sformatf("no column is at E%0d", k - 1));
                end
                if (stage_band_gates[k] && !(at_stage[k - 1] && at_index[k - 1] == 9'd0)) begin
                    `ACCESS_FAIL($sformatf("E%0d band gate", k), $sformatf("no band's first column is at E%0d", k - 1));
                end
            end
            if (tile_gate && !(at_stage[4] && at_index[4][4:0] == 5'd31)) begin
                `ACCESS_FAIL("tile flag gate", "no tile's last column is at E4");
            end

            // queue
            if (entries_loaded > ((queue_valid) ? 5'(queue_count) : 5'd0)) begin
                `ACCESS_FAIL("queue entry gates", $sformatf("%0d entries load for %0d records offered", entries_loaded,
                                                    queue_valid ? queue_count : 2'd0));
            end
            if (loss_gate && !(queue_valid && (queue_column == 9'd0 || drop_possible))) begin
                `ACCESS_FAIL("queue loss gate", "no band's first column reaches the queue and no record can be dropped");
            end
            if (last_column_gate && !queue_valid) begin
                `ACCESS_FAIL("queue last-column gate", "no column reaches the queue");
            end
            if (overflow_gate && !(queue_last_q && band_overflowed_q)) begin
                `ACCESS_FAIL("overflow record gate", "no band that lost records or saw stop has just ended");
            end
        end

        // gates whose registers show in the next cycle
        if (checking_ahead) begin
            if (row_gates_q && !(word_valid_q || column_valid)) begin
                `ACCESS_FAIL("transposer row gate", "no word entered and no column left");
            end
            if (column_gate_q && !column_valid) begin
                `ACCESS_FAIL("transposer output gate", "no column left");
            end
            if (descriptor_gate_q && !(column_valid && column_index == 9'd0)) begin
                `ACCESS_FAIL("transposer descriptor gate", "no band's first column left");
            end
            if (active_gate_q && !(any_bank_read && bank_address[bank_read[1]] == 9'd0)) begin
                `ACCESS_FAIL("read-out descriptor gate", "no read-out started with word 0");
            end
            if (keep_gate_q && !(high_write && high_write_data[OPEN_BIT])) begin
                `ACCESS_FAIL("kept record gate", "no record that stays open was written at E5");
            end
            if (output_gate_q && !record_valid) begin
                `ACCESS_FAIL("queue output gate", "no record was sent");
            end
        end
    end

    // what the run exercised
    longint bank_writes = 0;
    longint bank_reads = 0;
    longint record_reads = 0;
    longint record_writes_16 = 0;
    longint record_writes_32 = 0;
    longint gate_cycles = 0;

    always @(posedge clk) begin
        if (checking) begin
            bank_writes += longint'($countones(bank_write));
            bank_reads += longint'($countones(bank_read));
            record_reads += longint'(high_read);
            record_writes_16 += longint'(high_write);
            record_writes_32 += longint'(low_write);
            gate_cycles += longint'($countones({feed_input_gate, feed_band_gate, feed_descriptor_gate,
                feed_row_valid_gate, pending_gate, active_gate, row_gates, column_gate, descriptor_gate,
                stage_gates, stage_band_gates, tile_gate, keep_gate, entry_gates, loss_gate,
                last_column_gate, overflow_gate, output_gate}));
        end
    end

    final begin
        $display("access check %m: bank writes %0d, bank reads %0d, record reads %0d, record writes %0d (512 x 16) and %0d (512 x 32), gate enables %0d",
                 bank_writes, bank_reads, record_reads, record_writes_16, record_writes_32, gate_cycles);
    end

endmodule

`undef ACCESS_FAIL

bind rle_part partition_access_check u_access_check (
    .clk(clk),
    .rst_n(rst_n),
    .feed_valid(feed_valid),
    .feed_first(feed_first),
    .feed_flush(feed_flush),
    .feed_row(feed_row),
    .feed_beat(feed_beat),
    .stop(stop),
    .record_valid(record_valid),
    .record_level(record_level),
    .band_done(done_valid),
    .word_valid(word_valid),
    .column_valid(column_valid),
    .column_index(column_index),
    .column_first_of_map(column_first_of_map),
    .queue_valid(engine_valid),
    .queue_column(engine_column),
    .queue_count(engine_count),
    .bank_read({u_band_store.gen_bank[1].u_bank.read, u_band_store.gen_bank[0].u_bank.read}),
    .bank_write({u_band_store.gen_bank[1].u_bank.write, u_band_store.gen_bank[0].u_bank.write}),
    .bank_address({u_band_store.gen_bank[1].u_bank.address, u_band_store.gen_bank[0].u_bank.address}),
    .low_read(u_run_engine.u_record_low.read),
    .low_read_address(u_run_engine.u_record_low.read_address),
    .low_write(u_run_engine.u_record_low.write),
    .low_write_address(u_run_engine.u_record_low.write_address),
    .high_read(u_run_engine.u_record_high.read),
    .high_read_address(u_run_engine.u_record_high.read_address),
    .high_write(u_run_engine.u_record_high.write),
    .high_write_address(u_run_engine.u_record_high.write_address),
    .high_write_data(u_run_engine.u_record_high.write_data),
    .feed_input_gate(u_feed_in.u_input_gate.enable),
    .feed_band_gate(u_feed_in.u_band_gate.enable),
    .feed_descriptor_gate(u_feed_in.u_descriptor_gate.enable),
    .feed_row_valid_gate(u_feed_in.u_row_valid_gate.enable),
    .pending_gate(u_band_store.u_pending_gate.enable),
    .active_gate(u_band_store.u_active_gate.enable),
    .row_gates({
        u_transposer.gen_row[31].u_row_gate.enable, u_transposer.gen_row[30].u_row_gate.enable,
        u_transposer.gen_row[29].u_row_gate.enable, u_transposer.gen_row[28].u_row_gate.enable,
        u_transposer.gen_row[27].u_row_gate.enable, u_transposer.gen_row[26].u_row_gate.enable,
        u_transposer.gen_row[25].u_row_gate.enable, u_transposer.gen_row[24].u_row_gate.enable,
        u_transposer.gen_row[23].u_row_gate.enable, u_transposer.gen_row[22].u_row_gate.enable,
        u_transposer.gen_row[21].u_row_gate.enable, u_transposer.gen_row[20].u_row_gate.enable,
        u_transposer.gen_row[19].u_row_gate.enable, u_transposer.gen_row[18].u_row_gate.enable,
        u_transposer.gen_row[17].u_row_gate.enable, u_transposer.gen_row[16].u_row_gate.enable,
        u_transposer.gen_row[15].u_row_gate.enable, u_transposer.gen_row[14].u_row_gate.enable,
        u_transposer.gen_row[13].u_row_gate.enable, u_transposer.gen_row[12].u_row_gate.enable,
        u_transposer.gen_row[11].u_row_gate.enable, u_transposer.gen_row[10].u_row_gate.enable,
        u_transposer.gen_row[9].u_row_gate.enable, u_transposer.gen_row[8].u_row_gate.enable,
        u_transposer.gen_row[7].u_row_gate.enable, u_transposer.gen_row[6].u_row_gate.enable,
        u_transposer.gen_row[5].u_row_gate.enable, u_transposer.gen_row[4].u_row_gate.enable,
        u_transposer.gen_row[3].u_row_gate.enable, u_transposer.gen_row[2].u_row_gate.enable,
        u_transposer.gen_row[1].u_row_gate.enable, u_transposer.gen_row[0].u_row_gate.enable}),
    .column_gate(u_transposer.u_output_gate.enable),
    .descriptor_gate(u_transposer.u_band_gate.enable),
    .stage_gates({
        u_run_engine.u_e5_gate.enable, u_run_engine.u_e4_gate.enable, u_run_engine.u_e3_gate.enable,
        u_run_engine.u_e2_gate.enable, u_run_engine.u_e1_gate.enable}),
    .stage_band_gates({
        u_run_engine.u_e5_band_gate.enable, u_run_engine.u_e4_band_gate.enable,
        u_run_engine.u_e3_band_gate.enable, u_run_engine.u_e2_band_gate.enable,
        u_run_engine.u_e1_band_gate.enable}),
    .tile_gate(u_run_engine.u_tile_gate.enable),
    .keep_gate(u_run_engine.u_e5_keep_gate.enable),
    .entry_gates({
        u_record_queue.gen_entry[15].u_entry_gate.enable, u_record_queue.gen_entry[14].u_entry_gate.enable,
        u_record_queue.gen_entry[13].u_entry_gate.enable, u_record_queue.gen_entry[12].u_entry_gate.enable,
        u_record_queue.gen_entry[11].u_entry_gate.enable, u_record_queue.gen_entry[10].u_entry_gate.enable,
        u_record_queue.gen_entry[9].u_entry_gate.enable, u_record_queue.gen_entry[8].u_entry_gate.enable,
        u_record_queue.gen_entry[7].u_entry_gate.enable, u_record_queue.gen_entry[6].u_entry_gate.enable,
        u_record_queue.gen_entry[5].u_entry_gate.enable, u_record_queue.gen_entry[4].u_entry_gate.enable,
        u_record_queue.gen_entry[3].u_entry_gate.enable, u_record_queue.gen_entry[2].u_entry_gate.enable,
        u_record_queue.gen_entry[1].u_entry_gate.enable, u_record_queue.gen_entry[0].u_entry_gate.enable}),
    .loss_gate(u_record_queue.u_loss_gate.enable),
    .last_column_gate(u_record_queue.u_column_gate.enable),
    .overflow_gate(u_record_queue.u_overflow_gate.enable),
    .output_gate(u_record_queue.u_output_gate.enable)
);
