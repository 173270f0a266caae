// Cross-quadrant pass-through bus: two stages, no stall, no reset
module frg_xq_pipe (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    output wire         out_valid,
    output wire [511:0] out_data
);

    wire         middle_valid;
    wire [511:0] middle_data;

    // Placed at about a quarter of the die width. The input and output
    // segments have the period less the 470 ps port budget, so the middle
    // segment takes half the wire.
    frg_band_xq_stage u_stage1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .out_valid (middle_valid),
        .out_data  (middle_data)
    );

    // Placed at about three quarters of the die width
    frg_band_xq_stage u_stage2 (
        .clk       (clk),
        .scan_en   (scan_en),
        .in_valid  (middle_valid),
        .in_data   (middle_data),
        .out_valid (out_valid),
        .out_data  (out_data)
    );

endmodule
