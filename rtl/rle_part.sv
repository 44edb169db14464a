// Column-run partition: 512 columns from feed to records

module rle_part #(
    parameter int RUNS_PER_BAND = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    // feed from the ingress
    input  logic        feed_valid,
    input  logic        feed_first,
    input  logic        feed_flush,
    input  logic [19:0] feed_row,
    input  logic [3:0]  feed_beat,
    input  logic [31:0] feed_data,
    input  logic [3:0]  cfg_gap,
    input  logic [7:0]  cfg_map,

    // Records to the arbiter. A grant (record_grant or record_grant_overflow) sampled high at clk
    // edge N puts its record on record_data with record_valid high from edge N+1 to edge N+2, and
    // a granted run or dense record leaves record_level at the same edge N+1. The grant input
    // register and the output register are the only flops on that path.
    output logic        record_valid,
    output logic [61:0] record_data,
    output logic [4:0]  record_level,
    output logic        record_overflow,
    input  logic        record_grant,
    input  logic        record_grant_overflow,
    input  logic        stop,

    // test
    input  logic        scan_en,
    input  logic [11:0] scan_in,
    output logic [11:0] scan_out
);

    // chains are stitched after placement
    logic [11:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out = 12'd0;

    // feed and band tracking
    logic        write_valid;
    logic        write_bank;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic        done_valid;
    logic        done_bank;
    logic [14:0] done_band;
    logic [3:0]  done_gap;
    logic [7:0]  done_map;
    logic        done_first_of_map;
    logic        done_last_of_map;
    logic [31:0] done_row_valid;

    feed_in u_feed_in (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .feed_valid(feed_valid),
        .feed_first(feed_first),
        .feed_flush(feed_flush),
        .feed_row(feed_row),
        .feed_beat(feed_beat),
        .feed_data(feed_data),
        .cfg_gap(cfg_gap),
        .cfg_map(cfg_map),
        .write_valid(write_valid),
        .write_bank(write_bank),
        .write_address(write_address),
        .write_data(write_data),
        .done_valid(done_valid),
        .done_bank(done_bank),
        .done_band(done_band),
        .done_gap(done_gap),
        .done_map(done_map),
        .done_first_of_map(done_first_of_map),
        .done_last_of_map(done_last_of_map),
        .done_row_valid(done_row_valid)
    );

    // banks and read-out
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_tile_end;
    logic [3:0]  word_tile;
    logic [14:0] read_band;
    logic [3:0]  read_gap;
    logic [7:0]  read_map;
    logic        read_first_of_map;
    logic        read_last_of_map;
    logic [31:0] read_row_valid;

    band_store u_band_store (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write_valid(write_valid),
        .write_bank(write_bank),
        .write_address(write_address),
        .write_data(write_data),
        .done_valid(done_valid),
        .done_bank(done_bank),
        .done_band(done_band),
        .done_gap(done_gap),
        .done_map(done_map),
        .done_first_of_map(done_first_of_map),
        .done_last_of_map(done_last_of_map),
        .done_row_valid(done_row_valid),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_tile_end(word_tile_end),
        .word_tile(word_tile),
        .read_band(read_band),
        .read_gap(read_gap),
        .read_map(read_map),
        .read_first_of_map(read_first_of_map),
        .read_last_of_map(read_last_of_map),
        .read_row_valid(read_row_valid)
    );

    // transposer
    logic        column_valid;
    logic [8:0]  column_index;
    logic [31:0] column_data;
    logic [14:0] column_band;
    logic [3:0]  column_gap;
    logic [7:0]  column_map;
    logic        column_first_of_map;
    logic        column_last_of_map;
    logic [31:0] column_row_valid;

    transposer u_transposer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_tile_end(word_tile_end),
        .word_tile(word_tile),
        .read_band(read_band),
        .read_gap(read_gap),
        .read_map(read_map),
        .read_first_of_map(read_first_of_map),
        .read_last_of_map(read_last_of_map),
        .read_row_valid(read_row_valid),
        .column_valid(column_valid),
        .column_index(column_index),
        .column_data(column_data),
        .band(column_band),
        .gap(column_gap),
        .map(column_map),
        .first_of_map(column_first_of_map),
        .last_of_map(column_last_of_map),
        .row_valid(column_row_valid)
    );

    // run engine
    logic                                  engine_valid;
    logic [8:0]                            engine_column;
    logic [14:0]                           engine_band;
    logic [7:0]                            engine_map;
    logic                                  engine_first_of_map;
    logic                                  engine_dense;
    logic [1:0]                            engine_count;
    logic [RUNS_PER_BAND-1:0][39:0]        engine_body;
    logic [14:0]                           engine_start_band;

    run_engine #(
        .RUNS_PER_BAND(RUNS_PER_BAND)
    ) u_run_engine (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .column_valid(column_valid),
        .column_index(column_index),
        .column_data(column_data),
        .band(column_band),
        .gap(column_gap),
        .map(column_map),
        .first_of_map(column_first_of_map),
        .last_of_map(column_last_of_map),
        .row_valid(column_row_valid),
        .record_column_valid(engine_valid),
        .record_column(engine_column),
        .record_band(engine_band),
        .record_map(engine_map),
        .record_first_of_map(engine_first_of_map),
        .record_dense(engine_dense),
        .record_count(engine_count),
        .record_body(engine_body),
        .record_start_band(engine_start_band)
    );

    // record queue and output
    record_queue #(
        .RUNS_PER_BAND(RUNS_PER_BAND)
    ) u_record_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(engine_valid),
        .in_column(engine_column),
        .in_band(engine_band),
        .in_map(engine_map),
        .in_first_of_map(engine_first_of_map),
        .in_dense(engine_dense),
        .in_count(engine_count),
        .in_body(engine_body),
        .in_start_band(engine_start_band),
        .record_grant(record_grant),
        .record_grant_overflow(record_grant_overflow),
        .stop(stop),
        .record_valid(record_valid),
        .record_data(record_data),
        .record_level(record_level),
        .record_overflow(record_overflow)
    );

endmodule
