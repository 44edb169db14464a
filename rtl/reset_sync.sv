// Two-flop reset synchronizer with a test-mode bypass
//
// With ASYNC_ASSERT = 0 both edges of the pin pass the two flops, so the domain enters and leaves reset
// on its own clock and no pointer or write control sees a reset edge inside its setup window. With
// ASYNC_ASSERT = 1 the pin clears both flops at once and only the release is synchronized, which we use
// for the power-on reset that must act while the other domain's clock is not known to run. In test mode
// the pin goes straight through so that scan controls the reset.

module reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b0
) (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic stage1_q;
    logic stage2_q;

    if (ASYNC_ASSERT) begin : g_async_assert
        always_ff @(posedge clk or negedge reset_in_n) begin
            if (!reset_in_n) begin
                stage1_q <= 1'b0;
                stage2_q <= 1'b0;
            end else begin
                stage1_q <= 1'b1;
                stage2_q <= stage1_q;
            end
        end
    end else begin : g_sync_assert
        always_ff @(posedge clk) begin
            stage1_q <= reset_in_n;
            stage2_q <= stage1_q;
        end
    end

    assign reset_out_n = test_mode ? reset_in_n : stage2_q;

endmodule
