// Link receive: four link buffers at the band centre, the lane credits of every slice, and the
// broadcast of each link's head flit along the band with a valid per slice. A slice returns a
// lane credit for every lane entry it frees, and the band holds four per lane after reset.
module frg_link_rx (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         up,
    input  wire         scan_en,
    input  wire [3:0]   link_rx_valid,
    input  wire [511:0] link_rx_flit,
    output wire [3:0]   link_rx_credit,
    output wire [31:0]  slice_rx_valid,
    output wire [511:0] slice_rx_flit,
    input  wire [31:0]  slice_rx_credit
);

    // Lane credits, bit 4s+l for lane l of slice s
    reg  [31:0] returned;
    reg  [2:0]  lane_credit [0:31];
    wire [31:0] lane_ready;
    wire [31:0] lane_taken;

    always @(posedge clk) begin
        returned <= reset_n ? slice_rx_credit : 32'd0;
    end

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            if (!reset_n) begin
                lane_credit[lane] <= 3'd4;
            end else begin
                lane_credit[lane] <= lane_credit[lane] + {2'd0, returned[lane]} - {2'd0, lane_taken[lane]};
            end
        end
    end

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : gen_lane
            assign lane_ready[bit_index] = lane_credit[bit_index] != 3'd0;
        end
    endgenerate

    // Per-link buffers; link l sees the lane l credit of each slice
    wire [7:0] link_valid_0;
    wire [7:0] link_valid_1;
    wire [7:0] link_valid_2;
    wire [7:0] link_valid_3;

    frg_band_rx_link u_link0 (
        .clk         (clk),
        .reset_n     (reset_n),
        .up          (up),
        .scan_en     (scan_en),
        .link_valid  (link_rx_valid[0]),
        .link_flit   (link_rx_flit[127:0]),
        .link_credit (link_rx_credit[0]),
        .lane_ready  ({lane_ready[28], lane_ready[24], lane_ready[20], lane_ready[16],
                       lane_ready[12], lane_ready[8], lane_ready[4], lane_ready[0]}),
        .slice_valid (link_valid_0),
        .slice_flit  (slice_rx_flit[127:0])
    );

    frg_band_rx_link u_link1 (
        .clk         (clk),
        .reset_n     (reset_n),
        .up          (up),
        .scan_en     (scan_en),
        .link_valid  (link_rx_valid[1]),
        .link_flit   (link_rx_flit[255:128]),
        .link_credit (link_rx_credit[1]),
        .lane_ready  ({lane_ready[29], lane_ready[25], lane_ready[21], lane_ready[17],
                       lane_ready[13], lane_ready[9], lane_ready[5], lane_ready[1]}),
        .slice_valid (link_valid_1),
        .slice_flit  (slice_rx_flit[255:128])
    );

    frg_band_rx_link u_link2 (
        .clk         (clk),
        .reset_n     (reset_n),
        .up          (up),
        .scan_en     (scan_en),
        .link_valid  (link_rx_valid[2]),
        .link_flit   (link_rx_flit[383:256]),
        .link_credit (link_rx_credit[2]),
        .lane_ready  ({lane_ready[30], lane_ready[26], lane_ready[22], lane_ready[18],
                       lane_ready[14], lane_ready[10], lane_ready[6], lane_ready[2]}),
        .slice_valid (link_valid_2),
        .slice_flit  (slice_rx_flit[383:256])
    );

    frg_band_rx_link u_link3 (
        .clk         (clk),
        .reset_n     (reset_n),
        .up          (up),
        .scan_en     (scan_en),
        .link_valid  (link_rx_valid[3]),
        .link_flit   (link_rx_flit[511:384]),
        .link_credit (link_rx_credit[3]),
        .lane_ready  ({lane_ready[31], lane_ready[27], lane_ready[23], lane_ready[19],
                       lane_ready[15], lane_ready[11], lane_ready[7], lane_ready[3]}),
        .slice_valid (link_valid_3),
        .slice_flit  (slice_rx_flit[511:384])
    );

    // Regroup the valids by slice
    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : gen_slice
            assign slice_rx_valid[4*slice +: 4] = {link_valid_3[slice], link_valid_2[slice],
                                                   link_valid_1[slice], link_valid_0[slice]};
        end
    endgenerate

    assign lane_taken = slice_rx_valid;

endmodule
