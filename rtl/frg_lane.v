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
  output reg     rx_credit
);

  reg [3:0] occupied;
  reg [3:0] write_select;
  reg [3:0] read_select;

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
  assign head_valid = |(occupied & read_select);
  assign head_flit = ({128{read_select[0]}} & entries[127:0])
                   | ({128{read_select[1]}} & entries[255:128])
                   | ({128{read_select[2]}} & entries[383:256])
                   | ({128{read_select[3]}} & entries[511:384]);

  // Pointers, occupancy and credit return
  always @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 4'b0000;
      write_select <= 4'b0001;
      read_select <= 4'b0001;
      rx_credit <= 1'b0;
    end else begin
      occupied <= (occupied & ~({4{pop}} & read_select)) | ({4{rx_valid}} & write_select);
      if (rx_valid)
        write_select <= {write_select[2:0], write_select[3]};
      if (pop)
        read_select <= {read_select[2:0], read_select[3]};
      rx_credit <= pop;
    end
  end

endmodule
