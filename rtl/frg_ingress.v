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
  output         request_strict,
  output [7:0]   request_tag,
  output [63:0]  request_header,
  output [127:0] request_data,
  output [15:0]  request_mask,
  input          request_ready,
  output         request_accept,

  output         state_write_valid,
  input          state_write_grant,

  input          free_valid,
  input  [7:0]   free_tag,
  output [255:0] outstanding
);

  // Request buffer
  reg [1:0] occupied;
  reg [1:0] write_select;
  reg       read_select;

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
  wire         head_valid = read_select ? occupied[1] : occupied[0];

  // Header checks
  wire [63:0] header = head[63:0];
  wire [1:0]  opcode = header[61:60];
  wire [2:0]  size = header[59:57];
  wire        is_load = (opcode == 2'd0);
  wire [2:0]  size_sent = is_load ? ((size > 3'd5) ? 3'd5 : size) : ((size > 3'd4) ? 3'd4 : size);

  assign request_header = {header[63:60], size_sent, header[56:0]};
  assign request_data = head[191:64];
  assign request_mask = head[207:192];
  assign request_domain = header[55:46];
  assign request_strict = header[56];

  // Hand-off
  reg       candidate_valid;
  reg [7:0] candidate;

  assign request_tag = candidate;
  assign state_write_valid = head_valid & candidate_valid & request_ready;
  assign request_accept = state_write_valid & state_write_grant;

  wire [1:0] occupied_next = (occupied & ~({2{request_accept}} & {read_select, ~read_select})) | ({2{push}} & write_select);

  always @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 2'b00;
      write_select <= 2'b01;
      read_select <= 1'b0;
      l2_req_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      if (push)
        write_select <= {write_select[0], write_select[1]};
      if (request_accept)
        read_select <= ~read_select;
      l2_req_ready <= ~(occupied_next[0] & occupied_next[1]);
    end
  end

  // Free-tag allocator
  // The encoder looks past the current candidate, so an accepted request can
  // hand its successor a new candidate in the same cycle. A tag freed this
  // cycle is included, so it can be allocated from the next cycle.
  reg [255:0] outstanding_q;

  wire [255:0] freed;
  wire [255:0] taken;

  frg_decode256 u_freed (
    .enable (free_valid),
    .index  (free_tag),
    .onehot (freed)
  );

  frg_decode256 u_taken (
    .enable (candidate_valid),
    .index  (candidate),
    .onehot (taken)
  );

  wire [255:0] free_tags = (~outstanding_q | freed) & ~taken;
  wire         found;
  wire [7:0]   lowest;

  frg_find_first256 u_allocator (
    .bits  (free_tags),
    .any   (found),
    .index (lowest)
  );

  wire lower_found = found & (~candidate_valid | (lowest < candidate));

  always @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= 8'd0;
    end else if (request_accept) begin
      candidate_valid <= found;
      candidate <= lowest;
    end else if (lower_found) begin
      candidate_valid <= 1'b1;
      candidate <= lowest;
    end
  end

  // Outstanding tags
  wire [255:0] allocated = taken & {256{request_accept}};

  always @(posedge clk) begin
    if (!rst_n)
      outstanding_q <= 256'd0;
    else
      outstanding_q <= (outstanding_q & ~freed) | allocated;
  end

  assign outstanding = outstanding_q;

endmodule
