// Stage I2: one partition's feed and configuration registers, placed north of the partition

module feed_station (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        beat_valid,
    input  logic        beat_first,
    input  logic        beat_flush,
    input  logic [19:0] beat_row,
    input  logic [3:0]  beat_number,
    input  logic [31:0] beat_data,
    input  logic [3:0]  gap_length,
    input  logic [7:0]  map_number,

    output logic        feed_valid,
    output logic        feed_first,
    output logic        feed_flush,
    output logic [19:0] feed_row,
    output logic [3:0]  feed_beat,
    output logic [31:0] feed_data,
    output logic [3:0]  cfg_gap,
    output logic [7:0]  cfg_map
);

    // commands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_valid <= 1'b0;
            feed_first <= 1'b0;
            feed_flush <= 1'b0;
        end else begin
            feed_valid <= beat_valid;
            feed_first <= beat_first;
            feed_flush <= beat_flush;
        end
    end

    // tag, data and configuration
    always_ff @(posedge clk) begin
        feed_row <= beat_row;
        feed_beat <= beat_number;
        feed_data <= beat_data;
        cfg_gap <= gap_length;
        cfg_map <= map_number;
    end

endmodule
