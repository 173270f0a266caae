// Ordering-domain tracker: one entry per domain with requests outstanding,
// matched on the domain id. A request is matched in the cycle it is accepted and
// decided in the next, where it is appended to its entry (or opens one) and
// passed to the packetizer with its link mask, or held under the hold rules.
// Retired tags advance their domain's head through the next-tag links.
module frg_domain_tracker #(
  parameter DOMAINS = 48
) (
  input          clk,
  input          rst_n,
  input  [3:0]   link_enable,

  input  [9:0]   request_domain,
  input          request_strict,
  input  [7:0]   request_tag,
  input          request_accept,
  output         request_ready,

  output         commit_valid,
  output [3:0]   commit_links,
  input          packet_ready,

  input          retire_valid,
  input  [7:0]   retire_tag,
  output         free_valid,
  output [7:0]   free_tag,
  output [255:0] is_head
);

  // Decide stage
  reg               decide_valid;
  reg [9:0]         decide_domain;
  reg               decide_strict;
  reg [7:0]         decide_tag;
  reg [DOMAINS-1:0] decide_match;
  reg               decide_hit;

  // Retire stage
  reg               retire_stage_valid;
  reg [7:0]         retire_stage_tag;
  reg [DOMAINS-1:0] retire_stage_match;

  // Free entry, lowest first
  reg [DOMAINS-1:0] free_entry;
  reg               free_entry_valid;

  reg [1:0]   last_link;
  reg [2047:0] next_tag;
  reg [255:0] is_head_q;

  wire [DOMAINS-1:0] entry_valid;
  wire [DOMAINS-1:0] entry_strict;
  wire [DOMAINS-1:0] request_match;
  wire [DOMAINS-1:0] retire_match;
  wire [2*DOMAINS-1:0] entry_link;
  wire [9*DOMAINS-1:0] entry_count;
  wire [8*DOMAINS-1:0] entry_tail;

  // Matched entry of the decide stage
  reg       matched_strict;
  reg [1:0] matched_link;
  reg [7:0] matched_tail;
  reg [8:0] retire_count;
  reg [8:0] matched_count;
  integer   e;

  always @(*) begin
    matched_strict = 1'b0;
    matched_link = 2'd0;
    matched_tail = 8'd0;
    retire_count = 9'd0;
    matched_count = 9'd0;
    for (e = 0; e < DOMAINS; e = e + 1) begin
      matched_strict = matched_strict | (decide_match[e] & entry_strict[e]);
      matched_link = matched_link | ({2{decide_match[e]}} & entry_link[2*e +: 2]);
      matched_tail = matched_tail | ({8{decide_match[e]}} & entry_tail[8*e +: 8]);
      retire_count = retire_count | ({9{retire_stage_match[e]}} & entry_count[9*e +: 9]);
      matched_count = matched_count | ({9{decide_match[e]}} & entry_count[9*e +: 9]);
    end
  end

  // Hold rules and decision
  // An entry seen at match time may have been freed since by a retire, so the
  // hit is checked again against the entry's valid bit.
  wire       hit = decide_hit & |(decide_match & entry_valid);
  wire       links_off = (link_enable == 4'd0);
  wire       strict_differs = hit & (matched_strict != decide_strict);
  wire       pinned_off = hit & decide_strict & ~link_enable[matched_link];
  wire       table_full = ~hit & ~free_entry_valid;
  wire       go = decide_valid & packet_ready & ~links_off & ~strict_differs & ~pinned_off & ~table_full;
  wire       append = go & hit;
  wire       allocate = go & ~hit;
  wire [1:0] new_link = next_enabled(link_enable, last_link);
  wire [1:0] pinned_link = hit ? matched_link : new_link;

  assign request_ready = ~decide_valid | go;
  assign commit_valid = go;
  assign commit_links = decide_strict ? (4'b0001 << pinned_link) : link_enable;

  // Retire of the domain head
  // When the entry's only request retires in the cycle a request is appended
  // to it, the new request becomes the head without passing through next_tag.
  wire       retire_same = append & |(decide_match & retire_stage_match);
  wire       has_successor = (retire_count > 9'd1) | retire_same;
  wire [7:0] next_of_retired;
  wire [7:0] successor = (retire_count > 9'd1) ? next_of_retired : decide_tag;

  frg_select256 #(
    .WIDTH (8)
  ) u_next_read (
    .entries (next_tag),
    .index   (retire_stage_tag),
    .value   (next_of_retired)
  );

  // Count updates
  // At most one entry gains a request and one loses one in a cycle, so the
  // two new counts are formed once and each entry only selects.
  wire [8:0] count_up = matched_count + 9'd1;
  wire [8:0] count_down = retire_count - 9'd1;

  assign free_valid = retire_stage_valid;
  assign free_tag = retire_stage_tag;

  // Entries
  genvar i;
  generate
    for (i = 0; i < DOMAINS; i = i + 1) begin : g_entry
      reg       valid;
      reg [9:0] domain;
      reg [8:0] count;
      reg       strict;
      reg [1:0] link;
      reg [7:0] head;
      reg [7:0] tail;

      wire entry_allocate = allocate & free_entry[i];
      wire entry_append = append & decide_match[i];
      wire entry_retire = retire_stage_valid & retire_stage_match[i];

      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
          count <= 9'd0;
        end else if (entry_allocate) begin
          valid <= 1'b1;
          count <= 9'd1;
        end else if (entry_append & ~entry_retire) begin
          count <= count_up;
        end else if (entry_retire & ~entry_append) begin
          count <= count_down;
          if (count_down == 9'd0)
            valid <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (entry_allocate) begin
          domain <= decide_domain;
          strict <= decide_strict;
          link <= new_link;
          head <= decide_tag;
        end else if (entry_retire) begin
          head <= successor;
        end
        if (entry_allocate | entry_append)
          tail <= decide_tag;
      end

      assign entry_valid[i] = valid;
      assign entry_strict[i] = strict;
      assign entry_link[2*i +: 2] = link;
      assign entry_count[9*i +: 9] = count;
      assign entry_tail[8*i +: 8] = tail;
      assign request_match[i] = valid & (domain == request_domain);
      assign retire_match[i] = valid & (head == retire_tag);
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

  always @(posedge clk) begin
    if (request_accept) begin
      decide_domain <= request_domain;
      decide_strict <= request_strict;
      decide_tag <= request_tag;
      decide_match <= match_next;
      decide_hit <= |match_next;
    end
  end

  // Free entry search, skipping the entry being opened
  wire [DOMAINS-1:0] lowest_free;
  wire               any_free;

  frg_lowest_onehot #(
    .WIDTH (DOMAINS)
  ) u_free_entry (
    .bits   (~entry_valid & ~({DOMAINS{allocate}} & free_entry)),
    .onehot (lowest_free),
    .any    (any_free)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      free_entry <= {DOMAINS{1'b0}};
      free_entry_valid <= 1'b0;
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
    if (!rst_n)
      retire_stage_valid <= 1'b0;
    else
      retire_stage_valid <= retire_valid;
  end

  always @(posedge clk) begin
    retire_stage_tag <= retire_tag;
    retire_stage_match <= retire_match;
  end

  // Next-tag links
  wire [255:0] link_write;

  frg_decode256 u_link_write (
    .enable (append),
    .index  (matched_tail),
    .onehot (link_write)
  );

  genvar t;
  generate
    for (t = 0; t < 256; t = t + 1) begin : g_link
      always @(posedge clk) begin
        if (link_write[t])
          next_tag[8*t +: 8] <= decide_tag;
      end
    end
  endgenerate

  // Domain heads
  wire [255:0] head_clear;
  wire [255:0] head_advance;
  wire [255:0] head_open;

  frg_decode256 u_head_clear (
    .enable (retire_stage_valid),
    .index  (retire_stage_tag),
    .onehot (head_clear)
  );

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
