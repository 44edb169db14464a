// Top access checker: the FIFO's write port and the clock gates against their access rules

`define ACCESS_FAIL(access, rule) $error("access check: %m: %s enabled when %s", access, rule)

module top_access_check (
    input logic        clk,
    input logic        rst_n,
    input logic        rec_clk,
    input logic        rec_rst_n,

    // block pins
    input logic        fail_valid,
    input logic [23:0] fail_tag,
    input logic        link_valid,
    input logic        link_ready,

    // records leaving the partitions and the error register
    input logic [3:0]  record_valid,
    input logic        error_valid,

    // FIFO ports
    input logic        fifo_write_low,
    input logic        fifo_write_high,
    input logic        fifo_read,

    // clock gate enables
    input logic        gap_count_gate,
    input logic        error_mask_gate,
    input logic        group_map_gate,
    input logic        hold_fields_gate,
    input logic        hold_count_gate,
    input logic        error_send_gate,
    input logic [3:0]  landing_gates,
    input logic        landing_error_gate,
    input logic        write_pointer_gate,
    input logic        commit_pointer_gate,
    input logic [3:0]  link_buffer_gates,
    input logic        link_gate
);

    localparam logic [19:0] PACKET_ROW = 20'hFFFFF;
    localparam logic [3:0]  SELECT_GROUP_MAP = 4'd0;
    localparam logic [3:0]  SELECT_FLUSH = 4'd3;
    localparam logic [3:0]  SELECT_ERROR_MASK = 4'd4;
    localparam int          MIN_GAP = 1100;

    // FIFO read request to the word at the read side's output register: address register, port
    // B, output register
    localparam int READ_LATENCY = 3;

    // ------------------------------------------------------------------
    // clk side
    // ------------------------------------------------------------------

    logic reset_seen = 1'b0;
    logic settled;
    logic settled_before;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= 1'b0;
            settled_before <= 1'b0;
        end else begin
            settled <= 1'b1;
            settled_before <= settled;
        end
    end

    // I0: what the pins carried at the edge before
    logic        i0_valid;
    logic [23:0] i0_tag;
    logic        i0_packet;
    logic [3:0]  i0_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            i0_valid <= 1'b0;
        end else begin
            i0_valid <= fail_valid;
        end
    end

    always_ff @(posedge clk) begin
        i0_tag <= fail_tag;
    end

    assign i0_packet = i0_valid & (i0_tag[23:4] == PACKET_ROW);
    assign i0_select = i0_tag[3:0];

    // cycles since a flush packet was at I0, up to MIN_GAP
    logic [10:0] since_flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_flush <= 11'(MIN_GAP);
        end else if (i0_packet && i0_select == SELECT_FLUSH) begin
            since_flush <= 11'd1;
        end else if (since_flush != 11'(MIN_GAP)) begin
            since_flush <= since_flush + 11'd1;
        end
    end

    logic       flush_counting;
    logic [3:0] landed_q;
    logic       error_landed_q;
    logic       error_send_gate_q;

    assign flush_counting = (i0_packet && i0_select == SELECT_FLUSH) || since_flush < 11'(MIN_GAP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landed_q <= '0;
            error_landed_q <= 1'b0;
            error_send_gate_q <= 1'b0;
        end else begin
            landed_q <= record_valid;
            error_landed_q <= error_valid;
            error_send_gate_q <= error_send_gate;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && rst_n) begin
            if ((fifo_write_low || fifo_write_high) && !((|landed_q) || error_landed_q)) begin
                `ACCESS_FAIL("FIFO write", "no record waits in a landing register");
            end
            if (fifo_write_low != fifo_write_high) begin
                `ACCESS_FAIL("FIFO write", "the other half of the record is not written");
            end
            if (group_map_gate && !(i0_packet && i0_select == SELECT_GROUP_MAP)) begin
                `ACCESS_FAIL("group map gate", "no group map packet is at I0");
            end
            if (error_mask_gate && !(i0_packet && i0_select == SELECT_ERROR_MASK)) begin
                `ACCESS_FAIL("error mask gate", "no error mask packet is at I0");
            end
            if (gap_count_gate && !flush_counting) begin
                `ACCESS_FAIL("gap count gate", "no flush packet was at I0 within MIN_GAP - 1 cycles");
            end
            if (hold_fields_gate && !i0_valid) begin
                `ACCESS_FAIL("error fields gate", "no beat or packet is at I0");
            end
            if (hold_count_gate && !i0_valid) begin
                `ACCESS_FAIL("error count gate", "no beat or packet is at I0");
            end
            for (int k = 0; k < 4; k++) begin
                if (landing_gates[k] && !record_valid[k]) begin
                    `ACCESS_FAIL($sformatf("landing gate of partition %0d", k), "the partition sends no record");
                end
            end
            if (landing_error_gate && !error_valid) begin
                `ACCESS_FAIL("error landing gate", "the error register sends no record");
            end
            if (write_pointer_gate && !(fifo_write_low && fifo_write_high)) begin
                `ACCESS_FAIL("FIFO write pointer gate", "no record is written into the FIFO");
            end
        end
        if (reset_seen && rst_n && settled_before) begin
            if (error_send_gate_q && !error_valid) begin
                `ACCESS_FAIL("error output gate", "no error record was sent");
            end
        end
    end

    // ------------------------------------------------------------------
    // rec_clk side
    // ------------------------------------------------------------------

    logic rec_reset_seen = 1'b0;
    logic rec_settled;
    logic rec_settled_before;

    always @(posedge rec_clk) begin
        if (!rec_rst_n) begin
            rec_reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge rec_clk or negedge rec_rst_n) begin
        if (!rec_rst_n) begin
            rec_settled <= 1'b0;
            rec_settled_before <= 1'b0;
        end else begin
            rec_settled <= 1'b1;
            rec_settled_before <= rec_settled;
        end
    end

    logic [READ_LATENCY:1] read_history;
    logic                  link_gate_q;
    logic                  link_free_q;
    int                    buffer_loads;

    always_ff @(posedge rec_clk or negedge rec_rst_n) begin
        if (!rec_rst_n) begin
            read_history <= '0;
            link_gate_q <= 1'b0;
            link_free_q <= 1'b0;
        end else begin
            read_history <= {read_history[READ_LATENCY-1:1], fifo_read};
            link_gate_q <= link_gate;
            link_free_q <= ~link_valid | link_ready;
        end
    end

    assign buffer_loads = $countones(link_buffer_gates);

    always @(posedge rec_clk) begin
        if (rec_reset_seen && rec_rst_n) begin
            if (commit_pointer_gate && !(link_valid && link_ready)) begin
                `ACCESS_FAIL("committed pointer gate", "no record moves on the link");
            end
            if (buffer_loads != 0 && !read_history[READ_LATENCY]) begin
                `ACCESS_FAIL("link buffer gate", "no word read from the FIFO arrives");
            end
            if (buffer_loads > 1) begin
                `ACCESS_FAIL("link buffer gate", "another entry takes the same word");
            end
        end
        if (rec_reset_seen && rec_rst_n && rec_settled_before) begin
            if (link_gate_q && !(link_free_q && link_valid)) begin
                `ACCESS_FAIL("link register gate", "the link register was not free or took no record");
            end
        end
    end

    // what the run exercised
    longint fifo_writes = 0;
    longint gate_cycles = 0;
    longint rec_gate_cycles = 0;

    always @(posedge clk) begin
        if (reset_seen && rst_n) begin
            fifo_writes += longint'(fifo_write_low);
            gate_cycles += longint'($countones({gap_count_gate, error_mask_gate, group_map_gate, hold_fields_gate,
                hold_count_gate, error_send_gate, landing_gates, landing_error_gate, write_pointer_gate}));
        end
    end

    always @(posedge rec_clk) begin
        if (rec_reset_seen && rec_rst_n) begin
            rec_gate_cycles += longint'($countones({commit_pointer_gate, link_buffer_gates, link_gate}));
        end
    end

    final begin
        $display("access check %m: FIFO writes %0d, gate enables %0d on clk and %0d on rec_clk",
                 fifo_writes, gate_cycles, rec_gate_cycles);
    end

