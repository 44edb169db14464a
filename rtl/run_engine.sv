// Column run engine. One band column enters E0 per cycle, and while its open-run record
// {open, start, last} is read from the record macros, E0 to E2 find the run starts and ends that
// the column gives on its own. E3 joins the carried run, which either merges with the first fail
// group or closes by itself, and counts the closed runs. E4 picks the run records or one dense
// record and the record to keep, and E5 writes it back and hands the records to the queue.
// The macros are read only for the tiles that held an open run after the band before, from one
// flag per 32-column tile, and written only where the record changes.

module run_engine #(
    parameter int RUNS_PER_BAND = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // column and band descriptor at E0
    input  logic        column_valid,
    input  logic [8:0]  column_index,
    input  logic [31:0] column_data,
    input  logic [14:0] band,
    input  logic [3:0]  gap,
    input  logic [7:0]  map,
    input  logic        first_of_map,
    input  logic        last_of_map,
    input  logic [31:0] row_valid,

    // records of the column at E5
    output logic                              record_column_valid,
    output logic [8:0]                        record_column,
    output logic [14:0]                       record_band,
    output logic [7:0]                        record_map,
    output logic                              record_first_of_map,
    output logic                              record_dense,
    output logic [1:0]                        record_count,
    output logic [RUNS_PER_BAND-1:0][39:0]    record_body,
    output logic [14:0]                       record_start_band
);

    localparam int RUNS = RUNS_PER_BAND;
    localparam int LIMIT = RUNS_PER_BAND + 1;
    localparam int NUMBER_WIDTH = $clog2(LIMIT + 1);

    // ------------------------------------------------------------------
    // E0: masked column, run starts and ends, record read
    // ------------------------------------------------------------------

    logic [31:0] fail;
    logic [31:0] start_bits;
    logic [31:0] end_bits;
    logic        tail_open;
    logic        band_first;

    assign fail = column_data & row_valid;
    assign band_first = (column_index == 9'd0);

    run_finder u_finder (
        .fail(fail),
        .gap(gap),
        .run_start(start_bits),
        .run_end(end_bits),
        .tail_open(tail_open)
    );

    // E1 registers
    logic        e1_valid;
    logic        e1_band_first;
    logic [8:0]  e1_column;
    logic [31:0] e1_fail;
    logic [31:0] e1_start_bits;
    logic [31:0] e1_end_bits;
    logic        e1_tail_open;
    logic [14:0] e1_band;
    logic [3:0]  e1_gap;
    logic [7:0]  e1_map;
    logic        e1_first_of_map;
    logic        e1_last_of_map;
    logic        e1_clock;
    logic        e1_band_clock;

    clock_gate u_e1_gate (
        .clk(clk),
        .enable(column_valid),
        .test_enable(scan_en),
        .gated_clk(e1_clock)
    );

    clock_gate u_e1_band_gate (
        .clk(clk),
        .enable(column_valid & band_first),
        .test_enable(scan_en),
        .gated_clk(e1_band_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_valid <= 1'b0;
        end else begin
            e1_valid <= column_valid;
        end
    end

    always_ff @(posedge e1_clock) begin
        e1_band_first <= band_first;
        e1_column <= column_index;
        e1_fail <= fail;
        e1_start_bits <= start_bits;
        e1_end_bits <= end_bits;
        e1_tail_open <= tail_open;
    end

    always_ff @(posedge e1_band_clock) begin
        e1_band <= band;
        e1_gap <= gap;
        e1_map <= map;
        e1_first_of_map <= first_of_map;
        e1_last_of_map <= last_of_map;
    end

    // ------------------------------------------------------------------
    // E1: positions of the first starts and ends, last start, last fail
    // ------------------------------------------------------------------

    logic [RUNS-1:0][4:0]    start_position;
    logic [1:0]              start_number;
    logic [RUNS-1:0][4:0]    end_position;
    logic [NUMBER_WIDTH-1:0] end_number;
    logic [31:0]             start_bits_reversed;
    logic [31:0]             fail_reversed;
    logic [0:0][4:0]         last_start_reversed;
    logic [0:0][4:0]         last_fail_reversed;
    logic                    any_start;
    logic                    any_fail;

    first_set_bits #(
        .COUNT(RUNS),
        .LIMIT(2)
    ) u_first_starts (
        .bits(e1_start_bits),
        .position(start_position),
        .number(start_number)
    );

    first_set_bits #(
        .COUNT(RUNS),
        .LIMIT(LIMIT)
    ) u_first_ends (
        .bits(e1_end_bits),
        .position(end_position),
        .number(end_number)
    );

    // the last set bit is the first of the reversed word
    assign start_bits_reversed = {<<{e1_start_bits}};
    assign fail_reversed = {<<{e1_fail}};

    first_set_bits #(
        .COUNT(1),
        .LIMIT(1)
    ) u_last_start (
        .bits(start_bits_reversed),
        .position(last_start_reversed),
        .number(any_start)
    );

    first_set_bits #(
        .COUNT(1),
        .LIMIT(1)
    ) u_last_fail (
        .bits(fail_reversed),
        .position(last_fail_reversed),
        .number(any_fail)
    );

    // every fail group has a start
    always_ff @(posedge clk) begin
        if (e1_valid) begin
            assert (any_start == any_fail);
        end
    end

    // E2 registers
    logic                    e2_valid;
    logic                    e2_band_first;
    logic [8:0]              e2_column;
    logic [RUNS-1:0][4:0]    e2_start_position;
    logic [1:0]              e2_start_number;
    logic [RUNS-1:0][4:0]    e2_end_position;
    logic [NUMBER_WIDTH-1:0] e2_end_number;
    logic [4:0]              e2_last_start;
    logic [4:0]              e2_last_fail;
    logic                    e2_any_fail;
    logic                    e2_tail_open;
    logic [14:0]             e2_band;
    logic [3:0]              e2_gap;
    logic [7:0]              e2_map;
    logic                    e2_first_of_map;
    logic                    e2_last_of_map;
    logic                    e2_clock;
    logic                    e2_band_clock;

    clock_gate u_e2_gate (
        .clk(clk),
        .enable(e1_valid),
        .test_enable(scan_en),
        .gated_clk(e2_clock)
    );

    clock_gate u_e2_band_gate (
        .clk(clk),
        .enable(e1_valid & e1_band_first),
        .test_enable(scan_en),
        .gated_clk(e2_band_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
        end
    end

    always_ff @(posedge e2_clock) begin
        e2_band_first <= e1_band_first;
        e2_column <= e1_column;
        e2_start_position <= start_position;
        e2_start_number <= start_number;
        e2_end_position <= end_position;
        e2_end_number <= end_number;
        e2_last_start <= ~last_start_reversed[0];
        e2_last_fail <= ~last_fail_reversed[0];
        e2_any_fail <= any_fail;
        e2_tail_open <= e1_tail_open;
    end

    always_ff @(posedge e2_band_clock) begin
        e2_band <= e1_band;
        e2_gap <= e1_gap;
        e2_map <= e1_map;
        e2_first_of_map <= e1_first_of_map;
        e2_last_of_map <= e1_last_of_map;
    end

    // ------------------------------------------------------------------
    // E2: bounds that need only the column and the gap
    // ------------------------------------------------------------------

    // The carried run reaches the first fail x0 when x0 + 31 - gap <= last[4:0], and is near enough
    // to close in this band when last[4:0] >= 31 - gap, both with last in the previous band.
    logic [5:0] merge_floor;

    assign merge_floor = {1'b0, e2_start_position[0]} + {2'b01, ~e2_gap};

    // E3 registers
    logic                    e3_valid;
    logic                    e3_band_first;
    logic [8:0]              e3_column;
    logic [RUNS-1:0][4:0]    e3_start_position;
    logic                    e3_single_start;
    logic [RUNS-1:0][4:0]    e3_end_position;
    logic [NUMBER_WIDTH-1:0] e3_end_number;
    logic [4:0]              e3_last_start;
    logic [4:0]              e3_last_fail;
    logic                    e3_any_fail;
    logic                    e3_tail_open;
    logic [5:0]              e3_merge_floor;
    logic [14:0]             e3_band;
    logic [14:0]             e3_band_previous;
    logic [4:0]              e3_near_floor;
    logic [7:0]              e3_map;
    logic                    e3_first_of_map;
    logic                    e3_last_of_map;
    logic                    e3_clock;
    logic                    e3_band_clock;

    clock_gate u_e3_gate (
        .clk(clk),
        .enable(e2_valid),
        .test_enable(scan_en),
        .gated_clk(e3_clock)
    );

    clock_gate u_e3_band_gate (
        .clk(clk),
        .enable(e2_valid & e2_band_first),
        .test_enable(scan_en),
        .gated_clk(e3_band_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e3_valid <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
        end
    end

    always_ff @(posedge e3_clock) begin
        e3_band_first <= e2_band_first;
        e3_column <= e2_column;
        e3_start_position <= e2_start_position;
        e3_single_start <= (e2_start_number == 2'd1);
        e3_end_position <= e2_end_position;
        e3_end_number <= e2_end_number;
        e3_last_start <= e2_last_start;
        e3_last_fail <= e2_last_fail;
        e3_any_fail <= e2_any_fail;
        e3_tail_open <= e2_tail_open;
        e3_merge_floor <= merge_floor;
    end

    always_ff @(posedge e3_band_clock) begin
        e3_band <= e2_band;
        e3_band_previous <= e2_band - 15'd1;
        e3_near_floor <= {1'b1, ~e2_gap};
        e3_map <= e2_map;
        e3_first_of_map <= e2_first_of_map;
        e3_last_of_map <= e2_last_of_map;
    end

    // ------------------------------------------------------------------
    // Tile flags
    // ------------------------------------------------------------------

    // Bit i of tile_open is set when tile k + 1 + i (mod 16) held an open run after the band
    // before, k being the last tile that E4 finished. E4 shifts in its tile's flag at the tile's
    // last column. E0 and E3 are at most one tile ahead of E4, so their tile's flag is bit 0 once
    // E4 has finished the tile before and bit 1 until then. Two neighbouring tiles differ in the
    // lowest bit of their number, which is therefore all that is compared.
    logic [15:0] tile_open;
    logic        e4_valid;
    logic [8:0]  e4_column;
    logic        e4_tile_done;
    logic        e0_tile_open;
    logic        e3_tile_open;

    assign e4_tile_done = ~e4_valid & (e4_column[4:0] == 5'd31);
    assign e0_tile_open = ((e4_column[5] == column_index[5]) | e4_tile_done) ? tile_open[0] : tile_open[1];
    assign e3_tile_open = ((e4_column[5] == e3_column[5]) | e4_tile_done) ? tile_open[0] : tile_open[1];

    // ------------------------------------------------------------------
    // E3: join the carried run and count the closed runs
    // ------------------------------------------------------------------

    logic [31:0] record_low;
    logic [15:0] record_high;
    logic [6:0]  unused_spare;
    logic        carried_open;
    logic [19:0] carried_start;
    logic [19:0] carried_last;
    logic        record_held;
    logic        open_in;
    logic        near;
    logic        merge_near;
    logic        merge;
    logic        virtual_end;
    logic        open_at_end;
    logic [2:0]  band_closed;
    logic [2:0]  closed;
    logic        dense;

    assign unused_spare = record_high[15:9];
    assign carried_open = record_high[8];
    assign carried_start = {record_high[7:0], record_low[31:20]};
    assign carried_last = record_low[19:0];

    // A first-of-map band ignores what the macros hold, and a column whose tile held no open run
    // was not read, so its read register still holds an earlier column's record.
    assign record_held = ~e3_first_of_map & e3_tile_open;
    assign open_in = carried_open & record_held;

    assign near = (carried_last[19:5] == e3_band_previous) & (carried_last[4:0] >= e3_near_floor);
    assign merge_near = e3_any_fail & (e3_merge_floor <= {1'b0, carried_last[4:0]});

    // A carried run whose last fail lies further back than gap + 1 rows (the gap was lowered in the
    // map) can no longer be extended, so it closes at the band's first row.
    assign merge = open_in & near & merge_near;
    assign virtual_end = open_in & ~(near & merge_near);
    assign open_at_end = e3_any_fail & e3_tail_open;

    assign band_closed = 3'(virtual_end) + 3'(e3_end_number);
    assign closed = band_closed + 3'(e3_last_of_map & open_at_end);
    assign dense = (closed > 3'(RUNS));

    // E4 registers
    logic                 e4_band_first;
    logic [RUNS-1:0][4:0] e4_start_position;
    logic                 e4_single_start;
    logic [RUNS-1:0][4:0] e4_end_position;
    logic [4:0]           e4_last_start;
    logic [4:0]           e4_last_fail;
    logic                 e4_any_fail;
    logic                 e4_open_in;
    logic                 e4_merge;
    logic                 e4_virtual_end;
    logic                 e4_open_at_end;
    logic [2:0]           e4_band_closed;
    logic [1:0]           e4_closed;
    logic                 e4_dense;
    logic [19:0]          e4_carried_start;
    logic [19:0]          e4_carried_last;
    logic [14:0]          e4_band;
    logic [7:0]           e4_map;
    logic                 e4_first_of_map;
    logic                 e4_last_of_map;
    logic                 e4_clock;
    logic                 e4_band_clock;

    clock_gate u_e4_gate (
        .clk(clk),
        .enable(e3_valid),
        .test_enable(scan_en),
        .gated_clk(e4_clock)
    );

    clock_gate u_e4_band_gate (
        .clk(clk),
        .enable(e3_valid & e3_band_first),
        .test_enable(scan_en),
        .gated_clk(e4_band_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e4_valid <= 1'b0;
        end else begin
            e4_valid <= e3_valid;
        end
    end

    always_ff @(posedge e4_clock) begin
        e4_band_first <= e3_band_first;
        e4_column <= e3_column;
        e4_start_position <= e3_start_position;
        e4_single_start <= e3_single_start;
        e4_end_position <= e3_end_position;
        e4_last_start <= e3_last_start;
        e4_last_fail <= e3_last_fail;
        e4_any_fail <= e3_any_fail;
        e4_open_in <= open_in;
        e4_merge <= merge;
        e4_virtual_end <= virtual_end;
        e4_open_at_end <= open_at_end;
        e4_band_closed <= band_closed;
        e4_closed <= closed[1:0];
        e4_dense <= dense;
        e4_carried_start <= carried_start;
        e4_carried_last <= carried_last;
    end

    always_ff @(posedge e4_band_clock) begin
        e4_band <= e3_band;
        e4_map <= e3_map;
        e4_first_of_map <= e3_first_of_map;
        e4_last_of_map <= e3_last_of_map;
    end

    // ------------------------------------------------------------------
    // E4: pick the records and the record to keep
    // ------------------------------------------------------------------

    logic [19:0]           final_last;
    logic [RUNS-1:0][19:0] start_row;
    logic [RUNS-1:0][19:0] end_row;
    logic [39:0]           dense_body;
    logic [RUNS-1:0][39:0] body;
    logic [1:0]            count;
    logic [14:0]           start_band;
    logic                  keep_open;
    logic [19:0]           keep_start;

    assign final_last = e4_any_fail ? {e4_band, e4_last_fail} : e4_carried_last;

    for (genvar i = 0; i < RUNS; i++) begin : gen_slot
        if (i == 0) begin : gen_first_start
            assign start_row[i] = e4_open_in ? e4_carried_start : {e4_band, e4_start_position[0]};
        end else begin : gen_band_start
            // with a carried run that did not merge, band starts move one slot down
            assign start_row[i] = {e4_band, (e4_open_in & ~e4_merge) ? e4_start_position[i - 1] : e4_start_position[i]};
        end

        if (i == 0) begin : gen_first_end
            always_comb begin
                end_row[i] = final_last;
                if (e4_band_closed != 3'd0) begin
                    end_row[i] = e4_virtual_end ? e4_carried_last : {e4_band, e4_end_position[0]};
                end
            end
        end else begin : gen_band_end
            always_comb begin
                end_row[i] = final_last;
                if (e4_band_closed > 3'(i)) begin
                    end_row[i] = {e4_band, e4_virtual_end ? e4_end_position[i - 1] : e4_end_position[i]};
                end
            end
        end
    end

    // a dense record keeps the start of the run carried into the band
    assign dense_body = {e4_band, e4_open_in, e4_open_in ? e4_carried_start : 20'd0, 4'd0};

    for (genvar i = 0; i < RUNS; i++) begin : gen_body
        if (i == 0) begin : gen_first_body
            assign body[i] = e4_dense ? dense_body : {start_row[i], end_row[i]};
        end else begin : gen_run_body
            assign body[i] = {start_row[i], end_row[i]};
        end
    end

    assign count = e4_dense ? 2'd1 : e4_closed;
    assign start_band = (e4_dense & ~e4_open_in) ? e4_band : start_row[0][19:5];

    assign keep_open = e4_open_at_end & ~e4_last_of_map;
    assign keep_start = (e4_any_fail & ~(e4_merge & e4_single_start)) ? {e4_band, e4_last_start} : e4_carried_start;

    // A record is written when it is or was open. In a map's first band every column writes its
    // open bit, to clear what an earlier map or the power-up state left in the macros.
    logic record_write;

    assign record_write = e4_valid & (keep_open | e4_open_in | e4_first_of_map);

    // E5 registers
    logic                  e5_valid;
    logic                  e5_record_write;
    logic [8:0]            e5_column;
    logic                  e5_dense;
    logic [1:0]            e5_count;
    logic [RUNS-1:0][39:0] e5_body;
    logic [14:0]           e5_start_band;
    logic                  e5_keep_open;
    logic [19:0]           e5_keep_start;
    logic [19:0]           e5_keep_last;
    logic [14:0]           e5_band;
    logic [7:0]            e5_map;
    logic                  e5_first_of_map;
    logic                  e5_clock;
    logic                  e5_band_clock;

    clock_gate u_e5_gate (
        .clk(clk),
        .enable(e4_valid),
        .test_enable(scan_en),
        .gated_clk(e5_clock)
    );

    clock_gate u_e5_band_gate (
        .clk(clk),
        .enable(e4_valid & e4_band_first),
        .test_enable(scan_en),
        .gated_clk(e5_band_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e5_valid <= 1'b0;
            e5_record_write <= 1'b0;
        end else begin
            e5_valid <= e4_valid;
            e5_record_write <= record_write;
        end
    end

    always_ff @(posedge e5_clock) begin
        e5_column <= e4_column;
        e5_dense <= e4_dense;
        e5_count <= count;
        e5_body <= body;
        e5_start_band <= start_band;
        e5_keep_open <= keep_open;
    end

    // start and last of a closed record are never read, so they keep their last values
    logic e5_keep_clock;

    clock_gate u_e5_keep_gate (
        .clk(clk),
        .enable(e4_valid & keep_open),
        .test_enable(scan_en),
        .gated_clk(e5_keep_clock)
    );

    always_ff @(posedge e5_keep_clock) begin
        e5_keep_start <= keep_start;
        e5_keep_last <= final_last;
    end

    always_ff @(posedge e5_band_clock) begin
        e5_band <= e4_band;
        e5_map <= e4_map;
        e5_first_of_map <= e4_first_of_map;
    end

    // tile flags of this band
    logic tile_open_before;
    logic tile_open_so_far;
    logic tile_end;
    logic tile_clock;

    assign tile_open_so_far = ((e4_column[4:0] != 5'd0) & tile_open_before) | keep_open;
    assign tile_end = e4_valid & (e4_column[4:0] == 5'd31);

    always_ff @(posedge e5_clock) begin
        tile_open_before <= tile_open_so_far;
    end

    clock_gate u_tile_gate (
        .clk(clk),
        .enable(tile_end),
        .test_enable(scan_en),
        .gated_clk(tile_clock)
    );

    always_ff @(posedge tile_clock or negedge rst_n) begin
        if (!rst_n) begin
            tile_open <= 16'd0;
        end else begin
            tile_open <= {tile_open_so_far, tile_open[15:1]};
        end
    end

    // ------------------------------------------------------------------
    // E5: write back and hand over
    // ------------------------------------------------------------------

    logic [47:0] keep_record;
    logic        record_read;
    logic        record_low_write;

    assign keep_record = {7'd0, e5_keep_open, e5_keep_start, e5_keep_last};

    // A record whose open bit is clear counts as all zeros, so only an open record needs its low
    // half written.
    assign record_read = column_valid & ~first_of_map & e0_tile_open;
    assign record_low_write = e5_record_write & e5_keep_open;

    // record macros, read at E0 on port A and written at E5 on port B
    sram_2p_512x32 u_record_low (
        .clk(clk),
        .rst_n(rst_n),
        .read(record_read),
        .read_address(column_index),
        .read_data(record_low),
        .write(record_low_write),
        .write_address(e5_column),
        .write_data(keep_record[31:0])
    );

    sram_2p_512x16 u_record_high (
        .clk(clk),
        .rst_n(rst_n),
        .read(record_read),
        .read_address(column_index),
        .read_data(record_high),
        .write(e5_record_write),
        .write_address(e5_column),
        .write_data(keep_record[47:32])
    );

    // A power-up state can break this invariant before the first reset, so it waits for one.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // the flag found at E3 is the one that issued the read at E0
    read_flag_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) e3_valid |-> (record_held == $past(record_read, 3)));

    assign record_column_valid = e5_valid;
    assign record_column = e5_column;
    assign record_band = e5_band;
    assign record_map = e5_map;
    assign record_first_of_map = e5_first_of_map;
    assign record_dense = e5_dense;
    assign record_count = e5_count;
    assign record_body = e5_body;
    assign record_start_band = e5_start_band;

endmodule
