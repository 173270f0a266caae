// Inbound lane: four flit entries loaded straight from the rx pins
module frg_lane (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          rx_valid,
  input  [127:0] rx_flit,
  input          pop,
  output         head_valid,
  output [127:0] head_flit,
  output [7:0]   head_tag,
  output [31:0]  lookup_low,
  output [15:0]  lookup_high,
  output [7:0]   head_tag_copy,
  output [1:0]   head_len,
  output [3:0]   head_status,
  output reg     rx_credit
);

  reg [3:0] occupied;
  reg [3:0] write_select;
  reg [3:0] read_select;

  // Copies of read_select for the header registers and for the control,
  // because read_select itself loads the 128-bit head mux.
  reg [3:0] header_select;
  reg [3:0] valid_select;

  // Status, tag and length of the head entry, and its tag once more as two
  // one-hot halves for the per-tag lookups, the low half twice. They are
  // loaded as the head moves or the entry is written, so the header checks
  // start from flops and need no decoder of their own. Unlike the entries,
  // they take a header from the pins through a mux and a 4-bit decode.
  reg [13:0] header;
  reg [31:0] low;
  reg [15:0] high;

  // A copy of the head's tag for the successor read in the tracker
  reg [7:0] tag_copy;

  wire [511:0] entries;

  // Entry storage
  // The free entry under the write pointer loads every cycle, valid or not,
  // so its clock enable comes from registers only and the flit reaches the
  // flops without any logic after the slice pins.
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire entry_clk;
      reg [127:0] data;

      frg_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_select[i] & ~occupied[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= rx_flit;

      assign entries[128*i +: 128] = data;
    end
  endgenerate

  // Head of the lane
  assign head_valid = |(occupied & valid_select);
  assign head_flit = ({128{read_select[0]}} & entries[127:0])
                   | ({128{read_select[1]}} & entries[255:128])
                   | ({128{read_select[2]}} & entries[383:256])
                   | ({128{read_select[3]}} & entries[511:384]);

  assign head_len = header[1:0];
  assign head_tag = header[9:2];
  assign head_status = header[13:10];
  assign lookup_low = low;
  assign lookup_high = high;
  assign head_tag_copy = tag_copy;

  // Header of the next head
  // An entry that is not occupied is the one under the write pointer, which
  // loads from the pins in this cycle.
  wire [3:0]  next_select = {header_select[2:0], header_select[3]};
  wire [13:0] rx_header = {rx_flit[23:20], rx_flit[15:8], rx_flit[1:0]};
  wire [13:0] next_header = header_fields(next_select);
  wire        next_held = |(occupied & {valid_select[2:0], valid_select[3]});
  wire        head_held = |(occupied & valid_select);

  // Both outcomes of the pop are formed first, and the pop picks one last.
  wire [13:0] header_popped = next_held ? next_header : rx_header;
  wire [13:0] header_kept = head_held ? header : rx_header;

  // The next entry's tag is decoded ahead of the pop, which then only picks
  // between it and the halves already held.
  wire [15:0] rx_low = 16'd1 << rx_flit[11:8];
  wire [15:0] rx_high = 16'd1 << rx_flit[15:12];
  wire [15:0] next_low = 16'd1 << next_header[5:2];
  wire [15:0] next_high = 16'd1 << next_header[9:6];
  wire [15:0] low_popped = next_held ? next_low : rx_low;
  wire [31:0] low_kept = head_held ? low : {rx_low, rx_low};
  wire [15:0] high_popped = next_held ? next_high : rx_high;
  wire [15:0] high_kept = head_held ? high : rx_high;

  always @(posedge clk) begin
    header <= pop ? header_popped : header_kept;
    low <= pop ? {low_popped, low_popped} : low_kept;
    high <= pop ? high_popped : high_kept;
    tag_copy <= pop ? header_popped[9:2] : header_kept[9:2];
  end

  // Pointers, occupancy and credit return
  always @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 4'b0000;
      write_select <= 4'b0001;
      read_select <= 4'b0001;
      header_select <= 4'b0001;
      valid_select <= 4'b0001;
      rx_credit <= 1'b0;
    end else begin
      occupied <= (occupied & ~({4{pop}} & valid_select)) | ({4{rx_valid}} & write_select);
      if (rx_valid)
        write_select <= {write_select[2:0], write_select[3]};
      if (pop) begin
        read_select <= {read_select[2:0], read_select[3]};
        header_select <= {header_select[2:0], header_select[3]};
        valid_select <= {valid_select[2:0], valid_select[3]};
      end
      rx_credit <= pop;
    end
  end

  // Status, tag and length of the entry under one pointer copy
  function [13:0] header_fields;
    input [3:0] select;
    integer     e;
    begin
      header_fields = 14'd0;
      for (e = 0; e < 4; e = e + 1)
        header_fields = header_fields | ({14{select[e]}} & {entries[128*e + 20 +: 4], entries[128*e + 8 +: 8], entries[128*e +: 2]});
    end
  endfunction

endmodule
