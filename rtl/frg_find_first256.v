// Index of the lowest set bit of 256, as 16 groups of 16
module frg_find_first256 (
  input  [255:0] bits,
  output         any,
  output [7:0]   index
);

  wire [15:0] group_any;
  wire [63:0] group_index;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      frg_find_first16 u_group (
        .bits  (bits[16*g +: 16]),
        .any   (group_any[g]),
        .index (group_index[4*g +: 4])
      );
    end
  endgenerate

  wire [3:0] group;

  frg_find_first16 u_select (
    .bits  (group_any),
    .any   (any),
    .index (group)
  );

  assign index = {group, group_index[4*group +: 4]};

endmodule
