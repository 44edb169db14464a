// Positions of the lowest set bits of a 32-bit word and their saturated number.
// We merge pairs of blocks in a tree of five levels, so the depth grows with the log of the width.
// A merged block keeps the low block's positions first and fills the rest from the high block.

module first_set_bits #(
    parameter int COUNT = 2,
    parameter int LIMIT = 2
) (
    input  logic [31:0]                    bits,
    output logic [COUNT-1:0][4:0]          position,
    output logic [$clog2(LIMIT + 1) - 1:0] number
);

    localparam int CAP = (COUNT > LIMIT) ? COUNT : LIMIT;
    localparam int WIDTH = $clog2(CAP + 1);

    logic [4:0]       level_position [6][32][COUNT];
    logic [WIDTH-1:0] level_number   [6][32];
    logic [WIDTH:0]   sum;

    always_comb begin
        // single bits
        for (int x = 0; x < 32; x++) begin
            level_number[0][x] = WIDTH'(bits[x]);
            for (int j = 0; j < COUNT; j++) begin
                level_position[0][x][j] = 5'(x);
            end
        end

        // pairwise merge
        for (int level = 0; level < 5; level++) begin
            for (int block = 0; block < (16 >> level); block++) begin
                sum = level_number[level][2 * block] + level_number[level][2 * block + 1];
                level_number[level + 1][block] = (sum > (WIDTH + 1)'(CAP)) ? WIDTH'(CAP) : sum[WIDTH-1:0];
                for (int j = 0; j < COUNT; j++) begin
                    level_position[level + 1][block][j] = level_position[level][2 * block][j];
                    for (int k = 0; k <= j; k++) begin
                        if (level_number[level][2 * block] == WIDTH'(j - k)) begin
                            level_position[level + 1][block][j] = level_position[level][2 * block + 1][k];
                        end
                    end
                end
            end
        end

        for (int j = 0; j < COUNT; j++) begin
            position[j] = level_position[5][0][j];
        end
    end

    if (LIMIT < CAP) begin : gen_limit
        assign number = (level_number[5][0] > WIDTH'(LIMIT)) ? ($clog2(LIMIT + 1))'(LIMIT) : ($clog2(LIMIT + 1))'(level_number[5][0]);
    end else begin : gen_no_limit
        assign number = level_number[5][0];
    end

endmodule
