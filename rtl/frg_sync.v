// Two-flop synchronizer for a single-bit crossing
module frg_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg metastable;
    reg stable;

    always @(posedge clk) begin
        metastable <= data_in;
        stable <= metastable;
    end

    assign data_out = stable;

endmodule
