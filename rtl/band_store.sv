// Band banks and read-out. Bands alternate between two single-port banks. A finished band waits in
// one pending slot until the read-out is free, then 512 reads in 512 cycles take it tile by tile
// (tile b holds the words of beat b, rows 0 to 31). The read-out starts in the cycle after the
// band's last write, or straight after the previous read-out, and that is what keeps a bank from
// being written by the band after next before its read-out has ended.

module band_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // bank write
    input  logic        write_valid,
    input  logic        write_bank,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,

    // finished band
    input  logic        done_valid,
    input  logic        done_bank,
    input  logic [14:0] done_band,
    input  logic [3:0]  done_gap,
    input  logic [7:0]  done_map,
    input  logic        done_first_of_map,
    input  logic        done_last_of_map,
    input  logic [31:0] done_row_valid,

    // words to the transposer
    output logic        word_valid,
    output logic [31:0] word_data,
    output logic        word_tile_end,
    output logic [3:0]  word_tile,

    // band being read
    output logic [14:0] read_band,
    output logic [3:0]  read_gap,
    output logic [7:0]  read_map,
    output logic        read_first_of_map,
    output logic        read_last_of_map,
    output logic [31:0] read_row_valid
);

    // pending band
    logic        pending_valid;
    logic        pending_bank;
    logic [14:0] pending_band;
    logic [3:0]  pending_gap;
    logic [7:0]  pending_map;
    logic        pending_first_of_map;
    logic        pending_last_of_map;
    logic [31:0] pending_row_valid;

    // band being read
    logic        active;
    logic        active_bank;
    logic [8:0]  count;

    logic        finishing;
    logic        free;
    logic        start_pending;
    logic        start_done;
    logic        load_pending;
    logic        pending_clock;
    logic        active_clock;

    assign finishing = active & (count == 9'd511);
    assign free = ~active | finishing;
    assign start_pending = free & pending_valid;
    assign start_done = free & ~pending_valid & done_valid;
    assign load_pending = done_valid & ~start_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (load_pending) begin
            pending_valid <= 1'b1;
        end else if (start_pending) begin
            pending_valid <= 1'b0;
        end
    end

    // A power-up state can break these invariants before the first reset, so they wait for one.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // one band at most may wait for the read-out
    single_pending_band: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(load_pending && pending_valid && !start_pending));

    clock_gate u_pending_gate (
        .clk(clk),
        .enable(load_pending),
        .test_enable(scan_en),
        .gated_clk(pending_clock)
    );

    always_ff @(posedge pending_clock) begin
        pending_bank <= done_bank;
        pending_band <= done_band;
        pending_gap <= done_gap;
        pending_map <= done_map;
        pending_first_of_map <= done_first_of_map;
        pending_last_of_map <= done_last_of_map;
        pending_row_valid <= done_row_valid;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            active_bank <= 1'b0;
            count <= 9'd0;
        end else if (start_pending) begin
            active <= 1'b1;
            active_bank <= pending_bank;
            count <= 9'd0;
        end else if (start_done) begin
            active <= 1'b1;
            active_bank <= done_bank;
            count <= 9'd0;
        end else if (active) begin
            active <= ~finishing;
            count <= count + 9'd1;
        end
    end

    clock_gate u_active_gate (
        .clk(clk),
        .enable(start_pending | start_done),
        .test_enable(scan_en),
        .gated_clk(active_clock)
    );

    always_ff @(posedge active_clock) begin
        read_band <= start_pending ? pending_band : done_band;
        read_gap <= start_pending ? pending_gap : done_gap;
        read_map <= start_pending ? pending_map : done_map;
        read_first_of_map <= start_pending ? pending_first_of_map : done_first_of_map;
        read_last_of_map <= start_pending ? pending_last_of_map : done_last_of_map;
        read_row_valid <= start_pending ? pending_row_valid : done_row_valid;
    end

    // bank ports
    logic [1:0]       bank_write;
    logic [1:0]       bank_read;
    logic [8:0]       read_address;
    logic [1:0][31:0] bank_data;

    assign read_address = {count[4:0], count[8:5]};

    for (genvar b = 0; b < 2; b++) begin : gen_bank
        assign bank_write[b] = write_valid & (write_bank == 1'(b));
        assign bank_read[b] = active & (active_bank == 1'(b)) & ~bank_write[b];

        // a single-port bank is never read and written in one cycle
        bank_read_or_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(bank_write[b] && active && active_bank == 1'(b)));

        sram_1p_512x32 u_bank (
            .clk(clk),
            .rst_n(rst_n),
            .read(bank_read[b]),
            .write(bank_write[b]),
            .address(bank_write[b] ? write_address : read_address),
            .write_data(write_data),
            .read_data(bank_data[b])
        );
    end

    // Read data reaches the wrapper's output register three cycles after the read is issued:
    // input register, macro, output register. The word tags follow the same three steps.
    logic [2:0]      tag_valid;
    logic [2:0]      tag_bank;
    logic [2:0]      tag_tile_end;
    logic [2:0][3:0] tag_tile;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], active};
        end
    end

    always_ff @(posedge clk) begin
        tag_bank <= {tag_bank[1:0], active_bank};
        tag_tile_end <= {tag_tile_end[1:0], count[4:0] == 5'd31};
        tag_tile <= {tag_tile[1:0], count[8:5]};
    end

    assign word_valid = tag_valid[2];
    assign word_data = bank_data[tag_bank[2]];
    assign word_tile_end = tag_tile_end[2];
    assign word_tile = tag_tile[2];

endmodule
