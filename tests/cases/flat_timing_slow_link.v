module flat_part (core_clk, rx_clk, d_in, lane_in, q_out, sync_out);
  input core_clk;
  input [0:0] rx_clk;
  input d_in;
  input lane_in;
  output q_out;
  output sync_out;
  wire lane_q;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(d_in), .QN(q_out));
  DFFHQNx1_ASAP7_75t_R lane_word (.CLK(rx_clk[0]), .D(lane_in), .QN(lane_q));
  DFFHQNx1_ASAP7_75t_R sync_stage1 (.CLK(core_clk), .D(lane_q), .QN(sync_out));
endmodule

module flat_top (core_clk, p0_rx_clk, p1_rx_clk, d_in, lane_data, q_out, sync_out);
  input core_clk;
  input [0:0] p0_rx_clk;
  input [0:0] p1_rx_clk;
  input d_in;
  input [1:0] lane_data;
  output [1:0] q_out;
  output [1:0] sync_out;
  wire launch_q;
  wire [11:0] long_wire;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(d_in), .QN(launch_q));
  BUFx2_ASAP7_75t_R long_0 (.A(launch_q), .Y(long_wire[0]));
  BUFx2_ASAP7_75t_R long_1 (.A(long_wire[0]), .Y(long_wire[1]));
  BUFx2_ASAP7_75t_R long_2 (.A(long_wire[1]), .Y(long_wire[2]));
  BUFx2_ASAP7_75t_R long_3 (.A(long_wire[2]), .Y(long_wire[3]));
  BUFx2_ASAP7_75t_R long_4 (.A(long_wire[3]), .Y(long_wire[4]));
  BUFx2_ASAP7_75t_R long_5 (.A(long_wire[4]), .Y(long_wire[5]));
  BUFx2_ASAP7_75t_R long_6 (.A(long_wire[5]), .Y(long_wire[6]));
  BUFx2_ASAP7_75t_R long_7 (.A(long_wire[6]), .Y(long_wire[7]));
  BUFx2_ASAP7_75t_R long_8 (.A(long_wire[7]), .Y(long_wire[8]));
  BUFx2_ASAP7_75t_R long_9 (.A(long_wire[8]), .Y(long_wire[9]));
  BUFx2_ASAP7_75t_R long_10 (.A(long_wire[9]), .Y(long_wire[10]));
  BUFx2_ASAP7_75t_R long_11 (.A(long_wire[10]), .Y(long_wire[11]));

  flat_part u_port0 (.core_clk(core_clk), .rx_clk(p0_rx_clk), .d_in(launch_q), .lane_in(lane_data[0]),
    .q_out(q_out[0]), .sync_out(sync_out[0]));
  flat_part u_port1 (.core_clk(core_clk), .rx_clk(p1_rx_clk), .d_in(long_wire[11]), .lane_in(lane_data[1]),
    .q_out(q_out[1]), .sync_out(sync_out[1]));
endmodule
