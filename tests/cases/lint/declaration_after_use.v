// Wires connected to an instance above the lines that declare them

module declaration_after_use (
  input  wire        clk,
  input  wire        next_valid,
  input  wire [3:0]  next_tag,
  output wire [15:0] onehot
);

  declaration_after_use_decode u_follow (
    .enable (follow_valid),
    .index  (follow_tag),
    .onehot (onehot)
  );

  wire       follow_valid;
  wire [3:0] follow_tag;

  reg       valid_q;
  reg [3:0] tag_q;

  always @(posedge clk) begin
    valid_q <= next_valid;
    tag_q <= next_tag;
  end

  assign follow_valid = valid_q;
  assign follow_tag = tag_q;

endmodule

module declaration_after_use_decode (
  input  wire        enable,
  input  wire [3:0]  index,
  output wire [15:0] onehot
);

  assign onehot = {16{enable}} & (16'd1 << index);

endmodule
