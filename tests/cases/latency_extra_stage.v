module rob_top (clk, addr, out0, out1);
  input clk;
  input addr;
  output out0;
  output out1;
  wire req, rd0, g1, g2, g3, merge, extra;
  DFFHQNx1_ASAP7_75t_R \u_bank0/req_addr[0]$_DFF_P_  (.CLK(clk), .D(addr), .QN(req));
  fakeram7_256x256 \u_bank0/u_sram_a/u_macro  (.clk(clk), .ce_in(req), .we_in(1'b0), .addr_in({ req, req, req, req, req, req, req, req }), .rd_out({ rd0 }));
  DFFHQNx1_ASAP7_75t_R \u_gather/outer_data[0]$_DFF_P_  (.CLK(clk), .D(rd0), .QN(g1));
  DFFHQNx1_ASAP7_75t_R \u_gather/half_data[0]$_DFF_P_  (.CLK(clk), .D(g1), .QN(g2));
  DFFHQNx1_ASAP7_75t_R \u_gather/retime[0]$_DFF_P_  (.CLK(clk), .D(g2), .QN(g3));
  DFFHQNx1_ASAP7_75t_R \u_gather/merge_data[0]$_DFF_P_  (.CLK(clk), .D(g3), .QN(merge));
  INVx1_ASAP7_75t_R \u_egress0/_001_  (.A(merge), .Y(extra));
  DFFHQNx1_ASAP7_75t_R \u_egress0/head_data[0]$_DFF_P_  (.CLK(clk), .D(extra), .QN(out0));
  DFFHQNx1_ASAP7_75t_R \u_egress1/head_data[0]$_DFF_P_  (.CLK(clk), .D(merge), .QN(out1));
endmodule
