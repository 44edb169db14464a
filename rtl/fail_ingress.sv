// Fail stream ingress, stages I0 and I1
//
// I0 registers the fail stream beside the north pins. I1 decodes the tag, takes configuration packets,
// checks each beat against the SYNC, IDLE and MAP sequence rules and descrambles the accepted beats for
// the four feed stations. Dropped beats and rejected packets are counted in one error record, which
// waits here for the arbiter and answers its grant with the same latency as a partition. The error
// mask keeps the codes it names out of the record, and the beat or packet is dropped all the same.

module fail_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         fail_valid,
    input  logic [23:0]  fail_tag,
    input  logic [127:0] fail_data,

    output logic         beat_valid,
    output logic         beat_first,
    output logic         beat_flush,
    output logic [19:0]  beat_row,
    output logic [3:0]   beat_number,
    output logic [127:0] beat_data,
    output logic [3:0]   gap_length,
    output logic [7:0]   map_number,

    input  logic         error_grant,
    output logic         error_pending,
    output logic         error_valid,
    output logic [61:0]  error_record
);

    typedef enum logic [1:0] {
        STATE_SYNC = 2'd0,
        STATE_IDLE = 2'd1,
        STATE_MAP  = 2'd2
    } ingress_state_t;

    localparam logic [19:0] PACKET_ROW = 20'hFFFFF;
    localparam logic [63:0] IDENTITY_MAP = 64'hFEDCBA9876543210;
    localparam logic [10:0] MIN_GAP = 11'd1100;
    localparam logic [1:0]  KIND_ERROR = 2'b11;

    localparam logic [2:0] CODE_SEQUENCE = 3'd1;
    localparam logic [2:0] CODE_OUTSIDE = 3'd2;
    localparam logic [2:0] CODE_EARLY = 3'd3;
    localparam logic [2:0] CODE_INSIDE = 3'd4;
    localparam logic [2:0] CODE_SELECT = 3'd5;

    // I0 sample registers
    logic         sample_valid_q;
    logic [23:0]  sample_tag_q;
    logic [127:0] sample_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid_q <= 1'b0;
        end else begin
            sample_valid_q <= fail_valid;
        end
    end

    always_ff @(posedge clk) begin
        sample_tag_q <= fail_tag;
        sample_data_q <= fail_data;
    end

    // tag decode
    logic [19:0] row;
    logic [3:0]  beat;
    logic        is_packet;
    logic        is_beat;

    assign row = sample_tag_q[23:4];
    assign beat = sample_tag_q[3:0];
    assign is_packet = sample_valid_q & (row == PACKET_ROW);
    assign is_beat = sample_valid_q & (row != PACKET_ROW);

    // configuration packets
    logic packet_map;
    logic packet_gap;
    logic packet_start;
    logic packet_flush;
    logic packet_mask;
    logic packet_unknown;

    assign packet_map = is_packet & (beat == 4'd0);
    assign packet_gap = is_packet & (beat == 4'd1);
    assign packet_start = is_packet & (beat == 4'd2);
    assign packet_flush = is_packet & (beat == 4'd3);
    assign packet_mask = is_packet & (beat == 4'd4);
    assign packet_unknown = is_packet & (beat[3] | (beat[2] & (beat[1] | beat[0])));

    // sequence check
    ingress_state_t state_q;
    logic [19:0]    expected_row_q;
    logic [3:0]     expected_beat_q;
    logic [10:0]    gap_count_q;
    logic           in_sync;
    logic           in_idle;
    logic           in_map;
    logic           beat_zero;
    logic           beat_expected;
    logic           gap_done;
    logic           start_map;
    logic           accept;
    logic           end_map;

    assign in_sync = (state_q == STATE_SYNC);
    assign in_idle = (state_q == STATE_IDLE);
    assign in_map = (state_q == STATE_MAP);
    assign beat_zero = (beat == 4'd0);
    assign beat_expected = (row == expected_row_q) & (beat == expected_beat_q);
    assign gap_done = (gap_count_q == 11'd0);
    assign start_map = is_beat & beat_zero & (in_sync | (in_idle & gap_done));
    assign accept = is_beat & in_map & beat_expected;
    assign end_map = packet_flush & in_map;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= STATE_SYNC;
        end else if (start_map) begin
            state_q <= STATE_MAP;
        end else if (end_map) begin
            state_q <= STATE_IDLE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_row_q <= 20'd0;
            expected_beat_q <= 4'd0;
        end else if (start_map | accept) begin
            expected_row_q <= (beat == 4'd15) ? row + 20'd1 : row;
            expected_beat_q <= beat + 4'd1;
        end
    end

    // The count starts at MIN_GAP - 1 in the cycle after the flush was sampled, so it reaches zero
    // exactly when the sample edges of the flush and of a new beat 0 are MIN_GAP apart.
    logic gap_count_clk;

    clock_gate u_gate_gap_count (
        .clk(clk),
        .enable(end_map | ~gap_done),
        .test_enable(scan_en),
        .gated_clk(gap_count_clk)
    );

    always_ff @(posedge gap_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_count_q <= 11'd0;
        end else begin
            gap_count_q <= end_map ? MIN_GAP - 11'd1 : gap_count_q - 11'd1;
        end
    end

    // gap length, error mask and map numbers
    logic [3:0] gap_q;
    logic [4:0] error_mask_q;
    logic [7:0] next_map_q;
    logic [7:0] open_map_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_q <= 4'd0;
        end else if (packet_gap) begin
            gap_q <= sample_data_q[3:0];
        end
    end

    logic error_mask_clk;

    clock_gate u_gate_error_mask (
        .clk(clk),
        .enable(packet_mask),
        .test_enable(scan_en),
        .gated_clk(error_mask_clk)
    );

    always_ff @(posedge error_mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_mask_q <= 5'd0;
        end else begin
            error_mask_q <= sample_data_q[4:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_map_q <= 8'd0;
            open_map_q <= 8'd0;
        end else if (start_map) begin
            next_map_q <= next_map_q + 8'd1;
            open_map_q <= next_map_q;
        end else if (packet_start & ~in_map) begin
            next_map_q <= sample_data_q[7:0];
        end
    end

    // group map
    logic        group_map_clk;
    logic [63:0] group_map_q;

    clock_gate u_gate_group_map (
        .clk(clk),
        .enable(packet_map),
        .test_enable(scan_en),
        .gated_clk(group_map_clk)
    );

    always_ff @(posedge group_map_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_map_q <= IDENTITY_MAP;
        end else begin
            group_map_q <= sample_data_q[63:0];
        end
    end

    // descrambler
    for (genvar group = 0; group < 16; group++) begin : g_descramble
        assign beat_data[8*group +: 8] = sample_data_q[8*group_map_q[4*group +: 4] +: 8];
    end

    // to the feed stations
    assign beat_valid = start_map | accept;
    assign beat_first = start_map;
    assign beat_flush = end_map;
    assign beat_row = row;
    assign beat_number = beat;
    assign gap_length = gap_q;
    assign map_number = start_map ? next_map_q : open_map_q;

    // error detection
    logic       error_sequence;
    logic       error_outside;
    logic       error_early;
    logic       error_inside;
    logic       error_event;
    logic [2:0] error_code;
    logic [7:0] error_map;

    assign error_sequence = is_beat & in_map & ~beat_expected;
    assign error_outside = is_beat & in_idle & ~beat_zero;
    assign error_early = is_beat & in_idle & beat_zero & ~gap_done;
    assign error_inside = packet_start & in_map;
    // Bit k - 1 of the mask keeps code k out of the record. The events are exclusive, so each
    // is masked before the OR and the code below needs no change.
    assign error_event = (error_sequence & ~error_mask_q[0])
                       | (error_outside & ~error_mask_q[1])
                       | (error_early & ~error_mask_q[2])
                       | (error_inside & ~error_mask_q[3])
                       | (packet_unknown & ~error_mask_q[4]);
    assign error_map = in_map ? open_map_q : next_map_q;

    always_comb begin
        error_code = CODE_SELECT;
        if (error_sequence) begin
            error_code = CODE_SEQUENCE;
        end else if (error_outside) begin
            error_code = CODE_OUTSIDE;
        end else if (error_early) begin
            error_code = CODE_EARLY;
        end else if (error_inside) begin
            error_code = CODE_INSIDE;
        end
    end

    // error holding register
    logic        grant_q;
    logic        hold_valid_q;
    logic        hold_load;
    logic        count_enable;
    logic        hold_fields_clk;
    logic        hold_count_clk;
    logic [2:0]  hold_code_q;
    logic [19:0] hold_row_q;
    logic [3:0]  hold_beat_q;
    logic [7:0]  hold_map_q;
    logic [15:0] hold_total_q;

    // An error in the cycle that sends the waiting record starts a fresh one, so nothing is lost.
    assign hold_load = error_event & (~hold_valid_q | grant_q);
    assign count_enable = error_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_q <= 1'b0;
            hold_valid_q <= 1'b0;
        end else begin
            grant_q <= error_grant;
            hold_valid_q <= hold_load | (hold_valid_q & ~grant_q);
        end
    end

    clock_gate u_gate_hold_fields (
        .clk(clk),
        .enable(hold_load),
        .test_enable(scan_en),
        .gated_clk(hold_fields_clk)
    );

    always_ff @(posedge hold_fields_clk) begin
        hold_code_q <= error_code;
        hold_row_q <= row;
        hold_beat_q <= beat;
        hold_map_q <= error_map;
    end

    clock_gate u_gate_hold_count (
        .clk(clk),
        .enable(count_enable),
        .test_enable(scan_en),
        .gated_clk(hold_count_clk)
    );

    always_ff @(posedge hold_count_clk) begin
        if (hold_load) begin
            hold_total_q <= 16'd1;
        end else if (hold_total_q != 16'hFFFF) begin
            hold_total_q <= hold_total_q + 16'd1;
        end
    end

    // error output register
    logic        send_clk;
    logic        send_valid_q;
    logic [7:0]  send_map_q;
    logic [2:0]  send_code_q;
    logic [19:0] send_row_q;
    logic [3:0]  send_beat_q;
    logic [15:0] send_total_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_valid_q <= 1'b0;
        end else begin
            send_valid_q <= grant_q;
        end
    end

    clock_gate u_gate_send (
        .clk(clk),
        .enable(grant_q),
        .test_enable(scan_en),
        .gated_clk(send_clk)
    );

    always_ff @(posedge send_clk) begin
        send_map_q <= hold_map_q;
        send_code_q <= hold_code_q;
        send_row_q <= hold_row_q;
        send_beat_q <= hold_beat_q;
        send_total_q <= hold_total_q;
    end

    assign error_pending = hold_valid_q;
    assign error_valid = send_valid_q;
    assign error_record = {KIND_ERROR, send_map_q, 1'b0, send_code_q, send_row_q, send_beat_q, 8'd0, send_total_q};

    // A power-up state can break these invariants before the first reset, so they wait for one.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // the arbiter grants only a waiting record
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !grant_q || hold_valid_q);

endmodule
