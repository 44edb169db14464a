// Ornans-RLE top level: ingress, feed stations, four partitions, record arbiter, FIFO and link

module ornans_rle (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rec_clk,
    input  logic         rec_rst_n,

    input  logic         fail_valid,
    input  logic [23:0]  fail_tag,
    input  logic [127:0] fail_data,

    input  logic [143:0] exp_in,
    output logic [143:0] exp_out,

    output logic         link_valid,
    output logic [63:0]  link_data,
    input  logic         link_ready,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [54:0]  scan_in,
    output logic [54:0]  scan_out
);

    // resets
    //
    // Each domain's own reset is synchronized on both edges. The FIFO pointers and their synchronizers
    // take the power-on reset, asserted only while both pins are low and released in each domain by its
    // own clock.
    logic main_rst_n;
    logic record_rst_n;
    logic por_n;
    logic main_por_n;
    logic record_por_n;

    assign por_n = rst_n | rec_rst_n;

    reset_sync #(
        .ASYNC_ASSERT(1'b0)
    ) u_reset_main (
        .clk(clk),
        .reset_in_n(rst_n),
        .test_mode(test_mode),
        .reset_out_n(main_rst_n)
    );

    reset_sync #(
        .ASYNC_ASSERT(1'b0)
    ) u_reset_record (
        .clk(rec_clk),
        .reset_in_n(rec_rst_n),
        .test_mode(test_mode),
        .reset_out_n(record_rst_n)
    );

    reset_sync #(
        .ASYNC_ASSERT(1'b1)
    ) u_reset_main_por (
        .clk(clk),
        .reset_in_n(por_n),
        .test_mode(test_mode),
        .reset_out_n(main_por_n)
    );

    reset_sync #(
        .ASYNC_ASSERT(1'b1)
    ) u_reset_record_por (
        .clk(rec_clk),
        .reset_in_n(por_n),
        .test_mode(test_mode),
        .reset_out_n(record_por_n)
    );

    // pass-through bus
    logic [143:0] exp_middle;

    exp_station u_exp_station_a (
        .clk(clk),
        .exp_in(exp_in),
        .exp_out(exp_middle)
    );

    exp_station u_exp_station_b (
        .clk(clk),
        .exp_in(exp_middle),
        .exp_out(exp_out)
    );

    // ingress, stages I0 and I1
    logic         beat_valid;
    logic         beat_first;
    logic         beat_flush;
    logic [19:0]  beat_row;
    logic [3:0]   beat_number;
    logic [127:0] beat_data;
    logic [3:0]   gap_length;
    logic [7:0]   map_number;
    logic         error_grant;
    logic         error_pending;
    logic         error_valid;
    logic [61:0]  error_record;

    fail_ingress u_fail_ingress (
        .clk(clk),
        .rst_n(main_rst_n),
        .scan_en(scan_en),
        .fail_valid(fail_valid),
        .fail_tag(fail_tag),
        .fail_data(fail_data),
        .beat_valid(beat_valid),
        .beat_first(beat_first),
        .beat_flush(beat_flush),
        .beat_row(beat_row),
        .beat_number(beat_number),
        .beat_data(beat_data),
        .gap_length(gap_length),
        .map_number(map_number),
        .error_grant(error_grant),
        .error_pending(error_pending),
        .error_valid(error_valid),
        .error_record(error_record)
    );

    // partition interfaces
    logic [3:0]        feed_valid;
    logic [3:0]        feed_first;
    logic [3:0]        feed_flush;
    logic [3:0][19:0]  feed_row;
    logic [3:0][3:0]   feed_beat;
    logic [3:0][31:0]  feed_data;
    logic [3:0][3:0]   cfg_gap;
    logic [3:0][7:0]   cfg_map;
    logic [3:0]        record_valid;
    logic [3:0][61:0]  record_data;
    logic [3:0][4:0]   record_level;
    logic [3:0]        record_overflow;
    logic [3:0]        record_grant;
    logic [3:0]        record_grant_overflow;
    logic              fifo_stop;
    logic [8:0]        fifo_level;

    // partition 0, columns 0 to 511
    feed_station u_feed_station0 (
        .clk(clk),
        .rst_n(main_rst_n),
        .beat_valid(beat_valid),
        .beat_first(beat_first),
        .beat_flush(beat_flush),
        .beat_row(beat_row),
        .beat_number(beat_number),
        .beat_data(beat_data[31:0]),
        .gap_length(gap_length),
        .map_number(map_number),
        .feed_valid(feed_valid[0]),
        .feed_first(feed_first[0]),
        .feed_flush(feed_flush[0]),
        .feed_row(feed_row[0]),
        .feed_beat(feed_beat[0]),
        .feed_data(feed_data[0]),
        .cfg_gap(cfg_gap[0]),
        .cfg_map(cfg_map[0])
    );

    rle_part u_part0 (
        .clk(clk),
        .rst_n(main_rst_n),
        .feed_valid(feed_valid[0]),
        .feed_first(feed_first[0]),
        .feed_flush(feed_flush[0]),
        .feed_row(feed_row[0]),
        .feed_beat(feed_beat[0]),
        .feed_data(feed_data[0]),
        .cfg_gap(cfg_gap[0]),
        .cfg_map(cfg_map[0]),
        .record_valid(record_valid[0]),
        .record_data(record_data[0]),
        .record_level(record_level[0]),
        .record_overflow(record_overflow[0]),
        .record_grant(record_grant[0]),
        .record_grant_overflow(record_grant_overflow[0]),
        .stop(fifo_stop),
        .scan_en(scan_en),
        .scan_in(scan_in[11:0]),
        .scan_out(scan_out[11:0])
    );

    // partition 1, columns 512 to 1023
    feed_station u_feed_station1 (
        .clk(clk),
        .rst_n(main_rst_n),
        .beat_valid(beat_valid),
        .beat_first(beat_first),
        .beat_flush(beat_flush),
        .beat_row(beat_row),
        .beat_number(beat_number),
        .beat_data(beat_data[63:32]),
        .gap_length(gap_length),
        .map_number(map_number),
        .feed_valid(feed_valid[1]),
        .feed_first(feed_first[1]),
        .feed_flush(feed_flush[1]),
        .feed_row(feed_row[1]),
        .feed_beat(feed_beat[1]),
        .feed_data(feed_data[1]),
        .cfg_gap(cfg_gap[1]),
        .cfg_map(cfg_map[1])
    );

    rle_part u_part1 (
        .clk(clk),
        .rst_n(main_rst_n),
        .feed_valid(feed_valid[1]),
        .feed_first(feed_first[1]),
        .feed_flush(feed_flush[1]),
        .feed_row(feed_row[1]),
        .feed_beat(feed_beat[1]),
        .feed_data(feed_data[1]),
        .cfg_gap(cfg_gap[1]),
        .cfg_map(cfg_map[1]),
        .record_valid(record_valid[1]),
        .record_data(record_data[1]),
        .record_level(record_level[1]),
        .record_overflow(record_overflow[1]),
        .record_grant(record_grant[1]),
        .record_grant_overflow(record_grant_overflow[1]),
        .stop(fifo_stop),
        .scan_en(scan_en),
        .scan_in(scan_in[23:12]),
        .scan_out(scan_out[23:12])
    );

    // partition 2, columns 1024 to 1535
    feed_station u_feed_station2 (
        .clk(clk),
        .rst_n(main_rst_n),
        .beat_valid(beat_valid),
        .beat_first(beat_first),
        .beat_flush(beat_flush),
        .beat_row(beat_row),
        .beat_number(beat_number),
        .beat_data(beat_data[95:64]),
        .gap_length(gap_length),
        .map_number(map_number),
        .feed_valid(feed_valid[2]),
        .feed_first(feed_first[2]),
        .feed_flush(feed_flush[2]),
        .feed_row(feed_row[2]),
        .feed_beat(feed_beat[2]),
        .feed_data(feed_data[2]),
        .cfg_gap(cfg_gap[2]),
        .cfg_map(cfg_map[2])
    );

    rle_part u_part2 (
        .clk(clk),
        .rst_n(main_rst_n),
        .feed_valid(feed_valid[2]),
        .feed_first(feed_first[2]),
        .feed_flush(feed_flush[2]),
        .feed_row(feed_row[2]),
        .feed_beat(feed_beat[2]),
        .feed_data(feed_data[2]),
        .cfg_gap(cfg_gap[2]),
        .cfg_map(cfg_map[2]),
        .record_valid(record_valid[2]),
        .record_data(record_data[2]),
        .record_level(record_level[2]),
        .record_overflow(record_overflow[2]),
        .record_grant(record_grant[2]),
        .record_grant_overflow(record_grant_overflow[2]),
        .stop(fifo_stop),
        .scan_en(scan_en),
        .scan_in(scan_in[35:24]),
        .scan_out(scan_out[35:24])
    );

    // partition 3, columns 1536 to 2047
    feed_station u_feed_station3 (
        .clk(clk),
        .rst_n(main_rst_n),
        .beat_valid(beat_valid),
        .beat_first(beat_first),
        .beat_flush(beat_flush),
        .beat_row(beat_row),
        .beat_number(beat_number),
        .beat_data(beat_data[127:96]),
        .gap_length(gap_length),
        .map_number(map_number),
        .feed_valid(feed_valid[3]),
        .feed_first(feed_first[3]),
        .feed_flush(feed_flush[3]),
        .feed_row(feed_row[3]),
        .feed_beat(feed_beat[3]),
        .feed_data(feed_data[3]),
        .cfg_gap(cfg_gap[3]),
        .cfg_map(cfg_map[3])
    );

    rle_part u_part3 (
        .clk(clk),
        .rst_n(main_rst_n),
        .feed_valid(feed_valid[3]),
        .feed_first(feed_first[3]),
        .feed_flush(feed_flush[3]),
        .feed_row(feed_row[3]),
        .feed_beat(feed_beat[3]),
        .feed_data(feed_data[3]),
        .cfg_gap(cfg_gap[3]),
        .cfg_map(cfg_map[3]),
        .record_valid(record_valid[3]),
        .record_data(record_data[3]),
        .record_level(record_level[3]),
        .record_overflow(record_overflow[3]),
        .record_grant(record_grant[3]),
        .record_grant_overflow(record_grant_overflow[3]),
        .stop(fifo_stop),
        .scan_en(scan_en),
        .scan_in(scan_in[47:36]),
        .scan_out(scan_out[47:36])
    );

    // arbiter
    logic        write_valid;
    logic [63:0] write_record;

    record_arbiter u_record_arbiter (
        .clk(clk),
        .rst_n(main_rst_n),
        .scan_en(scan_en),
        .record_valid(record_valid),
        .record_data(record_data),
        .record_level(record_level),
        .record_overflow(record_overflow),
        .record_grant(record_grant),
        .record_grant_overflow(record_grant_overflow),
        .error_pending(error_pending),
        .error_valid(error_valid),
        .error_record(error_record),
        .error_grant(error_grant),
        .fifo_level(fifo_level),
        .fifo_stop(fifo_stop),
        .write_valid(write_valid),
        .write_record(write_record)
    );

    // FIFO and link
    record_fifo u_record_fifo (
        .clk(clk),
        .rst_n(main_rst_n),
        .por_n(main_por_n),
        .rec_clk(rec_clk),
        .rec_rst_n(record_rst_n),
        .rec_por_n(record_por_n),
        .scan_en(scan_en),
        .write_valid(write_valid),
        .write_record(write_record),
        .level(fifo_level),
        .stop(fifo_stop),
        .link_valid(link_valid),
        .link_data(link_data),
        .link_ready(link_ready)
    );

    // The top's own chains are stitched by the flow.
    assign scan_out[54:48] = 7'd0;

endmodule
