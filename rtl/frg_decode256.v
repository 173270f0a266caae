// One-hot decode of an 8-bit index, from two 4-bit predecodes
module frg_decode256 (
  input          enable,
  input  [7:0]   index,
  output [255:0] onehot
);

  // The enable is applied after the shift, so a disabled decode is 0 even
  // while the index is unknown in a four-state simulation
  wire [15:0] high = {16{enable}} & (16'd1 << index[7:4]);
  wire [15:0] low = 16'd1 << index[3:0];

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      assign onehot[16*g +: 16] = {16{high[g]}} & low;
    end
  endgenerate

endmodule
