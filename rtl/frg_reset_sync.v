// Reset synchronizer: asynchronous assertion, release after two clock edges
module frg_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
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

    // No test bypass: a reset input must reach nothing but the first stage,
    // and scan holds both resets high, so the synchronizers stay released.
    assign reset_out_n = stable;

endmodule
