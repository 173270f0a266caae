// One of 256 entries by an 8-bit index, as 16 groups of 16
module frg_select256 #(
  parameter WIDTH = 8
) (
  input  [256*WIDTH-1:0] entries,
  input  [7:0]           index,
  output [WIDTH-1:0]     value
);

  wire [16*WIDTH-1:0] group_value;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      wire [16*WIDTH-1:0] group_entries = entries[16*WIDTH*g +: 16*WIDTH];
      assign group_value[WIDTH*g +: WIDTH] = group_entries[WIDTH*index[3:0] +: WIDTH];
    end
  endgenerate

  assign value = group_value[WIDTH*index[7:4] +: WIDTH];

endmodule
