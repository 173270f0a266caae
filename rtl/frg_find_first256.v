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

  // The first group is found one-hot, so that it selects the index offset
  // the group by an AND-OR rather than by a binary mux behind an encoder.
  wire [15:0] first_group;

  frg_lowest_onehot #(
    .WIDTH (16)
  ) u_select (
    .bits   (group_any),
    .onehot (first_group),
    .any    (any)
  );

  reg [3:0] group;
  reg [3:0] offset;
  integer   n;

  always @(*) begin
    group = 4'd0;
    offset = 4'd0;
    for (n = 0; n < 16; n = n + 1) begin
      group = group | ({4{first_group[n]}} & n[3:0]);
      offset = offset | ({4{first_group[n]}} & group_index[4*n +: 4]);
    end
  end

  assign index = {group, offset};

endmodule
