// Packetizer: builds the flits of each request and sends them to the band's
// staging FIFO under credit. The request waiting for the tracker's decision is
// held here, and a committed packet joins a two-entry queue with its link mask.
// A packet starts only when the slice holds credits for all of its flits, so
// its flits leave in consecutive cycles.
module frg_packetizer (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          request_ready,
  input  [7:0]   request_tag,
  input  [1:0]   request_opcode,
  input  [2:0]   request_size,
  input          request_strict,
  input  [35:0]  request_addr,
  input  [127:0] request_data,
  input  [15:0]  request_mask,

  input          commit_valid,
  input  [3:0]   commit_links,
  output         packet_ready,

  output reg         tx_valid,
  output reg [127:0] tx_flit,
  output reg [3:0]   tx_links,
  output reg         tx_last,
  input              tx_credit,

  output reg [3:0] stat_link_busy
);

  // Header flit of the request
  wire        has_data = (request_opcode != 2'd0);
  wire [15:0] flit_mask = (request_opcode == 2'd1) ? request_mask : 16'd0;
  wire [1:0]  length = has_data ? 2'd2 : 2'd1;
  wire [71:0] header_flit = {flit_mask, request_addr, 1'b0, 3'd0, request_tag, request_strict, request_size, request_opcode, length};

  // Request awaiting the tracker
  wire        pending_clk;
  reg [199:0] pending;

  frg_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (request_ready),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk)
    pending <= {request_data, header_flit};

  // Packet queue
  // The head's length and links use their own copy of read_select, which
  // otherwise loads the whole 204-bit head mux.
  reg [1:0] occupied;
  reg [1:0] write_select;
  reg       read_select;
  reg       control_select;

  wire [407:0] entries;

  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_entry
      wire entry_clk;
      reg [203:0] data;

      frg_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_select[i] & ~occupied[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= {commit_links, pending};

      assign entries[204*i +: 204] = data;
    end
  endgenerate

  assign packet_ready = ~(occupied[0] & occupied[1]);

  wire [199:0] head = read_select ? entries[403:204] : entries[199:0];
  wire         head_valid = control_select ? occupied[1] : occupied[0];
  wire [71:0]  head_header = head[71:0];
  wire [127:0] head_data = head[199:72];
  wire [3:0]   head_links = control_select ? entries[407:404] : entries[203:200];
  wire         head_two = control_select ? entries[205] : entries[1];

  // Flit sequencing under credit
  reg       data_phase;
  reg [3:0] credits;

  wire start = head_valid & ~data_phase & (credits >= (head_two ? 4'd2 : 4'd1));
  wire send = start | data_phase;
  wire last = data_phase | (start & ~head_two);
  wire pop = send & last;

  always @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 2'b00;
      write_select <= 2'b01;
      read_select <= 1'b0;
      control_select <= 1'b0;
      data_phase <= 1'b0;
      credits <= 4'd8;
    end else begin
      occupied <= (occupied & ~({2{pop}} & {control_select, ~control_select})) | ({2{commit_valid}} & write_select);
      if (commit_valid)
        write_select <= {write_select[0], write_select[1]};
      if (pop) begin
        read_select <= ~read_select;
        control_select <= ~control_select;
      end
      data_phase <= start & head_two;
      credits <= credits - {3'd0, send} + {3'd0, tx_credit};
    end
  end

  // Registered outputs
  always @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_links <= 4'd0;
      tx_last <= 1'b0;
      stat_link_busy <= 4'd0;
    end else begin
      tx_valid <= send;
      tx_links <= send ? head_links : 4'd0;
      tx_last <= send & last;
      stat_link_busy <= ({4{occupied[0]}} & entries[203:200]) | ({4{occupied[1]}} & entries[407:404]);
    end
  end

  wire tx_flit_clk;

  frg_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (tx_flit_clk)
  );

  always @(posedge tx_flit_clk)
    tx_flit <= data_phase ? head_data : {56'd0, head_header};

endmodule
