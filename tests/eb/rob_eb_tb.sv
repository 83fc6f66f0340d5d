module rob_eb_tb #(
  parameter int DEPTH = 16
);

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;

  localparam int LIMIT = DEPTH - 4;
  localparam int MARKER_EVERY = 64;
  localparam longint LANE_PERIOD_FS = 1428143;  // 700 MHz + 300 ppm
  localparam int CORE_HALF_PS = 339;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic lane_clk = 0;
  logic core_rst = 1;
  logic lane_rst = 1;

  initial begin
    forever begin
      #(CORE_HALF_PS);
      core_clk = !core_clk;
    end
  end

  initial begin
    longint edge_fs;
    longint now_ps;
    longint next_ps;
    now_ps = 0;
    edge_fs = 0;
    forever begin
      next_ps = (edge_fs + 500) / 1000;
      #(next_ps - now_ps);
      now_ps = next_ps;
      lane_clk = !lane_clk;
      edge_fs += LANE_PERIOD_FS / 2;
    end
  end

  // EARLY AND LATE LANE
  // Both lanes carry the same stream on one clock, the late lane delayed by skew words.
  logic [35:0] early_word = '0;
  logic [35:0] late_word = '0;
  logic        early_pop = 0;
  logic        late_pop = 0;
  logic [35:0] early_head;
  logic [35:0] late_head;
  logic        early_valid;
  logic        late_valid;
  logic        early_overflow;
  logic        late_overflow;
  logic        early_running;
  logic        late_running;

  rob_elastic_buffer #(.DEPTH(DEPTH)) u_early (
    .lane_clk(lane_clk),
    .lane_rst(lane_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(1'b0),
    .wr_word(early_word),
    .rd_pop(early_pop),
    .rd_word(early_head),
    .rd_valid(early_valid),
    .overflow(early_overflow),
    .running(early_running)
  );

  rob_elastic_buffer #(.DEPTH(DEPTH)) u_late (
    .lane_clk(lane_clk),
    .lane_rst(lane_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(1'b0),
    .wr_word(late_word),
    .rd_pop(late_pop),
    .rd_word(late_head),
    .rd_valid(late_valid),
    .overflow(late_overflow),
    .running(late_running)
  );

  int     skew = 0;
  longint word_index = 0;

  function automatic logic [35:0] stream_word(longint index);
    if (index < 0) begin
      return {MK_IDLE, 32'd0};
    end
    if (index % MARKER_EVERY == 0) begin
      return {MK_ALIGN, 32'(index)};
    end
    return {MK_DATA, 32'(index)};
  endfunction

  always @(negedge lane_clk) begin
    early_word <= stream_word(word_index);
    late_word <= stream_word(word_index - skew);
    word_index <= word_index + 1;
  end

  // DESKEW
  // Each lane drops words until a marker is at its head, both markers leave together, and after
  // that both lanes are read only when both hold a word.
  bit          aligned = 0;
  bit          together = 0;
  bit          judge = 0;
  int          overflows = 0;
  int          pairs = 0;
  int          errors = 0;
  logic [31:0] expected = '0;

  always @(negedge core_clk) begin
    bit early_at_marker;
    bit late_at_marker;
    early_at_marker = early_valid && early_head[35:32] == MK_ALIGN;
    late_at_marker = late_valid && late_head[35:32] == MK_ALIGN;
    together = 0;
    if (!judge) begin
      early_pop = 0;
      late_pop = 0;
    end else if (!aligned) begin
      together = early_at_marker && late_at_marker;
      early_pop = (early_valid && !early_at_marker) || together;
      late_pop = (late_valid && !late_at_marker) || together;
    end else begin
      together = early_valid && late_valid;
      early_pop = together;
      late_pop = together;
    end
  end

  always @(posedge core_clk) begin
    if (judge) begin
      if (early_overflow === 1'b1 || late_overflow === 1'b1) begin
        overflows++;
      end
      if (together) begin
        if (early_head !== late_head) begin
          errors++;
          if (errors < 4) begin
            $display("t=%0t skew %0d: lanes disagree, %h and %h", $time, skew, early_head, late_head);
          end
        end
        if (!aligned) begin
          aligned = 1;
          expected = early_head[31:0] + 1;
        end else begin
          if (early_head[31:0] !== expected) begin
            errors++;
            if (errors < 4) begin
              $display("t=%0t skew %0d: word %h where %h was due", $time, skew, early_head[31:0], expected);
            end
          end
          expected = early_head[31:0] + 1;
          pairs++;
        end
      end
    end
  end

  // CASES
  // The core side leaves reset phase_ps after the lane side, which sets where the two clocks start.
  // Beyond the tolerated skew a case may still pass intact, but it must never lose data without
  // reporting an overflow, and a skew of a whole buffer must overflow.
  int failures = 0;
  int first_overflow [4];

  task automatic run_case(int case_skew, int phase_ps, int phase_index);
    int waited;
    core_rst = 1;
    lane_rst = 1;
    judge = 0;
    repeat (6) @(negedge core_clk);
    skew = case_skew;
    word_index = -24;
    aligned = 0;
    overflows = 0;
    pairs = 0;
    errors = 0;
    @(negedge lane_clk);
    lane_rst = 0;
    #(phase_ps);
    core_rst = 0;
    waited = 0;
    while (!(early_running === 1'b1 && late_running === 1'b1) && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    judge = 1;
    repeat (1200) @(negedge core_clk);
    $display("depth %0d skew %0d core start %0d ps: aligned %0d, %0d word pairs, %0d overflow cycles, %0d errors",
             DEPTH, case_skew, phase_ps, aligned, pairs, overflows, errors);
    if (overflows != 0 && first_overflow[phase_index] < 0) begin
      first_overflow[phase_index] = case_skew;
    end
    if (case_skew <= LIMIT && (!aligned || overflows != 0 || errors != 0 || pairs < 400)) begin
      $display("BENCH FAIL depth %0d: skew of %0d words is not carried intact", DEPTH, case_skew);
      failures++;
    end
    if (overflows == 0 && (!aligned || errors != 0)) begin
      $display("BENCH FAIL depth %0d: skew of %0d words loses data without an overflow", DEPTH, case_skew);
      failures++;
    end
    if (case_skew >= DEPTH && overflows == 0) begin
      $display("BENCH FAIL depth %0d: skew of %0d words gives no overflow", DEPTH, case_skew);
      failures++;
    end
  endtask

  initial begin
    int phases [4];
    phases = '{0, 170, 357, 525};
    foreach (phases[k]) begin
      first_overflow[k] = -1;
      for (int case_skew = LIMIT; case_skew <= DEPTH; case_skew++) begin
        run_case(case_skew, phases[k], k);
      end
      $display("depth %0d core start %0d ps: first overflow at a skew of %0d words, tolerated skew %0d", DEPTH,
               phases[k], first_overflow[k], LIMIT);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d cases", failures);
    end
    $finish;
  end

endmodule
