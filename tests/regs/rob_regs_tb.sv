module rob_regs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;

  // CLOCK AND RESET
  int   half_ps = 339;
  logic core_clk = 0;
  logic core_rst = 1;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_ps = int'(period_ns * 500.0);
    end
    forever begin
      #(half_ps);
      core_clk = !core_clk;
    end
  end

  // REGISTER BLOCK
  logic         req = 0;
  logic [11:0]  req_addr = '0;
  logic         req_write = 0;
  logic [31:0]  req_wdata = '0;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_error;
  logic [63:0]  sts_lane_up = '0;
  logic [127:0] sts_tx_seq = '0;

  rob_regs dut (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .irq(),
    .cfg_port_enable(),
    .cfg_egress_map(),
    .cfg_align_interval(),
    .cfg_tx_seq_load(),
    .cfg_tx_seq(),
    .nexp_wr_valid(),
    .nexp_wr_port(),
    .nexp_wr_value(),
    .skip_valid(),
    .skip_port(),
    .skip_seq(),
    .skip_done(1'b0),
    .skip_refused(1'b0),
    .rsd_valid(),
    .rsd_port(),
    .rsd_data(),
    .rsd_taken(1'b0),
    .sts_aligned(8'd0),
    .sts_lane_up(sts_lane_up),
    .sts_crc_err(8'd0),
    .sts_frame_err(8'd0),
    .sts_overflow(8'd0),
    .sts_resend_stale(8'd0),
    .sts_peer_window(128'd0),
    .sts_peer_window_valid(8'd0),
    .sts_tx_seq(sts_tx_seq),
    .next_expected(128'd0),
    .dup_event(8'd0),
    .oow_event(8'd0),
    .empty_map_event(1'b0),
    .gap_cond(8'd0),
    .egr0_done(1'b0),
    .egr0_replica(4'd0),
    .egr1_done(1'b0),
    .egr1_replica(4'd0)
  );

  // EDGE STAMPS
  // Both status inputs carry the number of the next rising edge, so a register of the input stage holds the
  // number of the edge that loaded it.
  int edge_number = 0;

  always @(posedge core_clk) begin
    edge_number <= edge_number + 1;
  end

  always @(negedge core_clk) begin
    sts_lane_up <= {32'd0, 32'(edge_number)};
    for (int port = 0; port < PORTS; port++) begin
      sts_tx_seq[16*port +: 16] <= 16'(edge_number + 1000 * port);
    end
  end

  // RESPONSE HOLD
  // The bridge samples the response some fabric cycles after it sees ack, so the words must not move while
  // ack is high.
  int          failures = 0;
  logic        held = 0;
  logic [31:0] held_rdata;
  logic        held_error;

  always @(negedge core_clk) begin
    if (held && ack === 1'b1 && (ack_rdata !== held_rdata || ack_error !== held_error)) begin
      failures++;
      $display("BENCH FAIL t=%0t: response moved from %h to %h while ack was high", $time, held_rdata, ack_rdata);
    end
    held = ack === 1'b1;
    held_rdata = ack_rdata;
    held_error = ack_error;
  end

  // READ
  // A request raised before edge n is seen after edge n + 1, the access words are loaded on edge n + 2 and the
  // access is taken on edge n + 3. A read returns the register as it stands after the access edge, and ack
  // rises on edge n + 5. The response is taken three cycles after ack, as a bridge would take it.
  task automatic read(input logic [11:0] address, input int stamp_offset, input logic [31:0] mask);
    int          raised_edge;
    int          ack_edge;
    logic [31:0] due;
    @(negedge core_clk);
    req <= 1;
    req_addr <= address;
    req_write <= 0;
    raised_edge = edge_number;
    while (ack !== 1'b1) begin
      @(negedge core_clk);
      if (edge_number > raised_edge + 20) begin
        failures++;
        $display("BENCH FAIL read at %h: no ack", address);
        return;
      end
    end
    ack_edge = edge_number - 1;
    due = 32'(stamp_offset + raised_edge + 3) & mask;
    repeat (3) @(negedge core_clk);
    if (ack_edge != raised_edge + 5) begin
      failures++;
      $display("BENCH FAIL read at %h: ack on edge %0d, due on edge %0d", address, ack_edge, raised_edge + 5);
    end
    if (ack_rdata !== due || ack_error !== 1'b0) begin
      failures++;
      $display("BENCH FAIL read at %h raised before edge %0d: %h, error %b, where %h was due", address,
               raised_edge, ack_rdata, ack_error, due);
    end
    req <= 0;
    while (ack !== 1'b0) begin
      @(negedge core_clk);
    end
  endtask

  // RUN
  initial begin
    int gap;
    repeat (8) @(negedge core_clk);
    core_rst <= 0;
    repeat (4) @(negedge core_clk);
    for (int round = 0; round < 12; round++) begin
      read(REG_LANE_UP, 0, '1);
      read(REG_TX_NEXT_SEQ + 12'(4 * (round % PORTS)), 1000 * (round % PORTS), 32'h0000_FFFF);
      gap = $urandom_range(0, 6);
      repeat (gap) @(negedge core_clk);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
