// Slice partition: request ingress, domain tracker, packetizer and completion unit
module frg_slice #(
  parameter DOMAINS = 48
) (
  input          clk,
  input          rst_n,
  input          l2_req_valid,
  output         l2_req_ready,
  input  [63:0]  l2_req_header,
  input  [127:0] l2_req_data,
  input  [15:0]  l2_req_mask,
  output         l2_rsp_valid,
  input          l2_rsp_ready,
  output [31:0]  l2_rsp_header,
  output [255:0] l2_rsp_data,
  output         tx_valid,
  output [127:0] tx_flit,
  output [3:0]   tx_links,
  output         tx_last,
  input          tx_credit,
  input  [3:0]   rx_valid,
  input  [511:0] rx_flit,
  output [3:0]   rx_credit,
  input  [3:0]   link_enable,
  output         stat_drop,
  output [3:0]   stat_link_busy,
  input          scan_en,
  input          test_mode,
  // Chains are stitched in layout, so the scan inputs have no load here
  // verilator lint_off UNUSEDSIGNAL
  input  [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // Request hand-off
  wire [9:0]   request_domain;
  wire [39:0]  match_domain;
  wire         request_strict;
  wire [7:0]   request_tag;
  wire [63:0]  request_header;
  wire [127:0] request_data;
  wire [15:0]  request_mask;
  wire         request_ready;
  wire         request_accept;
  wire         commit_valid;
  wire [3:0]   commit_links;
  wire         packet_ready;

  // Tag state and tag life
  wire         state_write_valid;
  wire         state_write_grant;
  wire [255:0] outstanding;
  wire [255:0] is_head;
  wire         retire_valid;
  wire [7:0]   retire_tag;
  wire [7:0]   retire_read_tag;
  wire [7:0]   retire_free_tag;
  wire [31:0]  follow_lookup;
  wire [31:0]  follow_tag;
  wire [3:0]   follow_valid;
  wire [7:0]   release_lookup;
  wire [7:0]   release_follow_tag;
  wire         release_follow_valid;
  wire         advance_valid;
  wire [7:0]   advance_tag;

  frg_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_header     (l2_req_header),
    .l2_req_data       (l2_req_data),
    .l2_req_mask       (l2_req_mask),
    .request_domain    (request_domain),
    .match_domain      (match_domain),
    .request_strict    (request_strict),
    .request_tag       (request_tag),
    .request_header    (request_header),
    .request_data      (request_data),
    .request_mask      (request_mask),
    .request_ready     (request_ready),
    .request_accept    (request_accept),
    .state_write_valid (state_write_valid),
    .state_write_grant (state_write_grant),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_free_tag),
    .outstanding       (outstanding)
  );

  frg_domain_tracker #(
    .DOMAINS (DOMAINS)
  ) u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_enable    (link_enable),
    .request_domain (request_domain),
    .match_domain   (match_domain),
    .request_strict (request_strict),
    .request_tag    (request_tag),
    .request_accept (request_accept),
    .request_ready  (request_ready),
    .commit_valid   (commit_valid),
    .commit_links   (commit_links),
    .packet_ready   (packet_ready),
    .retire_valid   (retire_valid),
    .retire_tag      (retire_tag),
    .retire_read_tag (retire_read_tag),
    .is_head        (is_head),
    .follow_lookup  (follow_lookup),
    .follow_tag     (follow_tag),
    .follow_valid   (follow_valid),
    .release_lookup       (release_lookup),
    .release_follow_tag   (release_follow_tag),
    .release_follow_valid (release_follow_valid),
    .advance_valid  (advance_valid),
    .advance_tag    (advance_tag)
  );

  frg_packetizer u_packetizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .request_ready  (request_ready),
    .request_tag    (request_tag),
    .request_opcode (request_header[61:60]),
    .request_size   (request_header[59:57]),
    .request_strict (request_header[56]),
    .request_addr   (request_header[35:0]),
    .request_data   (request_data),
    .request_mask   (request_mask),
    .commit_valid   (commit_valid),
    .commit_links   (commit_links),
    .packet_ready   (packet_ready),
    .tx_valid       (tx_valid),
    .tx_flit        (tx_flit),
    .tx_links       (tx_links),
    .tx_last        (tx_last),
    .tx_credit      (tx_credit),
    .stat_link_busy (stat_link_busy)
  );

  frg_completion u_completion (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .rx_valid          (rx_valid),
    .rx_flit           (rx_flit),
    .rx_credit         (rx_credit),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_ready      (l2_rsp_ready),
    .l2_rsp_header     (l2_rsp_header),
    .l2_rsp_data       (l2_rsp_data),
    .stat_drop         (stat_drop),
    .outstanding       (outstanding),
    .is_head           (is_head),
    .follow_lookup     (follow_lookup),
    .follow_tag        (follow_tag),
    .follow_valid      (follow_valid),
    .release_lookup       (release_lookup),
    .release_follow_tag   (release_follow_tag),
    .release_follow_valid (release_follow_valid),
    .advance_valid     (advance_valid),
    .advance_tag       (advance_tag),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .retire_read_tag   (retire_read_tag),
    .retire_free_tag   (retire_free_tag),
    .state_write_valid (state_write_valid),
    .state_write_tag   (request_tag),
    .state_write_data  (request_header),
    .state_write_grant (state_write_grant)
  );

endmodule
