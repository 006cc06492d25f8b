// Reset synchronizer with test_mode bypass
module ssw_reset_sync #(
    parameter bit SYNC_ASSERT = 1'b0
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic synced_n;

    // With SYNC_ASSERT the input is sampled like data, so the output both
    // asserts and releases on a clock edge and drives reset pins of flops
    // that must never change between edges.
    if (SYNC_ASSERT) begin : g_sync_assert
        ssw_sync u_sync (
            .clk(clk),
            .rst_n(1'b1),
            .d(rst_in_n),
            .q(synced_n)
        );
    end else begin : g_async_assert
        ssw_sync u_sync (
            .clk(clk),
            .rst_n(rst_in_n),
            .d(1'b1),
            .q(synced_n)
        );
    end

    assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
