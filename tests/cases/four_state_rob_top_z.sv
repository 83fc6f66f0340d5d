// Stand-in for rob_top whose ahb_irq is left undriven.
module rob_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [511:0] ing_tdata,
  input  logic [7:0]   ing_tdest,
  input  logic [0:0]   ing_tuser,
  input  logic         ing_tlast,
  output logic         egr0_tvalid,
  input  logic         egr0_tready,
  output logic [511:0] egr0_tdata,
  output logic [10:0]  egr0_tid,
  output logic         egr0_tlast,
  output logic         egr1_tvalid,
  input  logic         egr1_tready,
  output logic [511:0] egr1_tdata,
  output logic [10:0]  egr1_tid,
  output logic         egr1_tlast,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,
  input  logic [7:0]   p0_rx_clk,
  input  logic [7:0]   p0_rx_rst_n,
  input  logic [255:0] p0_rx_data,
  input  logic [31:0]  p0_rx_marker,
  output logic [255:0] p0_tx_data,
  output logic [31:0]  p0_tx_marker,
  output logic         p0_tx_valid,
  input  logic         p0_tx_ready,
  input  logic [7:0]   p1_rx_clk,
  input  logic [7:0]   p1_rx_rst_n,
  input  logic [255:0] p1_rx_data,
  input  logic [31:0]  p1_rx_marker,
  output logic [255:0] p1_tx_data,
  output logic [31:0]  p1_tx_marker,
  output logic         p1_tx_valid,
  input  logic         p1_tx_ready,
  input  logic [7:0]   p2_rx_clk,
  input  logic [7:0]   p2_rx_rst_n,
  input  logic [255:0] p2_rx_data,
  input  logic [31:0]  p2_rx_marker,
  output logic [255:0] p2_tx_data,
  output logic [31:0]  p2_tx_marker,
  output logic         p2_tx_valid,
  input  logic         p2_tx_ready,
  input  logic [7:0]   p3_rx_clk,
  input  logic [7:0]   p3_rx_rst_n,
  input  logic [255:0] p3_rx_data,
  input  logic [31:0]  p3_rx_marker,
  output logic [255:0] p3_tx_data,
  output logic [31:0]  p3_tx_marker,
  output logic         p3_tx_valid,
  input  logic         p3_tx_ready,
  input  logic [7:0]   p4_rx_clk,
  input  logic [7:0]   p4_rx_rst_n,
  input  logic [255:0] p4_rx_data,
  input  logic [31:0]  p4_rx_marker,
  output logic [255:0] p4_tx_data,
  output logic [31:0]  p4_tx_marker,
  output logic         p4_tx_valid,
  input  logic         p4_tx_ready,
  input  logic [7:0]   p5_rx_clk,
  input  logic [7:0]   p5_rx_rst_n,
  input  logic [255:0] p5_rx_data,
  input  logic [31:0]  p5_rx_marker,
  output logic [255:0] p5_tx_data,
  output logic [31:0]  p5_tx_marker,
  output logic         p5_tx_valid,
  input  logic         p5_tx_ready,
  input  logic [7:0]   p6_rx_clk,
  input  logic [7:0]   p6_rx_rst_n,
  input  logic [255:0] p6_rx_data,
  input  logic [31:0]  p6_rx_marker,
  output logic [255:0] p6_tx_data,
  output logic [31:0]  p6_tx_marker,
  output logic         p6_tx_valid,
  input  logic         p6_tx_ready,
  input  logic [7:0]   p7_rx_clk,
  input  logic [7:0]   p7_rx_rst_n,
  input  logic [255:0] p7_rx_data,
  input  logic [31:0]  p7_rx_marker,
  output logic [255:0] p7_tx_data,
  output logic [31:0]  p7_tx_marker,
  output logic         p7_tx_valid,
  input  logic         p7_tx_ready,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  assign ing_tready = '0;
  assign egr0_tvalid = '0;
  assign egr0_tdata = '0;
  assign egr0_tid = '0;
  assign egr0_tlast = '0;
  assign egr1_tvalid = '0;
  assign egr1_tdata = '0;
  assign egr1_tid = '0;
  assign egr1_tlast = '0;
  assign ahb_hrdata = '0;
  assign ahb_hreadyout = '0;
  assign ahb_hresp = '0;
  assign p0_tx_data = '0;
  assign p0_tx_marker = '0;
  assign p0_tx_valid = '0;
  assign p1_tx_data = '0;
  assign p1_tx_marker = '0;
  assign p1_tx_valid = '0;
  assign p2_tx_data = '0;
  assign p2_tx_marker = '0;
  assign p2_tx_valid = '0;
  assign p3_tx_data = '0;
  assign p3_tx_marker = '0;
  assign p3_tx_valid = '0;
  assign p4_tx_data = '0;
  assign p4_tx_marker = '0;
  assign p4_tx_valid = '0;
  assign p5_tx_data = '0;
  assign p5_tx_marker = '0;
  assign p5_tx_valid = '0;
  assign p6_tx_data = '0;
  assign p6_tx_marker = '0;
  assign p6_tx_valid = '0;
  assign p7_tx_data = '0;
  assign p7_tx_marker = '0;
  assign p7_tx_valid = '0;
  assign scan_out = '0;

endmodule
