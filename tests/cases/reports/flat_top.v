// Top for the flat timing report's failing test: two block copies in a ring with a top register
module flat_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_bar;
  wire launch;
  wire between;
  wire returned;

  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(d), .QN(launch_bar));
  INVx1_ASAP7_75t_L u_launch_out (.A(launch_bar), .Y(launch));
  flat_block u_block0 (.clk(clk), .d(launch), .q(between));
  flat_block u_block1 (.clk(clk), .d(between), .q(returned));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(returned), .QN(q));
endmodule
