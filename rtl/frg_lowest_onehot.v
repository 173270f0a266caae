// Lowest set bit as a one-hot vector, through a log-depth prefix OR
module frg_lowest_onehot #(
  parameter WIDTH = 64
) (
  input  [WIDTH-1:0] bits,
  output [WIDTH-1:0] onehot,
  output             any
);

  localparam LEVELS = levels(WIDTH);

  // below[i] at the last level is the OR of bits[i-1:0]
  wire [WIDTH*(LEVELS+1)-1:0] below;

  assign below[WIDTH-1:0] = {bits[WIDTH-2:0], 1'b0};

  genvar level;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      assign below[WIDTH*(level+1) +: WIDTH] = below[WIDTH*level +: WIDTH] | (below[WIDTH*level +: WIDTH] << (1 << level));
    end
  endgenerate

  wire [WIDTH-1:0] prefix = below[WIDTH*LEVELS +: WIDTH];

  assign onehot = bits & ~prefix;
  assign any = prefix[WIDTH-1] | bits[WIDTH-1];

  function integer levels;
    input integer width;
    integer span;
    begin
      levels = 0;
      for (span = 1; span < width; span = span * 2)
        levels = levels + 1;
    end
  endfunction

endmodule
