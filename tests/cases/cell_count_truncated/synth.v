module tiny(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_L \u_regs/r$_DFF_P_  (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L _1_ (.A(n1), .Y(q));
endmodule