endmodule

`undef ACCESS_FAIL

bind ornans_rle top_access_check u_access_check (
    .clk(clk),
    .rst_n(main_rst_n),
    .rec_clk(rec_clk),
    .rec_rst_n(record_rst_n),
    .fail_valid(fail_valid),
    .fail_tag(fail_tag),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .record_valid(record_valid),
    .error_valid(error_valid),
    .fifo_write_low(u_record_fifo.u_sram_low.write_enable),
    .fifo_write_high(u_record_fifo.u_sram_high.write_enable),
    .fifo_read(u_record_fifo.u_sram_low.read_enable),
    .gap_count_gate(u_fail_ingress.u_gate_gap_count.enable),
    .error_mask_gate(u_fail_ingress.u_gate_error_mask.enable),
    .group_map_gate(u_fail_ingress.u_gate_group_map.enable),
    .hold_fields_gate(u_fail_ingress.u_gate_hold_fields.enable),
    .hold_count_gate(u_fail_ingress.u_gate_hold_count.enable),
    .error_send_gate(u_fail_ingress.u_gate_send.enable),
    .landing_gates({
        u_record_arbiter.gen_landing[3].u_landing_gate.enable, u_record_arbiter.gen_landing[2].u_landing_gate.enable,
        u_record_arbiter.gen_landing[1].u_landing_gate.enable, u_record_arbiter.gen_landing[0].u_landing_gate.enable}),
    .landing_error_gate(u_record_arbiter.u_landing_error_gate.enable),
    .write_pointer_gate(u_record_fifo.u_write.u_gate_pointer.enable),
    .commit_pointer_gate(u_record_fifo.u_read.u_gate_commit.enable),
    .link_buffer_gates({
        u_record_fifo.u_read.g_buffer[3].u_gate_entry.enable, u_record_fifo.u_read.g_buffer[2].u_gate_entry.enable,
        u_record_fifo.u_read.g_buffer[1].u_gate_entry.enable, u_record_fifo.u_read.g_buffer[0].u_gate_entry.enable}),
    .link_gate(u_record_fifo.u_read.u_gate_link.enable)
);
