// Top of the reorder block: partitions, reorder storage and the shared logic at the middle.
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

  // CLOCK ROOTS
  logic core_root_clk;
  logic fab_root_clk;

  rob_clk_mux u_core_clk_mux (
    .clk_func(core_clk),
    .clk_test(test_clk),
    .test_mode(test_mode),
    .clk_out(core_root_clk)
  );

  rob_clk_mux u_fab_clk_mux (
    .clk_func(fab_clk),
    .clk_test(test_clk),
    .test_mode(test_mode),
    .clk_out(fab_root_clk)
  );

  // RESETS
  logic       core_rst_root;
  logic       fab_rst;
  logic [7:0] port_rst;
  logic [7:0] column_rst;
  logic [13:0] middle_rst;  // scheduler, replicator, read path, links, bitmap rows, egresses
  logic       east_rst;

  rob_rst_sync u_core_rst_sync (
    .clk(core_root_clk),
    .rst_n_in(core_rst_n),
    .rst_out(core_rst_root)
  );

  rob_rst_sync u_fab_rst_sync (
    .clk(fab_root_clk),
    .rst_n_in(fab_rst_n),
    .rst_out(fab_rst)
  );

  rob_reset_tree #(
    .MIDDLE_BRANCHES(14)
  ) u_reset_tree (
    .clk(core_root_clk),
    .rst_in(core_rst_root),
    .port_rst(port_rst),
    .column_rst(column_rst),
    .middle_rst(middle_rst),
    .east_rst(east_rst)
  );

  // PARTITION SIGNALS
  logic [7:0][7:0]   phy_rx_clk;
  logic [7:0][7:0]   phy_rx_rst_n;
  logic [7:0][255:0] phy_rx_data;
  logic [7:0][31:0]  phy_rx_marker;
  logic [7:0][255:0] phy_tx_data;
  logic [7:0][31:0]  phy_tx_marker;
  logic [7:0]        phy_tx_valid;
  logic [7:0]        phy_tx_ready;
  logic [7:0][11:0]  port_scan_in;
  logic [7:0][11:0]  port_scan_out;
  logic [7:0]        txf_valid;
  logic [1:0]        txf_resend;    // per half
  logic [1:0][511:0] txf_data;      // per half
  logic [7:0]        txf_credit;
  logic [7:0]        txf_resend_credit;
  logic [7:0]        wr_valid;
  logic [7:0][15:0]  wr_seq;
  logic [7:0][511:0] wr_data;
  logic [7:0]        wr_pop;
  logic [7:0][15:0]  rx_next_seq;
  logic [7:0]        port_enable;
  logic [7:0][7:0]   port_align_interval;
  logic [7:0]        port_tx_seq_load;
  logic [7:0][15:0]  port_tx_seq;
  logic [7:0]        sts_aligned;
  logic [7:0][7:0]   sts_lane_up;
  logic [7:0]        sts_crc_err;
  logic [7:0]        sts_frame_err;
  logic [7:0]        sts_overflow;
  logic [7:0]        sts_resend_stale;
  logic [7:0][15:0]  sts_peer_window;
  logic [7:0]        sts_peer_window_valid;
  logic [7:0][15:0]  sts_tx_seq;

  // PHY PINS
  assign phy_rx_clk[0] = p0_rx_clk;
  assign phy_rx_rst_n[0] = p0_rx_rst_n;
  assign phy_rx_data[0] = p0_rx_data;
  assign phy_rx_marker[0] = p0_rx_marker;
  assign phy_tx_ready[0] = p0_tx_ready;
  assign p0_tx_data = phy_tx_data[0];
  assign p0_tx_marker = phy_tx_marker[0];
  assign p0_tx_valid = phy_tx_valid[0];

  assign phy_rx_clk[1] = p1_rx_clk;
  assign phy_rx_rst_n[1] = p1_rx_rst_n;
  assign phy_rx_data[1] = p1_rx_data;
  assign phy_rx_marker[1] = p1_rx_marker;
  assign phy_tx_ready[1] = p1_tx_ready;
  assign p1_tx_data = phy_tx_data[1];
  assign p1_tx_marker = phy_tx_marker[1];
  assign p1_tx_valid = phy_tx_valid[1];

  assign phy_rx_clk[2] = p2_rx_clk;
  assign phy_rx_rst_n[2] = p2_rx_rst_n;
  assign phy_rx_data[2] = p2_rx_data;
  assign phy_rx_marker[2] = p2_rx_marker;
  assign phy_tx_ready[2] = p2_tx_ready;
  assign p2_tx_data = phy_tx_data[2];
  assign p2_tx_marker = phy_tx_marker[2];
  assign p2_tx_valid = phy_tx_valid[2];

  assign phy_rx_clk[3] = p3_rx_clk;
  assign phy_rx_rst_n[3] = p3_rx_rst_n;
  assign phy_rx_data[3] = p3_rx_data;
  assign phy_rx_marker[3] = p3_rx_marker;
  assign phy_tx_ready[3] = p3_tx_ready;
  assign p3_tx_data = phy_tx_data[3];
  assign p3_tx_marker = phy_tx_marker[3];
  assign p3_tx_valid = phy_tx_valid[3];

  assign phy_rx_clk[4] = p4_rx_clk;
  assign phy_rx_rst_n[4] = p4_rx_rst_n;
  assign phy_rx_data[4] = p4_rx_data;
  assign phy_rx_marker[4] = p4_rx_marker;
  assign phy_tx_ready[4] = p4_tx_ready;
  assign p4_tx_data = phy_tx_data[4];
  assign p4_tx_marker = phy_tx_marker[4];
  assign p4_tx_valid = phy_tx_valid[4];

  assign phy_rx_clk[5] = p5_rx_clk;
  assign phy_rx_rst_n[5] = p5_rx_rst_n;
  assign phy_rx_data[5] = p5_rx_data;
  assign phy_rx_marker[5] = p5_rx_marker;
  assign phy_tx_ready[5] = p5_tx_ready;
  assign p5_tx_data = phy_tx_data[5];
  assign p5_tx_marker = phy_tx_marker[5];
  assign p5_tx_valid = phy_tx_valid[5];

  assign phy_rx_clk[6] = p6_rx_clk;
  assign phy_rx_rst_n[6] = p6_rx_rst_n;
  assign phy_rx_data[6] = p6_rx_data;
  assign phy_rx_marker[6] = p6_rx_marker;
  assign phy_tx_ready[6] = p6_tx_ready;
  assign p6_tx_data = phy_tx_data[6];
  assign p6_tx_marker = phy_tx_marker[6];
  assign p6_tx_valid = phy_tx_valid[6];

  assign phy_rx_clk[7] = p7_rx_clk;
  assign phy_rx_rst_n[7] = p7_rx_rst_n;
  assign phy_rx_data[7] = p7_rx_data;
  assign phy_rx_marker[7] = p7_rx_marker;
  assign phy_tx_ready[7] = p7_tx_ready;
  assign p7_tx_data = phy_tx_data[7];
  assign p7_tx_marker = phy_tx_marker[7];
  assign p7_tx_valid = phy_tx_valid[7];

  // SCAN CHAINS
  // Top chains 2P and 2P+1 run through partition P, six partition chains
  // each. Chains 16 to 23 hold the top's own flops and are stitched in layout.
  for (genvar port = 0; port < 8; port++) begin : g_scan
    assign port_scan_in[port] = {port_scan_out[port][10:6], scan_in[2*port+1], port_scan_out[port][4:0], scan_in[2*port]};
    assign scan_out[2*port] = port_scan_out[port][5];
    assign scan_out[2*port+1] = port_scan_out[port][11];
  end

  assign scan_out[23:16] = 8'd0;

  // PARTITIONS
  // The test_clk pin of each partition takes the core mux output, which carries test_clk whenever
  // test_mode is set, so that a partition's lane and core flops shift on one tree. A mux beside each
  // partition holds the pin low in functional mode, where the core clock on it loaded the pins at the
  // core period, against the 4 ns at which sign-off takes the partition's test_clk.
  logic [7:0] port_test_clk;

  for (genvar port = 0; port < 8; port++) begin : g_port_test_clk
    rob_clk_mux u_test_clk_mux (
      .clk_func(1'b0),
      .clk_test(core_root_clk),
      .test_mode(test_mode),
      .clk_out(port_test_clk[port])
    );
  end

  rob_port u_port0 (
    .core_clk(core_root_clk),
    .core_rst(port_rst[0]),
    .test_clk(port_test_clk[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[0]),
    .scan_out(port_scan_out[0]),
    .rx_clk(phy_rx_clk[0]),
    .rx_rst_n(phy_rx_rst_n[0]),
    .rx_data(phy_rx_data[0]),
    .rx_marker(phy_rx_marker[0]),
    .tx_data(phy_tx_data[0]),
    .tx_marker(phy_tx_marker[0]),
    .tx_valid(phy_tx_valid[0]),
    .tx_ready(phy_tx_ready[0]),
    .txf_valid(txf_valid[0]),
    .txf_data(txf_data[0]),
    .txf_resend(txf_resend[0]),
    .txf_credit(txf_credit[0]),
    .txf_resend_credit(txf_resend_credit[0]),
    .wr_valid(wr_valid[0]),
    .wr_seq(wr_seq[0]),
    .wr_data(wr_data[0]),
    .wr_pop(wr_pop[0]),
    .rx_next_seq(rx_next_seq[0]),
    .cfg_enable(port_enable[0]),
    .cfg_align_interval(port_align_interval[0]),
    .cfg_tx_seq_load(port_tx_seq_load[0]),
    .cfg_tx_seq(port_tx_seq[0]),
    .sts_aligned(sts_aligned[0]),
    .sts_lane_up(sts_lane_up[0]),
    .sts_crc_err(sts_crc_err[0]),
    .sts_frame_err(sts_frame_err[0]),
    .sts_overflow(sts_overflow[0]),
    .sts_resend_stale(sts_resend_stale[0]),
    .sts_peer_window(sts_peer_window[0]),
    .sts_peer_window_valid(sts_peer_window_valid[0]),
    .sts_tx_seq(sts_tx_seq[0])
  );

  rob_port u_port1 (
    .core_clk(core_root_clk),
    .core_rst(port_rst[1]),
    .test_clk(port_test_clk[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[1]),
    .scan_out(port_scan_out[1]),
    .rx_clk(phy_rx_clk[1]),
    .rx_rst_n(phy_rx_rst_n[1]),
    .rx_data(phy_rx_data[1]),
    .rx_marker(phy_rx_marker[1]),
    .tx_data(phy_tx_data[1]),
    .tx_marker(phy_tx_marker[1]),
    .tx_valid(phy_tx_valid[1]),
    .tx_ready(phy_tx_ready[1]),
    .txf_valid(txf_valid[1]),
    .txf_data(txf_data[0]),
    .txf_resend(txf_resend[0]),
    .txf_credit(txf_credit[1]),
    .txf_resend_credit(txf_resend_credit[1]),
    .wr_valid(wr_valid[1]),
    .wr_seq(wr_seq[1]),
    .wr_data(wr_data[1]),
    .wr_pop(wr_pop[1]),
    .rx_next_seq(rx_next_seq[1]),
    .cfg_enable(port_enable[1]),
    .cfg_align_interval(port_align_interval[1]),
    .cfg_tx_seq_load(port_tx_seq_load[1]),
    .cfg_tx_seq(port_tx_seq[1]),
    .sts_aligned(sts_aligned[1]),
    .sts_lane_up(sts_lane_up[1]),
    .sts_crc_err(sts_crc_err[1]),
    .sts_frame_err(sts_frame_err[1]),
    .sts_overflow(sts_overflow[1]),
    .sts_resend_stale(sts_resend_stale[1]),
    .sts_peer_window(sts_peer_window[1]),
    .sts_peer_window_valid(sts_peer_window_valid[1]),
    .sts_tx_seq(sts_tx_seq[1])
  );

  rob_port u_port2 (
    .core_clk(core_root_clk),
    .core_rst(port_rst[2]),
    .test_clk(port_test_clk[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[2]),
    .scan_out(port_scan_out[2]),
    .rx_clk(phy_rx_clk[2]),
    .rx_rst_n(phy_rx_rst_n[2]),
    .rx_data(phy_rx_data[2]),
    .rx_marker(phy_rx_marker[2]),
    .tx_data(phy_tx_data[2]),
    .tx_marker(phy_tx_marker[2]),
    .tx_valid(phy_tx_valid[2]),
    .tx_ready(phy_tx_ready[2]),
    .txf_valid(txf_valid[2]),
    .txf_data(txf_data[0]),
    .txf_resend(txf_resend[0]),
    .txf_credit(txf_credit[2]),
    .txf_resend_credit(txf_resend_credit[2]),
    .wr_valid(wr_valid[2]),
    .wr_seq(wr_seq[2]),
    .wr_data(wr_data[2]),
    .wr_pop(wr_pop[2]),
    .rx_next_seq(rx_next_seq[2]),
    .cfg_enable(port_enable[2]),
    .cfg_align_interval(port_align_interval[2]),
    .cfg_tx_seq_load(port_tx_seq_load[2]),
    .cfg_tx_seq(port_tx_seq[2]),
    .sts_aligned(sts_aligned[2]),
    .sts_lane_up(sts_lane_up[2]),
    .sts_crc_err(sts_crc_err[2]),
    .sts_frame_err(sts_frame_err[2]),
    .sts_overflow(sts_overflow[2]),
    .sts_resend_stale(sts_resend_stale[2]),
    .sts_peer_window(sts_peer_window[2]),
    .sts_peer_window_valid(sts_peer_window_valid[2]),
    .sts_tx_seq(sts_tx_seq[2])
  );

  rob_port u_port3 (
    .core_clk(core_root_clk),
    .core_rst(port_rst[3]),
    .test_clk(port_test_clk[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[3]),
    .scan_out(port_scan_out[3]),
    .rx_clk(phy_rx_clk[3]),
    .rx_rst_n(phy_rx_rst_n[3]),
    .rx_data(phy_rx_data[3]),
    .rx_marker(phy_rx_marker[3]),
    .tx_data(phy_tx_data[3]),
    .tx_marker(phy_tx_marker[3]),
    .tx_valid(phy_tx_valid[3]),
    .tx_ready(phy_tx_ready[3]),
    .txf_valid(txf_valid[3]),
    .txf_data(txf_data[0]),
    .txf_resend(txf_resend[0]),
    .txf_credit(txf_credit[3]),
    .txf_resend_credit(txf_resend_credit[3]),
    .wr_valid(wr_valid[3]),
    .wr_seq(wr_seq[3]),
    .wr_data(wr_data[3]),
    .wr_pop(wr_pop[3]),
    .rx_next_seq(rx_next_seq[3]),
    .cfg_enable(port_enable[3]),
    .cfg_align_interval(port_align_interval[3]),
    .cfg_tx_seq_load(port_tx_seq_load[3]),
    .cfg_tx_seq(port_tx_seq[3]),
    .sts_aligned(sts_aligned[3]),
    .sts_lane_up(sts_lane_up[3]),
    .sts_crc_err(sts_crc_err[3]),
    .sts_frame_err(sts_frame_err[3]),
    .sts_overflow(sts_overflow[3]),
    .sts_resend_stale(sts_resend_stale[3]),
    .sts_peer_window(sts_peer_window[3]),
    .sts_peer_window_valid(sts_peer_window_valid[3]),
    .sts_tx_seq(sts_tx_seq[3])
  );

  rob_port u_port4 (
    .core_clk(core_root_clk),
    .core_rst(port_rst[4]),
    .test_clk(port_test_clk[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[4]),
    .scan_out(port_scan_out[4]),
    .rx_clk(phy_rx_clk[4]),
    .rx_rst_n(phy_rx_rst_n[4]),
    .rx_data(phy_rx_data[4]),
    .rx_marker(phy_rx_marker[4]),
    .tx_data(phy_tx_data[4]),
    .tx_marker(phy_tx_marker[4]),
    .tx_valid(phy_tx_valid[4]),
    .tx_ready(phy_tx_ready[4]),
    .txf_valid(txf_valid[4]),
    .txf_data(txf_data[1]),
    .txf_resend(txf_resend[1]),
    .txf_credit(txf_credit[4]),
    .txf_resend_credit(txf_resend_credit[4]),
    .wr_valid(wr_valid[4]),
    .wr_seq(wr_seq[4]),
    .wr_data(wr_data[4]),
    .wr_pop(wr_pop[4]),
    .rx_next_seq(rx_next_seq[4]),
    .cfg_enable(port_enable[4]),
    .cfg_align_interval(port_align_interval[4]),
    .cfg_tx_seq_load(port_tx_seq_load[4]),
    .cfg_tx_seq(port_tx_seq[4]),
    .sts_aligned(sts_aligned[4]),
    .sts_lane_up(sts_lane_up[4]),
    .sts_crc_err(sts_crc_err[4]),
    .sts_frame_err(sts_frame_err[4]),
    .sts_overflow(sts_overflow[4]),
    .sts_resend_stale(sts_resend_stale[4]),
    .sts_peer_window(sts_peer_window[4]),
    .sts_peer_window_valid(sts_peer_window_valid[4]),
    .sts_tx_seq(sts_tx_seq[4])
  );

  rob_port u_port5 (
    .core_clk(core_root_clk),
    .core_rst(port_rst[5]),
    .test_clk(port_test_clk[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[5]),
    .scan_out(port_scan_out[5]),
    .rx_clk(phy_rx_clk[5]),
    .rx_rst_n(phy_rx_rst_n[5]),
    .rx_data(phy_rx_data[5]),
    .rx_marker(phy_rx_marker[5]),
    .tx_data(phy_tx_data[5]),
    .tx_marker(phy_tx_marker[5]),
    .tx_valid(phy_tx_valid[5]),
    .tx_ready(phy_tx_ready[5]),
    .txf_valid(txf_valid[5]),
    .txf_data(txf_data[1]),
    .txf_resend(txf_resend[1]),
    .txf_credit(txf_credit[5]),
    .txf_resend_credit(txf_resend_credit[5]),
    .wr_valid(wr_valid[5]),
    .wr_seq(wr_seq[5]),
    .wr_data(wr_data[5]),
    .wr_pop(wr_pop[5]),
    .rx_next_seq(rx_next_seq[5]),
    .cfg_enable(port_enable[5]),
    .cfg_align_interval(port_align_interval[5]),
    .cfg_tx_seq_load(port_tx_seq_load[5]),
    .cfg_tx_seq(port_tx_seq[5]),
    .sts_aligned(sts_aligned[5]),
    .sts_lane_up(sts_lane_up[5]),
    .sts_crc_err(sts_crc_err[5]),
    .sts_frame_err(sts_frame_err[5]),
    .sts_overflow(sts_overflow[5]),
    .sts_resend_stale(sts_resend_stale[5]),
    .sts_peer_window(sts_peer_window[5]),
    .sts_peer_window_valid(sts_peer_window_valid[5]),
    .sts_tx_seq(sts_tx_seq[5])
  );

  rob_port u_port6 (
    .core_clk(core_root_clk),
    .core_rst(port_rst[6]),
    .test_clk(port_test_clk[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[6]),
    .scan_out(port_scan_out[6]),
    .rx_clk(phy_rx_clk[6]),
    .rx_rst_n(phy_rx_rst_n[6]),
    .rx_data(phy_rx_data[6]),
    .rx_marker(phy_rx_marker[6]),
    .tx_data(phy_tx_data[6]),
    .tx_marker(phy_tx_marker[6]),
    .tx_valid(phy_tx_valid[6]),
    .tx_ready(phy_tx_ready[6]),
    .txf_valid(txf_valid[6]),
    .txf_data(txf_data[1]),
    .txf_resend(txf_resend[1]),
    .txf_credit(txf_credit[6]),
    .txf_resend_credit(txf_resend_credit[6]),
    .wr_valid(wr_valid[6]),
    .wr_seq(wr_seq[6]),
    .wr_data(wr_data[6]),
    .wr_pop(wr_pop[6]),
    .rx_next_seq(rx_next_seq[6]),
    .cfg_enable(port_enable[6]),
    .cfg_align_interval(port_align_interval[6]),
    .cfg_tx_seq_load(port_tx_seq_load[6]),
    .cfg_tx_seq(port_tx_seq[6]),
    .sts_aligned(sts_aligned[6]),
    .sts_lane_up(sts_lane_up[6]),
    .sts_crc_err(sts_crc_err[6]),
    .sts_frame_err(sts_frame_err[6]),
    .sts_overflow(sts_overflow[6]),
    .sts_resend_stale(sts_resend_stale[6]),
    .sts_peer_window(sts_peer_window[6]),
    .sts_peer_window_valid(sts_peer_window_valid[6]),
    .sts_tx_seq(sts_tx_seq[6])
  );

  rob_port u_port7 (
    .core_clk(core_root_clk),
    .core_rst(port_rst[7]),
    .test_clk(port_test_clk[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[7]),
    .scan_out(port_scan_out[7]),
    .rx_clk(phy_rx_clk[7]),
    .rx_rst_n(phy_rx_rst_n[7]),
    .rx_data(phy_rx_data[7]),
    .rx_marker(phy_rx_marker[7]),
    .tx_data(phy_tx_data[7]),
    .tx_marker(phy_tx_marker[7]),
    .tx_valid(phy_tx_valid[7]),
    .tx_ready(phy_tx_ready[7]),
    .txf_valid(txf_valid[7]),
    .txf_data(txf_data[1]),
    .txf_resend(txf_resend[1]),
    .txf_credit(txf_credit[7]),
    .txf_resend_credit(txf_resend_credit[7]),
    .wr_valid(wr_valid[7]),
    .wr_seq(wr_seq[7]),
    .wr_data(wr_data[7]),
    .wr_pop(wr_pop[7]),
    .rx_next_seq(rx_next_seq[7]),
    .cfg_enable(port_enable[7]),
    .cfg_align_interval(port_align_interval[7]),
    .cfg_tx_seq_load(port_tx_seq_load[7]),
    .cfg_tx_seq(port_tx_seq[7]),
    .sts_aligned(sts_aligned[7]),
    .sts_lane_up(sts_lane_up[7]),
    .sts_crc_err(sts_crc_err[7]),
    .sts_frame_err(sts_frame_err[7]),
    .sts_overflow(sts_overflow[7]),
    .sts_resend_stale(sts_resend_stale[7]),
    .sts_peer_window(sts_peer_window[7]),
    .sts_peer_window_valid(sts_peer_window_valid[7]),
    .sts_tx_seq(sts_tx_seq[7])
  );

  // REGISTER BLOCK
  logic          regs_req;
  logic [11:0]   regs_req_addr;
  logic          regs_req_write;
  logic [31:0]   regs_req_wdata;
  logic          regs_ack;
  logic [31:0]   regs_ack_rdata;
  logic          regs_ack_error;
  logic          regs_irq;
  logic [7:0]    regs_port_enable;
  logic [7:0]    regs_egress_map;
  logic [7:0]    regs_align_interval;
  logic [7:0]    regs_tx_seq_load;
  logic [15:0]   regs_tx_seq;
  logic          regs_nexp_wr_valid;
  logic [2:0]    regs_nexp_wr_port;
  logic [15:0]   regs_nexp_wr_value;
  logic          regs_skip_valid;
  logic [2:0]    regs_skip_port;
  logic [15:0]   regs_skip_seq;
  logic          regs_rsd_valid;
  logic [2:0]    regs_rsd_port;
  logic [511:0]  regs_rsd_data;
  logic          east_skip_done;
  logic          east_skip_refused;
  logic          east_rsd_taken;
  logic [7:0]    east_dup_event;
  logic [7:0]    east_oow_event;
  logic          east_empty_map_event;
  logic [7:0]    east_gap_cond;
  logic [1:0]    east_egress_done;
  logic [1:0][3:0] east_egress_replica;
  logic [7:0]    east_sts_aligned;
  logic [7:0][7:0] east_sts_lane_up;
  logic [7:0]    east_sts_crc_err;
  logic [7:0]    east_sts_frame_err;
  logic [7:0]    east_sts_overflow;
  logic [7:0]    east_sts_resend_stale;
  logic [7:0][15:0] east_sts_peer_window;
  logic [7:0]    east_sts_peer_window_valid;
  logic [7:0][15:0] east_sts_tx_seq;
  logic [7:0][15:0] east_next_expected;
  logic [7:0][15:0] next_expected_link;   // first stage from the scheduler

  rob_regs u_regs (
    .core_clk(core_root_clk),
    .core_rst(east_rst),
    .req(regs_req),
    .req_addr(regs_req_addr),
    .req_write(regs_req_write),
    .req_wdata(regs_req_wdata),
    .ack(regs_ack),
    .ack_rdata(regs_ack_rdata),
    .ack_error(regs_ack_error),
    .irq(regs_irq),
    .cfg_port_enable(regs_port_enable),
    .cfg_egress_map(regs_egress_map),
    .cfg_align_interval(regs_align_interval),
    .cfg_tx_seq_load(regs_tx_seq_load),
    .cfg_tx_seq(regs_tx_seq),
    .nexp_wr_valid(regs_nexp_wr_valid),
    .nexp_wr_port(regs_nexp_wr_port),
    .nexp_wr_value(regs_nexp_wr_value),
    .skip_valid(regs_skip_valid),
    .skip_port(regs_skip_port),
    .skip_seq(regs_skip_seq),
    .skip_done(east_skip_done),
    .skip_refused(east_skip_refused),
    .rsd_valid(regs_rsd_valid),
    .rsd_port(regs_rsd_port),
    .rsd_data(regs_rsd_data),
    .rsd_taken(east_rsd_taken),
    .sts_aligned(east_sts_aligned),
    .sts_lane_up(east_sts_lane_up),
    .sts_crc_err(east_sts_crc_err),
    .sts_frame_err(east_sts_frame_err),
    .sts_overflow(east_sts_overflow),
    .sts_resend_stale(east_sts_resend_stale),
    .sts_peer_window(east_sts_peer_window),
    .sts_peer_window_valid(east_sts_peer_window_valid),
    .sts_tx_seq(east_sts_tx_seq),
    .next_expected(east_next_expected),
    .dup_event(east_dup_event),
    .oow_event(east_oow_event),
    .empty_map_event(east_empty_map_event),
    .gap_cond(east_gap_cond),
    .egr0_done(east_egress_done[0]),
    .egr0_replica(east_egress_replica[0]),
    .egr1_done(east_egress_done[1]),
    .egr1_replica(east_egress_replica[1])
  );

  rob_ahb_bridge u_ahb (
    .fab_clk(fab_root_clk),
    .fab_rst(fab_rst),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .req(regs_req),
    .req_addr(regs_req_addr),
    .req_write(regs_req_write),
    .req_wdata(regs_req_wdata),
    .ack(regs_ack),
    .ack_rdata(regs_ack_rdata),
    .ack_error(regs_ack_error),
    .core_in_reset(east_rst),
    .irq_core(regs_irq),
    .ahb_irq(ahb_irq)
  );

  // SETTINGS FROM THE EAST END
  // Two stages carry the register block outputs to the middle, and two
  // stages per column take the partition settings the rest of the way, since
  // a partition input has less of the cycle than a register (run 009). The
  // align interval has one stage more, because its register sits deep in the
  // east end and no command depends on its timing.
  logic [1:0][7:0]  link_port_enable;
  logic [1:0][7:0]  link_egress_map;
  logic [2:0][7:0]  link_align_interval;
  logic [1:0][7:0]  link_tx_seq_load;
  logic [1:0][15:0] link_tx_seq;
  logic [1:0][7:0]  link_nexp_wr_valid;   // decoded to one bit per port
  logic [1:0][15:0] link_nexp_wr_value;
  logic [1:0][7:0]  link_skip_valid;      // decoded to one bit per port
  logic [1:0][15:0] link_skip_seq;
  logic             link_rsd_valid;       // second stage is in the replicator
  logic [2:0]       link_rsd_port;
  logic [1:0][511:0] link_rsd_data;

  always_ff @(posedge core_root_clk) begin
    if (east_rst) begin
      link_port_enable[0] <= 8'd0;
      link_egress_map[0] <= rob_pkg::EGRESS_MAP_RESET;
      link_tx_seq_load[0] <= 8'd0;
      link_nexp_wr_valid[0] <= 8'd0;
      link_skip_valid[0] <= 8'd0;
      link_rsd_valid <= 1'b0;
    end else begin
      link_port_enable[0] <= regs_port_enable;
      link_egress_map[0] <= regs_egress_map;
      link_tx_seq_load[0] <= regs_tx_seq_load;
      link_nexp_wr_valid[0] <= {8{regs_nexp_wr_valid}} & (8'd1 << regs_nexp_wr_port);
      link_skip_valid[0] <= {8{regs_skip_valid}} & (8'd1 << regs_skip_port);
      link_rsd_valid <= regs_rsd_valid;
    end
  end

  always_ff @(posedge core_root_clk) begin
    link_align_interval[0] <= regs_align_interval;
    link_tx_seq[0] <= regs_tx_seq;
    link_nexp_wr_value[0] <= regs_nexp_wr_value;
    link_skip_seq[0] <= regs_skip_seq;
    link_rsd_port <= regs_rsd_port;
    link_rsd_data[0] <= regs_rsd_data;
  end

  always_ff @(posedge core_root_clk) begin
    if (middle_rst[3]) begin
      link_port_enable[1] <= 8'd0;
      link_egress_map[1] <= rob_pkg::EGRESS_MAP_RESET;
      link_tx_seq_load[1] <= 8'd0;
      link_nexp_wr_valid[1] <= 8'd0;
      link_skip_valid[1] <= 8'd0;
    end else begin
      link_port_enable[1] <= link_port_enable[0];
      link_egress_map[1] <= link_egress_map[0];
      link_tx_seq_load[1] <= link_tx_seq_load[0];
      link_nexp_wr_valid[1] <= link_nexp_wr_valid[0];
      link_skip_valid[1] <= link_skip_valid[0];
    end
  end

  always_ff @(posedge core_root_clk) begin
    link_align_interval[1] <= link_align_interval[0];
    link_align_interval[2] <= link_align_interval[1];
    link_tx_seq[1] <= link_tx_seq[0];
    link_nexp_wr_value[1] <= link_nexp_wr_value[0];
    link_skip_seq[1] <= link_skip_seq[0];
    link_rsd_data[1] <= link_rsd_data[0];
  end

  logic [7:0]       column_enable;
  logic [7:0]       column_tx_seq_load;
  logic [7:0][7:0]  column_align_interval;
  logic [7:0][15:0] column_tx_seq;

  always_ff @(posedge core_root_clk) begin
    for (int port = 0; port < 8; port++) begin
      if (column_rst[port]) begin
        column_enable[port] <= 1'b0;
        column_tx_seq_load[port] <= 1'b0;
        port_enable[port] <= 1'b0;
        port_tx_seq_load[port] <= 1'b0;
      end else begin
        column_enable[port] <= link_port_enable[1][port];
        column_tx_seq_load[port] <= link_tx_seq_load[1][port];
        port_enable[port] <= column_enable[port];
        port_tx_seq_load[port] <= column_tx_seq_load[port];
      end
    end
  end

  always_ff @(posedge core_root_clk) begin
    for (int port = 0; port < 8; port++) begin
      column_align_interval[port] <= link_align_interval[2];
      column_tx_seq[port] <= link_tx_seq[1];
      port_align_interval[port] <= column_align_interval[port];
      port_tx_seq[port] <= column_tx_seq[port];
    end
  end

  // PARTITION STATUS TO THE EAST END
  // Four stages, the first at the partition boundary, so that every port
  // reaches the register block in the same number of cycles. A partition
  // output leaves late in the cycle, so the far ports need the fourth (run 009).
  logic [2:0][7:0]        status_aligned;
  logic [2:0][7:0][7:0]   status_lane_up;
  logic [2:0][7:0]        status_crc_err;
  logic [2:0][7:0]        status_frame_err;
  logic [2:0][7:0]        status_overflow;
  logic [2:0][7:0]        status_resend_stale;
  logic [2:0][7:0][15:0]  status_peer_window;
  logic [2:0][7:0]        status_peer_window_valid;
  logic [2:0][7:0][15:0]  status_tx_seq;

  always_ff @(posedge core_root_clk) begin
    for (int port = 0; port < 8; port++) begin
      if (column_rst[port]) begin
        status_crc_err[0][port] <= 1'b0;
        status_frame_err[0][port] <= 1'b0;
        status_overflow[0][port] <= 1'b0;
        status_resend_stale[0][port] <= 1'b0;
      end else begin
        status_crc_err[0][port] <= sts_crc_err[port];
        status_frame_err[0][port] <= sts_frame_err[port];
        status_overflow[0][port] <= sts_overflow[port];
        status_resend_stale[0][port] <= sts_resend_stale[port];
      end
    end
  end

  always_ff @(posedge core_root_clk) begin
    status_aligned[0] <= sts_aligned;
    status_lane_up[0] <= sts_lane_up;
    status_peer_window[0] <= sts_peer_window;
    status_peer_window_valid[0] <= sts_peer_window_valid;
    status_tx_seq[0] <= sts_tx_seq;
  end

  always_ff @(posedge core_root_clk) begin
    if (middle_rst[3]) begin
      status_crc_err[1] <= 8'd0;
      status_frame_err[1] <= 8'd0;
      status_overflow[1] <= 8'd0;
      status_resend_stale[1] <= 8'd0;
      status_crc_err[2] <= 8'd0;
      status_frame_err[2] <= 8'd0;
      status_overflow[2] <= 8'd0;
      status_resend_stale[2] <= 8'd0;
    end else begin
      status_crc_err[1] <= status_crc_err[0];
      status_frame_err[1] <= status_frame_err[0];
      status_overflow[1] <= status_overflow[0];
      status_resend_stale[1] <= status_resend_stale[0];
      status_crc_err[2] <= status_crc_err[1];
      status_frame_err[2] <= status_frame_err[1];
      status_overflow[2] <= status_overflow[1];
      status_resend_stale[2] <= status_resend_stale[1];
    end
  end

  always_ff @(posedge core_root_clk) begin
    status_aligned[1] <= status_aligned[0];
    status_lane_up[1] <= status_lane_up[0];
    status_peer_window[1] <= status_peer_window[0];
    status_peer_window_valid[1] <= status_peer_window_valid[0];
    status_tx_seq[1] <= status_tx_seq[0];
    status_aligned[2] <= status_aligned[1];
    status_lane_up[2] <= status_lane_up[1];
    status_peer_window[2] <= status_peer_window[1];
    status_peer_window_valid[2] <= status_peer_window_valid[1];
    status_tx_seq[2] <= status_tx_seq[1];
  end

  always_ff @(posedge core_root_clk) begin
    if (east_rst) begin
      east_sts_crc_err <= 8'd0;
      east_sts_frame_err <= 8'd0;
      east_sts_overflow <= 8'd0;
      east_sts_resend_stale <= 8'd0;
    end else begin
      east_sts_crc_err <= status_crc_err[2];
      east_sts_frame_err <= status_frame_err[2];
      east_sts_overflow <= status_overflow[2];
      east_sts_resend_stale <= status_resend_stale[2];
    end
  end

  always_ff @(posedge core_root_clk) begin
    east_sts_aligned <= status_aligned[2];
    east_sts_lane_up <= status_lane_up[2];
    east_sts_peer_window <= status_peer_window[2];
    east_sts_peer_window_valid <= status_peer_window_valid[2];
    east_sts_tx_seq <= status_tx_seq[2];
    east_next_expected <= next_expected_link;
  end

  // EVENTS TO THE EAST END
  logic          skip_done;
  logic          skip_refused;
  logic          rsd_taken;
  logic [7:0]    dup_event;
  logic [7:0]    oow_event;
  logic          empty_map_event;
  logic [7:0]    gap_cond;
  logic [1:0]    egress_done;
  logic [1:0][3:0] egress_replica;
  logic          middle_skip_done;
  logic          middle_skip_refused;
  logic          middle_rsd_taken;
  logic [7:0]    middle_dup_event;
  logic [7:0]    middle_oow_event;
  logic          middle_empty_map_event;
  logic [7:0]    middle_gap_cond;
  logic [1:0]    middle_egress_done;
  logic [1:0][3:0] middle_egress_replica;

  always_ff @(posedge core_root_clk) begin
    if (middle_rst[3]) begin
      middle_skip_done <= 1'b0;
      middle_skip_refused <= 1'b0;
      middle_rsd_taken <= 1'b0;
      middle_dup_event <= 8'd0;
      middle_oow_event <= 8'd0;
      middle_empty_map_event <= 1'b0;
      middle_gap_cond <= 8'd0;
      middle_egress_done <= 2'b00;
    end else begin
      middle_skip_done <= skip_done;
      middle_skip_refused <= skip_refused;
      middle_rsd_taken <= rsd_taken;
      middle_dup_event <= dup_event;
      middle_oow_event <= oow_event;
      middle_empty_map_event <= empty_map_event;
      middle_gap_cond <= gap_cond;
      middle_egress_done <= egress_done;
    end
  end

  always_ff @(posedge core_root_clk) begin
    middle_egress_replica <= egress_replica;
  end

  always_ff @(posedge core_root_clk) begin
    if (east_rst) begin
      east_skip_done <= 1'b0;
      east_skip_refused <= 1'b0;
      east_rsd_taken <= 1'b0;
      east_dup_event <= 8'd0;
      east_oow_event <= 8'd0;
      east_empty_map_event <= 1'b0;
      east_gap_cond <= 8'd0;
      east_egress_done <= 2'b00;
    end else begin
      east_skip_done <= middle_skip_done;
      east_skip_refused <= middle_skip_refused;
      east_rsd_taken <= middle_rsd_taken;
      east_dup_event <= middle_dup_event;
      east_oow_event <= middle_oow_event;
      east_empty_map_event <= middle_empty_map_event;
      east_gap_cond <= middle_gap_cond;
      east_egress_done <= middle_egress_done;
    end
  end

  always_ff @(posedge core_root_clk) begin
    east_egress_replica <= middle_egress_replica;
  end

  // REPLICATOR
  logic [1:0][7:0] credit_link;
  logic [1:0][7:0] resend_credit_link;

  always_ff @(posedge core_root_clk) begin
    for (int port = 0; port < 8; port++) begin
      if (column_rst[port]) begin
        credit_link[0][port] <= 1'b0;
        resend_credit_link[0][port] <= 1'b0;
      end else begin
        credit_link[0][port] <= txf_credit[port];
        resend_credit_link[0][port] <= txf_resend_credit[port];
      end
    end
  end

  always_ff @(posedge core_root_clk) begin
    if (middle_rst[3]) begin
      credit_link[1] <= 8'd0;
      resend_credit_link[1] <= 8'd0;
    end else begin
      credit_link[1] <= credit_link[0];
      resend_credit_link[1] <= resend_credit_link[0];
    end
  end

  rob_replicator u_replicator (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(middle_rst[1]),
    .spine_rst({column_rst[6], column_rst[1]}),
    .scan_en(scan_en),
    .ing_tvalid(ing_tvalid),
    .ing_tready(ing_tready),
    .ing_tdata(ing_tdata),
    .ing_tdest(ing_tdest),
    .ing_tresend(ing_tuser[0]),
    .rsd_request(link_rsd_valid),
    .rsd_request_port(link_rsd_port),
    .rsd_data(link_rsd_data[1]),
    .rsd_taken(rsd_taken),
    .queue_return(credit_link[1]),
    .resend_return(resend_credit_link[1]),
    .empty_map_event(empty_map_event),
    .txf_valid(txf_valid),
    .txf_resend(txf_resend),
    .txf_data(txf_data)
  );

  // ANNOUNCEMENTS
  // Three stages, because the last one must sit at the scheduler, whose
  // window and resident lookups leave no time for wire behind it (run 009).
  logic [2:0][7:0]       announce_valid;
  logic [2:0][7:0][15:0] announce_seq;

  always_ff @(posedge core_root_clk) begin
    for (int port = 0; port < 8; port++) begin
      if (column_rst[port]) begin
        announce_valid[0][port] <= 1'b0;
        announce_valid[1][port] <= 1'b0;
      end else begin
        announce_valid[0][port] <= wr_valid[port];
        announce_valid[1][port] <= announce_valid[0][port];
      end
    end
  end

  always_ff @(posedge core_root_clk) begin
    if (middle_rst[3]) begin
      announce_valid[2] <= 8'd0;
    end else begin
      announce_valid[2] <= announce_valid[1];
    end
  end

  always_ff @(posedge core_root_clk) begin
    announce_seq[0] <= wr_seq;
    announce_seq[1] <= announce_seq[0];
    announce_seq[2] <= announce_seq[1];
  end

  // SCHEDULER
  // The bitmap rows get their own copy of the next expected write strobe
  // and their own reset branches, 256 flops each.
  logic [7:0] bitmap_clear;

  always_ff @(posedge core_root_clk) begin
    if (middle_rst[3]) begin
      bitmap_clear <= 8'd0;
    end else begin
      bitmap_clear <= link_nexp_wr_valid[0];
    end
  end

  logic [7:0]       sched_read;
  logic [7:0]       sched_write;
  logic [7:0]       sched_pop;
  logic [7:0]       sched_egress;
  logic [7:0][7:0]  sched_slot;
  logic [7:0][15:0] next_expected;
  logic [1:0]       egress_return;

  rob_scheduler u_scheduler (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(middle_rst[0]),
    .port_enable(link_port_enable[1]),
    .egress_map(link_egress_map[1]),
    .ann_valid(announce_valid[2]),
    .ann_seq(announce_seq[2]),
    .nexp_wr_valid(link_nexp_wr_valid[1]),
    .row_clear(bitmap_clear),
    .row_rst(middle_rst[11:4]),
    .nexp_wr_value(link_nexp_wr_value[1]),
    .skip_valid(link_skip_valid[1]),
    .skip_seq(link_skip_seq[1]),
    .skip_done(skip_done),
    .skip_refused(skip_refused),
    .egress_return(egress_return),
    .cmd_read(sched_read),
    .cmd_write(sched_write),
    .cmd_pop(sched_pop),
    .cmd_egress(sched_egress),
    .cmd_slot(sched_slot),
    .next_expected(next_expected),
    .dup_event(dup_event),
    .oow_event(oow_event),
    .gap_cond(gap_cond)
  );

  // NEXT EXPECTED TO THE PARTITIONS
  // The register block reads its copy from the first stage, which stays near
  // the middle, and not from the stage at the partitions.
  always_ff @(posedge core_root_clk) begin
    next_expected_link <= next_expected;
    rx_next_seq <= next_expected_link;
  end

  // COMMAND PIPELINE
  logic [7:0]      bank_read;
  logic [7:0]      bank_write;
  logic [7:0]      bank_egress;
  logic [7:0][7:0] bank_slot;

  rob_command_pipe u_command_pipe (
    .clk(core_root_clk),
    .middle_rst(middle_rst[2]),
    .column_rst(column_rst),
    .sched_read(sched_read),
    .sched_write(sched_write),
    .sched_pop(sched_pop),
    .sched_egress(sched_egress),
    .sched_slot(sched_slot),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_egress(bank_egress),
    .bank_slot(bank_slot),
    .wr_pop(wr_pop)
  );

  // BANKS
  logic [7:0][511:0] bank_data;
  logic [7:0][1:0]   bank_valid;

  rob_bank u_bank0 (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(column_rst[0]),
    .cmd_read(bank_read[0]),
    .cmd_write(bank_write[0]),
    .cmd_egress(bank_egress[0]),
    .cmd_slot(bank_slot[0]),
    .wr_data(wr_data[0]),
    .rd_data(bank_data[0]),
    .rd_valid(bank_valid[0])
  );

  rob_bank u_bank1 (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(column_rst[1]),
    .cmd_read(bank_read[1]),
    .cmd_write(bank_write[1]),
    .cmd_egress(bank_egress[1]),
    .cmd_slot(bank_slot[1]),
    .wr_data(wr_data[1]),
    .rd_data(bank_data[1]),
    .rd_valid(bank_valid[1])
  );

  rob_bank u_bank2 (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(column_rst[2]),
    .cmd_read(bank_read[2]),
    .cmd_write(bank_write[2]),
    .cmd_egress(bank_egress[2]),
    .cmd_slot(bank_slot[2]),
    .wr_data(wr_data[2]),
    .rd_data(bank_data[2]),
    .rd_valid(bank_valid[2])
  );

  rob_bank u_bank3 (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(column_rst[3]),
    .cmd_read(bank_read[3]),
    .cmd_write(bank_write[3]),
    .cmd_egress(bank_egress[3]),
    .cmd_slot(bank_slot[3]),
    .wr_data(wr_data[3]),
    .rd_data(bank_data[3]),
    .rd_valid(bank_valid[3])
  );

  rob_bank u_bank4 (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(column_rst[4]),
    .cmd_read(bank_read[4]),
    .cmd_write(bank_write[4]),
    .cmd_egress(bank_egress[4]),
    .cmd_slot(bank_slot[4]),
    .wr_data(wr_data[4]),
    .rd_data(bank_data[4]),
    .rd_valid(bank_valid[4])
  );

  rob_bank u_bank5 (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(column_rst[5]),
    .cmd_read(bank_read[5]),
    .cmd_write(bank_write[5]),
    .cmd_egress(bank_egress[5]),
    .cmd_slot(bank_slot[5]),
    .wr_data(wr_data[5]),
    .rd_data(bank_data[5]),
    .rd_valid(bank_valid[5])
  );

  rob_bank u_bank6 (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(column_rst[6]),
    .cmd_read(bank_read[6]),
    .cmd_write(bank_write[6]),
    .cmd_egress(bank_egress[6]),
    .cmd_slot(bank_slot[6]),
    .wr_data(wr_data[6]),
    .rd_data(bank_data[6]),
    .rd_valid(bank_valid[6])
  );

  rob_bank u_bank7 (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(column_rst[7]),
    .cmd_read(bank_read[7]),
    .cmd_write(bank_write[7]),
    .cmd_egress(bank_egress[7]),
    .cmd_slot(bank_slot[7]),
    .wr_data(wr_data[7]),
    .rd_data(bank_data[7]),
    .rd_valid(bank_valid[7])
  );

  // GATHER
  logic [1:0]        merge_valid;
  logic [1:0][511:0] merge_data;
  logic [1:0][2:0]   merge_port;

  rob_gather u_gather (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .middle_rst(middle_rst[2]),
    .column_rst(column_rst),
    .bank_data(bank_data),
    .bank_valid(bank_valid),
    .merge_valid(merge_valid),
    .merge_data(merge_data),
    .merge_port(merge_port)
  );

  // EGRESS
  rob_egress u_egress0 (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(middle_rst[12]),
    .scan_en(scan_en),
    .in_valid(merge_valid[0]),
    .in_data(merge_data[0]),
    .in_port(merge_port[0]),
    .tvalid(egr0_tvalid),
    .tready(egr0_tready),
    .tdata(egr0_tdata),
    .tid(egr0_tid),
    .tlast(egr0_tlast),
    .credit_return(egress_return[0]),
    .done(egress_done[0]),
    .done_replica(egress_replica[0])
  );

  rob_egress u_egress1 (
    .clk(core_root_clk),
    .check_hold(!core_rst_n),
    .rst(middle_rst[13]),
    .scan_en(scan_en),
    .in_valid(merge_valid[1]),
    .in_data(merge_data[1]),
    .in_port(merge_port[1]),
    .tvalid(egr1_tvalid),
    .tready(egr1_tready),
    .tdata(egr1_tdata),
    .tid(egr1_tid),
    .tlast(egr1_tlast),
    .credit_return(egress_return[1]),
    .done(egress_done[1]),
    .done_replica(egress_replica[1])
  );

  // UNUSED INPUTS
  // The flit carries its own last bit, and top chains 16 to 23 are stitched
  // in layout.
  logic unused_inputs;

  assign unused_inputs = &{1'b0, ing_tlast, scan_in[23:16]};

endmodule
