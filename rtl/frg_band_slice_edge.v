// Band registers above one slice: its reset and its link enables
module frg_band_slice_edge (
    input  wire       clk,
    input  wire       release_n,
    input  wire [3:0] link_enable_in,
    output reg        slice_reset_n,
    output reg  [3:0] link_enable
);

    always @(posedge clk) begin
        slice_reset_n <= release_n;
        link_enable <= link_enable_in;
    end

endmodule
