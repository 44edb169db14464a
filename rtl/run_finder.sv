// Run starts and ends that one band column gives on its own, for the band's gap length.
// A fail starts a run when no fail lies within gap + 1 rows above it, and ends one that closes in
// the band when no fail lies within gap + 1 rows below it and that row is still in the band.

module run_finder (
    input  logic [31:0] fail,
    input  logic [3:0]  gap,
    output logic [31:0] run_start,
    output logic [31:0] run_end,
    output logic        tail_open
);

    logic [16:1] reach;
    logic [16:1] tail;

    // rows within the gap
    for (genvar k = 1; k <= 16; k++) begin : gen_reach
        assign reach[k] = (5'(k) <= {1'b0, gap} + 5'd1);
        assign tail[k] = fail[32 - k] & reach[k];
    end

    assign tail_open = |tail;

    for (genvar x = 0; x < 32; x++) begin : gen_row
        logic [16:1] above;
        logic [16:1] below;
        logic        closes;

        for (genvar k = 1; k <= 16; k++) begin : gen_distance
            if (x - k >= 0) begin : gen_above
                assign above[k] = fail[x - k] & reach[k];
            end else begin : gen_no_above
                assign above[k] = 1'b0;
            end
            if (x + k <= 31) begin : gen_below
                assign below[k] = fail[x + k] & reach[k];
            end else begin : gen_no_below
                assign below[k] = 1'b0;
            end
        end

        // closing row x + gap + 1 inside the band
        if (x < 16) begin : gen_closes
            assign closes = 1'b1;
        end else begin : gen_closes_by_gap
            assign closes = ~reach[32 - x];
        end

        assign run_start[x] = fail[x] & ~|above;
        assign run_end[x] = fail[x] & ~|below & closes;
    end

endmodule
