// Partition feed: input registers (P0), band tracking and the row-valid mask.
// Each accepted beat is written to the open band's bank at {row[4:0], beat}. A band ends when beat
// 15 of its row 31 is written, or at a flush, and its descriptor then goes to the read-out. A flush
// with no open band makes an empty last band numbered one after the last one, every row masked.

module feed_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // partition pins
    input  logic        feed_valid,
    input  logic        feed_first,
    input  logic        feed_flush,
    input  logic [19:0] feed_row,
    input  logic [3:0]  feed_beat,
    input  logic [31:0] feed_data,
    input  logic [3:0]  cfg_gap,
    input  logic [7:0]  cfg_map,

    // bank write
    output logic        write_valid,
    output logic        write_bank,
    output logic [8:0]  write_address,
    output logic [31:0] write_data,

    // band handed to the read-out
    output logic        done_valid,
    output logic        done_bank,
    output logic [14:0] done_band,
    output logic [3:0]  done_gap,
    output logic [7:0]  done_map,
    output logic        done_first_of_map,
    output logic        done_last_of_map,
    output logic [31:0] done_row_valid
);

    // P0 input registers
    logic        valid_q;
    logic        first_q;
    logic        flush_q;
    logic [19:0] row_q;
    logic [3:0]  beat_q;
    logic [31:0] data_q;
    logic [3:0]  gap_q;
    logic [7:0]  map_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            first_q <= 1'b0;
            flush_q <= 1'b0;
        end else begin
            valid_q <= feed_valid;
            first_q <= feed_first;
            flush_q <= feed_flush;
        end
    end

    logic input_clock;

    clock_gate u_input_gate (
        .clk(clk),
        .enable(feed_valid | feed_flush),
        .test_enable(scan_en),
        .gated_clk(input_clock)
    );

    // Between beats these hold, since nothing reads them until the next beat or flush.
    always_ff @(posedge input_clock) begin
        row_q <= feed_row;
        beat_q <= feed_beat;
        data_q <= feed_data;
        gap_q <= cfg_gap;
        map_q <= cfg_map;
    end

    // open band
    logic        map_open;
    logic        band_open;
    logic [14:0] band;
    logic        bank;
    logic [3:0]  band_gap;
    logic [7:0]  band_map;
    logic        band_first_of_map;
    logic [31:0] row_valid;

    logic        same_band;
    logic        new_band;
    logic        cut;
    logic        flush;
    logic        empty_band;
    logic        row_end;
    logic        band_end;
    logic [31:0] row_bit;

    assign same_band = band_open & ~first_q & (row_q[19:5] == band);
    assign new_band = valid_q & ~same_band;
    assign row_end = (beat_q == 4'd15);
    assign row_bit = row_end ? (32'd1 << row_q[4:0]) : 32'd0;
    assign band_end = valid_q & same_band & row_end & (row_q[4:0] == 5'd31);

    // A beat that opens a band while another is open (never sent by the ingress) hands the open
    // band to the read-out as it stands, as its map's last band if the beat starts a new map.
    assign cut = valid_q & band_open & ~same_band;

    assign flush = flush_q & map_open;
    assign empty_band = flush & ~band_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_open <= 1'b0;
            band_open <= 1'b0;
        end else if (new_band) begin
            map_open <= map_open | first_q;
            band_open <= 1'b1;
        end else if (valid_q) begin
            band_open <= ~band_end;
        end else if (flush) begin
            map_open <= 1'b0;
            band_open <= 1'b0;
        end
    end

    // band number and bank
    logic band_clock;

    clock_gate u_band_gate (
        .clk(clk),
        .enable(new_band | empty_band),
        .test_enable(scan_en),
        .gated_clk(band_clock)
    );

    always_ff @(posedge band_clock or negedge rst_n) begin
        if (!rst_n) begin
            band <= 15'd0;
            bank <= 1'b0;
        end else begin
            band <= new_band ? row_q[19:5] : band + 15'd1;
            bank <= ~bank;
        end
    end

    // band configuration
    logic descriptor_clock;

    clock_gate u_descriptor_gate (
        .clk(clk),
        .enable(new_band),
        .test_enable(scan_en),
        .gated_clk(descriptor_clock)
    );

    always_ff @(posedge descriptor_clock or negedge rst_n) begin
        if (!rst_n) begin
            band_gap <= 4'd0;
            band_map <= 8'd0;
            band_first_of_map <= 1'b0;
        end else begin
            band_gap <= gap_q;
            band_map <= map_q;
            band_first_of_map <= first_q;
        end
    end

    // The mask changes only at a band's first beat and at each row's last beat.
    logic row_valid_clock;

    clock_gate u_row_valid_gate (
        .clk(clk),
        .enable(new_band | (valid_q & row_end)),
        .test_enable(scan_en),
        .gated_clk(row_valid_clock)
    );

    always_ff @(posedge row_valid_clock or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 32'd0;
        end else begin
            row_valid <= new_band ? row_bit : row_valid | row_bit;
        end
    end

    // A power-up state can break these invariants before the first reset, so they wait for one.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // the flush never comes with a beat
    flush_without_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid_q && flush_q));

    // bank write
    assign write_valid = valid_q;
    assign write_bank = new_band ? ~bank : bank;
    assign write_address = {row_q[4:0], beat_q};
    assign write_data = data_q;

    // band handed over
    assign done_valid = band_end | cut | flush;
    assign done_bank = empty_band ? ~bank : bank;
    assign done_band = empty_band ? band + 15'd1 : band;
    assign done_gap = empty_band ? gap_q : band_gap;
    assign done_map = empty_band ? map_q : band_map;
    assign done_first_of_map = ~empty_band & band_first_of_map;
    assign done_last_of_map = flush | (cut & first_q);
    assign done_row_valid = empty_band ? 32'd0 : (row_valid | (band_end ? row_bit : 32'd0));

endmodule
