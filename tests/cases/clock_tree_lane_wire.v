module clock_lane_wire (core_clk, rx_clk, d, q);
  input core_clk;
  input [0:0] rx_clk;
  input d;
  output [3:0] q;
  wire lane_clock;
  BUFx6f_ASAP7_75t_L lane_buffer (.A(rx_clk[0]), .Y(lane_clock));
  DFFHQNx1_ASAP7_75t_R core_flop0 (.CLK(core_clk), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R core_flop1 (.CLK(core_clk), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R lane_flop0 (.CLK(lane_clock), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R lane_flop1 (.CLK(lane_clock), .D(d), .QN(q[3]));
endmodule
