// Reset synchronizer: asynchronous assertion, release after two clock edges
module frg_reset_sync #(
    parameter TEST_BYPASS = 1
) (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg metastable;
    reg stable;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            metastable <= 1'b0;
            stable <= 1'b0;
        end else begin
            metastable <= 1'b1;
            stable <= metastable;
        end
    end

    // Scan drives the reset pin directly, so the flops are bypassed in test
    // mode. The APB side goes without the bypass, because its reset input must
    // reach nothing but the first stage.
    generate
        if (TEST_BYPASS) begin : g_bypass
            assign reset_out_n = test_mode ? reset_in_n : stable;
        end else begin : g_direct
            assign reset_out_n = stable;

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_test_mode = test_mode;
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

endmodule
