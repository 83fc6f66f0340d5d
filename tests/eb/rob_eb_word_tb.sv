module rob_eb_word_tb #(
  parameter int DEPTH = 16
);

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;

  // CLOCKS
  // The lane clock starts 1 ps late, so that with half periods of 339 ps and 714 ps no lane edge ever meets a
  // core edge and the model never depends on the order of two edges in one step.
  int   core_half_ps = 339;
  logic core_clk = 0;
  logic lane_clk = 0;
  logic core_rst = 1;
  logic lane_rst = 1;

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

  // BUFFER
  logic [35:0] wr_word = '0;
  logic        rd_pop = 0;
  logic [35:0] rd_word;
  logic        rd_valid;
  logic        overflow;
  logic        running;

  rob_elastic_buffer #(.DEPTH(DEPTH)) dut (
    .lane_clk(lane_clk),
    .lane_rst(lane_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(1'b0),
    .wr_word(wr_word),
    .rd_pop(rd_pop),
    .rd_word(rd_word),
    .rd_valid(rd_valid),
    .overflow(overflow),
    .running(running)
  );

  // WRITE SIDE MODEL
  // The lane side is held while lane_rst is high or the core reset, seen through two lane flops, is high. A held
  // edge writes nothing and returns the write pointer to entry 0, and every other edge writes the entry at the
  // pointer and moves it on.
  logic [35:0] entry [DEPTH];
  bit          written [DEPTH] = '{default: 0};
  int          write_pointer = 0;
  logic [1:0]  core_rst_lane = 2'b11;

  always @(posedge lane_clk) begin
    if (lane_rst || core_rst_lane[1]) begin
      write_pointer = 0;
    end else begin
      entry[write_pointer] = wr_word;
      written[write_pointer] = 1;
      write_pointer = (write_pointer + 1) % DEPTH;
    end
    core_rst_lane = {core_rst_lane[0], core_rst};
  end

  int word_count = 0;

  always @(negedge lane_clk) begin
    word_count++;
    wr_word <= {4'($urandom_range(0, 3)), 32'(word_count)};
  end

  // READ SIDE MODEL
  // The read pointer returns to entry 0 on every edge where the core side is held, which running shows after
  // that edge, and otherwise moves on with each pop of a valid word. rd_word shows the entry at the read pointer
  // in every cycle, rd_valid or not.
  int read_pointer = 0;
  bit popped = 0;
  int pop_percent = 50;
  int failures = 0;
  int checked = 0;

  always @(negedge core_clk) begin
    if (running !== 1'b1) begin
      read_pointer = 0;
    end else if (popped) begin
      read_pointer = (read_pointer + 1) % DEPTH;
    end
    if (written[read_pointer]) begin
      checked++;
      if (rd_word !== entry[read_pointer]) begin
        failures++;
        if (failures < 6) begin
          $display("BENCH FAIL t=%0t: rd_word %h where entry %0d holds %h (rd_valid %b)", $time, rd_word,
                   read_pointer, entry[read_pointer], rd_valid);
        end
      end
    end
    rd_pop = $urandom_range(0, 99) < pop_percent;
    popped = rd_pop && rd_valid === 1'b1;
  end

  // RUN
  // Lane resets of both lengths come with the core side popping, idle and slow, so that a reset meets full and
  // empty buffers. A core reset holds both sides as well.
  initial begin
    repeat (10) @(negedge core_clk);
    for (int round = 0; round < 40; round++) begin
      pop_percent = (round % 4 == 0) ? 0 : (round % 4 == 1) ? 20 : 70;
      @(negedge lane_clk);
      lane_rst <= 0;
      if (round % 5 == 0) begin
        @(negedge core_clk);
        core_rst <= 0;
      end
      repeat ($urandom_range(3 * DEPTH, 6 * DEPTH)) @(negedge lane_clk);
      if (round % 5 == 4) begin
        @(negedge core_clk);
        core_rst <= 1;
        repeat (20) @(negedge core_clk);
      end else begin
        lane_rst <= 1;
        repeat ($urandom_range(2, 12)) @(negedge lane_clk);
      end
    end
    $display("%0d words checked", checked);
    if (failures == 0 && checked > 1000) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d of %0d words", failures, checked);
    end
    $finish;
  end

  initial begin
    #(5_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
