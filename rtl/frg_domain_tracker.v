// Ordering-domain tracker: one entry per domain with requests outstanding,
// matched on the domain id. A request is matched in the cycle it is accepted and
// decided in the next, where it is appended to its entry (or opens one) and
// passed to the packetizer with its link mask, or held under the hold rules.
// Retired tags advance their domain's head through the next-tag links. The
// completion unit reads the successors of the completions at its lane heads, so
// that a completion right behind a committed one counts as next in its domain.
module frg_domain_tracker #(
  parameter DOMAINS = 48
) (
  input          clk,
  input          rst_n,
  input  [3:0]   link_enable,

  input  [9:0]   request_domain,
  input  [39:0]  match_domain,
  input          request_strict,
  input  [7:0]   request_tag,
  input          request_accept,
  output         request_ready,

  output         commit_valid,
  output [3:0]   commit_links,
  input          packet_ready,

  input          retire_valid,
  input  [7:0]   retire_tag,
  input  [7:0]   retire_read_tag,
  output [255:0] is_head,

  input  [31:0]  follow_lookup,
  output [31:0]  follow_tag,
  output [3:0]   follow_valid,
  input  [7:0]   release_lookup,
  output [7:0]   release_follow_tag,
  output         release_follow_valid,
  output         advance_valid,
  output [7:0]   advance_tag
);

  // Link enables, registered here so that the decision starts from flops
  reg [3:0] enabled;

  always @(posedge clk)
    enabled <= link_enable;

  // Decide stage
  reg               decide_valid;
  reg [9:0]         decide_domain;
  reg               decide_strict;
  reg [7:0]         decide_tag;
  reg [DOMAINS-1:0] decide_match;
  reg               decide_hit;

  // A copy of decide_match for the entry fields, which select from all
  // entries
  reg [DOMAINS-1:0] field_match;

  // Retire stage
  // The retired tag is also kept as two one-hot halves, the high half
  // cleared when no tag retires, for the head bit it clears.
  reg               retire_stage_valid;
  reg [7:0]         retire_stage_next;
  reg [15:0]        retire_high;
  reg [15:0]        retire_low;
  reg [DOMAINS-1:0] retire_stage_match;

  // Free entry, lowest first
  reg [DOMAINS-1:0] free_entry;
  reg               free_entry_valid;

  reg [1:0]   last_link;
  reg [2047:0] next_tag;
  reg [255:0] has_next;
  reg [255:0] is_head_q;

  // Append waiting to be written to next_tag
  reg         link_pending;
  reg [7:0]   link_pending_tail;
  reg [7:0]   link_pending_tag;

  wire [DOMAINS-1:0] entry_valid;
  wire [DOMAINS-1:0] entry_strict;
  wire [DOMAINS-1:0] request_match;
  wire [DOMAINS-1:0] retire_match;
  wire [2*DOMAINS-1:0] entry_link;
  wire [DOMAINS-1:0] entry_more;
  wire [8*DOMAINS-1:0] entry_tail;

  // Matched entry of the decide stage
  reg       matched_strict;
  reg [1:0] matched_link;
  reg [7:0] matched_tail;
  integer   e;

  always @(*) begin
    matched_strict = 1'b0;
    matched_link = 2'd0;
    matched_tail = 8'd0;
    for (e = 0; e < DOMAINS; e = e + 1) begin
      matched_strict = matched_strict | (field_match[e] & entry_strict[e]);
      matched_link = matched_link | ({2{field_match[e]}} & entry_link[2*e +: 2]);
      matched_tail = matched_tail | ({8{field_match[e]}} & entry_tail[8*e +: 8]);
    end
  end

  // Hold rules and decision
  // An entry seen at match time may have been freed since by a retire, so the
  // hit is checked again against the entry's valid bit.
  wire       hit = decide_hit & |(decide_match & entry_valid);
  wire       links_off = (enabled == 4'd0);
  wire       strict_differs = hit & (matched_strict != decide_strict);
  wire       pinned_off = hit & decide_strict & ~enabled[matched_link];
  wire       table_full = ~hit & ~free_entry_valid;
  wire       go = decide_valid & packet_ready & ~links_off & ~strict_differs & ~pinned_off & ~table_full;
  wire       append = go & hit;
  wire       allocate = go & ~hit;
  wire [1:0] new_link = next_enabled(enabled, last_link);
  wire [1:0] pinned_link = hit ? matched_link : new_link;

  assign request_ready = ~decide_valid | go;
  assign commit_valid = go;
  assign commit_links = decide_strict ? (4'b0001 << pinned_link) : enabled;

  // Retire of the domain head
  // When the entry's only request retires in the cycle a request is appended
  // to it, the new request becomes the head without passing through next_tag.
  // An entry holds more than one request exactly when its head and tail
  // differ, because a tag is in at most one list, so no count is kept.
  wire       retire_same = append & |(decide_match & retire_stage_match);
  wire       retire_more = |(retire_stage_match & entry_more);
  wire       has_successor = retire_more | retire_same;
  wire [7:0] successor = retire_more ? retire_stage_next : decide_tag;

  // The next tag of the retired head is read as the retire enters the stage,
  // a cycle early, so the select tree is off the head update. A link written
  // to the retired tag in that cycle is passed around the table.
  wire [7:0] next_read;

  frg_select256 #(
    .WIDTH (8)
  ) u_next_read (
    .entries (next_tag),
    .index   (retire_read_tag),
    .value   (next_read)
  );

  wire link_to_retired = append & (matched_tail == retire_read_tag);

  // Successor retiring right behind its head
  // The completion unit may commit a completion behind its domain head, and
  // its retire can follow the head's in the next cycle, before the entry
  // names it as head. It is matched against the successor in the stage.
  wire retire_chain = retire_stage_valid & (retire_stage_next == retire_tag);
  wire link_waiting = link_pending & (link_pending_tail == retire_read_tag);

  // Entries
  genvar i;
  generate
    for (i = 0; i < DOMAINS; i = i + 1) begin : g_entry
      reg       valid;
      reg [9:0] domain;
      reg       strict;
      reg [1:0] link;
      reg [7:0] head;
      reg [7:0] tail;

      wire entry_allocate = allocate & free_entry[i];
      wire entry_append = append & decide_match[i];
      wire entry_retire = retire_stage_valid & retire_stage_match[i];

      wire single = (head == tail);

      // The entry is freed when its only request retires and none is
      // appended in the same cycle
      always @(posedge clk) begin
        if (!rst_n)
          valid <= 1'b0;
        else if (entry_allocate)
          valid <= 1'b1;
        else if (entry_retire & ~entry_append & single)
          valid <= 1'b0;
      end

      // The fields of a free entry, and the tail of a matched one, load on
      // any decision, opened or appended, because an entry that is not valid
      // is never read. This keeps the hit check off their enables.
      wire entry_open = go & free_entry[i];

      always @(posedge clk) begin
        if (entry_open) begin
          domain <= decide_domain;
          strict <= decide_strict;
          link <= new_link;
          head <= decide_tag;
        end else if (entry_retire) begin
          head <= successor;
        end
        if (entry_open | (go & decide_match[i]))
          tail <= decide_tag;
      end

      assign entry_valid[i] = valid;
      assign entry_strict[i] = strict;
      assign entry_link[2*i +: 2] = link;
      assign entry_more[i] = ~single;
      assign entry_tail[8*i +: 8] = tail;
      // The four copies of the request's domain each serve a quarter of the
      // entries
      assign request_match[i] = valid & (domain == match_domain[10*(i%4) +: 10]);
      assign retire_match[i] = valid & ((head == retire_tag) | (retire_stage_match[i] & ~single & retire_chain));
    end
  endgenerate

  // Match for the request being accepted
  // An entry that the decide stage opens this cycle is not yet valid, so a
  // following request of the same domain is matched to it here.
  wire               same_domain = allocate & (decide_domain == request_domain);
  wire [DOMAINS-1:0] match_next = request_match | ({DOMAINS{same_domain}} & free_entry);

  always @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (request_accept) begin
      decide_valid <= 1'b1;
    end else if (go) begin
      decide_valid <= 1'b0;
    end
  end

  // The fields load whenever the stage is free to take a request, because
  // they are read only while decide_valid is set. This keeps the tag-state
  // grant inside request_accept off their enables.
  always @(posedge clk) begin
    if (request_ready) begin
      decide_domain <= request_domain;
      decide_strict <= request_strict;
      decide_tag <= request_tag;
      decide_match <= match_next;
      field_match <= match_next;
      decide_hit <= |request_match | (same_domain & free_entry_valid);
    end
  end

  // Free entry search, skipping the entry being opened
  // Both searches run from registers, and the late allocate only picks one.
  wire [DOMAINS-1:0] lowest_free;
  wire [DOMAINS-1:0] lowest_other;
  wire               any_free;
  wire               any_other;

  frg_lowest_onehot #(
    .WIDTH (DOMAINS)
  ) u_free_entry (
    .bits   (~entry_valid),
    .onehot (lowest_free),
    .any    (any_free)
  );

  frg_lowest_onehot #(
    .WIDTH (DOMAINS)
  ) u_other_entry (
    .bits   (~entry_valid & ~free_entry),
    .onehot (lowest_other),
    .any    (any_other)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      free_entry <= {DOMAINS{1'b0}};
      free_entry_valid <= 1'b0;
    end else if (allocate) begin
      free_entry <= lowest_other;
      free_entry_valid <= any_other;
    end else begin
      free_entry <= lowest_free;
      free_entry_valid <= any_free;
    end
  end

  // Rotating link pointer
  // It starts at link 3, so the first strict domain is pinned to link 0.
  always @(posedge clk) begin
    if (!rst_n)
      last_link <= 2'd3;
    else if (allocate & decide_strict)
      last_link <= new_link;
  end

  // Retire stage
  always @(posedge clk) begin
    if (!rst_n) begin
      retire_stage_valid <= 1'b0;
      retire_high <= 16'd0;
    end else begin
      retire_stage_valid <= retire_valid;
      retire_high <= {16{retire_valid}} & (16'd1 << retire_read_tag[7:4]);
    end
  end

  always @(posedge clk) begin
    retire_low <= 16'd1 << retire_read_tag[3:0];
    retire_stage_next <= link_to_retired ? decide_tag : link_waiting ? link_pending_tag : next_read;
    retire_stage_match <= retire_match;
  end

  // Next-tag links
  // An append is registered and written to the table a cycle later, so the
  // 2048 enables come from flops. The read of the retired tag passes both
  // this cycle's append and the one waiting to be written.
  always @(posedge clk) begin
    if (!rst_n)
      link_pending <= 1'b0;
    else
      link_pending <= append;
  end

  always @(posedge clk) begin
    link_pending_tail <= matched_tail;
    link_pending_tag <= decide_tag;
  end

  wire [255:0] link_write;

  frg_decode256 u_link_write (
    .enable (link_pending),
    .index  (link_pending_tail),
    .onehot (link_write)
  );

  genvar t;
  generate
    for (t = 0; t < 256; t = t + 1) begin : g_link
      always @(posedge clk) begin
        if (link_write[t])
          next_tag[8*t +: 8] <= link_pending_tag;
      end
    end
  endgenerate

  // Tags with a successor
  // A tag loses its successor when it is decided anew, as the tail of its
  // domain. A link still waiting to be written reads as none.
  wire [255:0] tag_decided;

  frg_decode256 u_tag_decided (
    .enable (go),
    .index  (decide_tag),
    .onehot (tag_decided)
  );

  always @(posedge clk) begin
    if (!rst_n)
      has_next <= 256'd0;
    else
      has_next <= (has_next & ~tag_decided) | link_write;
  end

  // Successors of the lane heads
  reg [35:0] follow;
  reg [15:0] follow_high;
  reg [15:0] follow_low;
  integer    f;
  integer    n;

  always @(*) begin
    for (f = 0; f < 4; f = f + 1) begin
      follow_high = 16'd1 << follow_lookup[8*f + 4 +: 4];
      follow_low = 16'd1 << follow_lookup[8*f +: 4];
      follow[9*f +: 9] = 9'd0;
      for (n = 0; n < 256; n = n + 1)
        follow[9*f +: 9] = follow[9*f +: 9] | ({9{follow_high[n/16] & follow_low[n%16]}} & {has_next[n], next_tag[8*n +: 8]});
    end
  end

  assign follow_tag = {follow[34:27], follow[25:18], follow[16:9], follow[7:0]};
  assign follow_valid = {follow[35], follow[26], follow[17], follow[8]};

  // Successor of the release candidate
  reg [8:0]  release_follow;
  reg [15:0] release_high;
  reg [15:0] release_low;
  integer    r;

  always @(*) begin
    release_high = 16'd1 << release_lookup[7:4];
    release_low = 16'd1 << release_lookup[3:0];
    release_follow = 9'd0;
    for (r = 0; r < 256; r = r + 1)
      release_follow = release_follow | ({9{release_high[r/16] & release_low[r%16]}} & {has_next[r], next_tag[8*r +: 8]});
  end

  assign release_follow_tag = release_follow[7:0];
  assign release_follow_valid = release_follow[8];

  // The head that moves in the retire stage, until is_head shows it
  assign advance_valid = retire_stage_valid & retire_more;
  assign advance_tag = retire_stage_next;

  // Domain heads
  wire [255:0] head_clear;
  wire [255:0] head_advance;
  wire [255:0] head_open;

  genvar h;
  generate
    for (h = 0; h < 256; h = h + 1) begin : g_head_clear
      assign head_clear[h] = retire_high[h/16] & retire_low[h%16];
    end
  endgenerate

  frg_decode256 u_head_advance (
    .enable (retire_stage_valid & has_successor),
    .index  (successor),
    .onehot (head_advance)
  );

  frg_decode256 u_head_open (
    .enable (allocate),
    .index  (decide_tag),
    .onehot (head_open)
  );

  always @(posedge clk) begin
    if (!rst_n)
      is_head_q <= 256'd0;
    else
      is_head_q <= (is_head_q & ~head_clear) | head_advance | head_open;
  end

  assign is_head = is_head_q;

  function [1:0] next_enabled;
    input [3:0] enable;
    input [1:0] last;
    reg   [1:0] candidate;
    reg         found;
    integer     step;
    begin
      next_enabled = last;
      found = 1'b0;
      for (step = 1; step <= 4; step = step + 1) begin
        candidate = last + step[1:0];
        if (!found && enable[candidate]) begin
          next_enabled = candidate;
          found = 1'b1;
        end
      end
    end
  endfunction

endmodule
