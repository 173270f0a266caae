// Completion unit: four inbound lanes, the reorder buffer and the response queue.
// A completion header is checked in the cycle it reaches the head of its lane.
// One that is next in its domain takes a queue slot, and goes to the reorder
// buffer when it finds none, so a header never waits at its lane for a slot;
// it waits there only for the slot of its predecessor at another lane head.
// Other completions go to the reorder buffer or are dropped. Completions that
// are done in the reorder buffer and next in their domain are read back into
// the queue.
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
  output [31:0]  follow_lookup,
  input  [31:0]  follow_tag,
  input  [3:0]   follow_valid,
  output [7:0]   release_lookup,
  input  [7:0]   release_follow_tag,
  input          release_follow_valid,
  input          advance_valid,
  input  [7:0]   advance_tag,
  output         retire_valid,
  output [7:0]   retire_tag,
  output [7:0]   retire_read_tag,
  output [7:0]   retire_free_tag,

  input          state_write_valid,
  input  [7:0]   state_write_tag,
  input  [63:0]  state_write_data,
  output         state_write_grant
);

  localparam [1:0] ROUTE_DROP = 2'd0;
  localparam [1:0] ROUTE_QUEUE = 2'd1;
  localparam [1:0] ROUTE_ROB = 2'd2;

  // Build slots of the response queue. With the response register they hold
  // the completions of the pipeline and the backlog of the arrival envelope.
  localparam SLOTS = 6;

  integer l;
  integer i;

  // Lanes
  wire [3:0]   head_valid;
  wire [511:0] head_flit;
  wire [31:0]  header_tag;
  wire [127:0] lookup_low;
  wire [63:0]  lookup_high;
  wire [7:0]   header_len;
  wire [31:0]  head_tag_copy;
  wire [15:0]  header_status;
  wire [3:0]   lane_pop;

  genvar gl;
  generate
    for (gl = 0; gl < 4; gl = gl + 1) begin : g_lane
      frg_lane u_lane (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rx_valid    (rx_valid[gl]),
        .rx_flit     (rx_flit[128*gl +: 128]),
        .pop         (lane_pop[gl]),
        .head_valid  (head_valid[gl]),
        .head_flit   (head_flit[128*gl +: 128]),
        .head_tag    (header_tag[8*gl +: 8]),
        .lookup_low  (lookup_low[32*gl +: 32]),
        .lookup_high (lookup_high[16*gl +: 16]),
        .head_tag_copy (head_tag_copy[8*gl +: 8]),
        .head_len    (header_len[2*gl +: 2]),
        .head_status (header_status[4*gl +: 4]),
        .rx_credit   (rx_credit[gl])
      );
    end
  endgenerate

  // Per-tag state
  reg [255:0]  arrived;
  reg [255:0]  done;
  reg [255:0]  parked;
  reg [1535:0] tag_info;
  reg [1023:0] flit_pairs;

  // Packet state of each lane
  reg [3:0]  in_packet;
  reg [3:0]  rob_packet;
  reg [7:0]  route;
  reg [11:0] packet_slot;
  reg [31:0] packet_tag;
  reg [3:0]  packet_half;
  reg [7:0]  packet_left;

  // Headers accepted last cycle, not yet in the arrived vector. Their tags
  // are kept as the lanes' one-hot halves, the high half cleared for a lane
  // that accepted nothing, so that a tag's bit is a single AND.
  reg [63:0] accepted_low;
  reg [63:0] accepted_high;
  reg [3:0]  accepted_rob;
  reg [31:0] accepted_tag;
  reg [15:0] accepted_status;
  reg [7:0]  accepted_flits;

  reg [3:0]  dropped;
  reg [4:0]  drops_pending;

  wire drop_ok = ~drops_pending[4];

  // Header checks
  // A header that is next in its domain is always acceptable, so the queue
  // request needs only its own lookup. The lookups take the lane's one-hot
  // halves of the tag, the low half in two copies, one for each table. A tag
  // accepted in the last cycle is not yet in arrived, and each lane compares
  // its tag with those, half by half, beside the lookups.
  wire [255:0] arrive_any;
  wire [255:0] acceptable = outstanding & ~arrived;

  reg [3:0]  is_header;
  reg [3:0]  is_data;
  reg [7:0]  header_flits;
  reg [3:0]  duplicate;
  reg [3:0]  arrived_last;
  reg [3:0]  accept;
  reg [3:0]  lane_request;
  reg [3:0]  header_acceptable;
  reg [3:0]  header_head;
  reg [3:0]  follows;

  reg        port_held;

  // Committed completions name their successors, which are then next in
  // their domain. So does the head that the tracker is moving, until is_head
  // shows it.
  localparam NAMED = SLOTS + 2;

  wire [SLOTS:0]        slot_follow_valid;
  wire [8*SLOTS+7:0]    slot_follow_tag;
  wire [NAMED-1:0]      named_valid = {advance_valid, slot_follow_valid};
  wire [8*NAMED-1:0]    named_tag = {advance_tag, slot_follow_tag};

  // A release candidate that ranks ahead of the lanes names its successor as
  // well, since it takes its slot before any lane header of the cycle.
  reg       candidate_valid;
  reg       candidate_first;
  wire      release_named = candidate_valid & candidate_first & release_follow_valid;

  always @(*) begin : lookups
    integer g;
    integer a;
    reg [15:0] group_acceptable;
    reg [15:0] group_next;
    for (l = 0; l < 4; l = l + 1) begin
      for (g = 0; g < 16; g = g + 1) begin
        group_acceptable[g] = |(acceptable[16*g +: 16] & lookup_low[32*l +: 16]);
        group_next[g] = |(is_head[16*g +: 16] & lookup_low[32*l + 16 +: 16]);
      end
      header_acceptable[l] = |(group_acceptable & lookup_high[16*l +: 16]);
      header_head[l] = |(group_next & lookup_high[16*l +: 16]);
      follows[l] = release_named & (release_follow_tag == head_tag_copy[8*l +: 8]);
      for (a = 0; a < NAMED; a = a + 1)
        follows[l] = follows[l] | (named_valid[a] & (named_tag[8*a +: 8] == head_tag_copy[8*l +: 8]));
      arrived_last[l] = 1'b0;
      for (a = 0; a < 4; a = a + 1)
        arrived_last[l] = arrived_last[l] | (|(lookup_high[16*l +: 16] & accepted_high[16*a +: 16]) & |(lookup_low[32*l +: 16] & accepted_low[16*a +: 16]));
    end
  end

  always @(*) begin
    for (l = 0; l < 4; l = l + 1) begin
      is_header[l] = head_valid[l] & ~in_packet[l];
      is_data[l] = head_valid[l] & in_packet[l];
      case (header_len[2*l +: 2])
        2'd3: header_flits[2*l +: 2] = 2'd2;
        2'd2: header_flits[2*l +: 2] = 2'd1;
        default: header_flits[2*l +: 2] = 2'd0;
      endcase
    end
    // A tag seen on a lower lane in the same cycle is a duplicate.
    for (l = 0; l < 4; l = l + 1) begin
      duplicate[l] = 1'b0;
      for (i = 0; i < l; i = i + 1)
        duplicate[l] = duplicate[l] | (is_header[i] & (header_tag[8*i +: 8] == header_tag[8*l +: 8]));
      lane_request[l] = is_header[l] & header_acceptable[l] & (header_head[l] | follows[l]) & ~duplicate[l] & ~arrived_last[l];
    end
  end

  // Successor of a header that asks in the same cycle
  // A header whose predecessor asks for a slot at another lane head in the
  // same cycle waits there until the predecessor's slot names it, and then
  // takes a slot behind it with its flits. Sent on, it would go to the
  // reorder buffer and hold the queue as a release until its flits were
  // written. The match uses the request, not the grant, to stay off the
  // grant path, and nothing waits while the L2 holds the port.
  reg [3:0] follow_wait;

  always @(*) begin : same_cycle_follow
    integer p;
    for (l = 0; l < 4; l = l + 1) begin
      follow_wait[l] = 1'b0;
      for (p = 0; p < 4; p = p + 1)
        if (p != l)
          follow_wait[l] = follow_wait[l] | (lane_request[p] & follow_valid[p] & (follow_tag[8*p +: 8] == head_tag_copy[8*l +: 8]));
      follow_wait[l] = follow_wait[l] & ~lane_request[l] & ~port_held;
      accept[l] = is_header[l] & header_acceptable[l] & ~duplicate[l] & ~arrived_last[l] & ~follow_wait[l];
    end
  end

  // Reorder-buffer writes
  // The pair chooser gives each data flit at a lane head a macro pair, or
  // holds the lane for a cycle. The lane pops in the cycle of the choice, so
  // the credit loop is unchanged.
  wire [3:0]   rob_read_pairs;
  wire [3:0]   done_claimed;
  wire [6:0]   rob_read_row;
  wire [3:0]   read_reserve;
  wire [3:0]   read_avoid;
  wire [3:0]   rob_grant;
  wire [3:0]   pair_write;
  wire [3:0]   pair_write_last;
  wire [3:0]   read_next;
  wire [27:0]  pair_write_row;
  wire [3:0]   pair_write_tag;
  wire [3:0]   pair_write_flit;
  wire [511:0] pair_write_data;
  reg  [3:0]   rotate;

  wire [3:0]  rob_request = head_valid & rob_packet;
  wire [27:0] packet_row = {packet_tag[31:25], packet_tag[23:17], packet_tag[15:9], packet_tag[7:1]};
  wire [3:0]  packet_tag_low = {packet_tag[24], packet_tag[16], packet_tag[8], packet_tag[0]};

  // Row of each lane's packet in the next cycle: the header's while the lane
  // is between packets, as packet_tag loads then
  wire [3:0] row_load = ~in_packet;
  reg  [27:0] next_row;
  reg  [63:0] next_row_high;
  reg  [31:0] next_row_low;

  always @(*) begin
    for (l = 0; l < 4; l = l + 1) begin
      next_row[7*l +: 7] = row_load[l] ? header_tag[8*l + 1 +: 7] : packet_tag[8*l + 1 +: 7];
      next_row_high[16*l +: 16] = row_load[l] ? lookup_high[16*l +: 16] : (16'd1 << packet_tag[8*l + 4 +: 4]);
      next_row_low[8*l +: 8] = row_load[l] ? row_pairs(lookup_low[32*l +: 16]) : (8'd1 << packet_tag[8*l + 1 +: 3]);
    end
  end

  // Last flits as they go into the macros, with their tags
  wire [3:0]  rob_last = pair_write & pair_write_last;
  wire [31:0] rob_last_tag = {pair_write_row[27:21], pair_write_tag[3], pair_write_row[20:14], pair_write_tag[2],
                              pair_write_row[13:7], pair_write_tag[1], pair_write_row[6:0], pair_write_tag[0]};

  frg_pair_chooser u_pairs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request          (rob_request),
    .in_rob_packet    (rob_packet),
    .rotate           (rotate),
    .row              (packet_row),
    .next_row         (next_row),
    .next_row_high    (next_row_high),
    .next_row_low     (next_row_low),
    .tag_low          (packet_tag_low),
    .flit_index       (packet_half),
    .flit_last        (left_is_one(packet_left)),
    .flit             (head_flit),
    .read_reserve     (read_reserve),
    .read_avoid       (read_avoid),
    .read_next        (read_next),
    .read_row         (rob_read_row),
    .read_pairs       (rob_read_pairs),
    .grant            (rob_grant),
    .write_valid      (pair_write),
    .write_done       (pair_write_last),
    .write_row        (pair_write_row),
    .write_tag_low    (pair_write_tag),
    .write_flit_index (pair_write_flit),
    .write_data       (pair_write_data)
  );

  // Lane moves
  wire [3:0]  lane_grant;
  wire [11:0] lane_slot;
  wire [3:0]  header_pop = is_header & ~follow_wait & (accept | {4{drop_ok}});
  wire [3:0] data_pop = is_data & (~rob_request | rob_grant);
  wire [3:0] lane_write = is_data & route_is(route, ROUTE_QUEUE);

  assign lane_pop = header_pop | data_pop;

  // A header that asked for a slot and got none goes to the reorder buffer
  wire [3:0] to_rob = accept & ~lane_grant;

  always @(posedge clk) begin
    if (!rst_n)
      port_held <= 1'b0;
    else
      port_held <= l2_rsp_valid & ~l2_rsp_ready;
  end

  // rob_packet marks a lane whose packet goes to the reorder buffer, so
  // that the chooser's request needs no decode of route.
  always @(posedge clk) begin : packet_state
    integer n;
    if (!rst_n) begin
      in_packet <= 4'd0;
      rob_packet <= 4'd0;
    end else begin
      for (n = 0; n < 4; n = n + 1) begin
        if (header_pop[n]) begin
          in_packet[n] <= (header_flits[2*n +: 2] != 2'd0);
          rob_packet[n] <= (header_flits[2*n +: 2] != 2'd0) & to_rob[n];
        end else if (data_pop[n] & (packet_left[2*n +: 2] == 2'd1)) begin
          in_packet[n] <= 1'b0;
          rob_packet[n] <= 1'b0;
        end
      end
    end
  end

  // The fields load in every cycle between packets, header or not, because
  // they are read only once a header has left. This keeps the header checks
  // and the pop off their enables.
  always @(posedge clk) begin : packet_fields
    integer n;
    for (n = 0; n < 4; n = n + 1) begin
      if (~in_packet[n]) begin
        route[2*n +: 2] <= ~accept[n] ? ROUTE_DROP : lane_grant[n] ? ROUTE_QUEUE : ROUTE_ROB;
        packet_slot[3*n +: 3] <= lane_slot[3*n +: 3];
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
      accepted_high <= 64'd0;
      dropped <= 4'd0;
    end else begin
      for (l = 0; l < 4; l = l + 1)
        accepted_high[16*l +: 16] <= {16{accept[l]}} & lookup_high[16*l +: 16];
      dropped <= header_pop & ~accept;
    end
  end

  always @(posedge clk) begin
    for (l = 0; l < 4; l = l + 1) begin
      accepted_low[16*l +: 16] <= lookup_low[32*l +: 16];
      accepted_status[4*l +: 4] <= header_status[4*l +: 4];
      accepted_flits[2*l +: 2] <= header_flits[2*l +: 2];
    end
    accepted_rob <= to_rob;
    accepted_tag <= header_tag;
  end

  // Release candidate
  // A tag in the reorder buffer that is next in its domain waits here for a
  // queue slot: the successor of a slot granted in this cycle first, then one
  // that a slot names as its successor, else the lowest domain head that is
  // done. Such a chain candidate is next in its domain because its
  // predecessor holds a slot, and it takes its slot ahead of the lanes
  // (candidate_first), so a chain of releases of one domain leaves one a
  // cycle and a lane header that follows it can take the slot behind it in
  // the same cycle. A chain candidate need not be done: its slot waits for
  // the last flit before the release reads. A domain head takes its slot
  // after the lanes until it has aged 32 cycles.
  reg [7:0] candidate_tag;
  reg [5:0] candidate_age;
  reg       candidate_written;

  // Tags in the reorder buffer that are not yet taken: done, parked with
  // flits still to come, or accepted in the last cycle
  wire [255:0] info_now;
  wire [255:0] releasable = done | parked | info_now;

  wire         release_grant;
  wire [255:0] candidate_mask;
  wire [255:0] ready_tags = done & is_head & ~candidate_mask;
  wire         ready_found;
  wire [7:0]   ready_tag;
  wire [5:0]   candidate_info;
  wire [3:0]   candidate_pairs;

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

  frg_select256 #(
    .WIDTH (4)
  ) u_candidate_pairs (
    .entries (flit_pairs),
    .index   (candidate_tag),
    .value   (candidate_pairs)
  );

  frg_find_first256 u_release_select (
    .bits  (ready_tags),
    .any   (ready_found),
    .index (ready_tag)
  );

  // Named successors that are done
  wire [SLOTS:0] named_done;
  reg            chain_found;
  reg  [7:0]     chain_tag;

  genvar gn;
  generate
    for (gn = 0; gn <= SLOTS; gn = gn + 1) begin : g_named
      wire [7:0] tag = slot_follow_tag[8*gn +: 8];
      wire       tag_done;

      frg_select256 #(
        .WIDTH (1)
      ) u_done (
        .entries (releasable),
        .index   (tag),
        .value   (tag_done)
      );

      assign named_done[gn] = slot_follow_valid[gn] & tag_done & ~(candidate_valid & (candidate_tag == tag));
    end
  endgenerate

  always @(*) begin : chain_pick
    integer n;
    chain_found = 1'b0;
    chain_tag = 8'd0;
    for (n = SLOTS; n >= 0; n = n - 1)
      if (named_done[n]) begin
        chain_found = 1'b1;
        chain_tag = slot_follow_tag[8*n +: 8];
      end
  end

  // Successors of this cycle's grants in the reorder buffer
  // A slot granted now names its successor only from the next cycle, so a
  // successor in the reorder buffer is taken as candidate straight from the
  // grant: the granted release's successor first, then that of the lowest
  // granted lane. A chain of releases then leaves one a cycle.
  wire       release_next_done;
  wire [3:0] lane_next_done;

  frg_select256 #(
    .WIDTH (1)
  ) u_release_next_done (
    .entries (releasable),
    .index   (release_follow_tag),
    .value   (release_next_done)
  );

  generate
    for (gn = 0; gn < 4; gn = gn + 1) begin : g_lane_next
      frg_select256 #(
        .WIDTH (1)
      ) u_done (
        .entries (releasable),
        .index   (follow_tag[8*gn +: 8]),
        .value   (lane_next_done[gn])
      );
    end
  endgenerate

  wire       release_chain = release_grant & release_follow_valid & release_next_done;

  // Pairs of the next candidates
  // A candidate taken from this cycle's grants can read in the cycle after
  // next, so the lanes choose its pairs last from the next cycle on. The
  // grant comes too late for that choice, so the pairs are those of the
  // candidate's successor and, while no candidate waits, of the successor
  // of the lowest lane header.
  reg  [7:0] lane_hint_tag;
  wire [5:0] follow_info;
  wire [3:0] follow_pairs;
  wire [5:0] hint_info;
  wire [3:0] hint_pairs;

  always @(*) begin : lane_hint
    integer n;
    lane_hint_tag = 8'd0;
    for (n = 3; n >= 0; n = n - 1)
      if (is_header[n] & follow_valid[n])
        lane_hint_tag = follow_tag[8*n +: 8];
  end

  frg_select256 #(
    .WIDTH (6)
  ) u_follow_info (
    .entries (tag_info),
    .index   (release_follow_tag),
    .value   (follow_info)
  );

  frg_select256 #(
    .WIDTH (4)
  ) u_follow_pairs (
    .entries (flit_pairs),
    .index   (release_follow_tag),
    .value   (follow_pairs)
  );

  frg_select256 #(
    .WIDTH (6)
  ) u_hint_info (
    .entries (tag_info),
    .index   (lane_hint_tag),
    .value   (hint_info)
  );

  frg_select256 #(
    .WIDTH (4)
  ) u_hint_pairs (
    .entries (flit_pairs),
    .index   (lane_hint_tag),
    .value   (hint_pairs)
  );

  // Only a done tag has its pairs and length stored
  wire follow_done;
  wire hint_done;

  frg_select256 #(
    .WIDTH (1)
  ) u_follow_done (
    .entries (done),
    .index   (release_follow_tag),
    .value   (follow_done)
  );

  frg_select256 #(
    .WIDTH (1)
  ) u_hint_done (
    .entries (done),
    .index   (lane_hint_tag),
    .value   (hint_done)
  );

  wire [3:0] follow_uses = {4{follow_done}} & uses_of(follow_pairs, follow_info[1:0]);
  wire [3:0] hint_uses = {4{hint_done}} & uses_of(hint_pairs, hint_info[1:0]);
  wire [3:0] lane_chain = lane_grant & follow_valid & lane_next_done;
  reg        grant_chain_found;
  reg  [7:0] grant_chain_tag;

  // The tag is picked without the grants, which come late. Lanes are granted
  // lowest first, so the lowest lane that asks with its successor in the
  // reorder buffer is the lowest lane chain whenever there is one, and the
  // candidate register loads with a release only at its grant.
  always @(*) begin : grant_chain_pick
    integer n;
    grant_chain_found = release_chain | (|lane_chain);
    grant_chain_tag = release_follow_tag;
    if (~(candidate_valid & release_follow_valid & release_next_done))
      for (n = 3; n >= 0; n = n - 1)
        if (lane_request[n] & follow_valid[n] & lane_next_done[n])
          grant_chain_tag = follow_tag[8*n +: 8];
  end

  wire [3:0] next_candidate_uses = ({4{release_follow_valid}} & follow_uses) | ({4{~candidate_valid}} & hint_uses);

  // Age of the release backlog
  // A new candidate starts at the time that other ready tags have waited
  // behind the last one, at most one cycle short of aged, so that a backlog
  // shares the free slots with the lane headers one for one. Lane headers
  // beyond the envelope can keep every slot taken, and without this each
  // release of a backlog would wait its own 32 cycles. Cycles in which the L2 holds the
  // port do not count, because nothing overtakes a release then, and a
  // backlog built up behind a held port must not shut out the lanes.
  reg [5:0] backlog_age;

  always @(posedge clk) begin
    if (!rst_n)
      backlog_age <= 6'd0;
    else if (~ready_found & ~chain_found)
      backlog_age <= 6'd0;
    else if (~port_held & (backlog_age != 6'd31))
      backlog_age <= backlog_age + 6'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_first <= 1'b0;
      candidate_tag <= 8'd0;
      candidate_age <= 6'd0;
    end else if (~candidate_valid | release_grant) begin
      candidate_valid <= grant_chain_found | chain_found | ready_found;
      candidate_first <= grant_chain_found | chain_found;
      candidate_tag <= grant_chain_found ? grant_chain_tag : chain_found ? chain_tag : ready_tag;
      candidate_age <= backlog_age;
    end else if (~candidate_age[5]) begin
      candidate_age <= candidate_age + 6'd1;
    end
  end

  // Candidate's flits
  // The candidate is written once its tag was done when it was taken, its
  // last flit goes into the macros, or it has no data flits. Its status and
  // length come from the lane that accepted it while they are being stored,
  // and its pairs include this cycle's macro writes.
  wire       candidate_was_done;
  reg  [3:0] candidate_event;
  reg  [3:0] candidate_accepted;
  reg  [5:0] candidate_fields;
  reg  [3:0] candidate_pairs_now;

  frg_select256 #(
    .WIDTH (1)
  ) u_candidate_done (
    .entries (done),
    .index   (candidate_tag),
    .value   (candidate_was_done)
  );

  always @(*) begin : candidate_flits
    integer n;
    candidate_fields = candidate_info;
    candidate_pairs_now = candidate_pairs;
    for (n = 0; n < 4; n = n + 1) begin
      candidate_event[n] = candidate_valid & rob_last[n] & (rob_last_tag[8*n +: 8] == candidate_tag);
      candidate_accepted[n] = accepted_rob[n] & (accepted_tag[8*n +: 8] == candidate_tag);
      if (candidate_accepted[n])
        candidate_fields = {accepted_status[4*n +: 4], accepted_flits[2*n +: 2]};
      if (pair_write[n] & (pair_write_row[7*n +: 7] == candidate_tag[7:1]) & (pair_write_tag[n] == candidate_tag[0])) begin
        if (pair_write_flit[n])
          candidate_pairs_now[3:2] = n[1:0];
        else
          candidate_pairs_now[1:0] = n[1:0];
      end
    end
  end

  wire candidate_written_now = candidate_written | candidate_was_done | (|candidate_event) | (candidate_fields[1:0] == 2'd0);

  always @(posedge clk) begin
    if (!rst_n)
      candidate_written <= 1'b0;
    else
      candidate_written <= candidate_valid & ~release_grant & candidate_written_now;
  end

  // Per-tag updates
  // Lanes set arrived and done for their own tags, which never collide, and
  // the status and length of a completion bound for the reorder buffer are
  // kept until its release. The done bit of the release candidate is cleared
  // in its first cycle as candidate rather than at its slot grant, which keeps
  // the grant off the 256 done flops. The candidate mask hides it meanwhile,
  // and a candidate is never given up, so the same tag is still picked once.
  wire [1023:0] arrive_set;
  wire [1023:0] info_write;
  wire [1023:0] last_written;
  wire [255:0]  freed;

  // A lane's own conditions gate the 16 bits of its high half, not all 256
  // tags. A completion without data flits is done as soon as its header is
  // taken.
  wire [63:0]   info_high;
  wire [63:0]   empty_high;
  wire [1023:0] empty_done;

  genvar gt;
  genvar gb;
  generate
    for (gt = 0; gt < 4; gt = gt + 1) begin : g_tag_event
      assign info_high[16*gt +: 16] = accepted_high[16*gt +: 16] & {16{accepted_rob[gt]}};
      assign empty_high[16*gt +: 16] = info_high[16*gt +: 16] & {16{accepted_flits[2*gt +: 2] == 2'd0}};

      for (gb = 0; gb < 256; gb = gb + 1) begin : g_arrive
        assign arrive_set[256*gt + gb] = accepted_high[16*gt + gb/16] & accepted_low[16*gt + gb%16];
        assign info_write[256*gt + gb] = info_high[16*gt + gb/16] & accepted_low[16*gt + gb%16];
        assign empty_done[256*gt + gb] = empty_high[16*gt + gb/16] & accepted_low[16*gt + gb%16];
      end

      frg_decode256 u_last (
        .enable (rob_last[gt] & ~candidate_event[gt] & ~done_claimed[gt]),
        .index  (rob_last_tag[8*gt +: 8]),
        .onehot (last_written[256*gt +: 256])
      );
    end
  endgenerate

  // A retired tag is freed in the next cycle, as in the tracker, and is
  // kept here as two one-hot halves
  reg [15:0] freed_high;
  reg [15:0] freed_low;

  always @(posedge clk) begin
    if (!rst_n)
      freed_high <= 16'd0;
    else
      freed_high <= {16{retire_valid}} & (16'd1 << retire_free_tag[7:4]);
  end

  always @(posedge clk)
    freed_low <= 16'd1 << retire_free_tag[3:0];

  generate
    for (gb = 0; gb < 256; gb = gb + 1) begin : g_freed
      assign freed[gb] = freed_high[gb/16] & freed_low[gb%16];
    end
  endgenerate

  assign arrive_any = arrive_set[255:0] | arrive_set[511:256] | arrive_set[767:512] | arrive_set[1023:768];
  wire [255:0] done_any = last_written[255:0] | last_written[511:256] | last_written[767:512] | last_written[1023:768]
                        | empty_done[255:0] | empty_done[511:256] | empty_done[767:512] | empty_done[1023:768];
  wire [255:0] parked_set = (info_write[255:0] & ~empty_done[255:0]) | (info_write[511:256] & ~empty_done[511:256])
                          | (info_write[767:512] & ~empty_done[767:512]) | (info_write[1023:768] & ~empty_done[1023:768]);

  assign info_now = info_write[255:0] | info_write[511:256] | info_write[767:512] | info_write[1023:768];

  // A tag taken as candidate before it was done is not marked done when its
  // last flit is written, because the candidate or its slot claims the event.
  always @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 256'd0;
      done <= 256'd0;
      parked <= 256'd0;
    end else begin
      arrived <= (arrived & ~freed) | arrive_any;
      done <= (done & ~candidate_mask) | done_any;
      parked <= (parked | parked_set) & ~candidate_mask & ~done_any;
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

  // Pair of each reorder-buffer flit, index 4 * tag + 2 * flit, written
  // from the chooser's registers as the flit goes into its macro pair
  wire [1023:0] pair_tag_write;

  generate
    for (gt = 0; gt < 4; gt = gt + 1) begin : g_pair_store
      frg_decode256 u_pair_tag (
        .enable (pair_write[gt]),
        .index  ({pair_write_row[7*gt +: 7], pair_write_tag[gt]}),
        .onehot (pair_tag_write[256*gt +: 256])
      );
    end

    for (gt = 0; gt < 256; gt = gt + 1) begin : g_flit_pairs
      wire [3:0] writer = {pair_tag_write[768 + gt], pair_tag_write[512 + gt], pair_tag_write[256 + gt], pair_tag_write[gt]};

      for (gb = 0; gb < 2; gb = gb + 1) begin : g_flit
        wire [3:0] flit_writer = writer & (gb == 1 ? pair_write_flit : ~pair_write_flit);

        always @(posedge clk) begin
          if (|flit_writer)
            flit_pairs[4*gt + 2*gb +: 2] <= {flit_writer[3] | flit_writer[2], flit_writer[3] | flit_writer[1]};
        end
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

  // Rotating start lane of the reorder-buffer writes, one-hot
  always @(posedge clk) begin
    if (!rst_n)
      rotate <= 4'b0001;
    else
      rotate <= {rotate[2:0], rotate[3]};
  end

  // Successor reads for the lane heads and the release candidate
  assign follow_lookup = head_tag_copy;
  assign release_lookup = candidate_tag;

  // Response queue
  wire [1:0]   state_read;
  wire [13:0]  read_addr;
  wire [127:0] state_rdata;
  wire [511:0] rob_rdata;

  frg_response_queue #(
    .SLOTS (SLOTS)
  ) u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_request    (lane_request),
    .lane_tag        (header_tag),
    .lane_follow_tag   (follow_tag),
    .lane_follow_valid (follow_valid),
    .lane_status     (header_status),
    .lane_flits      (header_flits),
    .lane_grant      (lane_grant),
    .lane_slot       (lane_slot),
    .release_request (candidate_valid),
    .release_aged    (candidate_age[5] | candidate_first),
    .release_tag     (candidate_tag),
    .release_status  (candidate_fields[5:2]),
    .release_flits   (candidate_fields[1:0]),
    .release_pairs   (candidate_pairs_now),
    .release_written (candidate_written_now),
    .release_next_uses (next_candidate_uses),
    .release_follow_tag   (release_follow_tag),
    .release_follow_valid (release_follow_valid),
    .release_grant   (release_grant),
    .lane_write      (lane_write),
    .lane_write_slot (packet_slot),
    .lane_write_half (packet_half),
    .lane_flit       (head_flit),
    .state_read      (state_read),
    .read_addr       (read_addr),
    .read_reserve    (read_reserve),
    .read_avoid      (read_avoid),
    .read_next       (read_next),
    .pair_write      (pair_write),
    .pair_write_row  (pair_write_row),
    .pair_write_tag  (pair_write_tag),
    .pair_write_flit (pair_write_flit),
    .done_event      (rob_last),
    .done_event_tag  (rob_last_tag),
    .done_claimed    (done_claimed),
    .rob_read_pairs  (rob_read_pairs),
    .rob_read_row    (rob_read_row),
    .state_rdata     (state_rdata),
    .rob_rdata       (rob_rdata),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .retire_read_tag (retire_read_tag),
    .retire_free_tag (retire_free_tag),
    .slot_follow_valid (slot_follow_valid),
    .slot_follow_tag   (slot_follow_tag),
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

  assign state_write_grant = state_write_valid & (state_write_tag[0] ? ~state_read[1] : ~state_read[0]);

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

  // Reorder-buffer port of each macro, index pair * 2 + word
  // A pair is written from its write register or read by a release, never
  // both, because the release's pairs were left out of the choice that
  // loaded the register.
  wire [7:0]   rob_ce;
  wire [7:0]   rob_we;
  wire [55:0]  rob_addr;
  wire [511:0] rob_wdata;

  genvar gm;
  generate
    for (gm = 0; gm < 8; gm = gm + 1) begin : g_rob_port
      localparam PAIR = gm / 2;

      assign rob_ce[gm] = pair_write[PAIR] | rob_read_pairs[PAIR];
      assign rob_we[gm] = pair_write[PAIR];
      assign rob_addr[7*gm +: 7] = pair_write[PAIR] ? pair_write_row[7*PAIR +: 7] : rob_read_row;
      assign rob_wdata[64*gm +: 64] = pair_write_data[64*gm +: 64];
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

  // One-hot tag bits 3 to 1 from a one-hot of bits 3 to 0
  function [7:0] row_pairs;
    input [15:0] low;
    integer      n;
    begin
      for (n = 0; n < 8; n = n + 1)
        row_pairs[n] = low[2*n] | low[2*n + 1];
    end
  endfunction

  function [3:0] route_is;
    input [7:0] routes;
    input [1:0] value;
    begin
      route_is = {routes[7:6] == value, routes[5:4] == value, routes[3:2] == value, routes[1:0] == value};
    end
  endfunction

  function [3:0] uses_of;
    input [3:0] pairs;
    input [1:0] flits;
    begin
      uses_of = ({4{flits != 2'd0}} & (4'b0001 << pairs[1:0])) | ({4{flits == 2'd2}} & (4'b0001 << pairs[3:2]));
    end
  endfunction

  function [3:0] left_is_one;
    input [7:0] left;
    begin
      left_is_one = {left[7:6] == 2'd1, left[5:4] == 2'd1, left[3:2] == 2'd1, left[1:0] == 2'd1};
    end
  endfunction

endmodule
