// Trinidad-FRG peer-fabric request generator, top level
module frg_top (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          pclk,
    input  wire          presetn,
    input  wire          test_mode,
    input  wire          scan_en,
    input  wire [8:0]    scan_in,
    output wire [8:0]    scan_out,
    input  wire [7:0]    l2_req_valid,
    output wire [7:0]    l2_req_ready,
    input  wire [511:0]  l2_req_header,
    input  wire [1023:0] l2_req_data,
    input  wire [127:0]  l2_req_mask,
    output wire [7:0]    l2_rsp_valid,
    input  wire [7:0]    l2_rsp_ready,
    output wire [255:0]  l2_rsp_header,
    output wire [2047:0] l2_rsp_data,
    output wire          l2_up,
    output wire [3:0]    link_tx_valid,
    output wire [511:0]  link_tx_flit,
    input  wire [3:0]    link_tx_credit,
    input  wire [3:0]    link_rx_valid,
    input  wire [511:0]  link_rx_flit,
    output wire [3:0]    link_rx_credit,
    output wire          link_up,
    input  wire          xq_in_valid,
    input  wire [511:0]  xq_in_data,
    output wire          xq_out_valid,
    output wire [511:0]  xq_out_data,
    input  wire          apb_psel,
    input  wire          apb_penable,
    input  wire          apb_pwrite,
    input  wire [11:0]   apb_paddr,
    input  wire [31:0]   apb_pwdata,
    output wire [31:0]   apb_prdata,
    output wire          apb_pready,
    output wire          apb_pslverr
);

    // Core reset
    wire       core_reset_n;
    wire       release_n;
    wire       band_reset_n;
    wire [7:0] slice_reset_n;

    frg_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    frg_top_reset_control u_reset_control (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .release_n    (release_n),
        .band_reset_n (band_reset_n),
        .link_up      (link_up),
        .l2_up        (l2_up)
    );

    // Band registers above each slice
    wire [3:0]  link_enable;
    wire [31:0] slice_link_enable;

    frg_band_slice_edge u_edge0 (
        .clk            (clk),
        .release_n      (release_n),
        .link_enable_in (link_enable),
        .slice_reset_n  (slice_reset_n[0]),
        .link_enable    (slice_link_enable[3:0])
    );

    frg_band_slice_edge u_edge1 (
        .clk            (clk),
        .release_n      (release_n),
        .link_enable_in (link_enable),
        .slice_reset_n  (slice_reset_n[1]),
        .link_enable    (slice_link_enable[7:4])
    );

    frg_band_slice_edge u_edge2 (
        .clk            (clk),
        .release_n      (release_n),
        .link_enable_in (link_enable),
        .slice_reset_n  (slice_reset_n[2]),
        .link_enable    (slice_link_enable[11:8])
    );

    frg_band_slice_edge u_edge3 (
        .clk            (clk),
        .release_n      (release_n),
        .link_enable_in (link_enable),
        .slice_reset_n  (slice_reset_n[3]),
        .link_enable    (slice_link_enable[15:12])
    );

    frg_band_slice_edge u_edge4 (
        .clk            (clk),
        .release_n      (release_n),
        .link_enable_in (link_enable),
        .slice_reset_n  (slice_reset_n[4]),
        .link_enable    (slice_link_enable[19:16])
    );

    frg_band_slice_edge u_edge5 (
        .clk            (clk),
        .release_n      (release_n),
        .link_enable_in (link_enable),
        .slice_reset_n  (slice_reset_n[5]),
        .link_enable    (slice_link_enable[23:20])
    );

    frg_band_slice_edge u_edge6 (
        .clk            (clk),
        .release_n      (release_n),
        .link_enable_in (link_enable),
        .slice_reset_n  (slice_reset_n[6]),
        .link_enable    (slice_link_enable[27:24])
    );

    frg_band_slice_edge u_edge7 (
        .clk            (clk),
        .release_n      (release_n),
        .link_enable_in (link_enable),
        .slice_reset_n  (slice_reset_n[7]),
        .link_enable    (slice_link_enable[31:28])
    );

    // Slices, west to east
    wire [7:0]    slice_tx_valid;
    wire [1023:0] slice_tx_flit;
    wire [31:0]   slice_tx_links;
    wire [7:0]    slice_tx_last;
    wire [7:0]    slice_tx_credit;
    wire [31:0]   slice_rx_valid;
    wire [511:0]  slice_rx_flit;
    wire [31:0]   slice_rx_credit;
    wire [7:0]    slice_stat_drop;
    wire [31:0]   slice_link_busy;
    wire [255:0]  slice_rsp_header;
    wire [7:0]    scan_chain_1;
    wire [7:0]    scan_chain_2;
    wire [7:0]    scan_chain_3;
    wire [7:0]    scan_chain_4;
    wire [7:0]    scan_chain_5;
    wire [7:0]    scan_chain_6;
    wire [7:0]    scan_chain_7;

    frg_slice u_slice0 (
        .clk            (clk),
        .rst_n          (slice_reset_n[0]),
        .l2_req_valid   (l2_req_valid[0]),
        .l2_req_ready   (l2_req_ready[0]),
        .l2_req_header  (l2_req_header[63:0]),
        .l2_req_data    (l2_req_data[127:0]),
        .l2_req_mask    (l2_req_mask[15:0]),
        .l2_rsp_valid   (l2_rsp_valid[0]),
        .l2_rsp_ready   (l2_rsp_ready[0]),
        .l2_rsp_header  (slice_rsp_header[31:0]),
        .l2_rsp_data    (l2_rsp_data[255:0]),
        .tx_valid       (slice_tx_valid[0]),
        .tx_flit        (slice_tx_flit[127:0]),
        .tx_links       (slice_tx_links[3:0]),
        .tx_last        (slice_tx_last[0]),
        .tx_credit      (slice_tx_credit[0]),
        .rx_valid       (slice_rx_valid[3:0]),
        .rx_flit        (slice_rx_flit),
        .rx_credit      (slice_rx_credit[3:0]),
        .link_enable    (slice_link_enable[3:0]),
        .stat_drop      (slice_stat_drop[0]),
        .stat_link_busy (slice_link_busy[3:0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:0]),
        .scan_out       (scan_chain_1)
    );

    frg_slice u_slice1 (
        .clk            (clk),
        .rst_n          (slice_reset_n[1]),
        .l2_req_valid   (l2_req_valid[1]),
        .l2_req_ready   (l2_req_ready[1]),
        .l2_req_header  (l2_req_header[127:64]),
        .l2_req_data    (l2_req_data[255:128]),
        .l2_req_mask    (l2_req_mask[31:16]),
        .l2_rsp_valid   (l2_rsp_valid[1]),
        .l2_rsp_ready   (l2_rsp_ready[1]),
        .l2_rsp_header  (slice_rsp_header[63:32]),
        .l2_rsp_data    (l2_rsp_data[511:256]),
        .tx_valid       (slice_tx_valid[1]),
        .tx_flit        (slice_tx_flit[255:128]),
        .tx_links       (slice_tx_links[7:4]),
        .tx_last        (slice_tx_last[1]),
        .tx_credit      (slice_tx_credit[1]),
        .rx_valid       (slice_rx_valid[7:4]),
        .rx_flit        (slice_rx_flit),
        .rx_credit      (slice_rx_credit[7:4]),
        .link_enable    (slice_link_enable[7:4]),
        .stat_drop      (slice_stat_drop[1]),
        .stat_link_busy (slice_link_busy[7:4]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain_1),
        .scan_out       (scan_chain_2)
    );

    frg_slice u_slice2 (
        .clk            (clk),
        .rst_n          (slice_reset_n[2]),
        .l2_req_valid   (l2_req_valid[2]),
        .l2_req_ready   (l2_req_ready[2]),
        .l2_req_header  (l2_req_header[191:128]),
        .l2_req_data    (l2_req_data[383:256]),
        .l2_req_mask    (l2_req_mask[47:32]),
        .l2_rsp_valid   (l2_rsp_valid[2]),
        .l2_rsp_ready   (l2_rsp_ready[2]),
        .l2_rsp_header  (slice_rsp_header[95:64]),
        .l2_rsp_data    (l2_rsp_data[767:512]),
        .tx_valid       (slice_tx_valid[2]),
        .tx_flit        (slice_tx_flit[383:256]),
        .tx_links       (slice_tx_links[11:8]),
        .tx_last        (slice_tx_last[2]),
        .tx_credit      (slice_tx_credit[2]),
        .rx_valid       (slice_rx_valid[11:8]),
        .rx_flit        (slice_rx_flit),
        .rx_credit      (slice_rx_credit[11:8]),
        .link_enable    (slice_link_enable[11:8]),
        .stat_drop      (slice_stat_drop[2]),
        .stat_link_busy (slice_link_busy[11:8]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain_2),
        .scan_out       (scan_chain_3)
    );

    frg_slice u_slice3 (
        .clk            (clk),
        .rst_n          (slice_reset_n[3]),
        .l2_req_valid   (l2_req_valid[3]),
        .l2_req_ready   (l2_req_ready[3]),
        .l2_req_header  (l2_req_header[255:192]),
        .l2_req_data    (l2_req_data[511:384]),
        .l2_req_mask    (l2_req_mask[63:48]),
        .l2_rsp_valid   (l2_rsp_valid[3]),
        .l2_rsp_ready   (l2_rsp_ready[3]),
        .l2_rsp_header  (slice_rsp_header[127:96]),
        .l2_rsp_data    (l2_rsp_data[1023:768]),
        .tx_valid       (slice_tx_valid[3]),
        .tx_flit        (slice_tx_flit[511:384]),
        .tx_links       (slice_tx_links[15:12]),
        .tx_last        (slice_tx_last[3]),
        .tx_credit      (slice_tx_credit[3]),
        .rx_valid       (slice_rx_valid[15:12]),
        .rx_flit        (slice_rx_flit),
        .rx_credit      (slice_rx_credit[15:12]),
        .link_enable    (slice_link_enable[15:12]),
        .stat_drop      (slice_stat_drop[3]),
        .stat_link_busy (slice_link_busy[15:12]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain_3),
        .scan_out       (scan_chain_4)
    );

    frg_slice u_slice4 (
        .clk            (clk),
        .rst_n          (slice_reset_n[4]),
        .l2_req_valid   (l2_req_valid[4]),
        .l2_req_ready   (l2_req_ready[4]),
        .l2_req_header  (l2_req_header[319:256]),
        .l2_req_data    (l2_req_data[639:512]),
        .l2_req_mask    (l2_req_mask[79:64]),
        .l2_rsp_valid   (l2_rsp_valid[4]),
        .l2_rsp_ready   (l2_rsp_ready[4]),
        .l2_rsp_header  (slice_rsp_header[159:128]),
        .l2_rsp_data    (l2_rsp_data[1279:1024]),
        .tx_valid       (slice_tx_valid[4]),
        .tx_flit        (slice_tx_flit[639:512]),
        .tx_links       (slice_tx_links[19:16]),
        .tx_last        (slice_tx_last[4]),
        .tx_credit      (slice_tx_credit[4]),
        .rx_valid       (slice_rx_valid[19:16]),
        .rx_flit        (slice_rx_flit),
        .rx_credit      (slice_rx_credit[19:16]),
        .link_enable    (slice_link_enable[19:16]),
        .stat_drop      (slice_stat_drop[4]),
        .stat_link_busy (slice_link_busy[19:16]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain_4),
        .scan_out       (scan_chain_5)
    );

    frg_slice u_slice5 (
        .clk            (clk),
        .rst_n          (slice_reset_n[5]),
        .l2_req_valid   (l2_req_valid[5]),
        .l2_req_ready   (l2_req_ready[5]),
        .l2_req_header  (l2_req_header[383:320]),
        .l2_req_data    (l2_req_data[767:640]),
        .l2_req_mask    (l2_req_mask[95:80]),
        .l2_rsp_valid   (l2_rsp_valid[5]),
        .l2_rsp_ready   (l2_rsp_ready[5]),
        .l2_rsp_header  (slice_rsp_header[191:160]),
        .l2_rsp_data    (l2_rsp_data[1535:1280]),
        .tx_valid       (slice_tx_valid[5]),
        .tx_flit        (slice_tx_flit[767:640]),
        .tx_links       (slice_tx_links[23:20]),
        .tx_last        (slice_tx_last[5]),
        .tx_credit      (slice_tx_credit[5]),
        .rx_valid       (slice_rx_valid[23:20]),
        .rx_flit        (slice_rx_flit),
        .rx_credit      (slice_rx_credit[23:20]),
        .link_enable    (slice_link_enable[23:20]),
        .stat_drop      (slice_stat_drop[5]),
        .stat_link_busy (slice_link_busy[23:20]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain_5),
        .scan_out       (scan_chain_6)
    );

    frg_slice u_slice6 (
        .clk            (clk),
        .rst_n          (slice_reset_n[6]),
        .l2_req_valid   (l2_req_valid[6]),
        .l2_req_ready   (l2_req_ready[6]),
        .l2_req_header  (l2_req_header[447:384]),
        .l2_req_data    (l2_req_data[895:768]),
        .l2_req_mask    (l2_req_mask[111:96]),
        .l2_rsp_valid   (l2_rsp_valid[6]),
        .l2_rsp_ready   (l2_rsp_ready[6]),
        .l2_rsp_header  (slice_rsp_header[223:192]),
        .l2_rsp_data    (l2_rsp_data[1791:1536]),
        .tx_valid       (slice_tx_valid[6]),
        .tx_flit        (slice_tx_flit[895:768]),
        .tx_links       (slice_tx_links[27:24]),
        .tx_last        (slice_tx_last[6]),
        .tx_credit      (slice_tx_credit[6]),
        .rx_valid       (slice_rx_valid[27:24]),
        .rx_flit        (slice_rx_flit),
        .rx_credit      (slice_rx_credit[27:24]),
        .link_enable    (slice_link_enable[27:24]),
        .stat_drop      (slice_stat_drop[6]),
        .stat_link_busy (slice_link_busy[27:24]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain_6),
        .scan_out       (scan_chain_7)
    );

    frg_slice u_slice7 (
        .clk            (clk),
        .rst_n          (slice_reset_n[7]),
        .l2_req_valid   (l2_req_valid[7]),
        .l2_req_ready   (l2_req_ready[7]),
        .l2_req_header  (l2_req_header[511:448]),
        .l2_req_data    (l2_req_data[1023:896]),
        .l2_req_mask    (l2_req_mask[127:112]),
        .l2_rsp_valid   (l2_rsp_valid[7]),
        .l2_rsp_ready   (l2_rsp_ready[7]),
        .l2_rsp_header  (slice_rsp_header[255:224]),
        .l2_rsp_data    (l2_rsp_data[2047:1792]),
        .tx_valid       (slice_tx_valid[7]),
        .tx_flit        (slice_tx_flit[1023:896]),
        .tx_links       (slice_tx_links[31:28]),
        .tx_last        (slice_tx_last[7]),
        .tx_credit      (slice_tx_credit[7]),
        .rx_valid       (slice_rx_valid[31:28]),
        .rx_flit        (slice_rx_flit),
        .rx_credit      (slice_rx_credit[31:28]),
        .link_enable    (slice_link_enable[31:28]),
        .stat_drop      (slice_stat_drop[7]),
        .stat_link_busy (slice_link_busy[31:28]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain_7),
        .scan_out       (scan_out[7:0])
    );

    // Reserved response header bits
    // The slices tie bits 15, 30 and 31 low, which leaves their pins without
    // a timing arc, so the top ties its own ports instead of taking them from
    // the pins.
    genvar reserved_slice;
    generate
        for (reserved_slice = 0; reserved_slice < 8; reserved_slice = reserved_slice + 1) begin : g_rsp_header
            assign l2_rsp_header[32*reserved_slice +: 32] = {2'b00, slice_rsp_header[32*reserved_slice + 16 +: 14], 1'b0, slice_rsp_header[32*reserved_slice +: 15]};

            /* verilator lint_off UNUSEDSIGNAL */
            wire [2:0] unused_reserved = {slice_rsp_header[32*reserved_slice + 30 +: 2], slice_rsp_header[32*reserved_slice + 15]};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // Chain 8 and the top's own segments are stitched in the layout
    assign scan_out[8] = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_scan_in = scan_in[8];
    /* verilator lint_on UNUSEDSIGNAL */

    // Link transmit
    wire [3:0]  link_empty;
    wire [23:0] link_credit;

    frg_link_tx u_link_tx (
        .clk             (clk),
        .reset_n         (band_reset_n),
        .slice_reset_n   (slice_reset_n),
        .up              (link_up),
        .scan_en         (scan_en),
        .slice_tx_valid  (slice_tx_valid),
        .slice_tx_flit   (slice_tx_flit),
        .slice_tx_links  (slice_tx_links),
        .slice_tx_last   (slice_tx_last),
        .slice_tx_credit (slice_tx_credit),
        .slice_link_busy (slice_link_busy),
        .link_tx_valid   (link_tx_valid),
        .link_tx_flit    (link_tx_flit),
        .link_tx_credit  (link_tx_credit),
        .link_empty      (link_empty),
        .link_credit     (link_credit)
    );

    // Link receive
    frg_link_rx u_link_rx (
        .clk             (clk),
        .reset_n         (band_reset_n),
        .up              (link_up),
        .scan_en         (scan_en),
        .link_rx_valid   (link_rx_valid),
        .link_rx_flit    (link_rx_flit),
        .link_rx_credit  (link_rx_credit),
        .slice_rx_valid  (slice_rx_valid),
        .slice_rx_flit   (slice_rx_flit),
        .slice_rx_credit (slice_rx_credit)
    );

    // Registers
    frg_apb_regs u_apb_regs (
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .clk         (clk),
        .reset_n     (band_reset_n),
        .up          (link_up),
        .link_empty  (link_empty),
        .link_credit (link_credit),
        .stat_drop   (slice_stat_drop),
        .link_enable (link_enable)
    );

    // Pass-through bus
    frg_xq_pipe u_xq_pipe (
        .clk       (clk),
        .scan_en   (scan_en),
        .in_valid  (xq_in_valid),
        .in_data   (xq_in_data),
        .out_valid (xq_out_valid),
        .out_data  (xq_out_data)
    );

endmodule
