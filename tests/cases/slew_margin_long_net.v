// Bad case of make slew-margin: one BUFx2 drives four flops over a long, heavy net
module slew_margin_long_net (clk, d);
  input clk;
  input d;
  wire far;

  BUFx2_ASAP7_75t_L u_driver (.A(d), .Y(far));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(far), .QN());
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(far), .QN());
  DFFHQNx1_ASAP7_75t_L u_flop_2 (.CLK(clk), .D(far), .QN());
  DFFHQNx1_ASAP7_75t_L u_flop_3 (.CLK(clk), .D(far), .QN());
endmodule
