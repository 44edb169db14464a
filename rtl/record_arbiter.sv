// Record arbiter: landing registers, round-robin grants and the record path into the FIFO
//
// Each partition's record outputs land in registers just south of the partition, and the ingress's
// error record lands beside the arbiter as a fifth requester. We grant one requester per cycle in
// round-robin order and count every grant as in flight until the landed level or flag can show it, so
// no grant asks a queue for a record it does not hold. Run and dense records wait while stop is high,
// while overflow and error records go whenever the FIFO has an entry free beyond the grants in flight.

module record_arbiter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0]       record_valid,
    input  logic [3:0][61:0] record_data,
    input  logic [3:0][4:0]  record_level,
    input  logic [3:0]       record_overflow,
    output logic [3:0]       record_grant,
    output logic [3:0]       record_grant_overflow,

    input  logic             error_pending,
    input  logic             error_valid,
    input  logic [61:0]      error_record,
    output logic             error_grant,

    input  logic [8:0]       fifo_level,
    input  logic             fifo_stop,
    output logic             write_valid,
    output logic [63:0]      write_record
);

    // Partition latency, in cycles from record_grant at the partition pin: record_valid follows after
    // GRANT_TO_RECORD, and record_level and record_overflow show the grant after GRANT_TO_LEVEL.
    localparam int GRANT_TO_RECORD = 2;
    localparam int GRANT_TO_LEVEL = 2;

    // grants not yet seen in the FIFO level, which follows the landing and FIFO write registers
    localparam int FIFO_WINDOW = GRANT_TO_RECORD + 3;

    // counter widths, enough for GRANT_TO_RECORD and GRANT_TO_LEVEL up to 6
    localparam int RUN_COUNT_WIDTH = 3;
    localparam int FIFO_COUNT_WIDTH = 4;

    localparam logic [9:0] FIFO_ENTRIES = 10'd256;

    // landing registers
    logic [3:0]       landing_valid_q;
    logic [3:0][61:0] landing_data_q;
    logic [3:0][4:0]  landing_level_q;
    logic [3:0]       landing_overflow_q;
    logic             landing_error_valid_q;
    logic [61:0]      landing_error_data_q;
    logic             landing_error_pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landing_valid_q <= '0;
            landing_level_q <= '0;
            landing_overflow_q <= '0;
            landing_error_valid_q <= 1'b0;
            landing_error_pending_q <= 1'b0;
        end else begin
            landing_valid_q <= record_valid;
            landing_level_q <= record_level;
            landing_overflow_q <= record_overflow;
            landing_error_valid_q <= error_valid;
            landing_error_pending_q <= error_pending;
        end
    end

    // Each landed record loads only with its valid, since the FIFO path reads it only then.
    for (genvar k = 0; k < 4; k++) begin : gen_landing
        logic landing_clock;

        clock_gate u_landing_gate (
            .clk(clk),
            .enable(record_valid[k]),
            .test_enable(scan_en),
            .gated_clk(landing_clock)
        );

        always_ff @(posedge landing_clock) begin
            landing_data_q[k] <= record_data[k];
        end
    end

    logic landing_error_clock;

    clock_gate u_landing_error_gate (
        .clk(clk),
        .enable(error_valid),
        .test_enable(scan_en),
        .gated_clk(landing_error_clock)
    );

    always_ff @(posedge landing_error_clock) begin
        landing_error_data_q <= error_record;
    end

    // grants in flight
    logic [3:0]                     record_grant_q;
    logic [3:0]                     record_grant_overflow_q;
    logic                           error_grant_q;
    logic [3:0][GRANT_TO_LEVEL-1:0] run_history_q;
    logic [3:0][GRANT_TO_LEVEL-1:0] overflow_history_q;
    logic [GRANT_TO_LEVEL-1:0]      error_history_q;
    logic [FIFO_WINDOW-1:0]         fifo_flight_q;
    logic [3:0][RUN_COUNT_WIDTH-1:0] run_in_flight;
    logic [3:0]                     overflow_in_flight;
    logic                           error_in_flight;
    logic [FIFO_COUNT_WIDTH-1:0]    fifo_in_flight;

    // A landed level or flag misses the grant register and GRANT_TO_LEVEL older grants.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            run_in_flight[k] = RUN_COUNT_WIDTH'(record_grant_q[k]);
            for (int j = 0; j < GRANT_TO_LEVEL; j++) begin
                run_in_flight[k] = run_in_flight[k] + RUN_COUNT_WIDTH'(run_history_q[k][j]);
            end
            overflow_in_flight[k] = record_grant_overflow_q[k] | (overflow_history_q[k] != '0);
        end
        error_in_flight = error_grant_q | (error_history_q != '0);
        fifo_in_flight = '0;
        for (int j = 0; j < FIFO_WINDOW; j++) begin
            fifo_in_flight = fifo_in_flight + FIFO_COUNT_WIDTH'(fifo_flight_q[j]);
        end
    end

    // requests
    logic       room_q;
    logic [3:0] overflow_waiting;
    logic [3:0] run_ready;
    logic [4:0] request;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            overflow_waiting[k] = landing_overflow_q[k] & ~overflow_in_flight[k];
            run_ready[k] = (landing_level_q[k] > 5'(run_in_flight[k])) & ~fifo_stop;
            request[k] = overflow_waiting[k] ? room_q : run_ready[k];
        end
        request[4] = landing_error_pending_q & ~error_in_flight & room_q;
    end

    // round robin
    logic [4:0] priority_q;
    logic [4:0] preferred;
    logic [4:0] candidates;
    logic [4:0] winner;

    assign preferred = request & priority_q;
    assign candidates = (preferred != 5'd0) ? preferred : request;
    assign winner = candidates & (~candidates + 5'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            priority_q <= 5'b11111;
        end else if (winner != 5'd0) begin
            priority_q <= ~(winner | (winner - 5'd1));
        end
    end

    // grant registers and flight history
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_grant_q <= '0;
            record_grant_overflow_q <= '0;
            error_grant_q <= 1'b0;
            fifo_flight_q <= '0;
        end else begin
            record_grant_q <= winner[3:0] & ~overflow_waiting;
            record_grant_overflow_q <= winner[3:0] & overflow_waiting;
            error_grant_q <= winner[4];
            fifo_flight_q <= {fifo_flight_q[FIFO_WINDOW-2:0], winner != 5'd0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_history_q <= '0;
            overflow_history_q <= '0;
            error_history_q <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                run_history_q[k] <= GRANT_TO_LEVEL'({run_history_q[k], record_grant_q[k]});
                overflow_history_q[k] <= GRANT_TO_LEVEL'({overflow_history_q[k], record_grant_overflow_q[k]});
            end
            error_history_q <= GRANT_TO_LEVEL'({error_history_q, error_grant_q});
        end
    end

    // FIFO room for one more grant, judged a cycle ahead: the claim of this cycle grows by at most the
    // grant now being made, so room_q stays safe without an adder in front of the grant registers.
    logic [9:0] fifo_claim;

    assign fifo_claim = {1'b0, fifo_level} + 10'(fifo_in_flight);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room_q <= 1'b0;
        end else if (winner != 5'd0) begin
            room_q <= (fifo_claim < FIFO_ENTRIES - 10'd1);
        end else begin
            room_q <= (fifo_claim < FIFO_ENTRIES);
        end
    end

    assign record_grant = record_grant_q;
    assign record_grant_overflow = record_grant_overflow_q;
    assign error_grant = error_grant_q;

    // record path into the FIFO, partition number in [61:60]
    always_comb begin
        write_record = '0;
        for (int k = 0; k < 4; k++) begin
            if (landing_valid_q[k]) begin
                write_record = write_record | {landing_data_q[k][61:60], 2'(k), landing_data_q[k][59:0]};
            end
        end
        if (landing_error_valid_q) begin
            write_record = write_record | {landing_error_data_q[61:60], 2'b00, landing_error_data_q[59:0]};
        end
    end

    assign write_valid = (landing_valid_q != 4'd0) | landing_error_valid_q;

    // A power-up state can break these invariants before the first reset, so they wait for one.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // one record per grant, exactly GRANT_TO_RECORD + 1 cycles after the grant register
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (5'({landing_error_valid_q, landing_valid_q} & ({landing_error_valid_q, landing_valid_q} - 5'd1)) == 5'd0));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) write_valid == fifo_flight_q[GRANT_TO_RECORD + 1]);

endmodule
