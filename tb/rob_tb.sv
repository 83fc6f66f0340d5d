module rob_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;
  import rob_model::*;
  import rob_peer_pkg::*;

  // CLOCKS AND RESETS
  real  core_period_ns = 0.678;
  int   core_half_ps = 339;
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic fab_clk = 0;
  logic fab_rst_n = 0;
  logic test_clk = 0;
  logic test_mode = 0;
  bit   test_clock_on = 0;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;

  // LANES AND TRANSMIT PINS
  logic [7:0]   rx_clk [8];
  logic [7:0]   rx_rst_n [8];
  logic [255:0] rx_data [8];
  logic [31:0]  rx_marker [8];
  wire  [255:0] tx_data [8];
  wire  [31:0]  tx_marker [8];
  wire          tx_valid [8];
  logic         tx_ready [8];

  // STREAMS
  logic         ing_tvalid = 0;
  wire          ing_tready;
  logic [511:0] ing_tdata = '0;
  logic [7:0]   ing_tdest = '0;
  logic [0:0]   ing_tuser = '0;
  logic         ing_tlast = 0;
  wire          egr0_tvalid;
  logic         egr0_tready = 0;
  wire  [511:0] egr0_tdata;
  wire  [10:0]  egr0_tid;
  wire          egr0_tlast;
  wire          egr1_tvalid;
  logic         egr1_tready = 0;
  wire  [511:0] egr1_tdata;
  wire  [10:0]  egr1_tid;
  wire          egr1_tlast;

  // REGISTER BUS
  wire          ahb_hsel;
  wire  [11:0]  ahb_haddr;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire  [31:0]  ahb_hwdata;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          ahb_irq;

  rob_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ing_tvalid(ing_tvalid),
    .ing_tready(ing_tready),
    .ing_tdata(ing_tdata),
    .ing_tdest(ing_tdest),
    .ing_tuser(ing_tuser),
    .ing_tlast(ing_tlast),
    .egr0_tvalid(egr0_tvalid),
    .egr0_tready(egr0_tready),
    .egr0_tdata(egr0_tdata),
    .egr0_tid(egr0_tid),
    .egr0_tlast(egr0_tlast),
    .egr1_tvalid(egr1_tvalid),
    .egr1_tready(egr1_tready),
    .egr1_tdata(egr1_tdata),
    .egr1_tid(egr1_tid),
    .egr1_tlast(egr1_tlast),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .p0_rx_clk(rx_clk[0]),
    .p0_rx_rst_n(rx_rst_n[0]),
    .p0_rx_data(rx_data[0]),
    .p0_rx_marker(rx_marker[0]),
    .p0_tx_data(tx_data[0]),
    .p0_tx_marker(tx_marker[0]),
    .p0_tx_valid(tx_valid[0]),
    .p0_tx_ready(tx_ready[0]),
    .p1_rx_clk(rx_clk[1]),
    .p1_rx_rst_n(rx_rst_n[1]),
    .p1_rx_data(rx_data[1]),
    .p1_rx_marker(rx_marker[1]),
    .p1_tx_data(tx_data[1]),
    .p1_tx_marker(tx_marker[1]),
    .p1_tx_valid(tx_valid[1]),
    .p1_tx_ready(tx_ready[1]),
    .p2_rx_clk(rx_clk[2]),
    .p2_rx_rst_n(rx_rst_n[2]),
    .p2_rx_data(rx_data[2]),
    .p2_rx_marker(rx_marker[2]),
    .p2_tx_data(tx_data[2]),
    .p2_tx_marker(tx_marker[2]),
    .p2_tx_valid(tx_valid[2]),
    .p2_tx_ready(tx_ready[2]),
    .p3_rx_clk(rx_clk[3]),
    .p3_rx_rst_n(rx_rst_n[3]),
    .p3_rx_data(rx_data[3]),
    .p3_rx_marker(rx_marker[3]),
    .p3_tx_data(tx_data[3]),
    .p3_tx_marker(tx_marker[3]),
    .p3_tx_valid(tx_valid[3]),
    .p3_tx_ready(tx_ready[3]),
    .p4_rx_clk(rx_clk[4]),
    .p4_rx_rst_n(rx_rst_n[4]),
    .p4_rx_data(rx_data[4]),
    .p4_rx_marker(rx_marker[4]),
    .p4_tx_data(tx_data[4]),
    .p4_tx_marker(tx_marker[4]),
    .p4_tx_valid(tx_valid[4]),
    .p4_tx_ready(tx_ready[4]),
    .p5_rx_clk(rx_clk[5]),
    .p5_rx_rst_n(rx_rst_n[5]),
    .p5_rx_data(rx_data[5]),
    .p5_rx_marker(rx_marker[5]),
    .p5_tx_data(tx_data[5]),
    .p5_tx_marker(tx_marker[5]),
    .p5_tx_valid(tx_valid[5]),
    .p5_tx_ready(tx_ready[5]),
    .p6_rx_clk(rx_clk[6]),
    .p6_rx_rst_n(rx_rst_n[6]),
    .p6_rx_data(rx_data[6]),
    .p6_rx_marker(rx_marker[6]),
    .p6_tx_data(tx_data[6]),
    .p6_tx_marker(tx_marker[6]),
    .p6_tx_valid(tx_valid[6]),
    .p6_tx_ready(tx_ready[6]),
    .p7_rx_clk(rx_clk[7]),
    .p7_rx_rst_n(rx_rst_n[7]),
    .p7_rx_data(rx_data[7]),
    .p7_rx_marker(rx_marker[7]),
    .p7_tx_data(tx_data[7]),
    .p7_tx_marker(tx_marker[7]),
    .p7_tx_valid(tx_valid[7]),
    .p7_tx_ready(tx_ready[7]),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The block's own clock muxes move the bus side to test_clk in test mode, so the bus master follows.
  wire bus_clk = test_mode ? test_clk : fab_clk;
  wire core_root_clk = test_mode ? test_clk : core_clk;

  rob_ahb_master u_ahb (
    .fab_clk(bus_clk),
    .fab_rst_n(fab_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  // BENCH STATE
  scoreboard board;
  rob_peer   peer [8];
  string     test_name = "workload";
  bit        setup_done = 0;
  bit        judge = 0;
  longint    cycle = 0;
  int        reset_cycles = 0;
  int        watchdog_us = 30;
  bit        nominal_clock = 1;

  longint    lane_period_fs [8][8];
  longint    lane_phase_fs [8][8];
  int        lane_stop [8][8] = '{default: '{default: 0}};
  int        cut_lane [8] = '{default: -1};
  int        cut_edges [8][8] = '{default: '{default: 0}};
  longint    cut_written_ps [8][8];
  real       tx_rate [8] = '{default: 0.475};
  real       tx_phase [8] = '{default: 0.0};
  bit        tx_hold [8] = '{default: 0};
  int        align_interval = 128;

  beat_t     ingress_queue [$];
  beat_t     ingress_beat;
  bit        ingress_taken = 0;
  longint    ingress_accepted = 0;
  int        ingress_gap_percent = 0;
  int        beat_count = 0;

  int        egress_ready_percent [2] = '{100, 100};
  bit        egress_waiting [2] = '{0, 0};
  logic [523:0] egress_held [2] = '{default: '0};

  // CORE AND FABRIC CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      core_half_ps = int'(core_period_ns * 500.0);
    end
    forever begin
      #(core_half_ps);
      core_clk = !core_clk;
    end
  end

  initial begin
    forever begin
      #1000;
      fab_clk = !fab_clk;
    end
  end

  initial begin
    forever begin
      #2000;
      test_clk = test_clock_on ? !test_clk : 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // LANE CLOCKS
  // Edges are kept in femtoseconds, so the mean period of each lane is exact. Lane 0 of each port
  // is rounded to the picosecond and the other lanes to a 100 ps grid, which bounds the number of
  // distinct event times of the 64 lane clocks and so sets the simulation speed.
  localparam longint LANE_GRID_FS = 100000;

  for (genvar p = 0; p < 8; p++) begin : g_port
    for (genvar l = 0; l < 8; l++) begin : g_lane
      initial begin
        longint    edge_fs;
        longint    now_ps;
        longint    next_ps;
        bit        stopped;
        bit [31:0] data;
        bit [3:0]  marker;
        longint    grid_fs;
        rx_clk[p][l] = 0;
        rx_data[p][32*l +: 32] = '0;
        rx_marker[p][4*l +: 4] = '0;
        wait (setup_done);
        grid_fs = (l == 0) ? 1000 : LANE_GRID_FS;
        now_ps = longint'($time);
        edge_fs = now_ps * 1000 + lane_phase_fs[p][l];
        forever begin
          next_ps = (edge_fs + grid_fs / 2) / grid_fs * (grid_fs / 1000);
          #(next_ps - now_ps);
          now_ps = next_ps;
          stopped = lane_stop[p][l] > 0;
          if (stopped) begin
            lane_stop[p][l]--;
            peer[p].lane_skip(l);
          end else begin
            rx_clk[p][l] = 1;
            if (cut_edges[p][l] > 0) begin
              cut_edges[p][l]--;
              if (cut_edges[p][l] == 0) begin
                cut_written_ps[p][l] = now_ps;
              end
            end
          end
          edge_fs += lane_period_fs[p][l] / 2;
          next_ps = (edge_fs + grid_fs / 2) / grid_fs * (grid_fs / 1000);
          #(next_ps - now_ps);
          now_ps = next_ps;
          if (!stopped) begin
            rx_clk[p][l] = 0;
            peer[p].lane_word(l, data, marker);
            rx_data[p][32*l +: 32] = data;
            rx_marker[p][4*l +: 4] = marker;
            if (cut_lane[p] == l && peer[p].cut_index >= 0 && peer[p].last_index[l] == peer[p].cut_index) begin
              cut_edges[p][l] = 2;
              cut_lane[p] = -1;
            end
          end
          edge_fs += lane_period_fs[p][l] - lane_period_fs[p][l] / 2;
        end
      end
    end
  end

  function automatic longint lane_period(real ppm);
    return longint'(1.0e9 / 700.0 / (1.0 + ppm * 1.0e-6));
  endfunction

  function automatic void set_lane_clock(int port, int lane, real ppm, longint phase_fs);
    lane_period_fs[port][lane] = lane_period(ppm);
    lane_phase_fs[port][lane] = phase_fs % lane_period_fs[port][lane];
  endfunction

  function automatic real random_ppm();
    return real'(int'($urandom_range(600))) - 300.0;
  endfunction

  function automatic longint random_phase();
    return longint'($urandom_range(1428000));
  endfunction

  // TRANSMIT SIDE
  // tx_ready follows the lane word rate of the peer's own transmit clock.
  always @(negedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (tx_hold[p]) begin
        tx_ready[p] <= 0;
      end else begin
        tx_phase[p] += tx_rate[p];
        if (tx_phase[p] >= 1.0) begin
          tx_phase[p] -= 1.0;
          tx_ready[p] <= 1;
        end else begin
          tx_ready[p] <= 0;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (judge) begin
      for (int p = 0; p < 8; p++) begin
        if (tx_valid[p] === 1'b1 && tx_ready[p]) begin
          peer[p].take_word(tx_data[p], tx_marker[p], (align_interval < 16) ? 16 : align_interval);
        end
      end
    end
  end

  // INGRESS SOURCE
  always @(negedge core_clk) begin
    if (!ing_tvalid || ingress_taken) begin
      if (ingress_queue.size() > 0 && (ingress_gap_percent == 0 || $urandom_range(99) >= ingress_gap_percent))
      begin
        ingress_beat = ingress_queue.pop_front();
        ing_tvalid <= 1;
        ing_tdata <= ingress_beat.data;
        ing_tdest <= ingress_beat.dest;
        ing_tuser <= ingress_beat.resend;
        ing_tlast <= ingress_beat.data[28];
      end else begin
        ing_tvalid <= 0;
      end
    end
    ingress_taken = 0;
  end

  always @(posedge core_clk) begin
    if (ing_tvalid && ing_tready === 1'b1) begin
      ingress_taken = 1;
      if (judge) begin
        board.accept_beat(ingress_beat);
        ingress_accepted++;
      end
    end
  end

  // EGRESS SINKS
  always @(negedge core_clk) begin
    egr0_tready <= $urandom_range(99) < egress_ready_percent[0];
    egr1_tready <= $urandom_range(99) < egress_ready_percent[1];
  end

  function automatic void egress_check(int egress, logic valid, logic ready, logic [511:0] data,
                                       logic [10:0] tid, logic last);
    string text;
    if (egress_waiting[egress] && (valid !== 1'b1 || {data, tid, last} !== egress_held[egress])) begin
      bench_fail($sformatf("egress %0d changed or dropped a flit before it was taken", egress));
    end
    egress_waiting[egress] = valid === 1'b1 && !ready;
    egress_held[egress] = {data, tid, last};
    if (valid === 1'b1 && ready) begin
      text = board.deliver(egress, data, tid, last);
      if (text != "") begin
        bench_fail(text);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (judge) begin
      egress_check(0, egr0_tvalid, egr0_tready, egr0_tdata, egr0_tid, egr0_tlast);
      egress_check(1, egr1_tvalid, egr1_tready, egr1_tdata, egr1_tid, egr1_tlast);
    end else begin
      egress_waiting[0] = 0;
      egress_waiting[1] = 0;
    end
  end

  // OUTPUTS DURING CORE RESET
  always @(posedge core_root_clk) begin
    if (!core_rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles > 16) begin
        if (egr0_tvalid !== 1'b0 || egr1_tvalid !== 1'b0) begin
          bench_fail("egress tvalid is not low during core reset");
        end
        if (ing_tready !== 1'b0) begin
          bench_fail("ing_tready is not low during core reset");
        end
        for (int p = 0; p < 8; p++) begin
          if (tx_valid[p] !== 1'b0) begin
            bench_fail($sformatf("port %0d tx_valid is not low during core reset", p));
          end
          if (tx_data[p] !== '0 || tx_marker[p] !== {8{MK_IDLE}}) begin
            bench_fail($sformatf("port %0d does not offer an idle word during core reset", p));
          end
        end
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  // WATCHDOG
  initial begin
    wait (setup_done);
    #(longint'(watchdog_us) * 1000000);
    bench_fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
    $error("BENCH FAIL watchdog");
    $finish;
  end

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    bit error;
    u_ahb.write(address, data, error);
    if (error != expect_error) begin
      bench_fail($sformatf("write %h to %h: response %s", data, address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    u_ahb.read(address, data, error);
    if (error != expect_error) begin
      bench_fail($sformatf("read of %h: response %s", address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      bench_fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  function automatic logic [11:0] error_address(int port, int kind);
    return REG_ERRORS + 12'(32 * port + 4 * kind);
  endfunction

  // Expected counts of -1 are not checked.
  task automatic check_errors(int port, int crc, int framing, int overflow, int duplicate, int window, int stale);
    int expected [6];
    logic [31:0] data;
    expected = '{crc, framing, overflow, duplicate, window, stale};
    for (int k = 0; k < 6; k++) begin
      if (expected[k] >= 0) begin
        reg_read(error_address(port, k), data);
        if (data !== 32'(expected[k])) begin
          bench_fail($sformatf("port %0d error counter %0d reads %0d, expected %0d", port, k, data, expected[k]));
        end
      end
    end
  endtask

  task automatic check_overflow_seen(int port);
    logic [31:0] data;
    reg_read(error_address(port, ERR_OVERFLOW), data);
    if (data == 0) begin
      bench_fail($sformatf("port %0d reports no overflow", port));
    end
  endtask

  // Clearing one counter must leave the others alone, so every counter not yet cleared is read again after
  // each clear.
  task automatic clear_counters_in_turn(int kind, int expected [8]);
    int          order [8];
    int          port;
    logic [31:0] data;
    foreach (order[p]) begin
      order[p] = p;
    end
    order.shuffle();
    for (int step = 0; step < 8; step++) begin
      reg_write(error_address(order[step], kind), 0);
      for (int later = step; later < 8; later++) begin
        port = order[later];
        reg_read(error_address(port, kind), data);
        if (data !== 32'((later == step) ? 0 : expected[port])) begin
          bench_fail($sformatf("port %0d error counter %0d reads %0d after port %0d was cleared", port, kind, data,
                               order[step]));
        end
      end
    end
  endtask

  task automatic check_model_drops(bit [7:0] mask);
    for (int p = 0; p < 8; p++) begin
      if (mask[p]) begin
        check_errors(p, -1, -1, -1, board.rx[p].duplicates, board.rx[p].out_of_window, -1);
      end
    end
  endtask

  // LINK STATUS
  task automatic check_lanes_up();
    reg_expect(REG_LANE_UP, 32'hFFFF_FFFF);
    reg_expect(REG_LANE_UP + 4, 32'hFFFF_FFFF);
  endtask

  // A window is compared only while the block reports it valid.
  task automatic check_peer_windows(bit [7:0] valid);
    for (int p = 0; p < 8; p++) begin
      if (valid[p]) begin
        reg_expect(REG_PEER_WINDOW + 12'(4 * p), {15'd0, 1'b1, peer[p].reported_window});
      end else begin
        reg_expect(REG_PEER_WINDOW + 12'(4 * p), 0, 32'h1_0000);
      end
    end
  endtask

  // After a reset the links must come back with every lane up and nothing counted.
  task automatic check_clean_links();
    check_lanes_up();
    for (int p = 0; p < 8; p++) begin
      check_errors(p, 0, 0, 0, -1, -1, -1);
    end
  endtask

  // BRING-UP
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    fab_rst_n = 0;
    for (int p = 0; p < 8; p++) begin
      rx_rst_n[p] = '0;
    end
    core_cycles(30);
    @(negedge fab_clk);
    fab_rst_n = 1;
    for (int p = 0; p < 8; p++) begin
      rx_rst_n[p] = '1;
    end
    core_cycles(10);
    core_rst_n = 1;
    board.core_reset();
    for (int p = 0; p < 8; p++) begin
      peer[p].block_reset();
    end
    judge = 1;
    core_cycles(16);
  endtask

  task automatic enable_ports(bit [7:0] mask);
    reg_write(REG_PORT_ENABLE, 32'(mask));
    for (int p = 0; p < 8; p++) begin
      if (!mask[p] && board.rx[p].enabled) begin
        peer[p].port_disabled();
      end
    end
    board.set_enable(mask);
  endtask

  task automatic wait_aligned(bit [7:0] mask, int limit_ns = 3000, bit with_window = 1);
    logic [31:0] data;
    longint      start;
    start = $time;
    forever begin
      reg_read(REG_ALIGN_STATUS, data);
      if ((data[7:0] & mask) == mask && ((data[15:8] & mask) == mask || !with_window)) begin
        break;
      end
      if ($time - start > longint'(limit_ns) * 1000) begin
        bench_fail($sformatf("ports %h not aligned after %0d ns: ALIGN_STATUS %h", mask, limit_ns, data));
        break;
      end
      core_cycles(20);
    end
  endtask

  // The markers around an interval change follow either value, so two are not checked.
  task automatic set_align_interval(int value);
    for (int p = 0; p < 8; p++) begin
      peer[p].spacing_skip = 2;
    end
    reg_write(REG_ALIGN_INTERVAL, 32'(value));
    align_interval = value;
    for (int p = 0; p < 8; p++) begin
      peer[p].spacing_skip = 2;
    end
  endtask

  task automatic open_links(bit [7:0] mask);
    for (int p = 0; p < 8; p++) begin
      if (mask[p]) begin
        peer[p].flits_open = 1;
      end
    end
  endtask

  task automatic start(bit [7:0] mask = 8'hFF);
    power_up();
    enable_ports(mask);
    wait_aligned(mask);
    open_links(mask);
  endtask

  // TRAFFIC
  function automatic void push_beat(bit [7:0] dest, bit resend = 0, flit_t data = '0);
    beat_t beat;
    if (data == '0) begin
      data = make_flit(9, 16'(beat_count), 7, 8'($urandom), 4'($urandom), 1'($urandom));
    end
    beat_count++;
    beat.data = data;
    beat.dest = dest;
    beat.resend = resend;
    ingress_queue.push_back(beat);
  endfunction

  function automatic void push_rotating_beats(int count);
    bit [7:0] maps [5];
    maps = '{8'h03, 8'h0C, 8'h30, 8'h40, 8'h80};
    for (int k = 0; k < count; k++) begin
      push_beat(maps[k % 5]);
    end
  endfunction

  function automatic void send_flits(bit [7:0] mask, int count);
    for (int p = 0; p < 8; p++) begin
      if (mask[p]) begin
        peer[p].queue_new(count);
      end
    end
  endfunction

  function automatic bit peers_idle();
    for (int p = 0; p < 8; p++) begin
      if (!peer[p].idle()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string pending_text();
    string text;
    text = "";
    for (int p = 0; p < 8; p++) begin
      if (!peer[p].idle()) begin
        text = {text, $sformatf(" peer%0d:%0d queued", p, peer[p].queue.size())};
      end
      if (!board.rx[p].drained()) begin
        text = {text, $sformatf(" port%0d:%0d resident, next %h", p, board.rx[p].stored.size(),
                                board.rx[p].next_expected)};
      end
      if (!board.tx[p].drained()) begin
        text = {text, $sformatf(" tx%0d:%0d+%0d owed", p, board.tx[p].expected.size(),
                                board.tx[p].resends.size())};
      end
    end
    if (ingress_queue.size() > 0 || ing_tvalid) begin
      text = {text, $sformatf(" ingress:%0d", ingress_queue.size())};
    end
    return text;
  endfunction

  task automatic wait_peers_idle(int limit_cycles = 4000);
    int waited;
    waited = 0;
    while (!peers_idle() && waited < limit_cycles) begin
      core_cycles(8);
      waited += 8;
    end
    if (!peers_idle()) begin
      bench_fail($sformatf("peers still sending after %0d cycles:%s", limit_cycles, pending_text()));
    end
  endtask

  task automatic wait_quiet(int limit_cycles = 6000);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 40 && waited < limit_cycles) begin
      core_cycles(4);
      waited += 4;
      if (peers_idle() && board.drained() && ingress_queue.size() == 0 && !ing_tvalid) begin
        calm += 4;
      end else begin
        calm = 0;
      end
    end
    if (calm < 40) begin
      bench_fail($sformatf("traffic not drained after %0d cycles:%s", limit_cycles, pending_text()));
    end
  endtask

  task automatic finish_run();
    longint delivered;
    longint transmitted;
    core_cycles(20);
    delivered = 0;
    transmitted = 0;
    for (int p = 0; p < 8; p++) begin
      delivered += board.rx[p].delivered;
      transmitted += peer[p].flits_taken;
    end
    $display("run %s: %0d flits delivered by the egresses, %0d flits taken from the transmit ports, %0d cycles",
             test_name, delivered, transmitted, cycle);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d errors in run %s", bench_errors, test_name);
    end
    $finish;
  endtask

  // WORKLOAD RUN
  // The ingress is measured over 1000 cycles from 200 cycles after the first beat is taken, with
  // maps {0,1}, {2,3}, {4,5}, {6} and {7} in turn and every peer sending at line rate. The egress
  // is measured over 200 cycles from 16 cycles after both egresses start to drain 65 flits per port
  // that were held behind a missing head.
  task automatic run_workload();
    longint start_cycle;
    longint first_count;
    longint egress_start [2];
    longint egress_first;
    real    ingress_rate;
    real    egress_rate;
    start();
    send_flits(8'hFF, 220);
    push_rotating_beats(1400);
    wait (ingress_accepted > 0);
    start_cycle = cycle;
    wait (cycle == start_cycle + 200);
    first_count = ingress_accepted;
    wait (cycle == start_cycle + 1200);
    ingress_rate = real'(ingress_accepted - first_count) / 1000.0;
    $display("FIGURE ingress_flits_per_cycle %0.3f", ingress_rate);
    wait_quiet();

    for (int p = 0; p < 8; p++) begin
      peer[p].queue_behind_gap(64);
    end
    wait_peers_idle();
    core_cycles(150);
    egress_start[0] = board.egress_flits[0];
    egress_start[1] = board.egress_flits[1];
    for (int p = 0; p < 8; p++) begin
      peer[p].release_held();
    end
    while (board.egress_flits[0] == egress_start[0] || board.egress_flits[1] == egress_start[1]) begin
      @(posedge core_clk);
    end
    repeat (16) @(posedge core_clk);
    egress_first = board.egress_flits[0] + board.egress_flits[1];
    repeat (200) @(posedge core_clk);
    egress_rate = real'(board.egress_flits[0] + board.egress_flits[1] - egress_first) / 200.0;
    $display("FIGURE egress_flits_per_cycle %0.3f", egress_rate);
    wait_quiet();
    if (ingress_rate < 1.0) begin
      bench_fail($sformatf("ingress takes %0.3f flits per cycle, below 1.0", ingress_rate));
    end
    if (egress_rate < 2.0) begin
      bench_fail($sformatf("egress delivers %0.3f flits per cycle, below 2.0", egress_rate));
    end
    check_model_drops(8'h81);

    // Windows of every port once the peers' last markers are in
    core_cycles(200);
    check_peer_windows(8'hFF);
    finish_run();
  endtask

  // BROADCAST RUN
  task automatic run_broadcast();
    longint start_cycle;
    longint first_count;
    real    rate;
    real    line_rate;
    int     previous;
    start();
    for (int k = 0; k < 240; k++) begin
      push_beat(8'hFF);
    end
    wait (ingress_accepted > 0);
    start_cycle = cycle;
    wait (cycle == start_cycle + 100);
    first_count = ingress_accepted;
    wait (cycle == start_cycle + 800);
    rate = real'(ingress_accepted - first_count) / 700.0;
    line_rate = 1.0;
    for (int p = 0; p < 8; p++) begin
      if (tx_rate[p] < line_rate) begin
        line_rate = tx_rate[p];
      end
    end
    line_rate = line_rate * (1.0 - 1.0 / real'(align_interval)) / 2.0;
    $display("broadcast: one beat per %0.2f cycles, slowest link allows one per %0.2f", 1.0 / rate,
             1.0 / line_rate);
    if (rate < 0.96 * line_rate || rate > 1.02 * line_rate) begin
      bench_fail($sformatf("broadcast runs at %0.4f beats per cycle, links allow %0.4f", rate, line_rate));
    end
    wait_quiet();

    // Beats to a port without credit
    tx_hold[0] = 1;
    core_cycles(40);
    previous = ingress_accepted;
    for (int k = 0; k < 12; k++) begin
      push_beat(8'h01);
    end
    core_cycles(150);
    if (ingress_accepted - previous > 8 || ingress_accepted - previous < 4) begin
      bench_fail($sformatf("%0d beats taken for a port without credit", ingress_accepted - previous));
    end
    if (ing_tready !== 1'b0) begin
      bench_fail("ing_tready high with the slice full");
    end
    if (board.tx[0].expected.size() != ingress_accepted - previous) begin
      bench_fail("flits left port 0 while tx_ready was low");
    end
    tx_hold[0] = 0;
    for (int k = 0; k < 10; k++) begin
      push_beat(8'h01);
      push_beat(8'hFE);
    end
    wait_quiet();
    finish_run();
  endtask

  // ORDER RUN
  task automatic run_order();
    bit [7:0] maps [10];
    int       order [8];
    maps = '{8'hAA, 8'h00, 8'hFF, 8'h55, 8'h0F, 8'hF0, 8'h3C, 8'hC3, 8'h96, 8'h69};
    start();
    foreach (maps[m]) begin
      reg_write(REG_EGRESS_MAP, 32'(maps[m]));
      board.egress_map = maps[m];
      for (int p = 0; p < 8; p++) begin
        peer[p].queue_behind_gap(4);
        order[p] = p;
      end
      order.shuffle();
      wait_peers_idle();
      core_cycles(100);
      for (int k = 0; k < 8; k++) begin
        peer[order[k]].release_held();
        if (m % 2 == 1) begin
          core_cycles($urandom_range(2));
        end
      end
      wait_quiet();
    end

    // In-phase writes
    reg_write(REG_EGRESS_MAP, 32'hAA);
    board.egress_map = 8'hAA;
    send_flits(8'hFF, 40);
    wait_quiet();
    egress_ready_percent = '{60, 80};
    send_flits(8'hFF, 40);
    wait_quiet();
    egress_ready_percent = '{100, 100};
    check_model_drops(8'h55);
    finish_run();
  endtask

  // WINDOW RUN
  task automatic run_window();
    start();
    egress_ready_percent = '{0, 0};
    send_flits(8'hFF, 300);
    core_cycles(1500);
    for (int p = 0; p < 8; p++) begin
      if (peer[p].flits_sent < 256 || peer[p].flits_sent > 266 || peer[p].queue.size() == 0) begin
        bench_fail($sformatf("port %0d: peer sent %0d flits into a blocked egress", p, peer[p].flits_sent));
      end
    end
    core_cycles(300);
    egress_ready_percent = '{100, 100};
    wait_quiet(8000);
    check_model_drops(8'hFF);
    finish_run();
  endtask

  // SKEW RUN
  task automatic run_skew();
    start();
    send_flits(8'hFF, 40);
    wait_quiet();
    for (int p = 0; p < 8; p++) begin
      check_errors(p, 0, 0, 0, -1, -1, -1);
    end
    finish_run();
  endtask

  // MARKER LOSS RUN
  task automatic lose_first_marker(int port, int lane);
    peer[port].flits_open = 0;
    wait_quiet();
    peer[port].marker_now = 1;
    core_cycles(4);
    rx_rst_n[port] = '0;
    #20000;
    rx_rst_n[port] = '1;
    #20000;
    peer[port].drop_marker_lane = lane;
    peer[port].open_after_markers = 2;
    peer[port].marker_now = 1;
    peer[port].queue_new(24);
  endtask

  task automatic run_marker_loss();
    start();
    send_flits(8'hFF, 12);
    wait_quiet();
    fork
      lose_first_marker(3, 2);
      lose_first_marker(6, 0);
    join
    send_flits(8'hB7, 30);
    wait_quiet();
    reg_expect(REG_ALIGN_STATUS, 32'hFFFF, 32'hFFFF);
    reg_expect(REG_LANE_UP, 32'hFFFF_FFFF);
    reg_expect(REG_LANE_UP + 4, 32'hFFFF_FFFF);
    check_errors(3, 0, -1, 0, 0, 0, -1);
    check_errors(6, 0, -1, 0, 0, 0, -1);
    finish_run();
  endtask

  // ERRORS RUN
  task automatic fault_and_realign(int port, int word_fault, int flit_fault);
    int previous;
    peer[port].flits_open = 0;
    wait_quiet();
    previous = peer[port].framing_faults;
    if (word_fault != 0) begin
      peer[port].fault_word = word_fault;
    end else begin
      peer[port].queue_copy(peer[port].send_seq, flit_fault, 1);
      peer[port].flits_open = 1;
    end
    while (peer[port].framing_faults == previous) begin
      core_cycles(2);
    end
    peer[port].flits_open = 0;
    core_cycles(40);
    if (word_fault == WORD_BAD_TAG || word_fault == WORD_BAD_LANE) begin
      reg_expect(REG_ALIGN_STATUS, 0, 32'(1 << port));
    end
    core_cycles(40);
    wait_aligned(8'(1 << port));
    core_cycles(20);
    peer[port].flits_open = 1;
    peer[port].queue_new(4);
    wait_quiet();
  endtask

  // A marker with a wrong tag met during the hunt is a framing error and must not give its window. The window it
  // carries differs from the one the port holds, and markers are held back around it.
  task automatic bad_marker_in_hunt(int port);
    bit [15:0] window;
    int        faults;
    peer[port].flits_open = 0;
    wait_quiet();
    window = peer[port].reported_window;
    reg_expect(REG_PEER_WINDOW + 12'(4 * port), {15'd0, 1'b1, window});
    peer[port].hold_markers = 1;
    faults = peer[port].framing_faults;
    peer[port].fault_word = WORD_BAD_CODE;
    while (peer[port].framing_faults == faults) begin
      core_cycles(2);
    end
    core_cycles(40);
    reg_expect(REG_ALIGN_STATUS, 0, 32'(1 << port));

    peer[port].window_frozen = 1;
    peer[port].frozen_window = window + 16'h0120;
    peer[port].fault_word = WORD_BAD_TAG;
    peer[port].marker_now = 1;
    peer[port].hold_markers = 0;
    while (peer[port].framing_faults == faults + 1) begin
      core_cycles(1);
    end
    peer[port].hold_markers = 1;
    core_cycles(60);
    reg_expect(REG_ALIGN_STATUS, 32'(1 << (8 + port)), 32'(32'h0101 << port));
    reg_expect(REG_PEER_WINDOW + 12'(4 * port), {15'd0, 1'b1, window});

    // The next good marker aligns the port and brings the new window.
    peer[port].marker_now = 1;
    peer[port].hold_markers = 0;
    wait_aligned(8'(1 << port));
    reg_expect(REG_PEER_WINDOW + 12'(4 * port), {15'd0, 1'b1, window + 16'h0120});
    peer[port].window_frozen = 0;
    peer[port].marker_now = 1;
    core_cycles(60);
    reg_expect(REG_PEER_WINDOW + 12'(4 * port), {15'd0, 1'b1, window});
    peer[port].flits_open = 1;
    peer[port].queue_new(4);
    wait_quiet();
  endtask

  task automatic run_errors();
    bit [15:0] seq;
    int        crc_errors [8];
    start();
    send_flits(8'hFF, 8);
    wait_quiet();

    // Bad CRC on every port, three on port 1
    for (int p = 0; p < 8; p++) begin
      crc_errors[p] = (p == 1) ? 3 : 1;
      for (int k = 0; k < crc_errors[p]; k++) begin
        seq = peer[p].send_seq;
        peer[p].queue_new(1);
        peer[p].queue[peer[p].queue.size() - 1].fault = FAULT_CRC;
        peer[p].queue_new(3);
        peer[p].queue_copy(seq);
      end
    end
    wait_quiet();
    check_errors(1, 3, 0, 0, 0, 0, 0);
    clear_counters_in_turn(ERR_CRC, crc_errors);

    // Framing faults on port 2
    fault_and_realign(2, WORD_BAD_CODE, 0);
    fault_and_realign(2, WORD_MIXED_CODES, 0);
    fault_and_realign(2, WORD_BAD_TAG, 0);
    fault_and_realign(2, WORD_BAD_LANE, 0);
    fault_and_realign(2, 0, FAULT_NO_START);
    fault_and_realign(2, 0, FAULT_NO_DATA);
    check_errors(2, 0, 6, 0, 0, 0, 0);
    bad_marker_in_hunt(2);
    check_errors(2, 0, 8, 0, 0, 0, 0);

    // One lane of every port stops its clock for 24 words, which overflows the other seven buffers.
    for (int p = 0; p < 8; p++) begin
      peer[p].flits_open = 0;
    end
    wait_quiet();
    for (int p = 0; p < 8; p++) begin
      lane_stop[p][(p + 2) % 8] = 24;
    end
    core_cycles(120);
    wait_aligned(8'hFF);
    core_cycles(20);
    for (int p = 0; p < 8; p++) begin
      check_overflow_seen(p);
    end
    open_links(8'hFF);
    send_flits(8'hFF, 8);
    wait_quiet();
    for (int p = 0; p < 8; p++) begin
      check_errors(p, 0, (p == 2) ? 8 : 0, -1, 0, 0, 0);
    end
    finish_run();
  endtask

  // REORDER RUN
  // Each block is sent shuffled with its head last, so everything else is resident when the
  // duplicates and the out-of-window flits arrive.
  function automatic void queue_shuffled_block(int port, int size);
    rob_peer    link;
    send_item_t items [$];
    send_item_t head;
    send_item_t copy;
    int         pick;
    link = peer[port];
    head.flit = link.new_flit(link.send_seq);
    head.fault = FAULT_NONE;
    head.force_send = 0;
    link.held.push_back(head);
    link.send_seq++;
    for (int k = 1; k < size; k++) begin
      send_item_t item;
      item.flit = link.new_flit(link.send_seq);
      item.fault = FAULT_NONE;
      item.force_send = 0;
      items.push_back(item);
      link.send_seq++;
    end
    items.shuffle();
    pick = $urandom_range(items.size() - 2);
    copy = items[pick];
    items.insert(pick + 1, copy);
    pick = $urandom_range(items.size() / 2);
    copy = items[pick];
    items.push_back(copy);
    foreach (items[k]) begin
      link.queue.push_back(items[k]);
    end
  endfunction

  task automatic run_reorder();
    bit [15:0] head;
    bit [15:0] first [8];
    start();
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 8; p++) begin
        queue_shuffled_block(p, 20);
      end
      wait_peers_idle();
      core_cycles(60);
      for (int p = 0; p < 8; p++) begin
        head = seq_of(peer[p].held[0].flit);
        peer[p].queue_copy(head + 16'd256, FAULT_NONE, 1);
        peer[p].queue_copy(head + 16'd300, FAULT_NONE, 1);
        peer[p].queue_copy(head - 16'd30, FAULT_NONE, 1);
        if (round > 0) begin
          peer[p].queue_copy(head - 16'd5, FAULT_NONE, 1);
        end
      end
      wait_peers_idle();
      core_cycles(60);
      for (int p = 0; p < 8; p++) begin
        peer[p].release_held();
      end
      wait_quiet();
    end

    // The head arrives last, while one flit one to three places behind it is still missing.
    for (int gap = 1; gap < 4; gap++) begin
      for (int p = 0; p < 8; p++) begin
        first[p] = peer[p].send_seq;
        for (int k = 1; k < 6; k++) begin
          if (k != gap) begin
            peer[p].queue_copy(first[p] + 16'(k));
          end
        end
        peer[p].send_seq = first[p] + 16'd6;
      end
      wait_peers_idle();
      core_cycles(60);
      for (int p = 0; p < 8; p++) begin
        peer[p].queue_copy(first[p]);
      end
      wait_peers_idle();
      core_cycles(60);
      for (int p = 0; p < 8; p++) begin
        if (board.rx[p].next_expected != first[p] + 16'(gap)) begin
          bench_fail($sformatf("port %0d expects %h with %h missing", p, board.rx[p].next_expected,
                               first[p] + 16'(gap)));
        end
        peer[p].queue_copy(first[p] + 16'(gap));
      end
      wait_quiet();
    end
    check_model_drops(8'hFF);
    finish_run();
  endtask

  // CORE RESET RUN
  task automatic release_core_reset();
    core_rst_n = 1;
    board.core_reset();
    for (int p = 0; p < 8; p++) begin
      peer[p].block_reset();
      peer[p].restart_receive();
    end
    judge = 1;
  endtask

  task automatic restart_links(bit [15:0] seq);
    for (int p = 0; p < 8; p++) begin
      reg_write(REG_RX_NEXT_SEQ + 12'(4 * p), 32'(seq));
      reg_write(REG_TX_NEXT_SEQ + 12'(4 * p), 32'(seq));
      board.rx[p].write_next_expected(seq);
      board.tx[p].next_seq = seq;
      peer[p].send_seq = seq;
      peer[p].restart_receive();
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit          error;
    int          tries;
    int          taken [8];
    start();

    // Access in flight as the core reset asserts
    fork
      u_ahb.read(REG_PORT_ENABLE, data, error);
      begin
        @(posedge fab_clk);
        @(negedge core_clk);
        core_rst_n = 0;
        judge = 0;
      end
    join
    if (!error) begin
      bench_fail("access in flight at core reset gets OKAY");
    end
    core_cycles(30);
    release_core_reset();
    core_cycles(30);
    enable_ports(8'hFF);
    wait_aligned(8'hFF);
    check_clean_links();
    open_links(8'hFF);
    send_flits(8'hFF, 200);
    push_rotating_beats(400);
    core_cycles(400);

    // Core reset in mid-traffic
    @(negedge core_clk);
    core_rst_n = 0;
    judge = 0;
    ingress_queue.delete();
    for (int k = 0; k < 20; k++) begin
      push_beat(8'h00);
    end
    for (int p = 0; p < 8; p++) begin
      peer[p].restart_send();
    end
    core_cycles(24);
    u_ahb.read(REG_ID, data, error);
    if (!error || u_ahb.last_wait_cycles > 4) begin
      bench_fail($sformatf("access during core reset: %s after %0d wait cycles", error ? "ERROR" : "OKAY",
                           u_ahb.last_wait_cycles));
    end
    core_cycles(30);
    release_core_reset();

    // Accesses right after release
    tries = 0;
    do begin
      u_ahb.read(REG_ID, data, error);
      tries++;
      if (!error && data !== ID_VALUE) begin
        bench_fail($sformatf("ID reads %h right after core reset", data));
      end
    end while (error && tries < 6);
    if (error) begin
      bench_fail("register block still refuses accesses six accesses after core reset");
    end
    $display("core reset: first OKAY on access %0d after release", tries);
    reg_expect(REG_PORT_ENABLE, 0);
    reg_expect(REG_EGRESS_MAP, 32'hAA);
    reg_expect(REG_TX_NEXT_SEQ + 4 * 3, 0);
    reg_expect(REG_RX_NEXT_SEQ + 4 * 5, 0);
    while (ingress_queue.size() > 0 || ing_tvalid) begin
      core_cycles(2);
    end
    core_cycles(10);
    reg_expect(REG_EMPTY_MAP, 32'(board.empty_map));
    if (board.empty_map == 0) begin
      bench_fail("no empty-map beat taken after core reset");
    end

    wait_aligned(8'hFF, 3000, 0);
    check_clean_links();

    // Link restart at sequence 4. The peers hold back their markers from before the restart until well after
    // the enable, and no framer may send until a marker has come in since.
    for (int p = 0; p < 8; p++) begin
      peer[p].hold_markers = 1;
    end
    core_cycles(60);
    restart_links(16'h0004);
    for (int p = 0; p < 8; p++) begin
      taken[p] = peer[p].flits_taken;
    end
    enable_ports(8'hFF);
    for (int p = 0; p < 8; p++) begin
      push_beat(8'(1 << p));
      push_beat(8'(1 << p));
    end
    open_links(8'hFF);
    send_flits(8'hFF, 6);
    core_cycles(300);
    reg_expect(REG_ALIGN_STATUS, 32'h00FF, 32'hFFFF);
    for (int p = 0; p < 8; p++) begin
      if (peer[p].flits_taken != taken[p]) begin
        bench_fail($sformatf("port %0d sent %0d flits before a marker gave it the window", p,
                             peer[p].flits_taken - taken[p]));
      end
      peer[p].hold_markers = 0;
    end
    wait_aligned(8'hFF);
    send_flits(8'hFF, 30);
    push_rotating_beats(60);
    wait_quiet();
    check_model_drops(8'h24);

    // Link restart with old flits on the wire and in the write queues at the disable. The ports are enabled
    // again only after the wait the restart procedure asks for, so no old flit may leave as a new one.
    send_flits(8'hFF, 300);
    core_cycles(150);
    enable_ports(8'h00);
    for (int p = 0; p < 8; p++) begin
      peer[p].restart_send();
    end
    restart_links(16'h0000);
    core_cycles(100);
    enable_ports(8'hFF);
    wait_aligned(8'hFF);
    open_links(8'hFF);
    send_flits(8'hFF, 30);
    push_rotating_beats(60);
    wait_quiet();
    check_model_drops(8'hFF);
    finish_run();
  endtask

  // SIDE RESETS RUN
  // In test mode every clock root runs on test_clk. The lanes must still leave their resets and every port
  // must offer its first alignment marker, which the PHY is not taking yet.
  task automatic check_test_mode();
    logic [31:0] data;
    bit          error;
    int          tries;
    word_t       marker_word;
    u_ahb.check_wait_states = 0;
    test_mode = 1;
    test_clock_on = 1;
    core_rst_n = 0;
    fab_rst_n = 0;
    for (int p = 0; p < 8; p++) begin
      rx_rst_n[p] = '0;
      tx_hold[p] = 1;
    end
    repeat (20) @(negedge test_clk);
    fab_rst_n = 1;
    for (int p = 0; p < 8; p++) begin
      rx_rst_n[p] = '1;
    end
    repeat (4) @(negedge test_clk);
    core_rst_n = 1;
    repeat (20) @(negedge test_clk);
    for (int l = 0; l < 8; l++) begin
      marker_word[32*l +: 32] = {16'h0000, ALIGN_TAG, 8'(l)};
    end
    for (int p = 0; p < 8; p++) begin
      if (tx_valid[p] !== 1'b1 || tx_marker[p] !== {8{MK_ALIGN}} || tx_data[p] !== marker_word) begin
        bench_fail($sformatf("port %0d in test mode offers valid %b, code %h, data %h", p, tx_valid[p],
                             tx_marker[p], tx_data[p]));
      end
    end
    tries = 0;
    do begin
      u_ahb.read(REG_ID, data, error);
      tries++;
    end while (error && tries < 6);
    check_lanes_up();

    for (int p = 0; p < 8; p++) begin
      tx_hold[p] = 0;
    end
    core_rst_n = 0;
    repeat (4) @(negedge test_clk);
    test_mode = 0;
    test_clock_on = 0;
    u_ahb.check_wait_states = nominal_clock;
  endtask

  // The marked data word is captured on the next rising edge of the lane clock and written into the buffer on the
  // one after. The reset falls 100 ps after the first core edge that samples the new write pointer, well before
  // the second, so the core side never sees the word.
  task automatic reset_lane_after_flit(int port, int lane, int skip);
    cut_written_ps[port][lane] = 0;
    peer[port].cut_index = -1;
    peer[port].cut_countdown = skip;
    cut_lane[port] = lane;
    do begin
      @(posedge core_clk);
    end while (cut_written_ps[port][lane] == 0 || $time <= cut_written_ps[port][lane]);
    #100;
    rx_rst_n[port][lane] = 0;
  endtask

  task automatic run_side_resets();
    logic [31:0] data;
    bit          error;
    int          markers [8];
    check_test_mode();
    power_up();
    reg_write(REG_EGRESS_MAP, 32'h3C);
    board.egress_map = 8'h3C;
    set_align_interval(100);
    enable_ports(8'hFF);
    wait_aligned(8'hFF);
    open_links(8'hFF);
    send_flits(8'hFF, 150);
    ingress_gap_percent = 30;
    push_rotating_beats(300);
    core_cycles(250);

    // Lane reset alone
    rx_rst_n[5][2] = 0;
    core_cycles(4);
    reg_expect(REG_LANE_UP + 4, 32'h0000_FB00, 32'h0000_FF00);
    @(negedge fab_clk);
    rx_rst_n[5][2] = 1;
    u_ahb.read(REG_LANE_UP + 4, data, error);
    if (error) begin
      bench_fail("access right after a lane reset gets ERROR");
    end
    core_cycles(100);
    wait_aligned(8'h20);
    markers[5] = peer[5].block_markers;
    while (peer[5].block_markers < markers[5] + 2) begin
      core_cycles(4);
    end
    void'(peer[5].rewind());
    wait_quiet();
    reg_expect(REG_LANE_UP + 4, 32'hFFFF_FFFF);

    // Lane reset as a flit's data word enters the buffer, on lane p of each even port p, the last lane to write
    // each word there. The word was never readable in the core domain, so the flit is lost and leaves a gap.
    send_flits(8'h55, 40);
    fork
      reset_lane_after_flit(0, 0, 6);
      reset_lane_after_flit(2, 2, 6);
      reset_lane_after_flit(4, 4, 6);
      reset_lane_after_flit(6, 6, 6);
    join
    core_cycles(20);
    reg_expect(REG_LANE_UP, 32'hFFFB_FFFE);
    reg_expect(REG_LANE_UP + 4, 32'hFFBF_FFEF);
    @(negedge fab_clk);
    for (int p = 0; p < 8; p += 2) begin
      rx_rst_n[p][p] = 1;
    end
    wait_aligned(8'h55);
    core_cycles(100);
    for (int p = 0; p < 8; p += 2) begin
      if (board.rx[p].next_expected != peer[p].cut_seq) begin
        bench_fail($sformatf("port %0d expects %h after the lane reset that cut flit %h", p,
                             board.rx[p].next_expected, peer[p].cut_seq));
      end
      reg_expect(REG_RX_NEXT_SEQ + 12'(4 * p), 32'(peer[p].cut_seq));
      markers[p] = peer[p].block_markers;
    end
    for (int p = 0; p < 8; p += 2) begin
      while (peer[p].block_markers < markers[p] + 2) begin
        core_cycles(4);
      end
      void'(peer[p].rewind());
    end
    wait_quiet();
    check_lanes_up();

    // The rewind also sends flits that were resident, or have left since, so its duplicates and out-of-window drops
    // are cleared.
    for (int p = 0; p < 8; p += 2) begin
      check_errors(p, 0, 0, 0, -1, -1, -1);
      reg_write(error_address(p, ERR_DUPLICATE), 0);
      reg_write(error_address(p, ERR_WINDOW), 0);
    end

    // Fabric reset alone
    send_flits(8'hFF, 60);
    push_rotating_beats(100);
    core_cycles(100);
    fork
      u_ahb.read(REG_ID, data, error);
      begin
        repeat (3) @(negedge fab_clk);
        fab_rst_n = 0;
        repeat (4) @(negedge fab_clk);
        fab_rst_n = 1;
      end
    join

    // The fabric side leaves reset two fab_clk edges after fab_rst_n rises. An access that starts in the first
    // cycle is refused, never taken silently, and the next one works.
    u_ahb.read(REG_PORT_ENABLE, data, error);
    if (!error) begin
      bench_fail("access in the first fabric cycle after the fabric reset was not refused");
    end
    reg_expect(REG_PORT_ENABLE, 32'hFF);
    reg_expect(REG_EGRESS_MAP, 32'h3C);
    reg_expect(REG_ALIGN_INTERVAL, 32'd100);

    // Short fabric reset pulses at each point of a read. The next access starts on the third fab_clk edge after
    // the pulse, the first one the bus side takes, and must get its own answer, never the abandoned read's.
    for (int offset_ps = 200; offset_ps < 6000; offset_ps += 400) begin
      fork
        u_ahb.read(REG_ALIGN_INTERVAL, data, error);
        begin
          @(posedge fab_clk);
          #(offset_ps);
          fab_rst_n = 0;
          #300;
          fab_rst_n = 1;
          repeat (2) @(posedge fab_clk);
        end
      join
      reg_expect(REG_EGRESS_MAP, 32'h3C);
    end
    wait_quiet();
    for (int p = 0; p < 8; p++) begin
      if (p != 5) begin
        check_errors(p, 0, 0, 0, 0, 0, -1);
      end
    end

    // Lane reset with a marker every 16 words
    // The other seven lanes of port 1 hunt while lane 3 is in reset for 300 cycles. A lane that reaches a marker
    // with words already behind it must let the marker go before its buffer overflows.
    set_align_interval(16);
    peer[1].interval = 16;
    core_cycles(100);
    rx_rst_n[1][3] = 0;
    core_cycles(300);
    rx_rst_n[1][3] = 1;
    wait_aligned(8'h02);
    check_errors(1, 0, 0, 0, -1, -1, -1);
    finish_run();
  endtask

  // REGISTERS RUN
  task automatic run_registers();
    logic [31:0] data;
    bit          error;
    bit [15:0]   head;
    int          waited;
    power_up();

    // Reset values and bus errors
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_PORT_ENABLE, 0);
    reg_expect(REG_EGRESS_MAP, 32'hAA);
    reg_expect(REG_ALIGN_INTERVAL, 32'd128);
    reg_expect(REG_INT_ENABLE, 0);
    reg_expect(REG_GAP_TIME, 32'd1024);
    reg_expect(REG_THRESHOLD + 4 * 7, 0);
    reg_expect(REG_COMPLETION + 4 * 7, 0);
    reg_expect(REG_EMPTY_MAP, 0);
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(12'h3F0, 32'hFFFF_FFFF);
    reg_expect(12'h3F0, 0);
    u_ahb.transfer(0, REG_ID, '0, 3'd1, data, error);
    if (!error) begin
      bench_fail("halfword read gets OKAY");
    end
    u_ahb.transfer(1, REG_GAP_TIME + 12'd2, 32'd5, 3'd2, data, error);
    if (!error) begin
      bench_fail("unaligned write gets OKAY");
    end
    reg_expect(REG_GAP_TIME, 32'd1024);
    u_ahb.no_transfer(2'b01, REG_PORT_ENABLE, 32'hFF);
    u_ahb.no_transfer(2'b00, REG_PORT_ENABLE, 32'hFF);
    reg_expect(REG_PORT_ENABLE, 0);
    reg_write(REG_RESEND_CTRL, 32'h0000_0005);
    reg_expect(REG_RESEND_CTRL, 0);
    for (int i = 0; i < 16; i++) begin
      reg_write(REG_RESEND_DATA + 12'(4 * i), 32'hC0DE_0000 | 32'(i * 7919));
    end
    for (int i = 0; i < 16; i++) begin
      reg_expect(REG_RESEND_DATA + 12'(4 * i), 32'hC0DE_0000 | 32'(i * 7919));
    end

    // Every threshold and completion counter holds its own value. The thresholds stay out of reach of the
    // counters and are cleared again, so no status bit is set here.
    for (int r = 0; r < 16; r++) begin
      reg_write(REG_THRESHOLD + 12'(4 * r), 32'hDE00_0000 | 32'(r * 32'h0001_0203));
      reg_write(REG_COMPLETION + 12'(4 * r), 32'h0001_0000 | 32'(r * 613));
      board.completion[r] = 32'h0001_0000 | 32'(r * 613);
    end
    for (int r = 0; r < 16; r++) begin
      reg_expect(REG_THRESHOLD + 12'(4 * r), 32'hDE00_0000 | 32'(r * 32'h0001_0203));
      reg_expect(REG_COMPLETION + 12'(4 * r), 32'(board.completion[r]));
    end
    for (int r = 0; r < 16; r++) begin
      reg_write(REG_THRESHOLD + 12'(4 * r), 0);
    end
    reg_write(REG_EGRESS_MAP, 32'hFFFF_FF55);
    reg_expect(REG_EGRESS_MAP, 32'h55);
    reg_write(REG_EGRESS_MAP, 32'hAA);

    // Short marker interval
    set_align_interval(10);
    reg_expect(REG_ALIGN_INTERVAL, 32'd10);
    enable_ports(8'hFF);
    wait_aligned(8'hFF);
    open_links(8'hFF);
    check_lanes_up();
    check_peer_windows(8'hFF);
    reg_write(REG_TX_NEXT_SEQ + 4 * 1, 32'h55, 1);
    reg_write(REG_RX_NEXT_SEQ + 4 * 1, 32'h55, 1);
    reg_expect(REG_TX_NEXT_SEQ + 4 * 1, 0);
    reg_expect(REG_RX_NEXT_SEQ + 4 * 1, 0);
    core_cycles(200);
    set_align_interval(128);

    // Interleaved streams and the tid
    for (int k = 0; k < 24; k++) begin
      peer[1].queue_new(1, -1, k % 3);
      peer[3].queue_new(1, -1, 8'hF0 + (k % 4));
    end
    push_beat(8'h00);
    push_beat(8'h00);
    push_beat(8'h06, 1);
    push_beat(8'h00, 1);
    push_beat(8'h10, 1);
    wait_quiet();
    reg_expect(REG_EMPTY_MAP, 32'(board.empty_map));
    reg_write(REG_EMPTY_MAP, 0);
    reg_expect(REG_EMPTY_MAP, 0);

    // Interrupt with the bus idle
    reg_write(REG_THRESHOLD + 4 * 5, 32'(board.completion[5] + 10));
    reg_write(REG_INT_ENABLE, 32'h20);
    if (ahb_irq !== 1'b0) begin
      bench_fail("ahb_irq high before the threshold");
    end
    peer[0].queue_new(10, 5);
    peer[1].queue_new(6, 4);
    waited = 0;
    while (ahb_irq !== 1'b1 && waited < 2000) begin
      core_cycles(4);
      waited += 4;
    end
    if (ahb_irq !== 1'b1) begin
      bench_fail("ahb_irq stays low with completion 5 at its threshold");
    end
    wait_quiet();
    reg_expect(REG_COMPLETION + 4 * 5, 32'(board.completion[5]));
    reg_expect(REG_COMPLETION + 4 * 4, 32'(board.completion[4]));
    reg_expect(REG_INT_STATUS, 32'h20, 32'hFFFF);
    reg_write(REG_COMPLETION + 4 * 5, 0);
    board.completion[5] = 0;
    reg_write(REG_INT_STATUS, 32'h20);
    reg_expect(REG_INT_STATUS, 0, 32'hFFFF);
    core_cycles(20);
    if (ahb_irq !== 1'b0) begin
      bench_fail("ahb_irq still high after the status was cleared");
    end

    // Gap status and skip
    reg_write(REG_GAP_TIME, 32'd40);
    reg_write(REG_INT_ENABLE, 32'h04_0000);
    head = peer[2].send_seq;
    peer[2].queue_behind_gap(5);
    wait_peers_idle();
    core_cycles(150);
    if (ahb_irq !== 1'b1) begin
      bench_fail("ahb_irq low with port 2 in a gap");
    end
    reg_expect(REG_INT_STATUS, 32'h04_0000, 32'hFF_0000);
    reg_write(REG_SKIP, {13'd0, 3'd2, head + 16'd1});
    core_cycles(10);
    reg_expect(REG_SKIP, 32'h4000_0000, 32'hE000_0000);
    board.rx[2].skip();
    void'(peer[2].held.pop_front());
    reg_write(REG_SKIP, {13'd0, 3'd2, head});
    core_cycles(10);
    reg_expect(REG_SKIP, 32'h2000_0000, 32'hE000_0000);
    wait_quiet();
    reg_expect(REG_INT_STATUS, 0, 32'hFF_0000);
    if (ahb_irq !== 1'b0) begin
      bench_fail("ahb_irq still high after the gap closed");
    end
    reg_write(REG_INT_ENABLE, 0);

    // Skip of a resident head
    egress_ready_percent = '{0, 0};
    peer[2].queue_new(14);
    wait_peers_idle();
    core_cycles(100);
    reg_write(REG_SKIP, {13'd0, 3'd2, board.rx[2].next_expected + 16'd10});
    reg_expect(REG_SKIP, 32'h4000_0000, 32'hE000_0000);
    egress_ready_percent = '{100, 100};
    wait_quiet();
    reg_write(REG_GAP_TIME, 32'd1024);

    // Next expected rewrite
    head = peer[4].send_seq;
    peer[4].queue_behind_gap(15);
    wait_peers_idle();
    core_cycles(80);
    enable_ports(8'hEF);
    reg_write(REG_RX_NEXT_SEQ + 4 * 4, 32'h1240);
    reg_write(REG_TX_NEXT_SEQ + 4 * 4, 32'h0777);
    reg_expect(REG_RX_NEXT_SEQ + 4 * 4, 32'h1240);
    reg_expect(REG_TX_NEXT_SEQ + 4 * 4, 32'h0777);
    board.rx[4].write_next_expected(16'h1240);
    board.tx[4].next_seq = 16'h0777;
    peer[4].held.delete();
    peer[4].queue_copy(16'h1240, FAULT_CRC, 1);
    push_beat(8'h10);
    push_beat(8'h01);
    reg_write(REG_SKIP, {13'd0, 3'd4, 16'h1240});
    reg_expect(REG_SKIP, 32'h2000_0000, 32'hE000_0000);
    board.rx[4].skip();
    reg_expect(REG_RX_NEXT_SEQ + 4 * 4, 32'h1241);
    wait_quiet();
    check_errors(4, 1, 0, 0, 0, 0, 0);
    peer[4].send_seq = 16'h1241;
    enable_ports(8'hFF);
    core_cycles(200);
    peer[4].queue_new(20);
    push_beat(8'h10);
    push_beat(8'h10);
    wait_quiet();
    reg_expect(REG_RX_NEXT_SEQ + 4 * 4, 32'(board.rx[4].next_expected));
    reg_expect(REG_TX_NEXT_SEQ + 4 * 4, 32'(board.tx[4].next_seq));

    // Port disabled while it sends
    for (int k = 0; k < 40; k++) begin
      push_beat(8'h20);
    end
    core_cycles(80);
    enable_ports(8'hDF);
    while (ingress_queue.size() > 0 || ing_tvalid) begin
      core_cycles(2);
    end
    core_cycles(40);
    if (board.tx[5].expected.size() == 0 || board.tx[5].received == 0) begin
      bench_fail("port 5 disabled before or after its flits, not while sending");
    end
    board.tx[5].next_seq = board.tx[5].head_seq();
    board.tx[5].expected.delete();
    reg_expect(REG_TX_NEXT_SEQ + 4 * 5, 32'(board.tx[5].next_seq));
    enable_ports(8'hFF);
    for (int k = 0; k < 6; k++) begin
      push_beat(8'h20);
    end
    wait_quiet();

    // Link restart on port 6
    enable_ports(8'hBF);
    reg_write(REG_RX_NEXT_SEQ + 4 * 6, 0);
    reg_write(REG_TX_NEXT_SEQ + 4 * 6, 0);
    board.rx[6].write_next_expected(0);
    board.tx[6].next_seq = 0;
    peer[6].restart_send();
    peer[6].restart_receive();
    enable_ports(8'hFF);
    wait_aligned(8'h40);
    peer[6].flits_open = 1;
    peer[6].queue_new(12);
    push_beat(8'h40);
    wait_quiet();
    check_errors(2, 0, 0, 0, 0, 0, 0);
    finish_run();
  endtask

  // RESEND RUN
  task automatic resend_from_registers(int port, flit_t flit);
    logic [31:0] data;
    int          polls;
    for (int i = 0; i < 16; i++) begin
      reg_write(REG_RESEND_DATA + 12'(4 * i), flit[32*i +: 32]);
    end
    reg_write(REG_RESEND_CTRL, 32'h8000_0000 | 32'(port));
    polls = 0;
    do begin
      reg_read(REG_RESEND_CTRL, data);
      polls++;
    end while (data[31] && polls < 50);
    if (data[31]) begin
      bench_fail("RESEND_CTRL stays busy");
    end
    if (data[2:0] != 3'(port)) begin
      bench_fail($sformatf("RESEND_CTRL reads port %0d", data[2:0]));
    end
  endtask

  task automatic run_resend();
    flit_t flit;
    int    taken;
    int    resends_before;
    power_up();
    for (int p = 0; p < 8; p++) begin
      reg_write(REG_TX_NEXT_SEQ + 12'(4 * p), 32'h0100);
      board.tx[p].next_seq = 16'h0100;
      peer[p].window_frozen = 1;
      peer[p].frozen_window = 16'h0000;
    end
    enable_ports(8'hFF);
    wait_aligned(8'hFF);
    open_links(8'hFF);
    send_flits(8'hFF, 10);

    // Flits held by the window on every port, and a resend beat that goes ahead of them
    check_peer_windows(8'hFF);
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 3; k++) begin
        push_beat(8'(1 << p));
      end
    end
    core_cycles(100);
    for (int p = 0; p < 8; p++) begin
      if (peer[p].flits_taken != 0) begin
        bench_fail($sformatf("port %0d sent a flit outside the window", p));
      end
      push_beat(8'(1 << p), 1, make_flit(p, 16'h0010 + 16'(p), 3, 8'h30 + 8'(p), 4'h1, 0));
    end
    core_cycles(150);
    for (int p = 0; p < 8; p++) begin
      if (peer[p].resends_taken != 1 || peer[p].flits_taken != 1 || board.tx[p].expected.size() != 3) begin
        bench_fail($sformatf("port %0d with three flits held: %0d resends and %0d new flits sent, %0d held", p,
                             peer[p].resends_taken, peer[p].flits_taken - peer[p].resends_taken,
                             board.tx[p].expected.size()));
      end
    end

    // Register resend past a full slice on port 2
    for (int k = 0; k < 6; k++) begin
      push_beat(8'h04);
    end
    core_cycles(200);
    resends_before = peer[2].resends_taken;
    if (peer[2].flits_taken != resends_before) begin
      bench_fail("port 2 sent a flit outside the window");
    end
    flit = make_flit(2, 16'h0005, 3, 8'h21, 4'h2, 1);
    board.tx[2].resends.push_back(flit);
    resend_from_registers(2, flit);
    core_cycles(100);
    if (peer[2].resends_taken != resends_before + 1 || board.tx[2].expected.size() != 6) begin
      bench_fail($sformatf("resend inside the window: %0d resends and %0d new flits seen",
                           peer[2].resends_taken - resends_before, peer[2].flits_taken - peer[2].resends_taken));
    end

    // Stale resend
    flit = make_flit(2, 16'hFFF0, 3, 8'h22, 4'h2, 0);
    resend_from_registers(2, flit);
    core_cycles(60);
    check_errors(2, 0, 0, 0, 0, 0, 1);

    // Resend far ahead
    flit = make_flit(2, 16'h0200, 3, 8'h23, 4'h2, 0);
    board.tx[2].resends.push_back(flit);
    resend_from_registers(2, flit);
    core_cycles(100);
    if (peer[2].resends_taken != resends_before + 1) begin
      bench_fail("resend 0200 sent while outside the window");
    end
    for (int p = 0; p < 8; p++) begin
      peer[p].window_frozen = 0;
    end
    taken = 0;
    while (board.tx[2].resends.size() > 0 && taken < 4000) begin
      core_cycles(10);
      taken += 10;
      if (board.tx[2].resends.size() > 0 && board.tx[2].expected.size() == 0) begin
        break;
      end
    end
    if (board.tx[2].expected.size() != 0) begin
      bench_fail("held resend blocks the new flits of port 2");
    end
    wait_quiet();

    // Ingress resend beats
    flit = make_flit(2, board.tx[2].next_seq + 16'd2, 3, 8'h24, 4'h2, 1);
    push_beat(8'h04, 1, flit);
    push_beat(8'h05, 1, flit);
    push_rotating_beats(20);
    wait_quiet();
    reg_expect(REG_EMPTY_MAP, 32'(board.empty_map));
    for (int p = 0; p < 8; p++) begin
      check_errors(p, 0, 0, 0, 0, 0, (p == 2) ? 1 : 0);
    end
    finish_run();
  endtask

  // CLOCK SET-UP
  function automatic void choose_clocks();
    real    ppm;
    longint phase;
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 8; l++) begin
        set_lane_clock(p, l, random_ppm(), random_phase());
      end
    end
    case (test_name)
      "order": begin
        // Every lane on one clock, so writes of all ports fall in the same core cycle.
        phase = random_phase();
        for (int p = 0; p < 8; p++) begin
          for (int l = 0; l < 8; l++) begin
            set_lane_clock(p, l, 0.0, phase);
          end
        end
      end
      "side_resets": begin
        // On each even port p the lanes share one clock, and lane p runs 0.4 to 0.7 ns behind the others.
        for (int p = 0; p < 8; p += 2) begin
          ppm = random_ppm();
          phase = longint'($urandom_range(300000));
          for (int l = 0; l < 8; l++) begin
            set_lane_clock(p, l, ppm, phase + ((l == p) ? 64'd714000 : longint'($urandom_range(300000))));
          end
        end
      end
      "skew": begin
        // The lanes of one link share a clock here, so the skew is an exact number of words.
        for (int p = 0; p < 8; p++) begin
          ppm = random_ppm();
          phase = random_phase();
          for (int l = 0; l < 8; l++) begin
            set_lane_clock(p, l, ppm, phase);
          end
        end
      end
      default: begin
      end
    endcase
    for (int p = 0; p < 8; p++) begin
      tx_rate[p] = 0.7 * (1.0 + random_ppm() * 1.0e-6) * core_period_ns;
      tx_phase[p] = real'($urandom_range(999)) / 1000.0;
    end
  endfunction

  function automatic void choose_skew();
    int limit;
    int late;
    limit = EB_DEPTH_DEFAULT - 4;
    for (int l = 0; l < 8; l++) begin
      peer[0].skew[l] = (l == 0) ? limit : 0;
      peer[1].skew[l] = (l == 7) ? limit : 0;
      peer[2].skew[l] = (l == 3) ? 0 : limit;
      peer[3].skew[l] = (l < 4) ? 3 * l : 3 * (7 - l);
    end
    for (int p = 4; p < 8; p++) begin
      late = $urandom_range(7);
      for (int l = 0; l < 8; l++) begin
        peer[p].skew[l] = $urandom_range(limit);
      end
      peer[p].skew[late] = limit;
      peer[p].skew[(late + 1 + $urandom_range(6)) % 8] = 0;
    end
  endfunction

  // MAIN
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      core_half_ps = int'(core_period_ns * 500.0);
    end
    // The wait-state table holds at the nominal core period only.
    nominal_clock = core_period_ns > 0.671 && core_period_ns < 0.685;
    u_ahb.check_wait_states = nominal_clock;
    for (int p = 0; p < 8; p++) begin
      rx_rst_n[p] = '0;
      tx_ready[p] = 0;
    end
    board = new();
    for (int p = 0; p < 8; p++) begin
      peer[p] = new(p, board);
    end
    choose_clocks();
    if (test_name == "skew") begin
      choose_skew();
    end
    check_crc_model();
    setup_done = 1;
    $display("run %s, core period %0.3f ns", test_name, core_period_ns);
    case (test_name)
      "workload": run_workload();
      "broadcast": run_broadcast();
      "order": run_order();
      "window": run_window();
      "skew": run_skew();
      "marker_loss": run_marker_loss();
      "errors": run_errors();
      "reorder": run_reorder();
      "core_reset": run_core_reset();
      "side_resets": run_side_resets();
      "registers": run_registers();
      "resend": run_resend();
      default: begin
        bench_fail($sformatf("no run named %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
