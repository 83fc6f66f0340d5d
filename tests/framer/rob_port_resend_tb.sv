module rob_port_resend_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;

  // CLOCKS AND RESETS
  // The lane clock starts 1 ps late, so that no lane edge meets a core edge.
  int   core_half_ps = 339;
  logic core_clk = 0;
  logic core_rst = 1;
  logic lane_clk = 0;
  logic lanes_rst_n = 0;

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
    #1;
    forever begin
      #714;
      lane_clk = !lane_clk;
    end
  end

  // PARTITION
  localparam logic [15:0] WINDOW_START = 16'd1000;

  logic [255:0] rx_data = '0;
  logic [31:0]  rx_marker = '0;
  wire  [255:0] tx_data;
  wire  [31:0]  tx_marker;
  wire          tx_valid;
  logic         txf_valid = 0;
  logic [511:0] txf_data = '0;
  logic         txf_resend = 0;
  wire          txf_credit;
  wire          txf_resend_credit;
  logic         cfg_enable = 0;
  wire          sts_aligned;
  wire          sts_resend_stale;
  wire  [15:0]  sts_peer_window;
  wire          sts_peer_window_valid;

  rob_port dut (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(),
    .rx_clk({8{lane_clk}}),
    .rx_rst_n({8{lanes_rst_n}}),
    .rx_data(rx_data),
    .rx_marker(rx_marker),
    .tx_data(tx_data),
    .tx_marker(tx_marker),
    .tx_valid(tx_valid),
    .tx_ready(1'b1),
    .txf_valid(txf_valid),
    .txf_data(txf_data),
    .txf_resend(txf_resend),
    .txf_credit(txf_credit),
    .txf_resend_credit(txf_resend_credit),
    .wr_valid(),
    .wr_seq(),
    .wr_data(),
    .wr_pop(1'b0),
    .rx_next_seq(16'd0),
    .cfg_enable(cfg_enable),
    .cfg_align_interval(8'd255),
    .cfg_tx_seq_load(1'b0),
    .cfg_tx_seq(16'd0),
    .sts_aligned(sts_aligned),
    .sts_lane_up(),
    .sts_crc_err(),
    .sts_frame_err(),
    .sts_overflow(),
    .sts_resend_stale(sts_resend_stale),
    .sts_peer_window(sts_peer_window),
    .sts_peer_window_valid(sts_peer_window_valid),
    .sts_tx_seq()
  );

  // PEER
  // All lanes carry idle words and, every 32nd word, an alignment marker that reports the peer window.
  int lane_word = 0;

  always @(negedge lane_clk) begin
    lane_word <= lane_word + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_word % 32 == 0) begin
        rx_data[32*lane +: 32] <= {WINDOW_START, ALIGN_TAG, 8'(lane)};
        rx_marker[4*lane +: 4] <= MK_ALIGN;
      end else begin
        rx_data[32*lane +: 32] <= '0;
        rx_marker[4*lane +: 4] <= MK_IDLE;
      end
    end
  end

  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL t=%0t: %s", $time, text);
  endtask

  // RESEND TIMING
  // A resend sampled on edge 0 is stored on edge 1 and offered to the framer from edge 2 with its CRC. The
  // framer judges the slot in its second cycle, so a stale resend is dropped with txf_resend_credit and
  // sts_resend_stale high after edge 4. One in the window has word 0 on tx_data from edge 4 and word 1 from
  // edge 5, and txf_resend_credit is high after edge 5. The port sends no marker and has no flit under way.
  task automatic resend(input logic [15:0] number, input bit stale);
    logic [479:0] flit;
    int           credit_edge;
    for (int part = 0; part < 15; part++) begin
      flit[32*part +: 32] = $urandom;
    end
    flit[15:0] = number;
    credit_edge = stale ? 4 : 5;
    @(negedge core_clk);
    txf_valid <= 1;
    txf_resend <= 1;
    txf_data <= {32'd0, flit};
    @(negedge core_clk);
    txf_valid <= 0;
    txf_resend <= 0;
    for (int edge_number = 0; edge_number <= 8; edge_number++) begin
      if (edge_number > 0) begin
        @(negedge core_clk);
      end
      if (!stale && edge_number == 4) begin
        if (tx_marker[3:0] !== MK_START || tx_data !== flit[255:0]) begin
          fail($sformatf("resend %0d: no word 0 from edge 4", number));
        end
      end else if (tx_marker[3:0] === MK_START) begin
        fail($sformatf("resend %0d: a word 0 from edge %0d", number, edge_number));
      end
      if (!stale && edge_number == 5 && (tx_marker[3:0] !== MK_DATA || tx_data[223:0] !== flit[479:256])) begin
        fail($sformatf("resend %0d: no word 1 from edge 5", number));
      end
      if (txf_resend_credit !== (edge_number == credit_edge)) begin
        fail($sformatf("resend %0d: txf_resend_credit is %b after edge %0d", number, txf_resend_credit,
                       edge_number));
      end
      if (sts_resend_stale !== (stale && edge_number == 4)) begin
        fail($sformatf("resend %0d: sts_resend_stale is %b after edge %0d", number, sts_resend_stale,
                       edge_number));
      end
    end
  endtask

  // RUN
  // Each resend leaves right after a marker, so that no marker is due for the next 250 words.
  initial begin
    int waited;
    repeat (4) @(negedge core_clk);
    lanes_rst_n = 1;
    repeat (8) @(negedge core_clk);
    core_rst <= 0;
    cfg_enable <= 1;
    waited = 0;
    while (!(sts_aligned === 1'b1 && sts_peer_window_valid === 1'b1 && sts_peer_window === WINDOW_START)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        $error("BENCH FAIL the port does not align");
        $finish;
      end
    end
    for (int round = 0; round < 8; round++) begin
      while (tx_marker[3:0] !== MK_ALIGN) begin
        @(negedge core_clk);
      end
      resend(WINDOW_START - 16'($urandom_range(1, 20000)), 1);
      resend(WINDOW_START + 16'($urandom_range(0, WINDOW - 1)), 0);
      resend(WINDOW_START - 16'(round + 1), 1);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #(4_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
