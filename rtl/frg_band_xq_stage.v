// One pass-through stage: free-running valid, data loaded only with a beat
module frg_band_xq_stage (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    output reg          out_valid,
    output reg  [511:0] out_data
);

    wire data_clk;

    frg_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // The valid flop is never gated, or it would keep a stale 1 after a lone beat
    always @(posedge clk) begin
        out_valid <= in_valid;
    end

    always @(posedge data_clk) begin
        out_data <= in_data;
    end

endmodule
