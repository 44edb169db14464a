// Record queue, overflow record and record output. Up to RUNS_PER_BAND run records or one dense
// record enter per cycle, and records that find no free entry are dropped, the newest first. Each
// band's drops and stop cycles are summed and, after the band's last column, make or extend the
// overflow record. A grant sampled at the input register sends the oldest queued record (or the
// overflow record) through the output register in the next cycle.

module record_queue #(
    parameter int RUNS_PER_BAND = 3,
    parameter int QUEUE_DEPTH = 16
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,

    // records of one column from the engine
    input  logic                           in_valid,
    input  logic [8:0]                     in_column,
    input  logic [14:0]                    in_band,
    input  logic [7:0]                     in_map,
    input  logic                           in_first_of_map,
    input  logic                           in_dense,
    input  logic [1:0]                     in_count,
    input  logic [RUNS_PER_BAND-1:0][39:0] in_body,
    input  logic [14:0]                    in_start_band,

    // partition pins
    input  logic                           record_grant,
    input  logic                           record_grant_overflow,
    input  logic                           stop,
    output logic                           record_valid,
    output logic [61:0]                    record_data,
    output logic [4:0]                     record_level,
    output logic                           record_overflow
);

    localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
    localparam int LEVEL_WIDTH = $clog2(QUEUE_DEPTH + 1);

    // input registers
    logic grant_q;
    logic grant_overflow_q;
    logic stop_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_q <= 1'b0;
            grant_overflow_q <= 1'b0;
            stop_q <= 1'b0;
        end else begin
            grant_q <= record_grant;
            grant_overflow_q <= record_grant_overflow;
            stop_q <= stop;
        end
    end

    // ------------------------------------------------------------------
    // queue
    // ------------------------------------------------------------------

    // entry: dense, map, column, run {start, end} or dense {band, carried valid, carried start, 0}
    logic [57:0]                   entry [QUEUE_DEPTH];
    logic [POINTER_WIDTH-1:0]      write_pointer;
    logic [POINTER_WIDTH-1:0]      read_pointer;
    logic [LEVEL_WIDTH-1:0]        level;
    logic                          pop;
    logic [LEVEL_WIDTH-1:0]        space;
    logic [1:0]                    offered;
    logic [1:0]                    accepted;
    logic [1:0]                    dropped;

    // a record popped in this cycle frees its entry for this cycle's records
    assign pop = grant_q & (level != '0);
    assign space = LEVEL_WIDTH'(QUEUE_DEPTH) - level + LEVEL_WIDTH'(pop);
    assign offered = in_valid ? in_count : 2'd0;
    assign accepted = (LEVEL_WIDTH'(offered) > space) ? space[1:0] : offered;
    assign dropped = offered - accepted;

    // A power-up state can break these invariants before the first reset, so they wait for one.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    grant_with_record: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(grant_q && level == '0));

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
        logic [POINTER_WIDTH-1:0] slot;
        logic                     load;
        logic [39:0]              body;
        logic [57:0]              value;
        logic                     entry_clock;

        assign slot = POINTER_WIDTH'(e) - write_pointer;
        assign load = (POINTER_WIDTH'(accepted) > slot);

        always_comb begin
            body = in_body[0];
            for (int i = 1; i < RUNS_PER_BAND; i++) begin
                if (slot == POINTER_WIDTH'(i)) begin
                    body = in_body[i];
                end
            end
        end

        clock_gate u_entry_gate (
            .clk(clk),
            .enable(load),
            .test_enable(scan_en),
            .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            value <= {in_dense, in_map, in_column, body};
        end

        assign entry[e] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            level <= '0;
        end else begin
            write_pointer <= write_pointer + POINTER_WIDTH'(accepted);
            read_pointer <= read_pointer + POINTER_WIDTH'(pop);
            level <= level + LEVEL_WIDTH'(accepted) - LEVEL_WIDTH'(pop);
        end
    end

    assign record_level = level;

    // ------------------------------------------------------------------
    // band loss accounting
    // ------------------------------------------------------------------

    // Only a column's first record can carry a start from an earlier band, and it is dropped only
    // when the whole column is.
    logic        band_first;
    logic        first_dropped;
    logic [14:0] lowest_base;
    logic [10:0] band_dropped;
    logic        band_stopped;
    logic [14:0] band_lowest;
    logic        band_done;
    logic [14:0] done_band;
    logic [7:0]  done_map;

    assign band_first = (in_column == 9'd0);
    assign first_dropped = (offered != 2'd0) & (accepted == 2'd0);
    assign lowest_base = band_first ? in_band : band_lowest;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_stopped <= 1'b0;
            band_done <= 1'b0;
        end else begin
            band_done <= in_valid & (in_column == 9'd511);
            if (in_valid) begin
                band_stopped <= (~band_first & band_stopped) | stop_q;
            end
        end
    end

    // Drops and the lowest start change only at a band's first column or when a record is dropped.
    logic loss_clock;

    clock_gate u_loss_gate (
        .clk(clk),
        .enable(in_valid & (band_first | (dropped != 2'd0))),
        .test_enable(scan_en),
        .gated_clk(loss_clock)
    );

    always_ff @(posedge loss_clock or negedge rst_n) begin
        if (!rst_n) begin
            band_dropped <= 11'd0;
            band_lowest <= 15'd0;
        end else begin
            band_dropped <= (band_first ? 11'd0 : band_dropped) + 11'(dropped);
            band_lowest <= (first_dropped && in_start_band < lowest_base) ? in_start_band : lowest_base;
        end
    end

    // band of the last column
    logic column_clock;

    clock_gate u_column_gate (
        .clk(clk),
        .enable(in_valid),
        .test_enable(scan_en),
        .gated_clk(column_clock)
    );

    always_ff @(posedge column_clock or negedge rst_n) begin
        if (!rst_n) begin
            done_band <= 15'd0;
            done_map <= 8'd0;
        end else begin
            done_band <= in_band;
            done_map <= in_map;
        end
    end

    // ------------------------------------------------------------------
    // overflow record
    // ------------------------------------------------------------------

    logic        overflow_valid;
    logic [7:0]  first_map;
    logic [14:0] first_band;
    logic [7:0]  last_map;
    logic [14:0] last_band;
    logic [13:0] lost;
    logic        band_overflow;
    logic        fresh;
    logic [14:0] lost_sum;

    assign band_overflow = band_done & (band_stopped | (band_dropped != 11'd0));

    // Map numbers repeat, so the record's first map is told from later ones by this flag, which is
    // set when the record is made and cleared by the first column of a map's first band.
    logic first_map_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_map_open <= 1'b0;
        end else if (in_valid && band_first && in_first_of_map) begin
            first_map_open <= 1'b0;
        end else if (band_overflow && fresh) begin
            first_map_open <= 1'b1;
        end
    end

    // an update in the cycle of the record's grant starts a new record
    assign fresh = ~overflow_valid | grant_overflow_q;
    assign lost_sum = {1'b0, lost} + {4'd0, band_dropped};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_valid <= 1'b0;
        end else if (band_overflow) begin
            overflow_valid <= 1'b1;
        end else if (grant_overflow_q) begin
            overflow_valid <= 1'b0;
        end
    end

    logic overflow_clock;

    clock_gate u_overflow_gate (
        .clk(clk),
        .enable(band_overflow),
        .test_enable(scan_en),
        .gated_clk(overflow_clock)
    );

    always_ff @(posedge overflow_clock or negedge rst_n) begin
        if (!rst_n) begin
            first_map <= 8'd0;
            first_band <= 15'd0;
            last_map <= 8'd0;
            last_band <= 15'd0;
            lost <= 14'd0;
        end else begin
            last_map <= done_map;
            last_band <= done_band;
            if (fresh) begin
                first_map <= done_map;
                first_band <= band_lowest;
                lost <= {3'd0, band_dropped};
            end else begin
                lost <= lost_sum[14] ? 14'h3FFF : lost_sum[13:0];
                if (first_map_open && band_lowest < first_band) begin
                    first_band <= band_lowest;
                end
            end
        end
    end

    grant_overflow_with_record: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(grant_overflow_q && (!overflow_valid || grant_q)));

    assign record_overflow = overflow_valid;

    // ------------------------------------------------------------------
    // output register
    // ------------------------------------------------------------------

    logic [57:0] head;
    logic        send;
    logic        output_clock;

    assign head = entry[read_pointer];
    assign send = pop | (grant_overflow_q & overflow_valid);

    clock_gate u_output_gate (
        .clk(clk),
        .enable(send),
        .test_enable(scan_en),
        .gated_clk(output_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= send;
        end
    end

    always_ff @(posedge output_clock) begin
        if (pop) begin
            record_data <= {1'b0, head[57], head[56:0], 3'd0};
        end else begin
            record_data <= {2'b10, first_map, first_band, last_map, last_band, lost};
        end
    end

endmodule
