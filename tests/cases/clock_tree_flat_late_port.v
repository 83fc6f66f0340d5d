module clock_flat_part (core_clk, rx_clk, d, q);
  input core_clk;
  input [0:0] rx_clk;
  input d;
  output [3:0] q;
  DFFHQNx1_ASAP7_75t_R core_flop0 (.CLK(core_clk), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R core_flop1 (.CLK(core_clk), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R lane_flop0 (.CLK(rx_clk[0]), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R lane_flop1 (.CLK(rx_clk[0]), .D(d), .QN(q[3]));
endmodule

module clock_flat_top (core_clk, p0_rx_clk, p1_rx_clk, d, q);
  input core_clk;
  input [0:0] p0_rx_clk;
  input [0:0] p1_rx_clk;
  input d;
  output [9:0] q;
  wire [11:0] late_clock;
  BUFx2_ASAP7_75t_R late_0 (.A(core_clk), .Y(late_clock[0]));
  BUFx2_ASAP7_75t_R late_1 (.A(late_clock[0]), .Y(late_clock[1]));
  BUFx2_ASAP7_75t_R late_2 (.A(late_clock[1]), .Y(late_clock[2]));
  BUFx2_ASAP7_75t_R late_3 (.A(late_clock[2]), .Y(late_clock[3]));
  BUFx2_ASAP7_75t_R late_4 (.A(late_clock[3]), .Y(late_clock[4]));
  BUFx2_ASAP7_75t_R late_5 (.A(late_clock[4]), .Y(late_clock[5]));
  BUFx2_ASAP7_75t_R late_6 (.A(late_clock[5]), .Y(late_clock[6]));
  BUFx2_ASAP7_75t_R late_7 (.A(late_clock[6]), .Y(late_clock[7]));
  BUFx2_ASAP7_75t_R late_8 (.A(late_clock[7]), .Y(late_clock[8]));
  BUFx2_ASAP7_75t_R late_9 (.A(late_clock[8]), .Y(late_clock[9]));
  BUFx2_ASAP7_75t_R late_10 (.A(late_clock[9]), .Y(late_clock[10]));
  BUFx2_ASAP7_75t_R late_11 (.A(late_clock[10]), .Y(late_clock[11]));
  DFFHQNx1_ASAP7_75t_R top_flop0 (.CLK(core_clk), .D(d), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R top_flop1 (.CLK(core_clk), .D(d), .QN(q[9]));
  clock_flat_part u_port0 (.core_clk(core_clk), .rx_clk(p0_rx_clk), .d(d), .q(q[3:0]));
  clock_flat_part u_port1 (.core_clk(late_clock[11]), .rx_clk(p1_rx_clk), .d(d), .q(q[7:4]));
endmodule
