// Shift test of a stitched netlist: a pattern goes through every scan chain and must come out unbroken.
module rob_scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;   // longest possible chain plus a margin
  localparam int TEST_HALF = 2000;

  // SHIFT MODE
  // Every clock pin takes test_clk, as the top's clock muxes do in test mode.
  // scan_in stays unknown until the first bit, so that the edge before it shifts in nothing known.
  logic test_clk = 0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  always #TEST_HALF test_clk = ~test_clk;

  rob_port dut (
    .core_clk(test_clk),
    .core_rst(1'b0),
    .test_clk(test_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_clk({8{test_clk}}),
    .rx_rst_n(8'hff)
  );

  // PATTERN
  // A 16-bit LFSR per chain, each from its own seed.
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hace1 ^ (16'(chain) * 16'h1f35);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // SHIFT
  // Inputs change after the falling edge and outputs are read just before the rising edge.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #(TEST_HALF - 100);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end
    check_chains();
    $finish;
  end

  // CHECK
  // The flops start unknown, so a chain's length is the number of cycles before its output turns known.
  // From then on each output bit must equal the bit sent that many cycles before, or its inverse, since
  // the scan flops drive QN. In a two-state run the length is searched for instead.
  task automatic check_chains();
    int broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      logic inverted;
      for (int cycle = CYCLES - 1; cycle >= 0; cycle--) begin
        if ($isunknown(seen[chain][cycle])) begin
          length = cycle + 1;
          break;
        end
      end
      if (length < 0) begin
        length = 0;
        for (int candidate = 1; candidate < CYCLES - 32 && length == 0; candidate++) begin
          if (follows(chain, candidate, 1'b0) || follows(chain, candidate, 1'b1)) begin
            length = candidate;
          end
        end
      end
      if (length > 0 && length < CYCLES - 32) begin
        inverted = seen[chain][length] ^ sent[chain][0];
        if (follows(chain, length, inverted)) begin
          $display("chain%0d PASS  %0d cycles from scan_in[%0d] to scan_out[%0d]%s", chain, length, chain, chain,
                   inverted ? ", inverted" : "");
          continue;
        end
      end
      broken++;
      $display("chain%0d FAIL  scan_out[%0d] does not follow scan_in[%0d] (output known from cycle %0d)",
               chain, chain, chain, length);
    end
    $display("BENCH DONE %0d chains, %0d broken, %0d cycles", CHAINS, broken, CYCLES);
  endtask

  function automatic bit follows(int chain, int length, logic inverted);
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

endmodule
