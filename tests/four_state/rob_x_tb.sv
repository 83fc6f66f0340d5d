// Four-state run of rob_top from reset with idle inputs, watching its control outputs for X and Z.
module rob_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 339;
  localparam int FAB_HALF = 1000;
  localparam int LANE_HALF = 714;
  localparam int RESET_CYCLES = 32;      // core_clk cycles with every reset low
  localparam int FIRST_SAMPLE = 16;      // the specification's shortest core reset
  localparam int RUN_CYCLES = 400;       // core_clk cycles after the release

  // CLOCKS
  logic core_clk = 0;
  logic fab_clk = 0;
  logic [7:0][7:0] rx_clk = '0;

  always #CORE_HALF core_clk = ~core_clk;
  always #FAB_HALF fab_clk = ~fab_clk;

  // Each port's lanes run on their own phase, as the PHYs are independent.
  for (genvar port = 0; port < 8; port++) begin : g_lane_clock
    initial begin
      #(port * 89);
      forever #LANE_HALF rx_clk[port] = ~rx_clk[port];
    end
  end

  // RESETS AND IDLE INPUTS
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic [7:0][7:0] rx_rst_n = '0;
  wire [7:0][255:0] rx_data = '0;
  wire [7:0][31:0] rx_marker = '0;
  wire [7:0] tx_ready = '1;

  // DESIGN
  wire ing_tready;
  wire egr0_tvalid;
  wire [511:0] egr0_tdata;
  wire [10:0] egr0_tid;
  wire egr0_tlast;
  wire egr1_tvalid;
  wire [511:0] egr1_tdata;
  wire [10:0] egr1_tid;
  wire egr1_tlast;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;
  wire [7:0][255:0] tx_data;
  wire [7:0][31:0] tx_marker;
  wire [7:0] tx_valid;
  wire [23:0] scan_out;

  rob_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ing_tvalid(1'b0),
    .ing_tready(ing_tready),
    .ing_tdata('0),
    .ing_tdest('0),
    .ing_tuser('0),
    .ing_tlast(1'b0),
    .egr0_tvalid(egr0_tvalid),
    .egr0_tready(1'b1),
    .egr0_tdata(egr0_tdata),
    .egr0_tid(egr0_tid),
    .egr0_tlast(egr0_tlast),
    .egr1_tvalid(egr1_tvalid),
    .egr1_tready(1'b1),
    .egr1_tdata(egr1_tdata),
    .egr1_tid(egr1_tid),
    .egr1_tlast(egr1_tlast),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .p0_rx_clk(rx_clk[0]), .p0_rx_rst_n(rx_rst_n[0]), .p0_rx_data(rx_data[0]), .p0_rx_marker(rx_marker[0]),
    .p0_tx_data(tx_data[0]), .p0_tx_marker(tx_marker[0]), .p0_tx_valid(tx_valid[0]), .p0_tx_ready(tx_ready[0]),
    .p1_rx_clk(rx_clk[1]), .p1_rx_rst_n(rx_rst_n[1]), .p1_rx_data(rx_data[1]), .p1_rx_marker(rx_marker[1]),
    .p1_tx_data(tx_data[1]), .p1_tx_marker(tx_marker[1]), .p1_tx_valid(tx_valid[1]), .p1_tx_ready(tx_ready[1]),
    .p2_rx_clk(rx_clk[2]), .p2_rx_rst_n(rx_rst_n[2]), .p2_rx_data(rx_data[2]), .p2_rx_marker(rx_marker[2]),
    .p2_tx_data(tx_data[2]), .p2_tx_marker(tx_marker[2]), .p2_tx_valid(tx_valid[2]), .p2_tx_ready(tx_ready[2]),
    .p3_rx_clk(rx_clk[3]), .p3_rx_rst_n(rx_rst_n[3]), .p3_rx_data(rx_data[3]), .p3_rx_marker(rx_marker[3]),
    .p3_tx_data(tx_data[3]), .p3_tx_marker(tx_marker[3]), .p3_tx_valid(tx_valid[3]), .p3_tx_ready(tx_ready[3]),
    .p4_rx_clk(rx_clk[4]), .p4_rx_rst_n(rx_rst_n[4]), .p4_rx_data(rx_data[4]), .p4_rx_marker(rx_marker[4]),
    .p4_tx_data(tx_data[4]), .p4_tx_marker(tx_marker[4]), .p4_tx_valid(tx_valid[4]), .p4_tx_ready(tx_ready[4]),
    .p5_rx_clk(rx_clk[5]), .p5_rx_rst_n(rx_rst_n[5]), .p5_rx_data(rx_data[5]), .p5_rx_marker(rx_marker[5]),
    .p5_tx_data(tx_data[5]), .p5_tx_marker(tx_marker[5]), .p5_tx_valid(tx_valid[5]), .p5_tx_ready(tx_ready[5]),
    .p6_rx_clk(rx_clk[6]), .p6_rx_rst_n(rx_rst_n[6]), .p6_rx_data(rx_data[6]), .p6_rx_marker(rx_marker[6]),
    .p6_tx_data(tx_data[6]), .p6_tx_marker(tx_marker[6]), .p6_tx_valid(tx_valid[6]), .p6_tx_ready(tx_ready[6]),
    .p7_rx_clk(rx_clk[7]), .p7_rx_rst_n(rx_rst_n[7]), .p7_rx_data(rx_data[7]), .p7_rx_marker(rx_marker[7]),
    .p7_tx_data(tx_data[7]), .p7_tx_marker(tx_marker[7]), .p7_tx_valid(tx_valid[7]), .p7_tx_ready(tx_ready[7]),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // WATCHED OUTPUTS
  localparam int WATCHED = 26;
  string names [WATCHED];
  int unknown [WATCHED];
  longint first [WATCHED];
  logic [WATCHED-1:0] is_unknown;

  always_comb begin
    is_unknown[0] = $isunknown(ing_tready);
    is_unknown[1] = $isunknown(egr0_tvalid);
    is_unknown[2] = $isunknown(egr0_tlast);
    is_unknown[3] = $isunknown(egr0_tid);
    is_unknown[4] = $isunknown(egr1_tvalid);
    is_unknown[5] = $isunknown(egr1_tlast);
    is_unknown[6] = $isunknown(egr1_tid);
    is_unknown[7] = $isunknown(ahb_hreadyout);
    is_unknown[8] = $isunknown(ahb_hresp);
    is_unknown[9] = $isunknown(ahb_irq);
    for (int port = 0; port < 8; port++) begin
      is_unknown[10 + port] = $isunknown(tx_valid[port]);
      is_unknown[18 + port] = $isunknown(tx_marker[port]);
    end
  end

  initial begin
    names[0] = "ing_tready";
    names[1] = "egr0_tvalid";
    names[2] = "egr0_tlast";
    names[3] = "egr0_tid";
    names[4] = "egr1_tvalid";
    names[5] = "egr1_tlast";
    names[6] = "egr1_tid";
    names[7] = "ahb_hreadyout";
    names[8] = "ahb_hresp";
    names[9] = "ahb_irq";
    for (int port = 0; port < 8; port++) begin
      names[10 + port] = $sformatf("p%0d_tx_valid", port);
      names[18 + port] = $sformatf("p%0d_tx_marker", port);
    end
  end

  // SEQUENCE
  // Outputs are sampled on every falling core_clk edge from the 16th cycle of reset on, when the reset has
  // reached every flop, through the release and RUN_CYCLES after it. The design's assertions are held off
  // until then, because an assertion disabled by a reset that is still X fails in four-state simulation.
  int samples = 0;

  initial begin
    $assertoff(0, dut);
    foreach (unknown[index]) begin
      unknown[index] = 0;
      first[index] = -1;
    end

    repeat (RESET_CYCLES / 2) @(posedge core_clk);
    rx_rst_n = '1;
    repeat (RESET_CYCLES / 2) @(posedge core_clk);
    core_rst_n = 1;
    fab_rst_n = 1;
    repeat (RUN_CYCLES) @(posedge core_clk);

    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index] == 0) begin
        $display("%s PASS  0 of %0d samples X or Z", names[index], samples);
      end else begin
        $display("%s FAIL  %0d of %0d samples X or Z, first at %0d ps", names[index], unknown[index],
                 samples, first[index]);
      end
    end
    $display("BENCH DONE %0d samples from %0d ps", samples, FIRST_SAMPLE * 2 * CORE_HALF);
    $finish;
  end

  int cycle = 0;

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == FIRST_SAMPLE) begin
      $asserton(0, dut);
    end
    if (cycle >= FIRST_SAMPLE) begin
      samples <= samples + 1;
      for (int index = 0; index < WATCHED; index++) begin
        if (is_unknown[index]) begin
          unknown[index] <= unknown[index] + 1;
          if (first[index] < 0) begin
            first[index] <= $time;
          end
        end
      end
    end
  end

endmodule
