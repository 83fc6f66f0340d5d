module rob_port_deskew_tb #(
  parameter int EB_DEPTH = 16
);

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;

  typedef logic [7:0][35:0] lane_words_t;

  // CLOCKS AND RESETS
  // The lane clock starts 1 ps late, so that no lane edge meets a core edge.
  int         core_half_ps = 339;
  logic       core_clk = 0;
  logic       core_rst = 1;
  logic       lane_clk = 0;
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
  logic         cfg_enable = 0;
  wire          wr_valid;
  wire  [15:0]  wr_seq;
  wire          sts_aligned;
  wire          sts_crc_err;
  wire          sts_frame_err;
  wire          sts_overflow;
  wire  [15:0]  sts_peer_window;
  wire          sts_peer_window_valid;

`define DESKEW_TB_PORTS \
    .core_clk(core_clk), \
    .core_rst(core_rst), \
    .test_clk(1'b0), \
    .test_mode(1'b0), \
    .scan_en(1'b0), \
    .scan_in(12'd0), \
    .scan_out(), \
    .rx_clk({8{lane_clk}}), \
    .rx_rst_n(lanes_rst_n), \
    .rx_data(rx_data), \
    .rx_marker(rx_marker), \
    .tx_data(), \
    .tx_marker(), \
    .tx_valid(), \
    .tx_ready(1'b1), \
    .txf_valid(1'b0), \
    .txf_data('0), \
    .txf_resend(1'b0), \
    .txf_credit(), \
    .txf_resend_credit(), \
    .wr_valid(wr_valid), \
    .wr_seq(wr_seq), \
    .wr_data(), \
    .wr_pop(wr_valid), \
    .rx_next_seq(16'd0), \
    .cfg_enable(cfg_enable), \
    .cfg_align_interval(8'd255), \
    .cfg_tx_seq_load(1'b0), \
    .cfg_tx_seq(16'd0), \
    .sts_aligned(sts_aligned), \
    .sts_lane_up(), \
    .sts_crc_err(sts_crc_err), \
    .sts_frame_err(sts_frame_err), \
    .sts_overflow(sts_overflow), \
    .sts_resend_stale(), \
    .sts_peer_window(sts_peer_window), \
    .sts_peer_window_valid(sts_peer_window_valid), \
    .sts_tx_seq()

  // Sign-off's mutant runs build the partition as one flattened module with no parameters, so the bench passes
  // the depth only where tests/deskew/any_depth.svh is read ahead of it.
`ifdef ROB_DESKEW_TB_ANY_DEPTH
  rob_port #(.EB_DEPTH(EB_DEPTH)) dut (`DESKEW_TB_PORTS);
`else
  rob_port dut (`DESKEW_TB_PORTS);

  initial begin
    if (EB_DEPTH != EB_DEPTH_DEFAULT) begin
      $error("BENCH FAIL EB_DEPTH %0d needs tests/deskew/any_depth.svh", EB_DEPTH);
    end
  end
