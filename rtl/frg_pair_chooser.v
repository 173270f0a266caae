// Reorder-buffer pair choice: each data flit bound for the reorder buffer is
// given one of the four macro pairs in the cycle it is at its lane head, and
// is written from a per-pair register in the next cycle. A pair is eligible
// when its slot in the flit's row is free, no release read has reserved it or
// takes it first and no lane ahead in the rotation has taken it. The eligible
// pair with the most free slots wins, after those that no release is about to
// read and, for each lane, those that no other lane may take.
module frg_pair_chooser (
  input          clk,
  input          rst_n,
  input          scan_en,

  input  [3:0]   request,
  input  [3:0]   in_rob_packet,
  input  [3:0]   rotate,
  input  [27:0]  row,
  input  [27:0]  next_row,
  input  [63:0]  next_row_high,
  input  [31:0]  next_row_low,
  input  [3:0]   tag_low,
  input  [3:0]   flit_index,
  input  [3:0]   flit_last,
  input  [511:0] flit,
  input  [3:0]   read_reserve,
  input  [3:0]   read_avoid,
  input  [3:0]   read_next,

  input  [6:0]   read_row,
  input  [3:0]   read_pairs,

  output [3:0]   grant,

  output     [3:0]   write_valid,
  output reg [27:0]  write_row,
  output reg [3:0]   write_tag_low,
  output reg [3:0]   write_flit_index,
  output     [3:0]   write_done,
  output     [511:0] write_data
);

  integer l;
  integer p;
  integer q;
  integer t;
  integer h;

  // Slot state, index 4 * row + pair
  reg [511:0] slot_busy;
  reg [31:0]  free_count;
  reg [15:0]  pair_ahead;
  reg [6:0]   freeing_row;
  reg [3:0]   freeing_pairs;

  // Write registers that hold a flit, and those whose pair a release reads
  // first in this cycle
  reg [3:0]   write_staged;
  reg [3:0]   read_first;

  // Pair given to each lane, index 4 * lane + pair
  reg [15:0]  lane_pick;

  // Busy slots in each lane's row
  // They are looked up a cycle ahead, for the row that the lane holds in the
  // next cycle, so the choice starts from flops. The row comes as one-hot
  // halves of the tag (bits 7 to 4, and bits 3 to 1). Slots that are set
  // only at the end of this cycle are added by row compares: the flits in
  // the write registers and this cycle's choices. A slot freed in this cycle
  // still counts as busy for one more cycle. The tag's other flit is always
  // among these, so a flit never takes the pair that holds it, and a release
  // reads both in one cycle.
  reg [15:0] row_busy;
  reg [15:0] row_busy_next;
  reg [15:0] eligible;
  reg [7:0]  group_busy;
  integer    o;

  always @(*) begin
    for (l = 0; l < 4; l = l + 1) begin
      for (p = 0; p < 4; p = p + 1) begin
        row_busy_next[4*l + p] = write_staged[p] & (write_row[7*p +: 7] == next_row[7*l +: 7]);
        for (h = 0; h < 16; h = h + 1) begin
          for (q = 0; q < 8; q = q + 1)
            group_busy[q] = next_row_low[8*l + q] & slot_busy[4*(8*h + q) + p];
          row_busy_next[4*l + p] = row_busy_next[4*l + p] | (next_row_high[16*l + h] & |group_busy);
        end
        for (o = 0; o < 4; o = o + 1)
          row_busy_next[4*l + p] = row_busy_next[4*l + p] | (lane_pick[4*o + p] & (row[7*o +: 7] == next_row[7*l +: 7]));
      end
    end
  end

  always @(*) begin
    for (l = 0; l < 4; l = l + 1)
      for (p = 0; p < 4; p = p + 1)
        eligible[4*l + p] = request[l] & ~row_busy[4*l + p] & ~read_reserve[p] & ~read_first[p];
  end

  always @(posedge clk) begin
    if (!rst_n)
      row_busy <= 16'd0;
    else
      row_busy <= row_busy_next;
  end

  // Lanes in rotation order
  // Each start lane has its own copy of the choice, and the rotating start
  // picks one of the four results last, so the start adds no mux in front
  // of the chain. In each copy the lanes choose one after another, each from
  // the pairs that the lanes before it left.
  reg [63:0] start_pick;
  reg [3:0]  taken;
  reg [3:0]  pair_taken;
  integer    lane;

  // Pairs that a release is about to read rank last, so the release
  // seldom finds its pairs written. Then each lane ranks last the pairs that
  // another lane in a reorder-buffer packet may also take (contested), so
  // that a lane ahead in the rotation leaves a later lane the one pair it
  // can take where it has another. The other lane counts whether or not its
  // next flit is at its head yet, which keeps the ranking on flops and off
  // the path from the lane heads to the grant.
  reg [15:0] contested;
  reg [63:0] lane_rank;

  always @(*) begin
    for (l = 0; l < 4; l = l + 1)
      for (p = 0; p < 4; p = p + 1) begin
        contested[4*l + p] = 1'b0;
        for (o = 0; o < 4; o = o + 1)
          if (o != l)
            contested[4*l + p] = contested[4*l + p]
                               | (in_rob_packet[o] & ~row_busy[4*o + p] & ~read_reserve[p] & ~read_first[p]);
      end
    for (l = 0; l < 4; l = l + 1)
      for (q = 0; q < 4; q = q + 1)
        for (p = 0; p < 4; p = p + 1)
          lane_rank[16*l + 4*q + p] = (q != p)
            & ((~read_avoid[q] & read_avoid[p])
               | ((read_avoid[q] == read_avoid[p])
                  & ((~contested[4*l + q] & contested[4*l + p])
                     | ((contested[4*l + q] == contested[4*l + p]) & pair_ahead[4*q + p]))));
  end

  always @(*) begin
    for (t = 0; t < 4; t = t + 1) begin
      taken = 4'd0;
      for (l = 0; l < 4; l = l + 1) begin
        lane = (t + l) % 4;
        start_pick[16*t + 4*lane +: 4] = best(eligible[4*lane +: 4] & ~taken, lane_rank[16*lane +: 16]);
        taken = taken | start_pick[16*t + 4*lane +: 4];
      end
    end
    lane_pick = 16'd0;
    for (t = 0; t < 4; t = t + 1)
      lane_pick = lane_pick | ({16{rotate[t]}} & start_pick[16*t +: 16]);
    pair_taken = lane_pick[3:0] | lane_pick[7:4] | lane_pick[11:8] | lane_pick[15:12];
  end

  assign grant = {|lane_pick[15:12], |lane_pick[11:8], |lane_pick[7:4], |lane_pick[3:0]};

  // Write registers
  // The macros are written from these in the next cycle, so their pins are
  // driven from flops. A register whose pair the release expected to read in
  // that cycle will read (read_next, registered as read_first) keeps its flit
  // for a cycle instead: the read goes first, and the lanes leave the pair
  // out of that cycle's choice, so the register is free for the flit again.
  // write_valid is the write into the macros.
  wire [3:0] write_hold = write_staged & read_first;

  assign write_valid = write_staged & ~read_first;

  // The last flit of a completion marks it done as it is written, unless a
  // register holds an earlier flit of the same tag: the mark then passes to
  // that register and goes with its write.
  reg [3:0] write_last;
  reg [3:0] last_passed;
  reg [3:0] last_taken;

  always @(*) begin
    for (p = 0; p < 4; p = p + 1) begin
      last_passed[p] = 1'b0;
      last_taken[p] = 1'b0;
      for (q = 0; q < 4; q = q + 1)
        if (q != p) begin
          last_passed[p] = last_passed[p] | (write_hold[q] & (write_row[7*q +: 7] == write_row[7*p +: 7])
                                             & (write_tag_low[q] == write_tag_low[p]));
          last_taken[p] = last_taken[p] | (write_valid[q] & write_last[q] & (write_row[7*q +: 7] == write_row[7*p +: 7])
                                           & (write_tag_low[q] == write_tag_low[p]));
        end
    end
  end

  assign write_done = write_last & ~last_passed;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_staged <= 4'd0;
      read_first <= 4'd0;
    end else begin
      write_staged <= pair_taken | write_hold;
      read_first <= read_next & (pair_taken | write_hold);
    end
  end

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (!write_hold[p]) begin
        write_row[7*p +: 7] <= write_row_of(lane_pick, row, p);
        write_tag_low[p] <= |(pick_lanes(lane_pick, p) & tag_low);
        write_flit_index[p] <= |(pick_lanes(lane_pick, p) & flit_index);
        write_last[p] <= |(pick_lanes(lane_pick, p) & flit_last);
      end else begin
        write_last[p] <= write_last[p] | last_taken[p];
      end
    end
  end

  wire any_request = |request;

  genvar gp;
  generate
    for (gp = 0; gp < 4; gp = gp + 1) begin : g_pair
      wire [3:0] lanes = {lane_pick[12 + gp], lane_pick[8 + gp], lane_pick[4 + gp], lane_pick[gp]};
      wire       data_clk;
      reg [127:0] data;

      frg_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (any_request & ~write_hold[gp]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk)
        data <= ({128{lanes[0]}} & flit[127:0])
              | ({128{lanes[1]}} & flit[255:128])
              | ({128{lanes[2]}} & flit[383:256])
              | ({128{lanes[3]}} & flit[511:384]);

      assign write_data[128*gp +: 128] = data;
    end
  endgenerate

  // Slot occupancy
  // A slot is set from its write register and cleared in the cycle after
  // the release read of its row, so a slot is never chosen again before its
  // flit has been read.
  always @(posedge clk) begin
    if (!rst_n) begin
      freeing_pairs <= 4'd0;
      freeing_row <= 7'd0;
    end else begin
      freeing_pairs <= read_pairs;
      freeing_row <= read_row;
    end
  end

  always @(posedge clk) begin : occupancy
    integer r;
    if (!rst_n) begin
      slot_busy <= 512'd0;
    end else begin
      for (r = 0; r < 128; r = r + 1)
        for (p = 0; p < 4; p = p + 1)
          if (write_staged[p] & (write_row[7*p +: 7] == r[6:0]))
            slot_busy[4*r + p] <= 1'b1;
          else if (freeing_pairs[p] & (freeing_row == r[6:0]))
            slot_busy[4*r + p] <= 1'b0;
    end
  end

  // Free slots per pair and their ranking
  // A count moves by one at most, and the late choice only picks among the
  // three results. The ranking is registered, so it lags the counts by one
  // cycle. A tie goes to the lower pair.
  reg [31:0] count_taken;
  reg [31:0] count_kept;

  always @(*) begin
    for (p = 0; p < 4; p = p + 1) begin
      count_taken[8*p +: 8] = freeing_pairs[p] ? free_count[8*p +: 8] : free_count[8*p +: 8] - 8'd1;
      count_kept[8*p +: 8] = freeing_pairs[p] ? free_count[8*p +: 8] + 8'd1 : free_count[8*p +: 8];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_count <= {4{8'd128}};
      pair_ahead <= 16'b0000_1000_1100_1110;
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        free_count[8*p +: 8] <= pair_taken[p] ? count_taken[8*p +: 8] : count_kept[8*p +: 8];
        for (q = 0; q < 4; q = q + 1)
          pair_ahead[4*q + p] <= (q != p) & ((free_count[8*q +: 8] > free_count[8*p +: 8])
                                             | ((free_count[8*q +: 8] == free_count[8*p +: 8]) & (q < p)));
      end
    end
  end

  // The eligible pair that no other eligible pair ranks ahead of
  function [3:0] best;
    input [3:0]  eligible_pairs;
    input [15:0] ahead;
    integer      m;
    integer      n;
    begin
      for (n = 0; n < 4; n = n + 1) begin
        best[n] = eligible_pairs[n];
        for (m = 0; m < 4; m = m + 1)
          best[n] = best[n] & ~(eligible_pairs[m] & ahead[4*m + n]);
      end
    end
  endfunction

  // Lanes that took pair n
  function [3:0] pick_lanes;
    input [15:0]  picks;
    input integer n;
    begin
      pick_lanes = {picks[12 + n], picks[8 + n], picks[4 + n], picks[n]};
    end
  endfunction

  function [6:0] write_row_of;
    input [15:0]  picks;
    input [27:0]  rows;
    input integer n;
    begin
      write_row_of = ({7{picks[n]}} & rows[6:0]) | ({7{picks[4 + n]}} & rows[13:7])
                   | ({7{picks[8 + n]}} & rows[20:14]) | ({7{picks[12 + n]}} & rows[27:21]);
    end
  endfunction

endmodule
