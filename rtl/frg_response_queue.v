// Response queue: three build slots and the response register, which is the
// fourth. Completions reserve slots in queue order and are assembled in place
// from their lane's data flits or the reorder buffer, and from their tag state.
// The response register takes the oldest slot as it completes, with whatever
// arrives in that cycle, and builds a completion itself when the queue is empty.
// Slots retire their tags to the tracker once their reads are issued.
module frg_response_queue (
  input          clk,
  input          rst_n,
  input          scan_en,

  input  [3:0]   lane_request,
  input  [31:0]  lane_tag,
  input  [15:0]  lane_status,
  input  [7:0]   lane_flits,
  output [3:0]   lane_grant,
  output [7:0]   lane_slot,

  input          release_request,
  input          release_aged,
  input  [7:0]   release_tag,
  input  [3:0]   release_status,
  input  [1:0]   release_flits,
  input  [5:0]   release_age,
  output         release_grant,

  input  [3:0]   lane_write,
  input  [7:0]   lane_write_slot,
  input  [3:0]   lane_write_half,
  input  [511:0] lane_flit,

  input  [1:0]   rob_busy,
  output [1:0]   state_read,
  output [13:0]  read_addr,
  output [1:0]   rob_read,
  // The tag state holds the whole request header, of which the response
  // uses four fields
  // verilator lint_off UNUSEDSIGNAL
  input  [127:0] state_rdata,
  // verilator lint_on UNUSEDSIGNAL
  input  [511:0] rob_rdata,

  output         retire_valid,
  output [7:0]   retire_tag,

  output         l2_rsp_valid,
  input          l2_rsp_ready,
  output [31:0]  l2_rsp_header,
  output [255:0] l2_rsp_data
);

  localparam [1:0] RESPONSE = 2'd3;

  // Slot state, slots 0 to 2 in the queue and 3 for the response register
  reg [3:0]  busy;
  reg        response_valid;
  reg [31:0] slot_tag;
  reg [15:0] slot_status;
  reg [99:0] slot_fields;
  reg [3:0]  have_fields;
  reg [3:0]  read_pending;
  reg [3:0]  read_flight;
  reg [3:0]  release_pending;
  reg [3:0]  release_flight;
  reg [7:0]  data_flits;
  reg [7:0]  flits_left;
  reg [7:0]  clear_half;
  reg [3:0]  retire_pending;
  reg [23:0] age;
  reg [1:0]  queue_head;

  wire [1023:0] slot_data;

  integer s;
  integer l;
  integer r;

  // Free positions in queue order
  // The busy queue slots always run on from the head, so their number is the
  // queue length.
  wire [1:0] queue_count = {1'b0, busy[0]} + {1'b0, busy[1]} + {1'b0, busy[2]};
  wire       response_open = ~busy[3] & (queue_count == 2'd0);
  wire [1:0] tail0 = wrap3({1'b0, queue_head} + {1'b0, queue_count});
  wire [1:0] tail1 = wrap3({1'b0, queue_head} + {1'b0, queue_count} + 3'd1);
  wire [1:0] tail2 = wrap3({1'b0, queue_head} + {1'b0, queue_count} + 3'd2);
  wire [7:0] position = response_open ? {tail2, tail1, tail0, RESPONSE} : {2'd0, tail2, tail1, tail0};
  wire [2:0] available = response_open ? 3'd4 : 3'd3 - {1'b0, queue_count};

  // Reservations
  // Requests rank as an aged release, then lanes 0 to 3, then a release that
  // has not yet aged. The n-th granted request takes the n-th free position.
  wire [5:0]  request = {release_request & ~release_aged, lane_request, release_request & release_aged};
  reg  [17:0] rank;
  reg  [2:0]  ranked;
  reg  [5:0]  grant;
  reg  [11:0] grant_slot;

  always @(*) begin
    ranked = 3'd0;
    for (r = 0; r < 6; r = r + 1) begin
      rank[3*r +: 3] = ranked;
      ranked = ranked + {2'd0, request[r]};
      grant[r] = request[r] & (rank[3*r +: 3] < available);
      grant_slot[2*r +: 2] = position[2*rank[3*r +: 2] +: 2];
    end
  end

  assign lane_grant = grant[4:1];
  assign lane_slot = grant_slot[9:2];
  assign release_grant = grant[0] | grant[5];

  wire [1:0] release_slot = grant[0] ? grant_slot[1:0] : grant_slot[11:10];

  reg [3:0]  reserve;
  reg [3:0]  reserve_release;
  reg [31:0] reserve_tag;
  reg [15:0] reserve_status;
  reg [7:0]  reserve_flits;
  reg [23:0] reserve_age;

  always @(*) begin
    reserve = 4'd0;
    reserve_release = 4'd0;
    reserve_tag = 32'd0;
    reserve_status = 16'd0;
    reserve_flits = 8'd0;
    reserve_age = 24'd0;
    for (s = 0; s < 4; s = s + 1) begin
      for (l = 0; l < 4; l = l + 1) begin
        if (lane_grant[l] && lane_slot[2*l +: 2] == s[1:0]) begin
          reserve[s] = 1'b1;
          reserve_tag[8*s +: 8] = lane_tag[8*l +: 8];
          reserve_status[4*s +: 4] = lane_status[4*l +: 4];
          reserve_flits[2*s +: 2] = lane_flits[2*l +: 2];
        end
      end
      if (release_grant && release_slot == s[1:0]) begin
        reserve[s] = 1'b1;
        reserve_release[s] = 1'b1;
        reserve_tag[8*s +: 8] = release_tag;
        reserve_status[4*s +: 4] = release_status;
        reserve_flits[2*s +: 2] = release_flits;
        reserve_age[6*s +: 6] = release_age;
      end
    end
  end

  // Tag-state and reorder-buffer reads
  // Reads for completions from the lanes go first, oldest first. A release
  // reads its bank's tag state and four data words together, and waits while a
  // lane writes that bank unless it has waited 32 cycles.
  wire [3:0] in_bank1 = {slot_tag[24], slot_tag[16], slot_tag[8], slot_tag[0]};
  wire [3:0] aged = {age[23], age[17], age[11], age[5]};

  wire [3:0] header_pick0 = oldest(read_pending & ~in_bank1, queue_head);
  wire [3:0] header_pick1 = oldest(read_pending & in_bank1, queue_head);
  wire [3:0] release_pick0 = oldest(release_pending & ~in_bank1, queue_head);
  wire [3:0] release_pick1 = oldest(release_pending & in_bank1, queue_head);

  wire [1:0] header_any = {|header_pick1, |header_pick0};
  wire [1:0] release_any = {|release_pick1, |release_pick0};
  wire [1:0] release_old = {|(release_pick1 & aged), |(release_pick0 & aged)};
  wire [1:0] release_issue = ~header_any & release_any & (~rob_busy | release_old);

  wire [3:0] read_issue = header_pick0 | header_pick1;
  wire [3:0] release_start = ({4{release_issue[0]}} & release_pick0) | ({4{release_issue[1]}} & release_pick1);
  wire [3:0] read_pick0 = header_any[0] ? header_pick0 : release_pick0;
  wire [3:0] read_pick1 = header_any[1] ? header_pick1 : release_pick1;

  assign state_read = header_any | release_issue;
  assign rob_read = release_issue;
  wire [27:0] slot_addr = {slot_tag[31:25], slot_tag[23:17], slot_tag[15:9], slot_tag[7:1]};

  assign read_addr = {select_addr(read_pick1, slot_addr), select_addr(read_pick0, slot_addr)};

  // Tag-state fields as the response header orders them: domain, size, opcode, reqid
  wire [24:0] bank_fields0 = {state_rdata[55:46], state_rdata[59:57], state_rdata[61:60], state_rdata[45:36]};
  wire [24:0] bank_fields1 = {state_rdata[119:110], state_rdata[123:121], state_rdata[125:124], state_rdata[109:100]};
  wire [3:0]  arriving = read_flight | release_flight;

  // Lane writes, reorder-buffer data and completion
  reg [31:0] lane_select;
  reg [15:0] rob_select;
  reg [7:0]  live;
  reg [3:0]  lane_any;
  reg [3:0]  complete;
  reg [99:0] fields_in;
  integer    k;
  integer    b;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      lane_any[s] = 1'b0;
      for (k = 0; k < 2; k = k + 1) begin
        for (l = 0; l < 4; l = l + 1) begin
          lane_select[8*s + 4*k + l] = lane_write[l] & (lane_write_slot[2*l +: 2] == s[1:0]) & (lane_write_half[l] == k[0]);
          lane_any[s] = lane_any[s] | lane_select[8*s + 4*k + l];
        end
        for (b = 0; b < 2; b = b + 1)
          rob_select[4*s + 2*k + b] = release_flight[s] & (in_bank1[s] == b[0]) & (data_flits[2*s +: 2] > k[1:0]);
        live[2*s + k] = |lane_select[8*s + 4*k +: 4] | release_flight[s] | clear_half[2*s + k];
      end
      complete[s] = busy[s] & (have_fields[s] | arriving[s]) & ((flits_left[2*s +: 2] == 2'd0) | ((flits_left[2*s +: 2] == 2'd1) & lane_any[s]));
      fields_in[25*s +: 25] = in_bank1[s] ? bank_fields1 : bank_fields0;
    end
  end

  // Response register load
  wire taken = response_valid & l2_rsp_ready;
  wire response_free = ~busy[3] | taken;
  wire load = response_free & (queue_count != 2'd0) & complete[queue_head];
  wire [1:0] queue_next = wrap3({1'b0, queue_head} + 3'd1);

  // Slot data, half k of slot s
  genvar gs;
  genvar gk;
  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : g_slot
      for (gk = 0; gk < 2; gk = gk + 1) begin : g_half
        wire [3:0] select_lane;
        wire [1:0] select_rob;
        wire [2:0] select_queue;
        wire       enable;
        wire       half_clk;
        reg [127:0] data;

        if (gs == 3) begin : g_response
          // The response register takes the queue head, with whatever reaches
          // the head in this cycle taken straight from its source.
          wire [2:0] queue_live = {live[4 + gk], live[2 + gk], live[gk]};
          assign select_lane = load ? lane_select[8*queue_head + 4*gk +: 4] : lane_select[24 + 4*gk +: 4];
          assign select_rob = load ? rob_select[4*queue_head + 2*gk +: 2] : rob_select[12 + 2*gk +: 2];
          assign select_queue = {3{load}} & (3'b001 << queue_head) & ~queue_live;
          assign enable = load | live[2*3 + gk];
        end else begin : g_queue
          assign select_lane = lane_select[8*gs + 4*gk +: 4];
          assign select_rob = rob_select[4*gs + 2*gk +: 2];
          assign select_queue = 3'd0;
          assign enable = live[2*gs + gk];
        end

        frg_clock_gate u_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (scan_en),
          .gated_clk   (half_clk)
        );

        always @(posedge half_clk)
          data <= ({128{select_lane[0]}} & lane_flit[127:0])
                | ({128{select_lane[1]}} & lane_flit[255:128])
                | ({128{select_lane[2]}} & lane_flit[383:256])
                | ({128{select_lane[3]}} & lane_flit[511:384])
                | ({128{select_rob[0]}} & rob_rdata[128*gk +: 128])
                | ({128{select_rob[1]}} & rob_rdata[256 + 128*gk +: 128])
                | ({128{select_queue[0]}} & slot_data[128*gk +: 128])
                | ({128{select_queue[1]}} & slot_data[256 + 128*gk +: 128])
                | ({128{select_queue[2]}} & slot_data[512 + 128*gk +: 128]);

        assign slot_data[256*gs + 128*gk +: 128] = data;
      end
    end
  endgenerate

  // Retire, oldest first, one a cycle
  // A slot retires only once its read has been issued, because the tag is
  // free from then on and a new request may rewrite its tag state.
  wire [3:0] retire_pick = oldest(retire_pending & ~read_pending & ~release_pending, queue_head);

  assign retire_valid = |retire_pick;
  assign retire_tag = select_tag(retire_pick, slot_tag);

  // Slot control
  always @(posedge clk) begin : slot_control
    integer n;
    if (!rst_n) begin
      busy <= 4'd0;
      response_valid <= 1'b0;
      have_fields <= 4'd0;
      read_pending <= 4'd0;
      read_flight <= 4'd0;
      release_pending <= 4'd0;
      release_flight <= 4'd0;
      flits_left <= 8'd0;
      clear_half <= 8'd0;
      retire_pending <= 4'd0;
      age <= 24'd0;
      queue_head <= 2'd0;
    end else begin
      read_flight <= read_issue;
      release_flight <= release_start;
      read_pending <= read_pending & ~read_issue;
      release_pending <= release_pending & ~release_start;
      retire_pending <= retire_pending & ~retire_pick;
      clear_half <= 8'd0;
      for (n = 0; n < 4; n = n + 1) begin
        if (arriving[n])
          have_fields[n] <= 1'b1;
        if (lane_any[n])
          flits_left[2*n +: 2] <= flits_left[2*n +: 2] - 2'd1;
        if (release_pending[n] & ~release_start[n] & ~aged[n])
          age[6*n +: 6] <= age[6*n +: 6] + 6'd1;
        if (reserve[n]) begin
          busy[n] <= 1'b1;
          have_fields[n] <= 1'b0;
          read_pending[n] <= ~reserve_release[n];
          release_pending[n] <= reserve_release[n];
          flits_left[2*n +: 2] <= reserve_release[n] ? 2'd0 : reserve_flits[2*n +: 2];
          clear_half[2*n] <= ~reserve_release[n] & (reserve_flits[2*n +: 2] == 2'd0);
          clear_half[2*n + 1] <= ~reserve_release[n] & (reserve_flits[2*n +: 2] != 2'd2);
          retire_pending[n] <= 1'b1;
          age[6*n +: 6] <= reserve_age[6*n +: 6];
        end
      end
      if (load) begin
        busy[queue_head] <= 1'b0;
        queue_head <= queue_next;
        busy[3] <= 1'b1;
        response_valid <= 1'b1;
        have_fields[3] <= 1'b1;
        flits_left[7:6] <= 2'd0;
        retire_pending[3] <= retire_pending[queue_head] & ~retire_pick[queue_head];
      end else if (taken) begin
        busy[3] <= 1'b0;
        response_valid <= 1'b0;
      end else if (busy[3] & ~response_valid & complete[3]) begin
        response_valid <= 1'b1;
      end
    end
  end

  // Slot contents
  always @(posedge clk) begin : slot_contents
    integer n;
    for (n = 0; n < 4; n = n + 1) begin
      if (reserve[n]) begin
        slot_tag[8*n +: 8] <= reserve_tag[8*n +: 8];
        slot_status[4*n +: 4] <= reserve_status[4*n +: 4];
        data_flits[2*n +: 2] <= reserve_flits[2*n +: 2];
      end
      if (arriving[n])
        slot_fields[25*n +: 25] <= fields_in[25*n +: 25];
    end
    if (load) begin
      slot_tag[31:24] <= slot_tag[8*queue_head +: 8];
      slot_status[15:12] <= slot_status[4*queue_head +: 4];
      slot_fields[99:75] <= arriving[queue_head] ? fields_in[25*queue_head +: 25] : slot_fields[25*queue_head +: 25];
    end
  end

  // Response port
  assign l2_rsp_valid = response_valid;
  assign l2_rsp_header = {2'd0, slot_fields[99:90], slot_status[15:12], 1'b0, slot_fields[89:75]};
  assign l2_rsp_data = slot_data[1023:768];

  function [1:0] wrap3;
    input [2:0] value;
    begin
      wrap3 = (value >= 3'd3) ? value[1:0] - 2'd3 : value[1:0];
    end
  endfunction

  // One-hot pick of the oldest candidate: the response register, then the
  // queue from its head
  function [3:0] oldest;
    input [3:0] candidates;
    input [1:0] head;
    reg   [1:0] second;
    reg   [1:0] third;
    reg   [3:0] ordered;
    reg   [3:0] first;
    begin
      second = wrap3({1'b0, head} + 3'd1);
      third = wrap3({1'b0, head} + 3'd2);
      ordered = {candidates[third], candidates[second], candidates[head], candidates[3]};
      first = ordered & ~(ordered - 4'd1);
      oldest = 4'd0;
      oldest[3] = first[0];
      oldest[head] = first[1];
      oldest[second] = first[2];
      oldest[third] = first[3];
    end
  endfunction

  function [6:0] select_addr;
    input [3:0]  pick;
    input [27:0] addrs;
    begin
      select_addr = ({7{pick[0]}} & addrs[6:0]) | ({7{pick[1]}} & addrs[13:7]) | ({7{pick[2]}} & addrs[20:14]) | ({7{pick[3]}} & addrs[27:21]);
    end
  endfunction

  function [7:0] select_tag;
    input [3:0]  pick;
    input [31:0] tags;
    begin
      select_tag = ({8{pick[0]}} & tags[7:0]) | ({8{pick[1]}} & tags[15:8]) | ({8{pick[2]}} & tags[23:16]) | ({8{pick[3]}} & tags[31:24]);
    end
  endfunction

endmodule
