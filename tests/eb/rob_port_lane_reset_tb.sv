module rob_port_lane_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;

  // CLOCKS AND RESETS
  // The lane clock starts 1 ps late, so that no lane edge meets a core edge. Each lane's clock can be stopped
  // while it is low.
  int         core_half_ps = 339;
  logic       core_clk = 0;
  logic       core_rst = 1;
  logic       lane_clk = 0;
  logic [7:0] lane_running = '1;
  logic [7:0] lanes_rst_n = '0;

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
  logic [255:0] rx_data = '0;
  logic [31:0]  rx_marker = '0;
  wire          sts_aligned;
  wire          sts_frame_err;
  wire          sts_overflow;

  rob_port dut (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(),
    .rx_clk({8{lane_clk}} & lane_running),
    .rx_rst_n(lanes_rst_n),
    .rx_data(rx_data),
    .rx_marker(rx_marker),
    .tx_data(),
    .tx_marker(),
    .tx_valid(),
    .tx_ready(1'b1),
    .txf_valid(1'b0),
    .txf_data('0),
    .txf_resend(1'b0),
    .txf_credit(),
    .txf_resend_credit(),
    .wr_valid(),
    .wr_seq(),
    .wr_data(),
    .wr_pop(1'b0),
    .rx_next_seq(16'd0),
    .cfg_enable(1'b0),
    .cfg_align_interval(8'd255),
    .cfg_tx_seq_load(1'b0),
    .cfg_tx_seq(16'd0),
    .sts_aligned(sts_aligned),
    .sts_lane_up(),
    .sts_crc_err(),
    .sts_frame_err(sts_frame_err),
    .sts_overflow(sts_overflow),
    .sts_resend_stale(),
    .sts_peer_window(),
    .sts_peer_window_valid(),
    .sts_tx_seq()
  );

  // PEER
  // Every lane carries the same stream at its own pace: a marker every 48 words and otherwise start, data and
  // idle words in turn. Words 16 apart have different codes, so a word that the lane overwrote is a framing error.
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
      if (lane_running[lane]) begin
        {rx_marker[4*lane +: 4], rx_data[32*lane +: 32]} <= stream_word(position[lane], lane);
        position[lane] <= position[lane] + 1;
      end
    end
  end

  int frame_errors = 0;
  int overflows = 0;

  always @(negedge core_clk) begin
    frame_errors += int'(sts_frame_err === 1'b1);
    overflows += int'(sts_overflow === 1'b1);
  end

  // LANE RESET ON FULL BUFFERS
  // Lane 7 stops for 15 lane cycles, so lanes 0 to 6 run 15 words ahead of it. On the second lane edge after it
  // restarts they would write over their oldest word. The lanes' reset falls delay_ps after the falling lane
  // edge before that edge, so that edge is held and writes nothing, and every word popped before the core side
  // holds the lanes is from the stream, with no framing error. A mutant may stick the write enable of one entry
  // only, so the stop starts where the lanes' word count modulo 16 is entry, and over the 16 values each entry
  // meets the held edge. Each turn adds 16 lane cycles, which moves the phase of the core clock. In most cases
  // the core side also sees the buffers full and reports an overflow. If few cases do, they miss the full
  // buffers and must be placed again.
  localparam int DEPTH = EB_DEPTH_DEFAULT;

  int failures = 0;
  int full_cases = 0;
  int cases = 0;

  task automatic reset_on_full(input int entry, input int turn, input int delay_ps);
    int     waited;
    core_rst = 1;
    lanes_rst_n = '0;
    lane_running = '1;
    repeat (10) @(negedge core_clk);
    foreach (position[lane]) begin
      position[lane] = 1;
    end
    @(negedge lane_clk);
    lanes_rst_n = '1;
    repeat (4) @(negedge core_clk);
    core_rst = 0;
    waited = 0;
    while (sts_aligned !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 1000) begin
        $error("BENCH FAIL the port does not align");
        $finish;
      end
    end
    repeat (40) @(negedge lane_clk);
    do begin
      @(negedge lane_clk);
    end while (position[0] % DEPTH != entry);
    repeat (DEPTH * turn) @(negedge lane_clk);
    lane_running[7] = 0;
    repeat (15) @(negedge lane_clk);
    lane_running[7] = 1;
    @(negedge lane_clk);
    frame_errors = 0;
    overflows = 0;
    #(delay_ps);
    lanes_rst_n = '0;
    repeat (14) @(negedge core_clk);
    cases++;
    full_cases += int'(overflows != 0);
    if (frame_errors != 0) begin
      failures++;
      $display("BENCH FAIL entry %0d, turn %0d, reset %0d ps after the lane edge: %0d framing errors", entry, turn, delay_ps,
               frame_errors);
    end
  endtask

  // RUN
  initial begin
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
    #(30_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
