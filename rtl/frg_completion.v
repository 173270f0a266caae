// Completion unit: four inbound lanes, the reorder buffer and the response queue.
// A completion header is checked in the cycle it reaches the head of its lane
// and goes to the response queue if it is next in its domain and a slot is free,
// else to the reorder buffer, or it is dropped, so a lane never waits for the
// response port. Completions that are done in the reorder buffer and next in
// their domain are read back into the queue.
module frg_completion (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          test_mode,

  input  [3:0]   rx_valid,
  input  [511:0] rx_flit,
  output [3:0]   rx_credit,

  output         l2_rsp_valid,
  input          l2_rsp_ready,
  output [31:0]  l2_rsp_header,
  output [255:0] l2_rsp_data,

  output reg     stat_drop,

  input  [255:0] outstanding,
  input  [255:0] is_head,
  input          free_valid,
  input  [7:0]   free_tag,
  output         retire_valid,
  output [7:0]   retire_tag,

  input          state_write_valid,
  input  [7:0]   state_write_tag,
  input  [63:0]  state_write_data,
  output         state_write_grant
);

  localparam [1:0] ROUTE_DROP = 2'd0;
  localparam [1:0] ROUTE_QUEUE = 2'd1;
  localparam [1:0] ROUTE_ROB = 2'd2;

  integer l;
  integer i;

  // Lanes
  wire [3:0]   head_valid;
  wire [511:0] head_flit;
  wire [3:0]   lane_pop;

  genvar gl;
  generate
    for (gl = 0; gl < 4; gl = gl + 1) begin : g_lane
      frg_lane u_lane (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .rx_valid   (rx_valid[gl]),
        .rx_flit    (rx_flit[128*gl +: 128]),
        .pop        (lane_pop[gl]),
        .head_valid (head_valid[gl]),
        .head_flit  (head_flit[128*gl +: 128]),
        .rx_credit  (rx_credit[gl])
      );
    end
  endgenerate

  // Per-tag state
  reg [255:0]  arrived;
  reg [255:0]  done;
  reg [1535:0] tag_info;

  // Packet state of each lane
  reg [3:0]  in_packet;
  reg [7:0]  route;
  reg [7:0]  packet_slot;
  reg [31:0] packet_tag;
  reg [3:0]  packet_half;
  reg [7:0]  packet_left;

  // Headers accepted last cycle, not yet in the arrived vector
  reg [3:0]  accepted;
  reg [31:0] accepted_tag;
  reg [3:0]  accepted_rob;
  reg [15:0] accepted_status;
  reg [7:0]  accepted_flits;

  reg [3:0]  rob_last;
  reg [31:0] rob_last_tag;
  reg [3:0]  dropped;
  reg [4:0]  drops_pending;

  wire drop_ok = ~drops_pending[4];

  // Header checks
  wire [255:0] acceptable = outstanding & ~arrived;

  reg [3:0]  is_header;
  reg [3:0]  is_data;
  reg [31:0] header_tag;
  reg [15:0] header_status;
  reg [7:0]  header_flits;
  reg [3:0]  duplicate;
  reg [3:0]  accept;
  reg [3:0]  lane_request;
  wire [3:0] header_acceptable;
  wire [3:0] header_next;

  genvar gh;
  generate
    for (gh = 0; gh < 4; gh = gh + 1) begin : g_lookup
      frg_select256 #(
        .WIDTH (1)
      ) u_acceptable (
        .entries (acceptable),
        .index   (head_flit[128*gh + 8 +: 8]),
        .value   (header_acceptable[gh])
      );

      frg_select256 #(
        .WIDTH (1)
      ) u_next (
        .entries (is_head),
        .index   (head_flit[128*gh + 8 +: 8]),
        .value   (header_next[gh])
      );
    end
  endgenerate

  always @(*) begin
    for (l = 0; l < 4; l = l + 1) begin
      is_header[l] = head_valid[l] & ~in_packet[l];
      is_data[l] = head_valid[l] & in_packet[l];
      header_tag[8*l +: 8] = head_flit[128*l + 8 +: 8];
      header_status[4*l +: 4] = head_flit[128*l + 20 +: 4];
      case (head_flit[128*l +: 2])
        2'd3: header_flits[2*l +: 2] = 2'd2;
        2'd2: header_flits[2*l +: 2] = 2'd1;
        default: header_flits[2*l +: 2] = 2'd0;
      endcase
    end
    // A tag seen on a lower lane in the same cycle, or accepted in the last
    // cycle, is a duplicate.
    for (l = 0; l < 4; l = l + 1) begin
      duplicate[l] = 1'b0;
      for (i = 0; i < 4; i = i + 1) begin
        if (i < l)
          duplicate[l] = duplicate[l] | (is_header[i] & (header_tag[8*i +: 8] == header_tag[8*l +: 8]));
        duplicate[l] = duplicate[l] | (accepted[i] & (accepted_tag[8*i +: 8] == header_tag[8*l +: 8]));
      end
      accept[l] = is_header[l] & header_acceptable[l] & ~duplicate[l];
      lane_request[l] = accept[l] & header_next[l];
    end
  end

  // Reorder-buffer writes
  // Each bank half takes one lane a cycle, starting from a rotating lane, and
  // gives way to a release read of its bank.
  wire [1:0] rob_read;
  wire [13:0] read_addr;
  reg  [1:0]  rotate;
  reg  [15:0] rob_grant_bank;
  reg  [3:0]  rob_grant;
  integer     b;
  integer     k;

  wire [3:0] packet_bank = {packet_tag[24], packet_tag[16], packet_tag[8], packet_tag[0]};
  wire [3:0] rob_request = is_data & route_is(route, ROUTE_ROB);
  wire [1:0] rob_busy = {|(rob_request & packet_bank), |(rob_request & ~packet_bank)};

  always @(*) begin
    rob_grant = 4'd0;
    for (b = 0; b < 2; b = b + 1) begin
      for (k = 0; k < 2; k = k + 1) begin
        rob_grant_bank[8*b + 4*k +: 4] = {4{~rob_read[b]}} & first_from(rob_request & select_is(packet_bank, b) & select_is(packet_half, k), rotate);
        rob_grant = rob_grant | rob_grant_bank[8*b + 4*k +: 4];
      end
    end
  end

  // Lane moves
  wire [3:0] lane_grant;
  wire [7:0] lane_slot;
  wire [3:0] header_pop = is_header & (accept | {4{drop_ok}});
  wire [3:0] data_pop = is_data & (~rob_request | rob_grant);
  wire [3:0] lane_write = is_data & route_is(route, ROUTE_QUEUE);

  assign lane_pop = header_pop | data_pop;

  always @(posedge clk) begin : packet_state
    integer n;
    if (!rst_n) begin
      in_packet <= 4'd0;
    end else begin
      for (n = 0; n < 4; n = n + 1) begin
        if (header_pop[n])
          in_packet[n] <= (header_flits[2*n +: 2] != 2'd0);
        else if (data_pop[n] & (packet_left[2*n +: 2] == 2'd1))
          in_packet[n] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin : packet_fields
    integer n;
    for (n = 0; n < 4; n = n + 1) begin
      if (header_pop[n]) begin
        route[2*n +: 2] <= ~accept[n] ? ROUTE_DROP : lane_grant[n] ? ROUTE_QUEUE : ROUTE_ROB;
        packet_slot[2*n +: 2] <= lane_slot[2*n +: 2];
        packet_tag[8*n +: 8] <= header_tag[8*n +: 8];
        packet_half[n] <= 1'b0;
        packet_left[2*n +: 2] <= header_flits[2*n +: 2];
      end else if (data_pop[n]) begin
        packet_half[n] <= 1'b1;
        packet_left[2*n +: 2] <= packet_left[2*n +: 2] - 2'd1;
      end
    end
  end

  // Lane events, applied to the per-tag state a cycle later
  always @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 4'd0;
      rob_last <= 4'd0;
      dropped <= 4'd0;
    end else begin
      accepted <= accept;
      rob_last <= data_pop & rob_request & left_is_one(packet_left);
      dropped <= header_pop & ~accept;
    end
  end

  always @(posedge clk) begin
    accepted_tag <= header_tag;
    accepted_rob <= ~lane_grant;
    accepted_status <= header_status;
    accepted_flits <= header_flits;
    rob_last_tag <= packet_tag;
  end

  // Release candidate
  // The lowest tag that is done and next in its domain waits here for a queue
  // slot. Once it has waited 32 cycles it is served ahead of the lanes.
  reg       candidate_valid;
  reg [7:0] candidate_tag;
  reg [5:0] candidate_age;

  wire         release_grant;
  wire [255:0] candidate_mask;
  wire [255:0] ready_tags = done & is_head & ~candidate_mask;
  wire         ready_found;
  wire [7:0]   ready_tag;
  wire [5:0]   candidate_info;

  frg_decode256 u_candidate_mask (
    .enable (candidate_valid),
    .index  (candidate_tag),
    .onehot (candidate_mask)
  );

  frg_select256 #(
    .WIDTH (6)
  ) u_candidate_info (
    .entries (tag_info),
    .index   (candidate_tag),
    .value   (candidate_info)
  );

  frg_find_first256 u_release_select (
    .bits  (ready_tags),
    .any   (ready_found),
    .index (ready_tag)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_tag <= 8'd0;
      candidate_age <= 6'd0;
    end else if (~candidate_valid | release_grant) begin
      candidate_valid <= ready_found;
      candidate_tag <= ready_tag;
      candidate_age <= 6'd0;
    end else if (~candidate_age[5]) begin
      candidate_age <= candidate_age + 6'd1;
    end
  end

  // Per-tag updates
  // Lanes set arrived and done for their own tags, which never collide, and
  // the status and length of a completion bound for the reorder buffer are
  // kept until its release.
  wire [1023:0] arrive_set;
  wire [1023:0] info_write;
  wire [1023:0] last_written;
  wire [255:0]  freed;
  wire [255:0]  released;

  genvar gt;
  generate
    for (gt = 0; gt < 4; gt = gt + 1) begin : g_tag_event
      frg_decode256 u_arrive (
        .enable (accepted[gt]),
        .index  (accepted_tag[8*gt +: 8]),
        .onehot (arrive_set[256*gt +: 256])
      );

      assign info_write[256*gt +: 256] = arrive_set[256*gt +: 256] & {256{accepted_rob[gt]}};

      frg_decode256 u_last (
        .enable (rob_last[gt]),
        .index  (rob_last_tag[8*gt +: 8]),
        .onehot (last_written[256*gt +: 256])
      );
    end
  endgenerate

  frg_decode256 u_freed (
    .enable (free_valid),
    .index  (free_tag),
    .onehot (freed)
  );

  assign released = candidate_mask & {256{release_grant}};

  // A completion without data flits is done as soon as its header is taken
  wire [3:0]   empty_rob = accepted_rob & {accepted_flits[7:6] == 2'd0, accepted_flits[5:4] == 2'd0, accepted_flits[3:2] == 2'd0, accepted_flits[1:0] == 2'd0};
  wire [255:0] arrive_any = arrive_set[255:0] | arrive_set[511:256] | arrive_set[767:512] | arrive_set[1023:768];
  wire [255:0] done_any = last_written[255:0] | last_written[511:256] | last_written[767:512] | last_written[1023:768]
                        | (info_write[255:0] & {256{empty_rob[0]}}) | (info_write[511:256] & {256{empty_rob[1]}})
                        | (info_write[767:512] & {256{empty_rob[2]}}) | (info_write[1023:768] & {256{empty_rob[3]}});

  always @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 256'd0;
      done <= 256'd0;
    end else begin
      arrived <= (arrived & ~freed) | arrive_any;
      done <= (done & ~released) | done_any;
    end
  end

  generate
    for (gt = 0; gt < 256; gt = gt + 1) begin : g_tag_info
      wire [3:0] writer = {info_write[768 + gt], info_write[512 + gt], info_write[256 + gt], info_write[gt]};

      always @(posedge clk) begin
        if (|writer)
          tag_info[6*gt +: 6] <= ({6{writer[0]}} & {accepted_status[3:0], accepted_flits[1:0]})
                               | ({6{writer[1]}} & {accepted_status[7:4], accepted_flits[3:2]})
                               | ({6{writer[2]}} & {accepted_status[11:8], accepted_flits[5:4]})
                               | ({6{writer[3]}} & {accepted_status[15:12], accepted_flits[7:6]});
      end
    end
  endgenerate

  // Dropped completions, one stat_drop pulse each
  // Lanes stop dropping while 16 or more pulses are owed, so none is lost.
  wire [2:0] drops_new = {2'd0, dropped[0]} + {2'd0, dropped[1]} + {2'd0, dropped[2]} + {2'd0, dropped[3]};

  always @(posedge clk) begin
    if (!rst_n) begin
      drops_pending <= 5'd0;
      stat_drop <= 1'b0;
    end else begin
      drops_pending <= drops_pending + {2'd0, drops_new} - {4'd0, drops_pending != 5'd0};
      stat_drop <= (drops_pending != 5'd0);
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      rotate <= 2'd0;
    else
      rotate <= rotate + 2'd1;
  end

  // Response queue
  wire [1:0]   state_read;
  wire [127:0] state_rdata;
  wire [511:0] rob_rdata;

  frg_response_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_request    (lane_request),
    .lane_tag        (header_tag),
    .lane_status     (header_status),
    .lane_flits      (header_flits),
    .lane_grant      (lane_grant),
    .lane_slot       (lane_slot),
    .release_request (candidate_valid),
    .release_aged    (candidate_age[5]),
    .release_tag     (candidate_tag),
    .release_status  (candidate_info[5:2]),
    .release_flits   (candidate_info[1:0]),
    .release_age     (candidate_age),
    .release_grant   (release_grant),
    .lane_write      (lane_write),
    .lane_write_slot (packet_slot),
    .lane_write_half (packet_half),
    .lane_flit       (head_flit),
    .rob_busy        (rob_busy),
    .state_read      (state_read),
    .read_addr       (read_addr),
    .rob_read        (rob_read),
    .state_rdata     (state_rdata),
    .rob_rdata       (rob_rdata),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_ready    (l2_rsp_ready),
    .l2_rsp_header   (l2_rsp_header),
    .l2_rsp_data     (l2_rsp_data)
  );

  // Tag-state port
  // Ingress writes take a bank only when no read wants it.
  wire [1:0] state_write = {2{state_write_valid}} & {state_write_tag[0], ~state_write_tag[0]} & ~state_read;
  wire [6:0] tag_addr0 = state_read[0] ? read_addr[6:0] : state_write_tag[7:1];
  wire [6:0] tag_addr1 = state_read[1] ? read_addr[13:7] : state_write_tag[7:1];

  assign state_write_grant = |state_write;

  frg_sram_128x64 u_tag_ram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (state_read[0] | state_write[0]),
    .we        (state_write[0]),
    .addr      (tag_addr0),
    .wdata     (state_write_data),
    .rdata     (state_rdata[63:0])
  );

  frg_sram_128x64 u_tag_ram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (state_read[1] | state_write[1]),
    .we        (state_write[1]),
    .addr      (tag_addr1),
    .wdata     (state_write_data),
    .rdata     (state_rdata[127:64])
  );

  // Reorder-buffer port of each macro, index bank * 4 + word
  wire [7:0]   rob_ce;
  wire [7:0]   rob_we;
  wire [55:0]  rob_addr;
  wire [511:0] rob_wdata;

  genvar gm;
  generate
    for (gm = 0; gm < 8; gm = gm + 1) begin : g_rob_port
      localparam BANK = gm / 4;
      localparam HALF = (gm % 4) / 2;
      localparam WORD = gm % 2;

      wire [3:0] writer = rob_grant_bank[8*BANK + 4*HALF +: 4];
      wire [6:0] write_addr = ({7{writer[0]}} & packet_tag[7:1])
                            | ({7{writer[1]}} & packet_tag[15:9])
                            | ({7{writer[2]}} & packet_tag[23:17])
                            | ({7{writer[3]}} & packet_tag[31:25]);

      assign rob_ce[gm] = rob_read[BANK] | (|writer);
      assign rob_we[gm] = ~rob_read[BANK];
      assign rob_addr[7*gm +: 7] = rob_read[BANK] ? read_addr[7*BANK +: 7] : write_addr;
      assign rob_wdata[64*gm +: 64] = ({64{writer[0]}} & head_flit[64*WORD +: 64])
                                    | ({64{writer[1]}} & head_flit[128 + 64*WORD +: 64])
                                    | ({64{writer[2]}} & head_flit[256 + 64*WORD +: 64])
                                    | ({64{writer[3]}} & head_flit[384 + 64*WORD +: 64]);
    end
  endgenerate

  frg_sram_128x64 u_rob_ram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (rob_ce[0]),
    .we        (rob_we[0]),
    .addr      (rob_addr[6:0]),
    .wdata     (rob_wdata[63:0]),
    .rdata     (rob_rdata[63:0])
  );

  frg_sram_128x64 u_rob_ram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (rob_ce[1]),
    .we        (rob_we[1]),
    .addr      (rob_addr[13:7]),
    .wdata     (rob_wdata[127:64]),
    .rdata     (rob_rdata[127:64])
  );

  frg_sram_128x64 u_rob_ram2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (rob_ce[2]),
    .we        (rob_we[2]),
    .addr      (rob_addr[20:14]),
    .wdata     (rob_wdata[191:128]),
    .rdata     (rob_rdata[191:128])
  );

  frg_sram_128x64 u_rob_ram3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (rob_ce[3]),
    .we        (rob_we[3]),
    .addr      (rob_addr[27:21]),
    .wdata     (rob_wdata[255:192]),
    .rdata     (rob_rdata[255:192])
  );

  frg_sram_128x64 u_rob_ram4 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (rob_ce[4]),
    .we        (rob_we[4]),
    .addr      (rob_addr[34:28]),
    .wdata     (rob_wdata[319:256]),
    .rdata     (rob_rdata[319:256])
  );

  frg_sram_128x64 u_rob_ram5 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (rob_ce[5]),
    .we        (rob_we[5]),
    .addr      (rob_addr[41:35]),
    .wdata     (rob_wdata[383:320]),
    .rdata     (rob_rdata[383:320])
  );

  frg_sram_128x64 u_rob_ram6 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (rob_ce[6]),
    .we        (rob_we[6]),
    .addr      (rob_addr[48:42]),
    .wdata     (rob_wdata[447:384]),
    .rdata     (rob_rdata[447:384])
  );

  frg_sram_128x64 u_rob_ram7 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (rob_ce[7]),
    .we        (rob_we[7]),
    .addr      (rob_addr[55:49]),
    .wdata     (rob_wdata[511:448]),
    .rdata     (rob_rdata[511:448])
  );

  // Lanes whose bank or half bit equals value
  function [3:0] select_is;
    input [3:0]   bits;
    input integer value;
    begin
      select_is = (value == 1) ? bits : ~bits;
    end
  endfunction

  function [3:0] route_is;
    input [7:0] routes;
    input [1:0] value;
    begin
      route_is = {routes[7:6] == value, routes[5:4] == value, routes[3:2] == value, routes[1:0] == value};
    end
  endfunction

  function [3:0] left_is_one;
    input [7:0] left;
    begin
      left_is_one = {left[7:6] == 2'd1, left[5:4] == 2'd1, left[3:2] == 2'd1, left[1:0] == 2'd1};
    end
  endfunction

  // Lowest request at or after the rotating start, one-hot
  function [3:0] first_from;
    input [3:0] requests;
    input [1:0] start;
    reg   [3:0] rotated;
    reg   [3:0] first;
    begin
      rotated = (requests >> start) | (requests << (3'd4 - {1'b0, start}));
      first = rotated & ~(rotated - 4'd1);
      first_from = (first << start) | (first >> (3'd4 - {1'b0, start}));
    end
  endfunction

endmodule
