// Tile transposer of 32 x 32 flops. The words of a tile shift in along one axis while the tile
// before them shifts out along the other, one column per cycle, and the axis swaps at every tile
// end. When no word follows a finished tile it still shifts out, but only while no tile is half
// loaded, so a band that starts during that drain finds its words in place and only leaves a gap
// in the column stream.

module transposer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // words from the banks
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic        word_tile_end,
    input  logic [3:0]  word_tile,

    // band being read
    input  logic [14:0] read_band,
    input  logic [3:0]  read_gap,
    input  logic [7:0]  read_map,
    input  logic        read_first_of_map,
    input  logic        read_last_of_map,
    input  logic [31:0] read_row_valid,

    // column stream (E0)
    output logic        column_valid,
    output logic [8:0]  column_index,
    output logic [31:0] column_data,
    output logic [14:0] band,
    output logic [3:0]  gap,
    output logic [7:0]  map,
    output logic        first_of_map,
    output logic        last_of_map,
    output logic [31:0] row_valid
);

    // Axis 0 shifts rows toward row 0 and takes a word in at row 31, axis 1 shifts columns toward
    // column 0 and takes a word in at column 31. A tile loaded on one axis leaves on the other.
    logic [31:0][31:0] matrix;
    logic              axis;
    logic              loading;
    logic              draining;
    logic [4:0]        drain_step;
    logic [3:0]        drain_tile;
    logic              shift;
    logic [31:0]       leaving;

    assign shift = word_valid | (draining & ~loading);

    for (genvar r = 0; r < 32; r++) begin : gen_row
        logic row_clock;

        clock_gate u_row_gate (
            .clk(clk),
            .enable(shift),
            .test_enable(scan_en),
            .gated_clk(row_clock)
        );

        for (genvar c = 0; c < 32; c++) begin : gen_cell
            logic from_below;
            logic from_right;

            if (r == 31) begin : gen_row_in
                assign from_below = word_data[c];
            end else begin : gen_row_shift
                assign from_below = matrix[r + 1][c];
            end

            if (c == 31) begin : gen_column_in
                assign from_right = word_data[r];
            end else begin : gen_column_shift
                assign from_right = matrix[r][c + 1];
            end

            always_ff @(posedge row_clock) begin
                matrix[r][c] <= axis ? from_right : from_below;
            end
        end

        assign leaving[r] = axis ? matrix[r][0] : matrix[0][r];
    end

    // tile and drain control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axis <= 1'b0;
            loading <= 1'b0;
            draining <= 1'b0;
            drain_step <= 5'd0;
            drain_tile <= 4'd0;
        end else begin
            if (word_valid) begin
                loading <= ~word_tile_end;
            end
            if (word_valid & word_tile_end) begin
                axis <= ~axis;
                draining <= 1'b1;
                drain_step <= 5'd0;
                drain_tile <= word_tile;
            end else if (shift & draining) begin
                draining <= (drain_step != 5'd31);
                drain_step <= drain_step + 5'd1;
            end
        end
    end

    // A power-up state can break these invariants before the first reset, so they wait for one.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // a finished tile has left before the next one is complete
    tile_drained: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(word_valid && word_tile_end && draining && drain_step != 5'd31));

    // output register
    logic emit;
    logic output_clock;
    logic band_clock;

    assign emit = shift & draining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
        end else begin
            column_valid <= emit;
        end
    end

    clock_gate u_output_gate (
        .clk(clk),
        .enable(emit),
        .test_enable(scan_en),
        .gated_clk(output_clock)
    );

    always_ff @(posedge output_clock) begin
        column_index <= {drain_tile, drain_step};
        column_data <= leaving;
    end

    // The descriptor is taken with the band's first column, when the read-out is already on this
    // band and at least 480 cycles away from starting the next one.
    clock_gate u_band_gate (
        .clk(clk),
        .enable(emit & (drain_tile == 4'd0) & (drain_step == 5'd0)),
        .test_enable(scan_en),
        .gated_clk(band_clock)
    );

    always_ff @(posedge band_clock) begin
        band <= read_band;
        gap <= read_gap;
        map <= read_map;
        first_of_map <= read_first_of_map;
        last_of_map <= read_last_of_map;
        row_valid <= read_row_valid;
    end

endmodule
