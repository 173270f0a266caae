// One 128 x 64 SRAM macro, disabled in test mode
module frg_sram_128x64 (
  input         clk,
  input         test_mode,
  input         ce,
  input         we,
  input  [6:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  // Scan shift must never write or read the array
  wire enable = ce & ~test_mode;

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
