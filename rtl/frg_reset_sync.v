// Reset synchronizer: asynchronous assertion, release after two clock edges
module frg_reset_sync (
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

    // Scan drives the reset pin directly, so the flops are bypassed in test mode
    assign reset_out_n = test_mode ? reset_in_n : stable;

endmodule
