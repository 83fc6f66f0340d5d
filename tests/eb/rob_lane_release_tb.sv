module rob_lane_release_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF_PS = 339;
  localparam int LANE_HALF_PS = 714;

  // CLOCKS
  // Both clocks run while the lane is held, stop low, and restart at the release with their first rising edges
  // lane_delay_ps and core_delay_ps after it.
  logic core_clk = 0;
  logic lane_clk = 0;
  logic running = 1;
  event restart;
  int   lane_delay_ps;
  int   core_delay_ps;

  initial begin
    forever begin
      while (running) begin
        #(CORE_HALF_PS);
        core_clk = !core_clk;
      end
      core_clk = 0;
      @(restart);
      #(core_delay_ps);
      core_clk = 1;
    end
  end

  initial begin
    forever begin
      while (running) begin
        #(LANE_HALF_PS);
        lane_clk = !lane_clk;
      end
      lane_clk = 0;
      @(restart);
      #(lane_delay_ps);
      lane_clk = 1;
    end
  end

  // LANE
  logic        rx_rst_n = 0;
  logic [31:0] rx_data = '0;
  logic [35:0] head;
  logic        head_valid;

  rob_lane_rx #(.DEPTH(16)) u_lane (
    .rx_clk(lane_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_marker(4'h3),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .core_clk(core_clk),
    .core_rst(1'b0),
    .rd_pop(1'b1),
    .rd_word(head),
    .rd_valid(head_valid),
    .overflow(),
    .running(),
    .rd_high()
  );

  // WORD NUMBERS
  // The word on the pins at the k-th rising lane edge after the release is k.
  int edges = 0;

  always @(negedge lane_clk) begin
    rx_data = rx_rst_n ? 32'(edges + 1) : 32'hFFFF_FFFF;
  end

  always @(posedge lane_clk) begin
    if (rx_rst_n) begin
      edges++;
    end
  end

  // TRIALS
  // The release is swept over a grid of lane and core clock phases.
  int failures = 0;
  int trials = 0;
  int first_seen [1:4];

  initial begin
    int first;
    int expected;
    for (int k = 1; k <= 4; k++) begin
      first_seen[k] = 0;
    end
    for (lane_delay_ps = 1; lane_delay_ps <= 2 * LANE_HALF_PS; lane_delay_ps += 17) begin
      for (core_delay_ps = 1; core_delay_ps <= 2 * CORE_HALF_PS; core_delay_ps += 13) begin
        rx_rst_n = 0;
        running = 1;
        #(20 * 2 * LANE_HALF_PS);
        running = 0;
        #(4 * LANE_HALF_PS);
        edges = 0;
        rx_data = 32'd1;
        rx_rst_n = 1;
        running = 1;
        ->restart;
        do @(posedge core_clk); while (!head_valid);
        first = head[31:0];
        expected = first;
        repeat (30) begin
          if (head_valid) begin
            if (head[31:0] != expected) begin
              failures++;
              $display("BENCH FAIL word %0d read where %0d was due", head[31:0], expected);
            end
            expected++;
          end
          @(posedge core_clk);
        end
        // The third edge's word is lost only when the lane's first edge follows the release by less than 0.61 ns.
        if (first < 2 || first > 4 || (first == 4 && lane_delay_ps >= 610)) begin
          failures++;
          $display("BENCH FAIL lane edge %0d ps, core edge %0d ps after the release: first word from edge %0d",
                   lane_delay_ps, core_delay_ps, first);
        end else begin
          first_seen[first]++;
        end
        trials++;
      end
    end
    for (int k = 1; k <= 4; k++) begin
      $display("first word from edge %0d: %0d of %0d releases", k, first_seen[k], trials);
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
