// scan_in[1] reaches a data pin through a buffer, which scan_links must reject.
module scan_links_data_pin (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  input d;
  output [1:0] q;
  wire link;
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  BUFx2_ASAP7_75t_R link_buffer (.A(scan_in[1]), .Y(link));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(link), .QN(q[1]));
endmodule
