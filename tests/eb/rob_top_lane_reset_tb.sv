module rob_top_lane_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;

  // CLOCKS
  // The lane clock starts 1 ps late, so that no lane edge meets a core edge. Each lane clock of port 4 can be
  // stopped while it is low.
  int   core_half_ps = 339;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic lane_clk = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ps = int'(period_ns * 500.0);
    end
    forever begin
      #(core_half_ps);
      core_clk = !core_clk;
    end
  end

  initial begin
    #250;
    forever begin
      #1000;
      fab_clk = !fab_clk;
    end
  end

  initial begin
    #1;
    forever begin
      #714;
      lane_clk = !lane_clk;
    end
  end

  // TOP
  logic         core_rst_n = 0;
  logic         fab_rst_n = 0;
  logic [7:0]   port4_running = '1;
  logic [7:0]   port4_rst_n = '0;
  logic [255:0] rx_data = '0;
  logic [31:0]  rx_marker = '0;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  rob_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ing_tvalid(1'b0),
    .ing_tready(),
    .ing_tdata(512'd0),
    .ing_tdest(8'd0),
    .ing_tuser(1'b0),
    .ing_tlast(1'b0),
    .egr0_tvalid(),
    .egr0_tready(1'b1),
    .egr0_tdata(),
    .egr0_tid(),
    .egr0_tlast(),
    .egr1_tvalid(),
    .egr1_tready(1'b1),
    .egr1_tdata(),
    .egr1_tid(),
    .egr1_tlast(),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(),
    .p0_rx_clk({8{lane_clk}}),
    .p0_rx_rst_n(8'hFF),
    .p0_rx_data(256'd0),
    .p0_rx_marker(32'd0),
    .p0_tx_data(),
    .p0_tx_marker(),
    .p0_tx_valid(),
    .p0_tx_ready(1'b1),
    .p1_rx_clk({8{lane_clk}}),
    .p1_rx_rst_n(8'hFF),
    .p1_rx_data(256'd0),
    .p1_rx_marker(32'd0),
    .p1_tx_data(),
    .p1_tx_marker(),
    .p1_tx_valid(),
    .p1_tx_ready(1'b1),
    .p2_rx_clk({8{lane_clk}}),
    .p2_rx_rst_n(8'hFF),
    .p2_rx_data(256'd0),
    .p2_rx_marker(32'd0),
    .p2_tx_data(),
    .p2_tx_marker(),
    .p2_tx_valid(),
    .p2_tx_ready(1'b1),
    .p3_rx_clk({8{lane_clk}}),
    .p3_rx_rst_n(8'hFF),
    .p3_rx_data(256'd0),
    .p3_rx_marker(32'd0),
    .p3_tx_data(),
    .p3_tx_marker(),
    .p3_tx_valid(),
    .p3_tx_ready(1'b1),
    .p4_rx_clk({8{lane_clk}} & port4_running),
    .p4_rx_rst_n(port4_rst_n),
    .p4_rx_data(rx_data),
    .p4_rx_marker(rx_marker),
    .p4_tx_data(),
    .p4_tx_marker(),
    .p4_tx_valid(),
    .p4_tx_ready(1'b1),
    .p5_rx_clk({8{lane_clk}}),
    .p5_rx_rst_n(8'hFF),
    .p5_rx_data(256'd0),
    .p5_rx_marker(32'd0),
    .p5_tx_data(),
    .p5_tx_marker(),
    .p5_tx_valid(),
    .p5_tx_ready(1'b1),
    .p6_rx_clk({8{lane_clk}}),
    .p6_rx_rst_n(8'hFF),
    .p6_rx_data(256'd0),
    .p6_rx_marker(32'd0),
    .p6_tx_data(),
    .p6_tx_marker(),
    .p6_tx_valid(),
    .p6_tx_ready(1'b1),
    .p7_rx_clk({8{lane_clk}}),
    .p7_rx_rst_n(8'hFF),
    .p7_rx_data(256'd0),
    .p7_rx_marker(32'd0),
    .p7_tx_data(),
    .p7_tx_marker(),
    .p7_tx_valid(),
    .p7_tx_ready(1'b1),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out()
  );

  // PEER
  // The lanes of port 4 carry the stream of the partition's lane reset bench: a marker every 48 words and
  // otherwise start, data and idle words in turn, so that words 16 apart have different codes.
  localparam logic [11:0] PORT4_FRAMING = REG_ERRORS + 12'h080 + 12'(4 * ERR_FRAMING);
  localparam logic [11:0] PORT4_OVERFLOW = REG_ERRORS + 12'h080 + 12'(4 * ERR_OVERFLOW);

  int position [8];

  function automatic logic [35:0] stream_word(int index, int lane);
    if (index % 48 == 0) begin
      return {MK_ALIGN, 16'd0, ALIGN_TAG, 8'(lane)};
    end
    case (index % 3)
      1: return {MK_START, 32'(index)};
      2: return {MK_DATA, 32'(index)};
      default: return {MK_IDLE, 32'(index)};
    endcase
  endfunction

  always @(negedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (port4_running[lane]) begin
        {rx_marker[4*lane +: 4], rx_data[32*lane +: 32]} <= stream_word(position[lane], lane);
        position[lane] <= position[lane] + 1;
      end
    end
  end

  int failures = 0;

  // REGISTER READ
  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge fab_clk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 40);
    data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $error("BENCH FAIL a read of %h ends with hreadyout %b and hresp %b", address, ahb_hreadyout, ahb_hresp);
      $finish;
    end
  endtask

  // LANE RESET ON FULL BUFFERS
  // The partition's lane reset bench on port 4, judged by its error counters. Lane 7 stops for 15 lane cycles,
  // and the lanes' reset falls delay_ps after the falling lane edge before the second lane edge after lane 7
  // restarts, where lanes 0 to 6 would write over their oldest word. The stop starts at each write entry. No
  // framing error may follow, and in most cases the overflow counter shows that the buffers were full.
  localparam int DEPTH = EB_DEPTH_DEFAULT;

  int full_cases = 0;
  int cases = 0;

  task automatic reset_on_full(input int entry, input int turn, input int delay_ps);
    logic [31:0] status;
    logic [31:0] framing;
    logic [31:0] framing_after;
    logic [31:0] overflow;
    logic [31:0] overflow_after;
    int          reads;
    port4_rst_n = '0;
    port4_running = '1;
    repeat (10) @(negedge core_clk);
    foreach (position[lane]) begin
      position[lane] = 1;
    end
    @(negedge lane_clk);
    port4_rst_n = '1;
    reads = 0;
    do begin
      read(REG_ALIGN_STATUS, status);
      reads++;
    end while (status[4] !== 1'b1 && reads < 100);
    if (status[4] !== 1'b1) begin
      $error("BENCH FAIL port 4 does not align");
      $finish;
    end
    read(PORT4_FRAMING, framing);
    read(PORT4_OVERFLOW, overflow);
    do begin
      @(negedge lane_clk);
    end while (position[0] % DEPTH != entry);
    repeat (DEPTH * turn) @(negedge lane_clk);
    port4_running[7] = 0;
    repeat (15) @(negedge lane_clk);
    port4_running[7] = 1;
    @(negedge lane_clk);
    #(delay_ps);
    port4_rst_n = '0;
    repeat (20) @(negedge core_clk);
    read(PORT4_FRAMING, framing_after);
    read(PORT4_OVERFLOW, overflow_after);
    cases++;
    full_cases += int'(overflow_after != overflow);
    if (framing_after != framing) begin
      failures++;
      $display("BENCH FAIL entry %0d, turn %0d, reset %0d ps after the lane edge: %0d framing errors", entry, turn, delay_ps,
               framing_after - framing);
    end
  endtask

  // RUN
  initial begin
    #20000;
    core_rst_n = 1;
    fab_rst_n = 1;
    repeat (100) @(negedge core_clk);
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int turn = 0; turn < 3; turn++) begin
        reset_on_full(entry, turn, 476);
        reset_on_full(entry, turn, 595);
      end
    end
    $display("%0d of %0d cases reached full buffers", full_cases, cases);
    if (2 * full_cases < cases) begin
      failures++;
      $display("BENCH FAIL the cases no longer reach full buffers");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #(60_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
