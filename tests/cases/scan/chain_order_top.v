// Ports and slice instances of a top with two chains through two slices, for the chain order test
module frg_top (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire unused;

 frg_slice u_slice0 (.clk(clk));
 frg_slice u_slice1 (.clk(clk));
endmodule
