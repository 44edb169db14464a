// FIFO read side: committed and read pointers, prefetch and the link register on rec_clk
//
// The committed pointer advances only when the link takes a record, and it is the pointer that the
// write side sees. The read pointer runs ahead of it by the records the prefetch owns (in the SRAM read
// pipeline, the link buffer or the link register), at most PREFETCH_DEPTH, which covers the read loop so
// that the link can move a record every cycle. While the domain is in reset the read pointer follows the
// committed pointer, so after a reset of rec_clk alone the reads start again at the first record not
// taken.

module record_fifo_read (
    input  logic        rec_clk,
    input  logic        rst_n,
    input  logic        pointer_rst_n,

    input  logic [8:0]  write_gray_sync,
    output logic [8:0]  read_gray,
    output logic        sram_read_enable,
    output logic [7:0]  sram_read_address,
    input  logic [63:0] sram_read_data,

    input  logic        scan_en,
    output logic        link_valid,
    output logic [63:0] link_data,
    input  logic        link_ready
);

    // Read loop: a handshake is seen a cycle late through handshake_q, the next read passes the
    // address flop, the macro and its output flop, and the record then enters the link register. Five
    // records in hand keep the link busy; one sits in the link register and up to four in the buffer.
    localparam int PREFETCH_DEPTH = 5;
    localparam int BUFFER_POINTER_WIDTH = 2;
    localparam int BUFFER_DEPTH = 2 ** BUFFER_POINTER_WIDTH;

    function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
        logic [8:0] binary;
        binary[8] = gray[8];
        for (int i = 7; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    logic take;

    // committed pointer, kept through a reset of rec_clk alone
    logic [8:0] commit_pointer_q;
    logic [8:0] commit_gray_q;
    logic [8:0] commit_pointer_next;

    assign commit_pointer_next = commit_pointer_q + 9'd1;

    logic commit_clk;

    clock_gate u_gate_commit (
        .clk(rec_clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(commit_clk)
    );

    always_ff @(posedge commit_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            commit_pointer_q <= 9'd0;
            commit_gray_q <= 9'd0;
        end else begin
            commit_pointer_q <= commit_pointer_next;
            commit_gray_q <= commit_pointer_next ^ (commit_pointer_next >> 1);
        end
    end

    assign read_gray = commit_gray_q;

    // read issue
    logic       running_q;
    logic       handshake_q;
    logic [2:0] owned_q;
    logic [8:0] read_pointer_q;
    logic [8:0] write_pointer_sync;
    logic       issue;

    assign write_pointer_sync = gray_to_binary(write_gray_sync);
    assign issue = running_q & (read_pointer_q != write_pointer_sync) & ((owned_q < 3'(PREFETCH_DEPTH)) | handshake_q);

    always_ff @(posedge rec_clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            handshake_q <= 1'b0;
            owned_q <= 3'd0;
        end else begin
            running_q <= 1'b1;
            handshake_q <= take;
            owned_q <= owned_q + 3'(issue) - 3'(handshake_q);
        end
    end

    always_ff @(posedge rec_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            read_pointer_q <= 9'd0;
        end else if (!running_q) begin
            read_pointer_q <= commit_pointer_q;
        end else if (issue) begin
            read_pointer_q <= read_pointer_q + 9'd1;
        end
    end

    assign sram_read_enable = issue;
    assign sram_read_address = read_pointer_q[7:0];

    // read pipeline: address flop, macro, output flop
    logic [2:0] read_stage_q;
    logic       read_valid;

    always_ff @(posedge rec_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage_q <= 3'd0;
        end else begin
            read_stage_q <= {read_stage_q[1:0], issue};
        end
    end

    assign read_valid = read_stage_q[2];

    // link buffer
    logic                               link_valid_q;
    logic                               load;
    logic                               buffer_empty;
    logic                               from_buffer;
    logic                               bypass;
    logic                               push;
    logic [BUFFER_POINTER_WIDTH-1:0]    head_q;
    logic [BUFFER_POINTER_WIDTH-1:0]    tail_q;
    logic [BUFFER_POINTER_WIDTH:0]      count_q;
    logic [BUFFER_DEPTH-1:0]            buffer_clk;
    wire  [BUFFER_DEPTH-1:0][63:0]      buffer_data;

    assign take = link_valid_q & link_ready;
    assign load = ~link_valid_q | link_ready;
    assign buffer_empty = (count_q == '0);
    assign from_buffer = load & ~buffer_empty;
    assign bypass = load & buffer_empty & read_valid;
    assign push = read_valid & ~bypass;

    always_ff @(posedge rec_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q <= '0;
            tail_q <= '0;
            count_q <= '0;
        end else begin
            if (from_buffer) begin
                head_q <= head_q + 1'b1;
            end
            if (push) begin
                tail_q <= tail_q + 1'b1;
            end
            count_q <= count_q + (BUFFER_POINTER_WIDTH+1)'(push) - (BUFFER_POINTER_WIDTH+1)'(from_buffer);
        end
    end

    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
        clock_gate u_gate_entry (
            .clk(rec_clk),
            .enable(push & (tail_q == entry)),
            .test_enable(scan_en),
            .gated_clk(buffer_clk[entry])
        );

        logic [63:0] entry_q;

        always_ff @(posedge buffer_clk[entry]) begin
            entry_q <= sram_read_data;
        end

        assign buffer_data[entry] = entry_q;
    end

    // link register
    logic        link_clk;
    logic [63:0] link_data_q;

    always_ff @(posedge rec_clk or negedge rst_n) begin
        if (!rst_n) begin
            link_valid_q <= 1'b0;
        end else if (load) begin
            link_valid_q <= ~buffer_empty | read_valid;
        end
    end

    clock_gate u_gate_link (
        .clk(rec_clk),
        .enable(from_buffer | bypass),
        .test_enable(scan_en),
        .gated_clk(link_clk)
    );

    // The data choice leaves out link_ready, which then only reaches the clock gate's enable.
    always_ff @(posedge link_clk) begin
        link_data_q <= buffer_empty ? sram_read_data : buffer_data[head_q];
    end

    assign link_valid = link_valid_q;
    assign link_data = link_data_q;

    // A power-up state can break these bounds before the first reset, so they wait for one.
    logic reset_seen = 1'b0;

    always_ff @(posedge rec_clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // the credits bound the buffer
    assert property (@(posedge rec_clk) disable iff (rst_n !== 1'b1 || !reset_seen) !push || (count_q < (BUFFER_POINTER_WIDTH+1)'(BUFFER_DEPTH)));
    assert property (@(posedge rec_clk) disable iff (rst_n !== 1'b1 || !reset_seen) owned_q <= 3'(PREFETCH_DEPTH));

endmodule
