// Pass-through station of the expected-data bus: one flop per bit, no reset, no gate

module exp_station (
    input  logic         clk,
    input  logic [143:0] exp_in,
    output logic [143:0] exp_out
);

    logic [143:0] exp_q;

    always_ff @(posedge clk) begin
        exp_q <= exp_in;
    end

    assign exp_out = exp_q;

endmodule
