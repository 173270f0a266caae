// Small block for the flat timing report's failing test: one register between ports
module flat_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buffered;
  wire q_bar;

  BUFx2_ASAP7_75t_L u_in (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_L u_state (.CLK(clk), .D(d_buffered), .QN(q_bar));
  INVx1_ASAP7_75t_L u_out (.A(q_bar), .Y(q));
endmodule
