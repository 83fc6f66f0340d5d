module rob_top_read_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;

  // CLOCKS
  // Rising core edges fall on core_half_ps + k * core_period_ps and rising fabric edges on
  // FABRIC_START_PS + 2000 * k, which the read below uses to place its events. The lane clock starts 1 ps
  // late, so that no lane edge meets a core edge.
  localparam longint FABRIC_START_PS = 1250;

  longint core_half_ps = 339;
  longint core_period_ps = 678;
  logic   core_clk = 0;
  logic   fab_clk = 0;
  logic   lane_clk = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ps = longint'(period_ns * 500.0);
      core_period_ps = 2 * core_half_ps;
    end
    forever begin
      #(core_half_ps);
      core_clk = !core_clk;
    end
  end

  initial begin
    #(FABRIC_START_PS - 1000);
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
  logic            core_rst_n = 0;
  logic            fab_rst_n = 0;
  logic [7:0][7:0] lane_rst_n = '0;
  logic            ahb_hsel = 0;
  logic [11:0]     ahb_haddr = '0;
  logic [1:0]      ahb_htrans = 2'b00;
  wire  [31:0]     ahb_hrdata;
  wire             ahb_hreadyout;
  wire             ahb_hresp;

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
    .p0_rx_rst_n(lane_rst_n[0]),
    .p0_rx_data(256'd0),
    .p0_rx_marker(32'd0),
    .p0_tx_data(),
    .p0_tx_marker(),
    .p0_tx_valid(),
    .p0_tx_ready(1'b1),
    .p1_rx_clk({8{lane_clk}}),
    .p1_rx_rst_n(lane_rst_n[1]),
    .p1_rx_data(256'd0),
    .p1_rx_marker(32'd0),
    .p1_tx_data(),
    .p1_tx_marker(),
    .p1_tx_valid(),
    .p1_tx_ready(1'b1),
    .p2_rx_clk({8{lane_clk}}),
    .p2_rx_rst_n(lane_rst_n[2]),
    .p2_rx_data(256'd0),
    .p2_rx_marker(32'd0),
    .p2_tx_data(),
    .p2_tx_marker(),
    .p2_tx_valid(),
    .p2_tx_ready(1'b1),
    .p3_rx_clk({8{lane_clk}}),
    .p3_rx_rst_n(lane_rst_n[3]),
    .p3_rx_data(256'd0),
    .p3_rx_marker(32'd0),
    .p3_tx_data(),
    .p3_tx_marker(),
    .p3_tx_valid(),
    .p3_tx_ready(1'b1),
    .p4_rx_clk({8{lane_clk}}),
    .p4_rx_rst_n(lane_rst_n[4]),
    .p4_rx_data(256'd0),
    .p4_rx_marker(32'd0),
    .p4_tx_data(),
    .p4_tx_marker(),
    .p4_tx_valid(),
    .p4_tx_ready(1'b1),
    .p5_rx_clk({8{lane_clk}}),
    .p5_rx_rst_n(lane_rst_n[5]),
    .p5_rx_data(256'd0),
    .p5_rx_marker(32'd0),
    .p5_tx_data(),
    .p5_tx_marker(),
    .p5_tx_valid(),
    .p5_tx_ready(1'b1),
    .p6_rx_clk({8{lane_clk}}),
    .p6_rx_rst_n(lane_rst_n[6]),
    .p6_rx_data(256'd0),
    .p6_rx_marker(32'd0),
    .p6_tx_data(),
    .p6_tx_marker(),
    .p6_tx_valid(),
    .p6_tx_ready(1'b1),
    .p7_rx_clk({8{lane_clk}}),
    .p7_rx_rst_n(lane_rst_n[7]),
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

  int failures = 0;

  // REGISTER READ
  // Called at a falling fabric edge. The bridge takes the address phase, and raises its request, on the next
  // rising edge.
  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(posedge fab_clk);
    if (ahb_hreadyout !== 1'b1) begin
      failures++;
      $display("BENCH FAIL t=%0t: the bridge is busy at a read of %h", $time, address);
    end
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
      failures++;
      $display("BENCH FAIL t=%0t: a read of %h ends with hreadyout %b and hresp %b", $time, address, ahb_hreadyout,
               ahb_hresp);
    end
  endtask

  task automatic wait_lanes_up();
    logic [31:0] data;
    int          reads;
    reads = 0;
    do begin
      repeat (20) @(negedge fab_clk);
      read(REG_LANE_UP, data);
      reads++;
    end while (data !== '1 && reads < 20);
    if (data !== '1) begin
      $error("BENCH FAIL LANE_UP_0 stays at %h", data);
      $finish;
    end
    repeat (10) @(negedge fab_clk);
  endtask

  // READ TIMING
  // The read is placed so that first_edge_ps, the first core edge after the fabric edge that raises its request,
  // is at least 40 ps from that fabric edge. As in the register block's own bench, the access is then taken on
  // the edge three cycles after first_edge_ps and the read returns the register as it stands after that edge.
  // Lane 0 of port 0 is reset half a core cycle before the edge offset cycles from first_edge_ps, and its
  // LANE_UP bit falls on the edge seven cycles later: the buffer's core reset flop, running, the deskew's
  // lane_up, four link stages to the middle and the register block's input stage.
  task automatic probe(input int offset);
    longint      sample_ps;
    longint      first_edge_ps;
    longint      drop_ps;
    logic [31:0] data;
    logic [31:0] due;
    forever begin
      @(negedge fab_clk);
      sample_ps = $time + 9000;
      first_edge_ps = core_half_ps + ((sample_ps - core_half_ps) / core_period_ps + 1) * core_period_ps;
      if (first_edge_ps - sample_ps >= 40 && first_edge_ps - sample_ps <= core_period_ps - 40) begin
        break;
      end
    end
    drop_ps = first_edge_ps + offset * core_period_ps - core_half_ps;
    fork
      begin
        #(drop_ps - $time);
        lane_rst_n[0][0] = 0;
      end
      begin
        #(sample_ps - 1000 - $time);
        read(REG_LANE_UP, data);
      end
    join
    due = {31'h7FFF_FFFF, offset + 7 > 3};  // still up when it falls after the access edge
    if (data !== due) begin
      failures++;
      $display("BENCH FAIL lane reset %0d core cycles from the read: LANE_UP_0 reads %h where %h was due", offset,
               data, due);
    end
    lane_rst_n[0][0] = 1;
    wait_lanes_up();
  endtask

  // RUN
  initial begin
    #5000;
    lane_rst_n = '1;
    #20000;
    core_rst_n = 1;
    fab_rst_n = 1;
    wait_lanes_up();
    for (int round = 0; round < 2; round++) begin
      for (int offset = -7; offset <= 0; offset++) begin
        probe(offset);
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #(20_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
