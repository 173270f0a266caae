// Response queue: six build slots and the response register, which is the
// seventh. Completions reserve slots in queue order and are assembled in place
// from their lane's data flits or the reorder buffer, and from their tag state.
// The response register takes the oldest slot as it completes, with whatever
// arrives in that cycle, and builds a completion itself when the queue is empty.
// Slots retire their tags to the tracker in queue order once their reads are
// issued. Until then a slot also names its completion's successor in the
// domain, which the lanes and the release candidate treat as next in its domain.
module frg_response_queue #(
  parameter SLOTS = 6
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  input  [3:0]   lane_request,
  input  [31:0]  lane_tag,
  input  [31:0]  lane_follow_tag,
  input  [3:0]   lane_follow_valid,
  input  [15:0]  lane_status,
  input  [7:0]   lane_flits,
  output [3:0]   lane_grant,
  output [11:0]  lane_slot,

  input          release_request,
  input          release_aged,
  input  [7:0]   release_tag,
  input  [3:0]   release_status,
  input  [1:0]   release_flits,
  input  [3:0]   release_pairs,
  input          release_written,
  input  [3:0]   release_next_uses,
  input  [7:0]   release_follow_tag,
  input          release_follow_valid,
  output         release_grant,

  input  [3:0]   lane_write,
  input  [11:0]  lane_write_slot,
  input  [3:0]   lane_write_half,
  input  [511:0] lane_flit,

  output [1:0]   state_read,
  output [13:0]  read_addr,
  output reg [3:0] read_reserve,
  output reg [3:0] read_avoid,
  output     [3:0] read_next,
  input  [3:0]   pair_write,
  input  [27:0]  pair_write_row,
  input  [3:0]   pair_write_tag,
  input  [3:0]   pair_write_flit,
  input  [3:0]   done_event,
  input  [31:0]  done_event_tag,
  output [3:0]   done_claimed,
  output [3:0]   rob_read_pairs,
  output [6:0]   rob_read_row,
  // The tag state holds the whole request header, of which the response
  // uses four fields
  // verilator lint_off UNUSEDSIGNAL
  input  [127:0] state_rdata,
  // verilator lint_on UNUSEDSIGNAL
  input  [511:0] rob_rdata,

  output         retire_valid,
  output [7:0]   retire_tag,
  output [7:0]   retire_read_tag,
  output [7:0]   retire_free_tag,

  output [SLOTS:0]       slot_follow_valid,
  output [8*SLOTS+7:0]   slot_follow_tag,

  output         l2_rsp_valid,
  input          l2_rsp_ready,
  output [31:0]  l2_rsp_header,
  output [255:0] l2_rsp_data
);

  localparam ENTRIES = SLOTS + 1;
  localparam RESPONSE = SLOTS;
  localparam [2:0] RING = SLOTS;

  // Slot state, slots 0 to SLOTS - 1 in the queue and SLOTS for the response
  // register. slot_bank and release_bank copy bit 0 of each slot_tag for the
  // read picks. A release keeps the pairs that hold its flits, flit 0 in the
  // low two bits. The response register's header fields are kept apart, behind
  // clock gates of their own.
  reg [ENTRIES-1:0]    busy;
  reg                  response_valid;
  reg [8*SLOTS-1:0]    queue_tag;
  reg [8*SLOTS-1:0]    queue_follow_tag;
  reg [SLOTS-1:0]      queue_follow_valid;
  reg [SLOTS-1:0]      follow_busy;
  reg [SLOTS-1:0]      queue_bank;
  reg [SLOTS-1:0]      queue_release_bank;
  reg [4*SLOTS-1:0]    queue_status;
  reg [4*SLOTS-1:0]    queue_pairs;
  reg [25*SLOTS-1:0]   queue_fields;
  reg [7:0]            response_tag;
  reg [7:0]            response_follow_tag;
  reg                  response_follow_valid;
  reg                  response_bank;
  reg                  response_release_bank;
  reg [3:0]            response_status;
  reg [3:0]            response_pairs;
  reg [24:0]           response_fields;

  wire [8*ENTRIES-1:0]  slot_tag = {response_tag, queue_tag};
  wire [ENTRIES-1:0]    slot_bank = {response_bank, queue_bank};
  wire [ENTRIES-1:0]    release_bank = {response_release_bank, queue_release_bank};
  wire [4*ENTRIES-1:0]  slot_pairs = {response_pairs, queue_pairs};
  reg [ENTRIES-1:0]    have_fields;
  reg [ENTRIES-1:0]    read_pending;
  reg [ENTRIES-1:0]    read_flight;
  reg [ENTRIES-1:0]    release_pending;
  reg [ENTRIES-1:0]    release_flight;
  reg [2*ENTRIES-1:0]  data_flits;
  reg [2*ENTRIES-1:0]  flits_left;
  reg [2*ENTRIES-1:0]  clear_half;
  reg [ENTRIES-1:0]    retire_pending;
  reg [3:0]            flight_first_pair;
  reg [3:0]            flight_second_pair;
  reg [2:0]            queue_head;

  wire [256*ENTRIES-1:0] slot_data;

  integer s;
  integer l;
  integer i;
  integer j;

  // Age order of the queue slots: older[SLOTS*j + i] when slot j is older
  // than slot i
  reg [SLOTS*SLOTS-1:0] older;

  always @(*) begin
    for (j = 0; j < SLOTS; j = j + 1)
      for (i = 0; i < SLOTS; i = i + 1)
        older[SLOTS*j + i] = age_order(queue_head, j, i);
  end

  // Free positions in queue order
  // The busy queue slots always run on from the head, so a free slot's place
  // among the free ones is the number of free slots older than it. The
  // response register comes first when the whole queue is empty. Five
  // positions are enough, for a release and four lanes. free_busy is a copy
  // of busy for this alone, because busy itself has a large load.
  reg [ENTRIES-1:0]   free_busy;
  wire                queue_busy = |busy[SLOTS-1:0];
  wire                response_open = ~free_busy[RESPONSE] & ~|free_busy[SLOTS-1:0];
  reg [5*ENTRIES-1:0] free_rank;
  reg [4:0]           free_position;
  reg [3:0]           free_before;

  always @(*) begin
    free_rank = {5*ENTRIES{1'b0}};
    free_rank[5*RESPONSE] = response_open;
    for (i = 0; i < SLOTS; i = i + 1) begin
      free_before = 4'd0;
      for (j = 0; j < SLOTS; j = j + 1)
        free_before = free_before + {3'd0, ~free_busy[j] & older[SLOTS*j + i]};
      free_rank[5*i +: 5] = {5{~free_busy[i]}} & (response_open ? (5'b00010 << free_before) : (5'b00001 << free_before));
    end
    free_position = 5'd0;
    for (i = 0; i < ENTRIES; i = i + 1)
      free_position = free_position | free_rank[5*i +: 5];
  end

  // Reservations
  // Requests rank as an aged release, then the headers of lanes 0 to 3, then
  // a release that has not yet aged. The n-th request takes the n-th free
  // position, and a lane header that finds none goes to the reorder buffer.
  // The new lane requests come last in the cycle, so everything else is
  // worked out first: each slot's free position, and from it the number of
  // lane requests that reaches the slot. The lane requests then only count.
  wire aged_request = release_request & release_aged;
  wire young_request = release_request & ~release_aged;

  reg [19:0]          lane_rank;
  reg [4:0]           at_least;
  reg [4*ENTRIES-1:0] lane_target;
  reg [3:0]           lane_free;
  reg [5*ENTRIES-1:0] reach;
  reg [4*ENTRIES-1:0] lane_to_slot;
  reg [ENTRIES-1:0]   release_to_slot;
  reg [ENTRIES-1:0]   reserve;
  reg [3:0]           lane_grant_any;
  reg [11:0]          lane_slot_any;

  always @(*) begin
    // lane_rank[4*l + c] is high when c lanes below lane l request, and
    // lane_rank[16 + c] when c lanes request in all
    lane_rank = 20'd0;
    lane_rank[0] = 1'b1;
    lane_rank[4] = ~lane_request[0];
    lane_rank[5] = lane_request[0];
    lane_rank[8] = ~lane_request[0] & ~lane_request[1];
    lane_rank[9] = lane_request[0] ^ lane_request[1];
    lane_rank[10] = lane_request[0] & lane_request[1];
    lane_rank[12] = ~lane_request[0] & ~lane_request[1] & ~lane_request[2];
    lane_rank[13] = (lane_request[0] ^ lane_request[1] ^ lane_request[2]) & ~(lane_request[0] & lane_request[1] & lane_request[2]);
    lane_rank[14] = (lane_request[0] & lane_request[1] & ~lane_request[2]) | (lane_request[0] & ~lane_request[1] & lane_request[2])
                  | (~lane_request[0] & lane_request[1] & lane_request[2]);
    lane_rank[15] = lane_request[0] & lane_request[1] & lane_request[2];
    lane_rank[16] = ~|lane_request;
    lane_rank[17] = (lane_request == 4'b0001) | (lane_request == 4'b0010) | (lane_request == 4'b0100) | (lane_request == 4'b1000);
    lane_rank[18] = (lane_request == 4'b0011) | (lane_request == 4'b0101) | (lane_request == 4'b0110)
                  | (lane_request == 4'b1001) | (lane_request == 4'b1010) | (lane_request == 4'b1100);
    lane_rank[19] = (lane_request == 4'b0111) | (lane_request == 4'b1011) | (lane_request == 4'b1101) | (lane_request == 4'b1110);

    // at_least[c]: c or more lanes request
    at_least[0] = 1'b1;
    at_least[1] = |lane_request;
    at_least[2] = ~lane_rank[16] & ~lane_rank[17];
    at_least[3] = lane_rank[19] | (&lane_request);
    at_least[4] = &lane_request;

    // lane_target[4*s + c]: slot s goes to a lane with c requests below it.
    // lane_free[c]: a lane with c requests below it finds a free position.
    for (s = 0; s < ENTRIES; s = s + 1)
      lane_target[4*s +: 4] = aged_request ? free_rank[5*s + 1 +: 4] : free_rank[5*s +: 4];
    lane_free = aged_request ? free_position[4:1] : free_position[3:0];

    // reach[5*s + c]: slot s is reserved when c or more lanes request. A
    // release of either kind counts as one request more.
    for (s = 0; s < ENTRIES; s = s + 1)
      reach[5*s +: 5] = release_request ? free_rank[5*s +: 5] : {free_rank[5*s +: 4], 1'b0};

    lane_grant_any = 4'd0;
    lane_slot_any = 12'd0;
    for (s = 0; s < ENTRIES; s = s + 1) begin
      reserve[s] = |(reach[5*s +: 5] & at_least);
      release_to_slot[s] = (aged_request & free_rank[5*s]) | (young_request & |(lane_rank[16 +: 4] & free_rank[5*s +: 4]))
                         | (young_request & at_least[4] & free_rank[5*s + 4]);
      for (l = 0; l < 4; l = l + 1) begin
        lane_to_slot[4*s + l] = lane_request[l] & |(lane_rank[4*l +: 4] & lane_target[4*s +: 4]);
        lane_slot_any[3*l +: 3] = lane_slot_any[3*l +: 3] | ({3{lane_to_slot[4*s + l]}} & s[2:0]);
      end
    end
    for (l = 0; l < 4; l = l + 1)
      lane_grant_any[l] = lane_request[l] & |(lane_rank[4*l +: 4] & lane_free);
  end

  assign lane_grant = lane_grant_any;
  assign lane_slot = lane_slot_any;
  assign release_grant = (aged_request & free_position[0])
                       | (young_request & (|(lane_rank[16 +: 4] & free_position[3:0]) | (at_least[4] & free_position[4])));

  reg [ENTRIES-1:0]    reserve_release;
  reg [2*ENTRIES-1:0]  reserve_clear;
  reg [8*ENTRIES-1:0]  reserve_tag;
  reg [4*ENTRIES-1:0]  reserve_status;
  reg [2*ENTRIES-1:0]  reserve_flits;
  reg [4*ENTRIES-1:0]  reserve_pairs;
  reg [8*ENTRIES-1:0]  reserve_follow_tag;
  reg [ENTRIES-1:0]    reserve_follow_valid;

  always @(*) begin
    for (s = 0; s < ENTRIES; s = s + 1) begin
      reserve_release[s] = release_to_slot[s];
      reserve_tag[8*s +: 8] = {8{release_to_slot[s]}} & release_tag;
      reserve_status[4*s +: 4] = {4{release_to_slot[s]}} & release_status;
      reserve_flits[2*s +: 2] = {2{release_to_slot[s]}} & release_flits;
      reserve_pairs[4*s +: 4] = {4{release_to_slot[s]}} & release_pairs;
      reserve_clear[2*s +: 2] = 2'd0;
      reserve_follow_tag[8*s +: 8] = {8{release_to_slot[s]}} & release_follow_tag;
      reserve_follow_valid[s] = release_to_slot[s] & release_follow_valid;
      for (l = 0; l < 4; l = l + 1) begin
        reserve_follow_tag[8*s +: 8] = reserve_follow_tag[8*s +: 8] | ({8{lane_to_slot[4*s + l]}} & lane_follow_tag[8*l +: 8]);
        reserve_follow_valid[s] = reserve_follow_valid[s] | (lane_to_slot[4*s + l] & lane_follow_valid[l]);
        // Halves that no data flit of the lane will fill are cleared
        reserve_clear[2*s] = reserve_clear[2*s] | (lane_to_slot[4*s + l] & (lane_flits[2*l +: 2] == 2'd0));
        reserve_clear[2*s + 1] = reserve_clear[2*s + 1] | (lane_to_slot[4*s + l] & (lane_flits[2*l +: 2] != 2'd2));
        reserve_tag[8*s +: 8] = reserve_tag[8*s +: 8] | ({8{lane_to_slot[4*s + l]}} & lane_tag[8*l +: 8]);
        reserve_status[4*s +: 4] = reserve_status[4*s +: 4] | ({4{lane_to_slot[4*s + l]}} & lane_status[4*l +: 4]);
        reserve_flits[2*s +: 2] = reserve_flits[2*s +: 2] | ({2{lane_to_slot[4*s + l]}} & lane_flits[2*l +: 2]);
      end
    end
  end

  // Tag-state and reorder-buffer reads
  // Reads go in queue order within each tag-state bank: a header read of a
  // slot and the read of the oldest release, whichever slot is older. The
  // release also needs its flits written and its pairs free of the write
  // registers, and a header behind it takes the bank while it waits for
  // those. Releases read one at a time, each with its tag-state bank and the
  // pairs that hold its flits, all at the row of its tag.
  reg [ENTRIES-1:0] in_bank1;
  reg [7*ENTRIES-1:0] slot_addr;

  always @(*) begin
    for (s = 0; s < ENTRIES; s = s + 1) begin
      in_bank1[s] = slot_tag[8*s];
      slot_addr[7*s +: 7] = slot_tag[8*s + 1 +: 7];
    end
  end

  wire [ENTRIES-1:0] header_wait0 = read_pending & ~slot_bank;
  wire [ENTRIES-1:0] header_wait1 = read_pending & slot_bank;
  wire [ENTRIES-1:0] header_pick0 = oldest(header_wait0, older);
  wire [ENTRIES-1:0] header_pick1 = oldest(header_wait1, older);
  wire [1:0]         header_any = {|header_wait1, |header_wait0};

  // Releases that were granted before their last flit was written wait for
  // it in the slot. Their pairs are filled in from the write registers as
  // the flits go into the macros, and the done event of the last flit marks
  // them written. The event is claimed here, so the done bit is not set
  // for a tag that already holds a slot.
  reg [ENTRIES-1:0]   written;
  reg [4*ENTRIES-1:0] pairs_now;
  reg [ENTRIES-1:0]   written_now;
  reg [3:0]           claimed;

  always @(*) begin : pair_fill
    integer p;
    claimed = 4'd0;
    for (s = 0; s < ENTRIES; s = s + 1) begin
      pairs_now[4*s +: 4] = fill_pairs(slot_pairs[4*s +: 4], slot_tag[8*s +: 8]);
      written_now[s] = written[s];
      for (p = 0; p < 4; p = p + 1)
        if (done_event[p] & (done_event_tag[8*p +: 8] == slot_tag[8*s +: 8]) & release_pending[s] & ~written[s]) begin
          written_now[s] = 1'b1;
          claimed[p] = 1'b1;
        end
    end
  end

  assign done_claimed = claimed;

  reg [4*ENTRIES-1:0] slot_uses;

  always @(*) begin
    for (s = 0; s < ENTRIES; s = s + 1)
      slot_uses[4*s +: 4] = pair_mask(slot_pairs[4*s +: 4], data_flits[2*s +: 2]);
  end

  wire [ENTRIES-1:0] release_pick = oldest(release_pending, older);
  wire               release_in_bank1 = |(release_pick & release_bank);
  wire [3:0]         release_uses = select_pairs(release_pick, slot_uses);
  wire [3:0]         release_pairs_picked = select_pairs(release_pick, slot_pairs);
  wire [1:0]         release_flits_picked = select_flits(release_pick, data_flits);

  // Slots that the oldest release is older than. The response register is
  // older than every queue slot.
  reg [ENTRIES-1:0] release_ahead;

  always @(*) begin
    release_ahead[RESPONSE] = 1'b0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      release_ahead[i] = release_pick[RESPONSE];
      for (j = 0; j < SLOTS; j = j + 1)
        release_ahead[i] = release_ahead[i] | (release_pick[j] & older[SLOTS*j + i]);
    end
  end

  wire [ENTRIES-1:0] header_wait_release = release_in_bank1 ? header_wait1 : header_wait0;
  wire               release_first = ~|(header_wait_release & ~release_ahead);
  wire               release_go = |(release_pick & written) & release_first & ~|(release_uses & pair_write);
  wire [1:0]         release_issue = {2{release_go}} & {release_in_bank1, ~release_in_bank1};
  wire [1:0]         header_go = header_any & ~release_issue;

  wire [ENTRIES-1:0] read_issue = ({ENTRIES{header_go[0]}} & header_pick0) | ({ENTRIES{header_go[1]}} & header_pick1);
  wire [ENTRIES-1:0] release_start = {ENTRIES{release_go}} & release_pick;
  wire [ENTRIES-1:0] read_pick0 = header_go[0] ? header_pick0 : release_pick;
  wire [ENTRIES-1:0] read_pick1 = header_go[1] ? header_pick1 : release_pick;

  assign state_read = header_go | release_issue;
  assign read_addr = {select_addr(read_pick1, slot_addr), select_addr(read_pick0, slot_addr)};
  assign rob_read_pairs = {4{release_go}} & release_uses;
  assign rob_read_row = select_addr(release_pick, slot_addr);

  // Pairs reserved for the next cycle's lane choice: those of the oldest
  // release when write registers held it in this cycle, unless they are
  // reserved already, as the writes of the next cycle then leave them free.
  // A release is therefore held by lane writes for two cycles at most, and
  // the lanes keep every pair while releases read freely.
  wire [3:0] release_blocked = {4{|(release_pick & written) & release_first}} & release_uses & pair_write;

  // Pairs of the releases expected to read in the cycle after next, which
  // the lanes choose last: those waiting behind the oldest, the candidate
  // and, with none waiting, the next candidates. When that is every pair,
  // a candidate that goes ahead of the lanes now is left out, because it
  // reads in the next cycle unless its bank holds it.
  wire [ENTRIES-1:0] release_left = release_pending & ~release_start;
  wire [ENTRIES-1:0] release_later = release_left & ~oldest(release_left, older);
  wire [3:0]         candidate_uses = {4{release_request & release_written}} & pair_mask(release_pairs, release_flits);
  reg  [3:0]         later_uses;

  always @(*) begin
    later_uses = 4'd0;
    for (s = 0; s < ENTRIES; s = s + 1)
      later_uses = later_uses | ({4{release_later[s] & written_now[s]}} & pair_mask(pairs_now[4*s +: 4], data_flits[2*s +: 2]));
  end

  wire [3:0] next_uses = {4{~|release_left}} & release_next_uses;
  wire       candidate_reads_next = aged_request & ~|release_left & (&(candidate_uses | next_uses));
  wire [3:0] avoid_next = later_uses | ({4{~candidate_reads_next}} & candidate_uses) | next_uses;

  // Pairs of the release expected to read in the next cycle: the oldest that
  // waits, once its flits are written, or else the candidate that takes a
  // slot now. Write registers that would write them then keep their flits for
  // a cycle, and the read goes first.
  reg [4*ENTRIES-1:0] slot_uses_now;

  always @(*) begin
    for (s = 0; s < ENTRIES; s = s + 1)
      slot_uses_now[4*s +: 4] = pair_mask(pairs_now[4*s +: 4], data_flits[2*s +: 2]);
  end

  wire [ENTRIES-1:0] release_next = oldest(release_left, older) & written_now;
  assign read_next = |release_left ? select_pairs(release_next, slot_uses_now)
                                   : {4{release_grant}} & candidate_uses;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_reserve <= 4'd0;
      read_avoid <= 4'd0;
      flight_first_pair <= 4'd0;
      flight_second_pair <= 4'd0;
    end else begin
      read_reserve <= {4{|release_blocked & ~|read_reserve}} & release_uses;
      read_avoid <= avoid_next;
      flight_first_pair <= {4{release_go & (release_flits_picked != 2'd0)}} & (4'b0001 << release_pairs_picked[1:0]);
      flight_second_pair <= {4{release_go & (release_flits_picked == 2'd2)}} & (4'b0001 << release_pairs_picked[3:2]);
    end
  end

  // Tag-state fields as the response header orders them: domain, size, opcode, reqid
  wire [24:0]        bank_fields0 = {state_rdata[55:46], state_rdata[59:57], state_rdata[61:60], state_rdata[45:36]};
  wire [24:0]        bank_fields1 = {state_rdata[119:110], state_rdata[123:121], state_rdata[125:124], state_rdata[109:100]};
  wire [ENTRIES-1:0] arriving = read_flight | release_flight;

  // Lane writes, reorder-buffer data and completion
  reg [8*ENTRIES-1:0]  lane_select;
  reg [8*ENTRIES-1:0]  rob_select;
  reg [2*ENTRIES-1:0]  live;
  reg [ENTRIES-1:0]    lane_any;
  reg [ENTRIES-1:0]    complete;
  reg [25*ENTRIES-1:0] fields_in;
  integer              k;

  always @(*) begin
    for (s = 0; s < ENTRIES; s = s + 1) begin
      lane_any[s] = 1'b0;
      for (k = 0; k < 2; k = k + 1) begin
        for (l = 0; l < 4; l = l + 1) begin
          lane_select[8*s + 4*k + l] = lane_write[l] & (lane_write_slot[3*l +: 3] == s[2:0]) & (lane_write_half[l] == k[0]);
          lane_any[s] = lane_any[s] | lane_select[8*s + 4*k + l];
        end
        rob_select[8*s + 4*k +: 4] = {4{release_flight[s]}} & ((k == 0) ? flight_first_pair : flight_second_pair);
        live[2*s + k] = |lane_select[8*s + 4*k +: 4] | release_flight[s] | clear_half[2*s + k];
      end
      complete[s] = busy[s] & (have_fields[s] | arriving[s]) & ((flits_left[2*s +: 2] == 2'd0) | ((flits_left[2*s +: 2] == 2'd1) & lane_any[s]));
      fields_in[25*s +: 25] = in_bank1[s] ? bank_fields1 : bank_fields0;
    end
  end

  // Response register load
  wire             taken = response_valid & l2_rsp_ready;
  wire             response_free = ~busy[RESPONSE] | taken;
  wire             loadable = response_free & queue_busy;
  wire [SLOTS-1:0] head_onehot = head_select_of(queue_head);
  wire             load = loadable & |(complete[SLOTS-1:0] & head_onehot);

  // The data selects take the head whenever the response register is not
  // building a completion of its own. l2_rsp_ready then reaches only the
  // clock enable and not the 256 selects.
  wire       head_select = (~busy[RESPONSE] | response_valid) & queue_busy;
  wire [2:0] queue_next = (queue_head == SLOTS - 1) ? 3'd0 : queue_head + 3'd1;

  // Slot data, half k of slot s
  genvar gs;
  genvar gk;
  generate
    for (gs = 0; gs < ENTRIES; gs = gs + 1) begin : g_slot
      for (gk = 0; gk < 2; gk = gk + 1) begin : g_half
        wire [3:0]       select_lane;
        wire [3:0]       select_rob;
        wire [SLOTS-1:0] select_queue;
        wire             enable;
        wire             half_clk;
        reg [127:0]      data;
        reg [127:0]      queue_data;
        integer          q;

        if (gs == RESPONSE) begin : g_response
          // The response register takes the queue head, with whatever reaches
          // the head in this cycle taken straight from its source. It copies
          // the head in every cycle that it is free, complete or not, so that
          // the completion check stays off these 256 flops. A copy taken
          // early is overwritten by the one in the load cycle.
          reg [SLOTS-1:0] queue_live;
          reg [3:0]       head_lane;
          reg [3:0]       head_rob;
          integer         h;

          always @(*) begin
            head_lane = 4'd0;
            head_rob = 4'd0;
            for (h = 0; h < SLOTS; h = h + 1) begin
              queue_live[h] = live[2*h + gk];
              head_lane = head_lane | ({4{head_onehot[h]}} & lane_select[8*h + 4*gk +: 4]);
              head_rob = head_rob | ({4{head_onehot[h]}} & rob_select[8*h + 4*gk +: 4]);
            end
          end

          assign select_lane = head_select ? head_lane : lane_select[8*RESPONSE + 4*gk +: 4];
          assign select_rob = head_select ? head_rob : rob_select[8*RESPONSE + 4*gk +: 4];
          assign select_queue = {SLOTS{head_select}} & head_onehot & ~queue_live;
          assign enable = loadable | live[2*RESPONSE + gk];
        end else begin : g_queue
          assign select_lane = lane_select[8*gs + 4*gk +: 4];
          assign select_rob = rob_select[8*gs + 4*gk +: 4];
          assign select_queue = {SLOTS{1'b0}};
          assign enable = live[2*gs + gk];
        end

        frg_clock_gate u_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (scan_en),
          .gated_clk   (half_clk)
        );

        always @(*) begin
          queue_data = 128'd0;
          for (q = 0; q < SLOTS; q = q + 1)
            queue_data = queue_data | ({128{select_queue[q]}} & slot_data[256*q + 128*gk +: 128]);
        end

        always @(posedge half_clk)
          data <= ({128{select_lane[0]}} & lane_flit[127:0])
                | ({128{select_lane[1]}} & lane_flit[255:128])
                | ({128{select_lane[2]}} & lane_flit[383:256])
                | ({128{select_lane[3]}} & lane_flit[511:384])
                | ({128{select_rob[0]}} & rob_rdata[127:0])
                | ({128{select_rob[1]}} & rob_rdata[255:128])
                | ({128{select_rob[2]}} & rob_rdata[383:256])
                | ({128{select_rob[3]}} & rob_rdata[511:384])
                | queue_data;

        assign slot_data[256*gs + 128*gk +: 128] = data;
      end
    end
  endgenerate

  // Retire, in queue order, one a cycle
  // A completion committed behind its domain head must not retire before it,
  // so a slot whose read waits also holds the retires behind it.
  // A slot retires only once its read has been issued, because the tag is
  // free from then on and a new request may rewrite its tag state. The pick
  // for the next cycle is made at the end of this one and registered, so the
  // tracker gets the retired tag from flops. The pick needs neither this
  // cycle's reservations nor its load: a slot reserved now still has its
  // read to issue, and the head that a load moves on has always retired by
  // then, as has the response register that it replaces, so the order of
  // the slots that can retire is the same either way.
  reg [ENTRIES-1:0]     retire_pick;
  reg [7:0]             retire_pick_tag;
  reg [7:0]             retire_pick_copy;
  reg [7:0]             retire_free_copy;
  reg [2:0]             retire_head;
  reg [SLOTS*SLOTS-1:0] retire_order;
  reg [ENTRIES-1:0]     read_behind;

  // A read stays pending where an older read of the same bank goes first.
  // retire_head is a copy of queue_head for this pick alone.
  always @(*) begin
    for (j = 0; j < SLOTS; j = j + 1)
      for (i = 0; i < SLOTS; i = i + 1)
        retire_order[SLOTS*j + i] = age_order(retire_head, j, i);
    for (i = 0; i < ENTRIES; i = i + 1) begin
      read_behind[i] = 1'b0;
      for (j = 0; j < ENTRIES; j = j + 1)
        if (j != i && i != RESPONSE)
          read_behind[i] = read_behind[i] | (read_pending[j] & (slot_bank[j] == slot_bank[i])
                                             & ((j == RESPONSE) | retire_order[SLOTS*(j % SLOTS) + i]));
      read_behind[i] = read_behind[i] | (|(release_pick & written) & release_ahead[i] & (release_in_bank1 == slot_bank[i]));
    end
  end

  wire [ENTRIES-1:0] still_pending = (read_pending & read_behind) | (release_pending & ~release_start);
  wire [ENTRIES-1:0] pick_next = oldest(retire_pending & ~retire_pick, retire_order) & ~still_pending;

  always @(posedge clk) begin
    if (!rst_n)
      retire_pick <= {ENTRIES{1'b0}};
    else
      retire_pick <= pick_next;
  end

  // The retired tag goes out in three copies: to the tracker's head match,
  // to its next-tag read, which loads each bit about 130 times, and to the
  // registers of the freed tag in the other units.
  always @(posedge clk) begin
    retire_pick_tag <= select_tag(pick_next, slot_tag);
    retire_pick_copy <= select_tag(pick_next, slot_tag);
    retire_free_copy <= select_tag(pick_next, slot_tag);
  end

  assign retire_valid = |retire_pick;
  assign retire_tag = retire_pick_tag;
  assign retire_read_tag = retire_pick_copy;
  assign retire_free_tag = retire_free_copy;

  // Slot control
  always @(posedge clk) begin : slot_control
    integer n;
    if (!rst_n) begin
      busy <= {ENTRIES{1'b0}};
      free_busy <= {ENTRIES{1'b0}};
      response_valid <= 1'b0;
      have_fields <= {ENTRIES{1'b0}};
      read_pending <= {ENTRIES{1'b0}};
      read_flight <= {ENTRIES{1'b0}};
      release_pending <= {ENTRIES{1'b0}};
      release_flight <= {ENTRIES{1'b0}};
      written <= {ENTRIES{1'b0}};
      flits_left <= {2*ENTRIES{1'b0}};
      clear_half <= {2*ENTRIES{1'b0}};
      retire_pending <= {ENTRIES{1'b0}};
      queue_head <= 3'd0;
      retire_head <= 3'd0;
    end else begin
      read_flight <= read_issue;
      release_flight <= release_start;
      read_pending <= read_pending & ~read_issue;
      release_pending <= release_pending & ~release_start;
      written <= written_now;
      retire_pending <= retire_pending & ~retire_pick;
      clear_half <= {2*ENTRIES{1'b0}};
      for (n = 0; n < ENTRIES; n = n + 1) begin
        if (arriving[n])
          have_fields[n] <= 1'b1;
        if (lane_any[n])
          flits_left[2*n +: 2] <= flits_left[2*n +: 2] - 2'd1;
        if (reserve[n]) begin
          busy[n] <= 1'b1;
          free_busy[n] <= 1'b1;
          have_fields[n] <= 1'b0;
          read_pending[n] <= ~reserve_release[n];
          release_pending[n] <= reserve_release[n];
          written[n] <= ~reserve_release[n] | release_written;
          flits_left[2*n +: 2] <= reserve_release[n] ? 2'd0 : reserve_flits[2*n +: 2];
          clear_half[2*n] <= reserve_clear[2*n];
          clear_half[2*n + 1] <= reserve_clear[2*n + 1];
          retire_pending[n] <= 1'b1;
        end
      end
      if (load) begin
        for (n = 0; n < SLOTS; n = n + 1)
          if (head_onehot[n]) begin
            busy[n] <= 1'b0;
            free_busy[n] <= 1'b0;
          end
        queue_head <= queue_next;
        retire_head <= queue_next;
        busy[RESPONSE] <= 1'b1;
        free_busy[RESPONSE] <= 1'b1;
        response_valid <= 1'b1;
        have_fields[RESPONSE] <= 1'b1;
        written[RESPONSE] <= 1'b1;
        flits_left[2*RESPONSE +: 2] <= 2'd0;
        retire_pending[RESPONSE] <= |(retire_pending[SLOTS-1:0] & ~retire_pick[SLOTS-1:0] & head_onehot);
      end else if (taken) begin
        busy[RESPONSE] <= 1'b0;
        free_busy[RESPONSE] <= 1'b0;
        response_valid <= 1'b0;
      end else if (busy[RESPONSE] & ~response_valid & complete[RESPONSE]) begin
        response_valid <= 1'b1;
      end
    end
  end

  // A copy of busy for the successor fields, which keeps their enables off
  // busy itself
  always @(posedge clk) begin
    if (!rst_n)
      follow_busy <= {SLOTS{1'b0}};
    else
      follow_busy <= (follow_busy | reserve[SLOTS-1:0]) & ~({SLOTS{load}} & head_onehot);
  end

  // Slot contents
  // A free slot takes the fields of this cycle's reservation, or zeros when
  // it gets none, so the late grant selects the data but not the enable.
  always @(posedge clk) begin : slot_contents
    integer n;
    for (n = 0; n < ENTRIES; n = n + 1) begin
      if (~busy[n])
        data_flits[2*n +: 2] <= reserve_flits[2*n +: 2];
    end
    for (n = 0; n < SLOTS; n = n + 1) begin
      if (~busy[n]) begin
        queue_tag[8*n +: 8] <= reserve_tag[8*n +: 8];
        queue_bank[n] <= reserve_tag[8*n];
        queue_release_bank[n] <= reserve_tag[8*n];
        queue_status[4*n +: 4] <= reserve_status[4*n +: 4];
        queue_pairs[4*n +: 4] <= reserve_pairs[4*n +: 4];
      end else begin
        queue_pairs[4*n +: 4] <= pairs_now[4*n +: 4];
      end
      if (arriving[n])
        queue_fields[25*n +: 25] <= fields_in[25*n +: 25];
      if (~follow_busy[n]) begin
        queue_follow_tag[8*n +: 8] <= reserve_follow_tag[8*n +: 8];
        queue_follow_valid[n] <= reserve_follow_valid[n];
      end
    end
  end

  // Response register header
  // The header fields load while the response register is free or leaving:
  // the queue head's when the queue holds one, else a reservation's. Only
  // the clock enable waits for l2_rsp_ready. The tag-state fields also load
  // as they arrive for a completion built in the register itself.
  wire response_header_clk;
  wire response_fields_clk;

  frg_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (response_free),
    .test_enable (scan_en),
    .gated_clk   (response_header_clk)
  );

  frg_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (response_free | arriving[RESPONSE]),
    .test_enable (scan_en),
    .gated_clk   (response_fields_clk)
  );

  reg [7:0]  head_tag;
  reg [7:0]  head_follow_tag;
  reg        head_follow_valid;
  reg        head_bank;
  reg        head_release_bank;
  reg [3:0]  head_status;
  reg [3:0]  head_pairs;
  reg [24:0] head_fields;
  reg        head_arriving;
  reg [24:0] head_fields_in;

  always @(*) begin
    head_tag = 8'd0;
    head_follow_tag = 8'd0;
    head_follow_valid = 1'b0;
    head_bank = 1'b0;
    head_release_bank = 1'b0;
    head_status = 4'd0;
    head_pairs = 4'd0;
    head_fields = 25'd0;
    head_arriving = 1'b0;
    head_fields_in = 25'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      head_tag = head_tag | ({8{head_onehot[s]}} & queue_tag[8*s +: 8]);
      head_follow_tag = head_follow_tag | ({8{head_onehot[s]}} & queue_follow_tag[8*s +: 8]);
      head_follow_valid = head_follow_valid | (head_onehot[s] & queue_follow_valid[s]);
      head_bank = head_bank | (head_onehot[s] & queue_bank[s]);
      head_release_bank = head_release_bank | (head_onehot[s] & queue_release_bank[s]);
      head_status = head_status | ({4{head_onehot[s]}} & queue_status[4*s +: 4]);
      head_pairs = head_pairs | ({4{head_onehot[s]}} & queue_pairs[4*s +: 4]);
      head_fields = head_fields | ({25{head_onehot[s]}} & queue_fields[25*s +: 25]);
      head_arriving = head_arriving | (head_onehot[s] & arriving[s]);
      head_fields_in = head_fields_in | ({25{head_onehot[s]}} & fields_in[25*s +: 25]);
    end
  end

  always @(posedge response_header_clk) begin
    response_tag <= queue_busy ? head_tag : reserve_tag[8*RESPONSE +: 8];
    response_follow_tag <= queue_busy ? head_follow_tag : reserve_follow_tag[8*RESPONSE +: 8];
    response_follow_valid <= queue_busy ? head_follow_valid : reserve_follow_valid[RESPONSE];
    response_bank <= queue_busy ? head_bank : reserve_tag[8*RESPONSE];
    response_release_bank <= queue_busy ? head_release_bank : reserve_tag[8*RESPONSE];
    response_status <= queue_busy ? head_status : reserve_status[4*RESPONSE +: 4];
  end

  // A release built in the response register fills in its pairs while its
  // flits are written, and the register is busy then, so l2_rsp_ready
  // reaches only the clock enable here as well.
  wire response_filling = release_pending[RESPONSE] & ~written[RESPONSE];
  wire response_pairs_clk;

  frg_clock_gate u_pairs_gate (
    .clk         (clk),
    .enable      (response_free | response_filling),
    .test_enable (scan_en),
    .gated_clk   (response_pairs_clk)
  );

  always @(posedge response_pairs_clk)
    response_pairs <= response_filling ? pairs_now[4*RESPONSE +: 4] : queue_busy ? head_pairs : reserve_pairs[4*RESPONSE +: 4];

  always @(posedge response_fields_clk)
    response_fields <= arriving[RESPONSE] ? fields_in[25*RESPONSE +: 25] : head_arriving ? head_fields_in : head_fields;

  // Successors of the committed completions
  // A slot names its successor only until it retires, because the successor
  // may retire and be allocated again while the slot waits for the port.
  // The tracker's head moves soon enough after the retire to take over.
  assign slot_follow_valid = retire_pending & {response_follow_valid, queue_follow_valid};
  assign slot_follow_tag = {response_follow_tag, queue_follow_tag};

  // Response port
  assign l2_rsp_valid = response_valid;
  assign l2_rsp_header = {2'd0, response_fields[24:15], response_status, 1'b0, response_fields[14:0]};
  assign l2_rsp_data = slot_data[256*RESPONSE +: 256];

  // Slot first is older than slot second behind the given head: the nearer
  // to the head, the older
  function age_order;
    input [2:0]   head;
    input integer first;
    input integer second;
    begin
      age_order = (first != second) & (distance(head, first) < distance(head, second));
    end
  endfunction

  function [2:0] distance;
    input [2:0]   head;
    input integer slot;
    begin
      distance = (slot[2:0] >= head) ? slot[2:0] - head : slot[2:0] + RING - head;
    end
  endfunction

  function [SLOTS-1:0] head_select_of;
    input [2:0] head;
    integer     m;
    begin
      for (m = 0; m < SLOTS; m = m + 1)
        head_select_of[m] = (head == m[2:0]);
    end
  endfunction

  // One-hot pick of the oldest candidate: the response register, then the
  // queue in age order
  function [ENTRIES-1:0] oldest;
    input [ENTRIES-1:0]     candidates;
    input [SLOTS*SLOTS-1:0] order;
    integer                 m;
    integer                 n;
    begin
      oldest = candidates;
      for (m = 0; m < SLOTS; m = m + 1) begin
        oldest[m] = oldest[m] & ~candidates[RESPONSE];
        for (n = 0; n < SLOTS; n = n + 1)
          oldest[m] = oldest[m] & ~(candidates[n] & order[SLOTS*n + m]);
      end
    end
  endfunction

  function [6:0] select_addr;
    input [ENTRIES-1:0]   pick;
    input [7*ENTRIES-1:0] addrs;
    integer               m;
    begin
      select_addr = 7'd0;
      for (m = 0; m < ENTRIES; m = m + 1)
        select_addr = select_addr | ({7{pick[m]}} & addrs[7*m +: 7]);
    end
  endfunction

  function [3:0] select_pairs;
    input [ENTRIES-1:0]   pick;
    input [4*ENTRIES-1:0] pairs;
    integer               m;
    begin
      select_pairs = 4'd0;
      for (m = 0; m < ENTRIES; m = m + 1)
        select_pairs = select_pairs | ({4{pick[m]}} & pairs[4*m +: 4]);
    end
  endfunction

  function [1:0] select_flits;
    input [ENTRIES-1:0]   pick;
    input [2*ENTRIES-1:0] flits;
    integer               m;
    begin
      select_flits = 2'd0;
      for (m = 0; m < ENTRIES; m = m + 1)
        select_flits = select_flits | ({2{pick[m]}} & flits[2*m +: 2]);
    end
  endfunction

  // Pairs of a release with this cycle's macro writes of its flits
  function automatic [3:0] fill_pairs;
    input [3:0] pairs;
    input [7:0] tag;
    integer     p;
    begin
      fill_pairs = pairs;
      for (p = 0; p < 4; p = p + 1)
        if (pair_write[p] & (pair_write_row[7*p +: 7] == tag[7:1]) & (pair_write_tag[p] == tag[0])) begin
          if (pair_write_flit[p])
            fill_pairs[3:2] = p[1:0];
          else
            fill_pairs[1:0] = p[1:0];
        end
    end
  endfunction

  // Pairs read for a completion of the given flit count
  function automatic [3:0] pair_mask;
    input [3:0] pairs;
    input [1:0] flits;
    begin
      pair_mask = ({4{flits != 2'd0}} & (4'b0001 << pairs[1:0])) | ({4{flits == 2'd2}} & (4'b0001 << pairs[3:2]));
    end
  endfunction

  function [7:0] select_tag;
    input [ENTRIES-1:0]   pick;
    input [8*ENTRIES-1:0] tags;
    integer               m;
    begin
      select_tag = 8'd0;
      for (m = 0; m < ENTRIES; m = m + 1)
        select_tag = select_tag | ({8{pick[m]}} & tags[8*m +: 8]);
    end
  endfunction

endmodule
