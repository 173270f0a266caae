// Index of the lowest set bit of 16, as two levels of four
module frg_find_first16 (
  input  [15:0] bits,
  output        any,
  output [3:0]  index
);

  wire [3:0] group_any;
  wire [7:0] group_index;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_group
      assign group_any[g] = |bits[4*g +: 4];
      assign group_index[2*g +: 2] = first_of_four(bits[4*g +: 3]);
    end
  endgenerate

  wire [1:0] group = first_of_four(group_any[2:0]);

  assign any = |group_any;
  assign index = {group, group_index[2*group +: 2]};

  // Bit 3 is the default and needs no term
  function [1:0] first_of_four;
    input [2:0] value;
    begin
      first_of_four[1] = ~value[0] & ~value[1];
      first_of_four[0] = ~value[0] & (value[1] | ~value[2]);
    end
  endfunction

endmodule
