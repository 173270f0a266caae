// Request ingress: the L2 request port, header checks and the free-tag allocator.
// Requests enter a two-entry buffer behind a registered ready. The request at its
// head takes the lowest free tag, which the allocator keeps ready in a register,
// and leaves in the cycle that its tag state is written and the tracker takes it.
module frg_ingress (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          l2_req_valid,
  output reg     l2_req_ready,
  input  [63:0]  l2_req_header,
  input  [127:0] l2_req_data,
  input  [15:0]  l2_req_mask,

  output [9:0]   request_domain,
  output [39:0]  match_domain,
  output         request_strict,
  output [7:0]   request_tag,
  output [63:0]  request_header,
  output [127:0] request_data,
  output [15:0]  request_mask,
  input          request_ready,
  output         request_accept,

  output         state_write_valid,
  input          state_write_grant,

  input          retire_valid,
  input  [7:0]   retire_tag,
  output [255:0] outstanding
);

  // Request buffer
  // read_select loads the 208-bit head mux, so the control uses a copy of
  // its own. The head's domain, which the tracker matches against every
  // entry, is selected again four times by four more copies, each copy for a
  // quarter of the entries.
  reg [1:0]  occupied;
  reg [1:0]  write_select;
  reg        read_select;
  reg        control_select;
  reg        match_select;
  reg [3:0]  quarter_select;

  wire [415:0] entries;

  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_entry
      wire entry_clk;
      reg [207:0] data;

      frg_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_select[i] & ~occupied[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= {l2_req_mask, l2_req_data, l2_req_header};

      assign entries[208*i +: 208] = data;
    end
  endgenerate

  wire         push = l2_req_valid & l2_req_ready;
  wire [207:0] head = read_select ? entries[415:208] : entries[207:0];
  wire         head_valid = control_select ? occupied[1] : occupied[0];

  // Header checks
  wire [63:0] header = head[63:0];
  wire [1:0]  opcode = header[61:60];
  wire [2:0]  size = header[59:57];
  wire        is_load = (opcode == 2'd0);
  wire [2:0]  size_sent = is_load ? ((size > 3'd5) ? 3'd5 : size) : ((size > 3'd4) ? 3'd4 : size);

  assign request_header = {header[63:60], size_sent, header[56:0]};
  assign request_data = head[191:64];
  assign request_mask = head[207:192];
  assign request_domain = match_select ? entries[263:254] : entries[55:46];
  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_match_domain
      assign match_domain[10*q +: 10] = quarter_select[q] ? entries[263:254] : entries[55:46];
    end
  endgenerate
  assign request_strict = match_select ? entries[264] : entries[56];

  // Hand-off
  // The allocator's own compares use a copy of the candidate, which otherwise
  // goes out to the tracker, packetizer and tag state, and its masks use the
  // candidate as two one-hot halves, the high half cleared while there is no
  // candidate.
  reg        candidate_valid;
  reg [7:0]  candidate;
  reg [7:0]  candidate_index;
  reg [15:0] candidate_high;
  reg [15:0] candidate_low;

  assign request_tag = candidate;
  assign state_write_valid = head_valid & candidate_valid & request_ready;
  assign request_accept = state_write_valid & state_write_grant;

  wire [1:0] occupied_next = (occupied & ~({2{request_accept}} & {control_select, ~control_select})) | ({2{push}} & write_select);

  always @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 2'b00;
      write_select <= 2'b01;
      read_select <= 1'b0;
      control_select <= 1'b0;
      match_select <= 1'b0;
      quarter_select <= 4'd0;
      l2_req_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      if (push)
        write_select <= {write_select[0], write_select[1]};
      if (request_accept) begin
        read_select <= ~read_select;
        control_select <= ~control_select;
        match_select <= ~match_select;
        quarter_select <= ~quarter_select;
      end
      l2_req_ready <= ~(occupied_next[0] & occupied_next[1]);
    end
  end

  // Freed tag
  // A retired tag is freed in the next cycle, as in the tracker. It is
  // registered here in the forms the allocator uses: binary, as two one-hot
  // halves (the high half cleared when nothing is freed), and as the
  // positions below each half.
  reg        free_valid;
  reg [7:0]  free_tag;
  reg [15:0] free_high;
  reg [15:0] free_low;
  reg [15:0] free_high_below;
  reg [15:0] free_low_below;

  always @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_high <= 16'd0;
    end else begin
      free_valid <= retire_valid;
      free_high <= {16{retire_valid}} & (16'd1 << retire_tag[7:4]);
    end
  end

  always @(posedge clk) begin
    free_tag <= retire_tag;
    free_low <= 16'd1 << retire_tag[3:0];
    free_high_below <= (16'd1 << retire_tag[7:4]) - 16'd1;
    free_low_below <= (16'd1 << retire_tag[3:0]) - 16'd1;
  end

  // Free-tag allocator
  // The encoder looks past the current candidate, so an accepted request can
  // hand its successor a new candidate in the same cycle. A tag freed this
  // cycle is included, so it can be allocated from the next cycle. The
  // encoder itself sees registers only, and the freed tag is compared with
  // its result. The candidate is always the lowest free tag, because tags
  // become free only one at a time through the freed tag, so a lower free
  // tag can only be the freed one.
  reg [255:0] outstanding_q;

  wire [255:0] taken;
  wire [255:0] allocated;
  wire [255:0] freed;

  wire [15:0] allocated_high = candidate_high & {16{request_accept}};

  genvar t;
  generate
    for (t = 0; t < 256; t = t + 1) begin : g_tag_masks
      assign taken[t] = candidate_high[t/16] & candidate_low[t%16];
      assign allocated[t] = allocated_high[t/16] & candidate_low[t%16];
      assign freed[t] = free_high[t/16] & free_low[t%16];
    end
  endgenerate

  wire [255:0] unused_tags = ~outstanding_q & ~taken;
  wire         unused_found;
  wire [7:0]   unused_lowest;

  frg_find_first256 u_allocator (
    .bits  (unused_tags),
    .any   (unused_found),
    .index (unused_lowest)
  );

  // An unused tag below the freed one, by groups of 16
  reg [15:0] free_group;
  reg [15:0] unused_groups;
  integer    n;

  always @(*) begin
    free_group = 16'd0;
    for (n = 0; n < 16; n = n + 1) begin
      unused_groups[n] = |unused_tags[16*n +: 16];
      free_group = free_group | ({16{free_high[n]}} & unused_tags[16*n +: 16]);
    end
  end

  wire unused_below_free = |(unused_groups & free_high_below) | |(free_group & free_low_below);

  wire freed_usable = free_valid & ~(candidate_valid & (free_tag == candidate_index));
  wire freed_first = freed_usable & ~unused_below_free;
  wire found = unused_found | freed_usable;
  wire [7:0] lowest = freed_first ? free_tag : unused_lowest;
  wire [15:0] lowest_high = 16'd1 << lowest[7:4];
  wire [15:0] lowest_low = 16'd1 << lowest[3:0];

  // The candidate is taken anew when it is allocated, when a lower tag is
  // freed, and in every cycle without one. The last keeps the search result
  // off the enable: a candidate loaded while nothing is free stays invalid.
  wire freed_lower = freed_usable & (free_tag < candidate_index);
  wire renew = request_accept | ~candidate_valid | freed_lower;

  always @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= 8'd0;
      candidate_index <= 8'd0;
      candidate_high <= 16'd0;
      candidate_low <= 16'd0;
    end else if (renew) begin
      candidate_valid <= found;
      candidate <= lowest;
      candidate_index <= lowest;
      candidate_high <= {16{found}} & lowest_high;
      candidate_low <= lowest_low;
    end
  end

  // Outstanding tags
  always @(posedge clk) begin
    if (!rst_n)
      outstanding_q <= 256'd0;
    else
      outstanding_q <= (outstanding_q & ~freed) | allocated;
  end

  assign outstanding = outstanding_q;

endmodule
