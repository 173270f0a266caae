// Bad input for check_macro_depth: a withdrawn 256-word memory one level down.
module withdrawn_macro_bank (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [31:0] wd_in,
  input [31:0] w_mask_in,
  output [31:0] rd_out
);
  fakeram7_256x32 u_ram (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .w_mask_in(w_mask_in),
    .rd_out(rd_out)
  );
endmodule

module withdrawn_macro (
  input clk,
  input [7:0] addr,
  output [31:0] data
);
  withdrawn_macro_bank u_bank (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(addr),
    .wd_in(32'd0),
    .w_mask_in(32'd0),
    .rd_out(data)
  );
endmodule