`endif

  // PEER
  // Every lane runs on the same clock. A word is sent on all lanes at once and reaches lane l's pins skew[l]
  // lane cycles later. Queued words go out ahead of the regular stream, which is idle words with a marker
  // every interval words.
  int          interval = 128;
  logic [15:0] window = 16'h0100;
  int          skew [8] = '{default: 0};
  int          since_marker = 0;
  int          word_count = 64;
  int          markers_sent = 0;
  lane_words_t sent [64];
  lane_words_t queued [$];
  event        marker_out;

  function automatic lane_words_t marker_words(logic [15:0] value);
    lane_words_t words;
    for (int lane = 0; lane < LANES; lane++) begin
      words[lane] = {MK_ALIGN, value, ALIGN_TAG, 8'(lane)};
    end
    return words;
  endfunction

  function automatic lane_words_t code_words(logic [3:0] code, logic [255:0] data);
    lane_words_t words;
    for (int lane = 0; lane < LANES; lane++) begin
      words[lane] = {code, data[32*lane +: 32]};
    end
    return words;
  endfunction

  initial begin
    foreach (sent[index]) begin
      sent[index] = '0;
    end
  end

  always @(negedge lane_clk) begin
    lane_words_t next;
    if (queued.size() != 0) begin
      next = queued.pop_front();
      since_marker++;
    end else if (since_marker >= interval - 1) begin
      next = marker_words(window);
      since_marker = 0;
      markers_sent++;
      -> marker_out;
    end else begin
      next = code_words(MK_IDLE, {8{32'(word_count)}});
      since_marker++;
    end
    sent[word_count % 64] = next;
    for (int lane = 0; lane < LANES; lane++) begin
      {rx_marker[4*lane +: 4], rx_data[32*lane +: 32]} <= sent[(word_count - skew[lane]) % 64][lane];
    end
    word_count++;
  end

  // Reflected CRC-32 of the 480 checked bits, bit 0 first.
  function automatic logic [511:0] seal(logic [479:0] body);
    logic [31:0] state;
    state = '1;
    for (int i = 0; i < 480; i++) begin
      state = (state[0] ^ body[i]) ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
    end
    return {~state, body};
  endfunction

  function automatic void queue_flit(logic [15:0] seq);
    logic [479:0] body;
    logic [511:0] flit;
    for (int part = 0; part < 15; part++) begin
      body[32*part +: 32] = $urandom;
    end
    body[15:0] = seq;
    flit = seal(body);
    queued.push_back(code_words(MK_START, flit[255:0]));
    queued.push_back(code_words(MK_DATA, flit[511:256]));
  endfunction

  // MONITORS
  int    failures = 0;
  string case_name = "bring-up";
  int    frame_errors = 0;
  int    crc_errors = 0;
  int    flits = 0;
  int    last_seq = -1;
  bit    aligned_barred = 0;
  int    barred_until_markers = 0;
  logic  [15:0] barred_window = '0;
  bit    window_barred = 0;
  int    case_failures = 0;
  int    failed_cases = 0;
  string failed_list = "";

  function automatic void start_case(string name);
    case_name = name;
    case_failures = failures;
  endfunction

  function automatic void end_case(string label);
    if (failures != case_failures) begin
      failed_cases++;
      failed_list = {failed_list, " ", label};
    end
  endfunction

  function automatic void report_part(string part, int cases);
    $display("%s: %0d of %0d cases failed%s", part, failed_cases, cases, failed_list);
    failed_cases = 0;
    failed_list = "";
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures - case_failures <= 2) begin
      $display("BENCH FAIL t=%0t %s: %s", $time, case_name, text);
    end
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst) begin
      if (sts_overflow === 1'b1) begin
        fail("sts_overflow");
      end
      frame_errors += int'(sts_frame_err === 1'b1);
      crc_errors += int'(sts_crc_err === 1'b1);
      if (wr_valid === 1'b1) begin
        flits++;
        last_seq = int'(wr_seq);
      end
      if (aligned_barred && sts_aligned !== 1'b0) begin
        if (markers_sent < barred_until_markers) begin
          fail("sts_aligned before the next good marker");
        end
        aligned_barred = 0;
      end
      if (window_barred && sts_peer_window_valid === 1'b1 && sts_peer_window === barred_window) begin
        fail($sformatf("window %h of a bad marker taken", barred_window));
        window_barred = 0;
      end
    end
  end

  // STEPS
  task automatic wait_aligned(int limit_cycles);
    int waited = 0;
    while (sts_aligned !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("not aligned after %0d core cycles", limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_markers(int count);
    repeat (count) @(marker_out);
  endtask

  // Core and lane reset with new skews, released lanes first.
  task automatic bring_up(int marker_interval);
    core_rst = 1;
    lanes_rst_n = '0;
    interval = marker_interval;
    repeat (10) @(negedge core_clk);
    @(negedge lane_clk);
    lanes_rst_n = '1;
    repeat (4) @(negedge core_clk);
    core_rst = 0;
    wait_aligned(6 * interval + 200);
  endtask

  task automatic check_flit(logic [15:0] seq);
    int flits_before = flits;
    int crc_before = crc_errors;
    queue_flit(seq);
    repeat (60) @(negedge core_clk);
    if (flits != flits_before + 1 || last_seq != int'(seq) || crc_errors != crc_before) begin
      fail($sformatf("flit %h: %0d announced (last %h), %0d CRC errors", seq, flits - flits_before, last_seq,
                     crc_errors - crc_before));
    end
  endtask

  // LANE RESET DURING THE HUNT
  // The other seven lanes hunt while the lane is in reset, and one may reach a marker with words already behind
  // it. It must let the marker go before its buffer fills.
  task automatic lane_reset(int lane, int offset, int hold_cycles);
    int frames_before;
    start_case($sformatf("lane %0d reset %0d cycles, %0d edges after a marker, interval %0d", lane, hold_cycles,
                         offset, interval));
    frames_before = frame_errors;
    @(marker_out);
    repeat (offset) @(posedge core_clk);
    lanes_rst_n[lane] = 0;
    repeat (hold_cycles) @(posedge core_clk);
    lanes_rst_n[lane] = 1;
    repeat (20) @(negedge core_clk);
    wait_aligned(6 * interval + 200);
    repeat (2 * interval) @(negedge core_clk);
    if (frame_errors != frames_before) begin
      fail($sformatf("%0d framing errors", frame_errors - frames_before));
    end
    if (sts_aligned !== 1'b1) begin
      fail("alignment lost after the reset");
    end
    end_case($sformatf("%0d/%0d/%0d", lane, offset, interval));
  endtask

  // BAD MARKER FIELD DURING THE HUNT
  // A framing error starts the hunt, and the eight markers that end it carry one bad lane or tag field. The
  // port must stay out of alignment, drop the flit behind them and keep its window until the next good marker.
  task automatic bad_field(int lane, bit bad_tag, int marker_interval, logic [15:0] seq);
    lane_words_t markers;
    logic [15:0] bad_window;
    int          frames_before;
    int          flits_before;
    string       field;
    field = "lane";
    if (bad_tag) begin
      field = "tag";
    end
    interval = marker_interval;
    start_case($sformatf("bad %s field on lane %0d, interval %0d", field, lane, interval));
    wait_markers(2);
    repeat (20) @(negedge core_clk);
    if (sts_aligned !== 1'b1 || sts_peer_window !== window) begin
      fail($sformatf("not aligned on window %h before the fault", window));
    end

    bad_window = window ^ 16'h5A5A;
    markers = marker_words(bad_window);
    if (bad_tag) begin
      markers[lane][15:8] = 8'hA4;
    end else begin
      markers[lane][7:0] = 8'(lane + 8);
    end
    @(marker_out);
    frames_before = frame_errors;
    flits_before = flits;
    barred_until_markers = markers_sent + 1;
    barred_window = bad_window;
    window_barred = 1;
    queued.push_back(code_words(4'h6, '0));
    queued.push_back(markers);
    queue_flit(seq);
    window = window + 16'h0111;
    while (frame_errors == frames_before) begin
      @(negedge core_clk);
    end
    aligned_barred = 1;

    while (markers_sent < barred_until_markers) begin
      @(negedge core_clk);
    end
    wait_aligned(2 * interval + 100);
    repeat (8) @(negedge core_clk);
    window_barred = 0;
    aligned_barred = 0;
    if (frame_errors != frames_before + 2) begin
      fail($sformatf("%0d framing errors, expected 2", frame_errors - frames_before));
    end
    if (flits != flits_before) begin
      fail($sformatf("flit %h behind the bad markers announced", last_seq));
    end
    if (sts_peer_window !== window) begin
      fail($sformatf("window %h after the next good marker, expected %h", sts_peer_window, window));
    end
    check_flit(seq + 16'd1);
    end_case($sformatf("%s%0d", field, lane));
  endtask

  // TOLERATED SKEW
  // Every lane within EB_DEPTH - 4 words of the others must align and pass flits.
  task automatic skewed(string pattern, int lanes_skew [8]);
    start_case($sformatf("skew %s", pattern));
    core_rst = 1;
    lanes_rst_n = '0;
    skew = lanes_skew;
    bring_up(64);
    wait_markers(2);
    repeat (20) @(negedge core_clk);
    if (sts_aligned !== 1'b1) begin
      fail("alignment lost");
    end
    check_flit(16'h0700 + 16'(word_count % 256));
    end_case(pattern);
  endtask

  // RUN
  initial begin
    int tolerated;
    int lanes_skew [8];

    tolerated = EB_DEPTH - 4;
    cfg_enable = 1;

    // Tolerated skew
    skewed("none", '{default: 0});
    for (int lane = 0; lane < LANES; lane += 3) begin
      lanes_skew = '{default: 0};
      lanes_skew[lane] = tolerated;
      skewed($sformatf("late%0d", lane), lanes_skew);
      lanes_skew = '{default: tolerated};
      lanes_skew[7 - lane] = 0;
      skewed($sformatf("early%0d", 7 - lane), lanes_skew);
    end
    lanes_skew = '{0, 1, 2, 3, 4, 5, 6, 7};
    foreach (lanes_skew[lane]) begin
      lanes_skew[lane] = lanes_skew[lane] * tolerated / 7;
    end
    skewed("staircase", lanes_skew);
    report_part($sformatf("skew of %0d words", tolerated), 8);
    skew = '{default: 0};

    // Short lane reset, marker every 128 words
    bring_up(128);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 12; offset++) begin
        lane_reset(lane, offset, 30);
      end
    end
    report_part("30-cycle lane resets (lane/offset/interval)", 96);

    // Long lane reset, marker every 16 to 32 words
    for (int spacing = 16; spacing <= 32; spacing++) begin
      interval = spacing;
      wait_markers(2);
      lane_reset(spacing % LANES, 0, 300);
    end
    report_part("300-cycle lane resets (lane/offset/interval)", 17);

    // Bad marker fields
    for (int lane = 0; lane < LANES; lane++) begin
      bad_field(lane, 0, 40 + 8 * lane, 16'h0100 + 16'(2 * lane));
      bad_field(7 - lane, 1, 100 - 8 * lane, 16'h0200 + 16'(2 * lane));
    end
    report_part("bad marker fields", 16);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d checks at EB_DEPTH %0d", failures, EB_DEPTH);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
