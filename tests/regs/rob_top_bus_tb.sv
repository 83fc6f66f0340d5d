module rob_top_bus_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;

  // CLOCKS
  // Nominal periods. A fabric cycle is 644 ps short of three core cycles, so the phase of the two clocks moves
  // by 34 ps a fabric cycle and every access below meets another phase.
  logic core_clk = 0;
  logic fab_clk = 0;
  logic lane_clk = 0;

  initial forever #339 core_clk = !core_clk;
  initial begin
    #250;
    forever #1000 fab_clk = !fab_clk;
  end
  initial begin
    #1;
    forever #714 lane_clk = !lane_clk;
  end

  // TOP
  logic            core_rst_n = 0;
  logic            fab_rst_n = 0;
  logic [7:0][7:0] lane_rst_n = '0;
  logic            ahb_hsel = 0;
  logic [11:0]     ahb_haddr = '0;
  logic [1:0]      ahb_htrans = 2'b00;
  logic            ahb_hwrite = 0;
  logic [31:0]     ahb_hwdata = '0;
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
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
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


  // BUS MASTER
  // Signals change at falling fabric edges. An address phase driven at one falling edge is sampled on the next
  // rising edge. The data phase is then counted in rising edges until the one that sees ahb_hreadyout high.
  int failures = 0;

  task automatic address(input logic write, input logic [11:0] where);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = where;
  endtask

  task automatic no_address();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
  endtask

  // Waits for the end of a data phase whose address phase was sampled on the last rising edge. With next set,
  // the next access's address phase is driven during this data phase (pipelined), else it is cleared.
  task automatic data_phase(input logic [31:0] wdata, input logic next_valid, input logic next_write,
                            input logic [11:0] next_where, output int waits, output logic error,
                            output logic [31:0] rdata);
    @(negedge fab_clk);
    ahb_hwdata = wdata;
    if (next_valid) begin
      address(next_write, next_where);
    end else begin
      no_address();
    end
    waits = 0;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 40) begin
        $error("BENCH FAIL watchdog on a data phase");
        $finish;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic single(input logic write, input logic [11:0] where, input logic [31:0] wdata, output int waits,
                        output logic error, output logic [31:0] rdata);
    @(negedge fab_clk);
    address(write, where);
    @(posedge fab_clk);
    data_phase(wdata, 0, 0, '0, waits, error, rdata);
  endtask

  // FIGURES
  int lowest [string];
  int highest [string];

  function automatic void note(input string kind, input int waits, input int low, input int high);
    if (waits < low || waits > high) begin
      failures++;
      $display("BENCH FAIL %s: %0d wait states, outside %0d to %0d", kind, waits, low, high);
    end
    if (!lowest.exists(kind)) begin
      lowest[kind] = waits;
      highest[kind] = waits;
    end else begin
      if (waits < lowest[kind]) lowest[kind] = waits;
      if (waits > highest[kind]) highest[kind] = waits;
    end
  endfunction

  function automatic void expect_okay(input string kind, input logic error);
    if (error !== 1'b0) begin
      failures++;
      $display("BENCH FAIL %s ends with ERROR", kind);
    end
  endfunction

  // CASES
  // Back to back: the second access's address phase in the cycle after the first's last data cycle, or in that
  // last cycle itself.
  task automatic back_to_back(input logic first_write, input logic second_write, input logic pipelined,
                              input int gap);
    int          waits;
    logic        error;
    logic [31:0] rdata;
    string       kind;
    repeat (gap) @(negedge fab_clk);
    address(first_write, REG_INT_ENABLE);
    @(posedge fab_clk);
    data_phase(32'h00FF_0000 + gap, pipelined, second_write, REG_INT_ENABLE, waits, error, rdata);
    note($sformatf("%s, previous handshake closed", first_write ? "write" : "read"), waits, 4 + first_write,
         5 + first_write);
    expect_okay("first access", error);
    if (pipelined) begin
      data_phase(32'h00AB_0000 + gap, 0, 0, '0, waits, error, rdata);
    end else begin
      single(second_write, REG_INT_ENABLE, 32'h00AB_0000 + gap, waits, error, rdata);
    end
    kind = $sformatf("%s after a %s, address phase %s", second_write ? "write" : "read", first_write ? "write" : "read",
                     pipelined ? "in its last cycle" : "in the next cycle");
    note(kind, waits, 6 + pipelined, 7 + pipelined);
    expect_okay(kind, error);
  endtask

  // Fabric reset held for hold cycles and released at a falling edge. The first access is sampled on the rising
  // edge `start` cycles later. With abandon set, a read (1) or write (2) is in flight when the reset asserts. An
  // access that gets ERROR is followed by another, its address phase in the second ERROR cycle when pipelined is
  // set, else in the cycle after.
  task automatic fabric_reset(input int hold, input int start, input int abandon, input int gap, input logic write,
                              input logic pipelined);
    int          waits;
    logic        error;
    logic [31:0] rdata;
    string       kind;
    int          edge_count;
    repeat (gap) @(negedge fab_clk);
    if (abandon != 0) begin
      address(abandon == 2, REG_INT_ENABLE);
      @(posedge fab_clk);
      @(negedge fab_clk);
      ahb_hwdata = 32'h0000_1234;
      no_address();
      repeat (gap % 5) @(posedge fab_clk);
    end
    @(negedge fab_clk);
    fab_rst_n = 0;
    no_address();
    repeat (hold) @(negedge fab_clk);
    fab_rst_n = 1;
    repeat (start - 1) @(negedge fab_clk);
    address(write, REG_INT_ENABLE);
    @(posedge fab_clk);
    edge_count = start;
    if (start <= 2) begin
      data_phase(32'h0000_5678, pipelined, write, REG_INT_ENABLE, waits, error, rdata);
      if (!error || waits != 1) begin
        failures++;
        $display("BENCH FAIL an access on edge %0d after a fabric reset gets no ERROR", start);
      end
      edge_count = start + 2;
      if (!pipelined) begin
        @(negedge fab_clk);
        address(write, REG_INT_ENABLE);
        @(posedge fab_clk);
        edge_count++;
      end
    end
    kind = $sformatf("%s fabric reset%s, %s%s sampled on edge %0d after the release", hold > 4 ? "long" : "short",
                     abandon == 0 ? "" : abandon == 1 ? " abandoning a read" : " abandoning a write",
                     write ? "write" : "read", start <= 2 ? " after an ERROR" : "", edge_count);
    data_phase(32'h0000_9ABC, 0, 0, '0, waits, error, rdata);
    if (edge_count <= 7) begin
      note(kind, waits, 12 - edge_count, 13 - edge_count);
    end else begin
      note(kind, waits, 4 + write, 5 + write);
    end
    expect_okay(kind, error);
    repeat (20) @(negedge fab_clk);
  endtask

  // Core reset asserted offset_ps after the address phase of a read or write of EGRESS_MAP, which holds 0x55.
  // Reports the response, the read data and the fabric edges from the reset to the end of the access.
  task automatic core_reset(input logic write, input int offset_ps);
    int          waits;
    logic        error;
    logic [31:0] rdata;
    longint      fall_ps;
    longint      end_ps;
    int          after;
    single(1, REG_EGRESS_MAP, 32'h55, waits, error, rdata);
    repeat (3) @(negedge fab_clk);
    address(write, REG_EGRESS_MAP);
    @(posedge fab_clk);
    fork
      begin
        #(offset_ps);
        core_rst_n = 0;
        fall_ps = $time;
      end
      begin
        data_phase(32'h66, 0, 0, '0, waits, error, rdata);
        end_ps = $time;
      end
    join
    // fabric edges from the reset's fall to the rising edge that ends the access
    after = int'((end_ps - fall_ps + 1999) / 2000);
    if (end_ps > fall_ps) begin
      $display("core reset %0d ps after the address phase of a %s: %s%s, %0d waits%s", offset_ps,
               write ? "write" : "read", error ? "ERROR" : "OKAY",
               (!write && !error) ? $sformatf(" with %h", rdata) : "", waits,
               error ? "" : $sformatf(", ended on the fabric edge %0d after the reset fell", after));
    end
    if (end_ps > fall_ps && !error) begin
      note($sformatf("%s OKAY after the core reset fell, fabric edges from the fall", write ? "write" : "read"),
           after, 1, 5);
    end
    if (!write && !error && rdata !== 32'h55) begin
      failures++;
      $display("BENCH FAIL a read that ends OKAY returns %h", rdata);
    end
    repeat (20) @(negedge core_clk);
    core_rst_n = 1;
    do begin
      repeat (5) @(negedge fab_clk);
      single(0, REG_EGRESS_MAP, 0, waits, error, rdata);
    end while (error);
    if (rdata !== 32'hAA) begin
      failures++;
      $display("BENCH FAIL EGRESS_MAP reads %h after the core reset", rdata);
    end
  endtask

  // RUN
  initial begin
    #5000;
    lane_rst_n = '1;
    #20000;
    core_rst_n = 1;
    fab_rst_n = 1;
    #40000;
    for (int gap = 12; gap < 32; gap++) begin
      for (int kind = 0; kind < 8; kind++) begin
        back_to_back(kind[0], kind[1], kind[2], gap);
      end
    end
    for (int gap = 0; gap < 24; gap++) begin
      for (int start = 1; start <= 8; start++) begin
        for (int abandon = 0; abandon <= 2; abandon++) begin
          fabric_reset(abandon == 0 ? 20 : 1 + gap % 2, start, abandon, gap, 0, gap[1]);
          fabric_reset(abandon == 0 ? 20 : 1 + gap % 2, start, abandon, gap, 1, gap[1]);
        end
      end
    end
    for (int offset_ps = 0; offset_ps < 16000; offset_ps += 111) begin
      core_reset(0, offset_ps + 7);
      core_reset(1, offset_ps + 7);
    end
    foreach (lowest[kind]) begin
      $display("%s: %0d to %0d", kind, lowest[kind], highest[kind]);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #(1_000_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
