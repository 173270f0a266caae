// Core reset release and the up flags.
// The synchronized reset reaches the band and every slice through one register stage, and that
// stage is held for a few cycles after the synchronizer lets go. The up flags follow one cycle
// later, so l2_up and link_up rise 11 or 12 cycles after rst_n, once every slice is running,
// and fall three cycles after it.
module frg_top_reset_control (
    input  wire clk,
    input  wire core_reset_n,
    output wire release_n,
    output reg  band_reset_n,
    output reg  link_up,
    output reg  l2_up
);

    localparam [2:0] RELEASE_DELAY = 3'd5;

    reg       root_reset_n;
    reg [2:0] release_count;
    reg       released;

    always @(posedge clk) begin
        root_reset_n <= core_reset_n;
    end

    // Release delay
    always @(posedge clk) begin
        if (!root_reset_n) begin
            release_count <= 3'd0;
            released <= 1'b0;
        end else if (release_count == RELEASE_DELAY) begin
            released <= 1'b1;
        end else begin
            release_count <= release_count + 3'd1;
        end
    end

    // The assertion skips the release delay but still leaves from registers, so the band and
    // every slice edge take it at the same clock edge however far apart they are
    assign release_n = root_reset_n & released;

    always @(posedge clk) begin
        band_reset_n <= release_n;
    end

    // Two copies because the pins sit on opposite edges
    always @(posedge clk) begin
        link_up <= band_reset_n;
        l2_up <= band_reset_n;
    end

endmodule
