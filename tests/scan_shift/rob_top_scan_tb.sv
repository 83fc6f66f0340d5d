// Shift test of the stitched top and its partitions: every chain is flushed, then must carry a random pattern.
module rob_top_scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LIMIT = `SCAN_CYCLES;    // most flops one chain can hold, plus a margin
  localparam int SETTLED = 16;
  localparam int MARGIN = 64;
  localparam int TEST_HALF = 2000;

  // SHIFT MODE
  // Only test_clk runs. The functional clocks and the lane clocks are held low, as in the shift
  // constraints, so that a clock mux which does not select test_clk stops its chains.
  // scan_in stays unknown until the first bit, so that the edge before it shifts in nothing known.
  logic test_clk = 0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  always #TEST_HALF test_clk = ~test_clk;

`define PHY_PINS(port) \
    .p``port``_rx_clk(8'h00), \
    .p``port``_rx_rst_n(8'hff), \
    .p``port``_rx_data('0), \
    .p``port``_rx_marker('0), \
    .p``port``_tx_ready(1'b0),

  rob_top dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .fab_clk(1'b0),
    .fab_rst_n(1'b1),
    .ing_tvalid(1'b0),
    .ing_tdata('0),
    .ing_tdest('0),
    .ing_tuser('0),
    .ing_tlast(1'b0),
    .egr0_tready(1'b0),
    .egr1_tready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    `PHY_PINS(0)
    `PHY_PINS(1)
    `PHY_PINS(2)
    `PHY_PINS(3)
    `PHY_PINS(4)
    `PHY_PINS(5)
    `PHY_PINS(6)
    `PHY_PINS(7)
    .test_clk(test_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef PHY_PINS

  // RECORD
  // Inputs change after the falling edge and outputs are read just before the rising edge.
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  task automatic shift(logic [CHAINS-1:0] bits);
    @(negedge test_clk);
    scan_in = bits;
    #(TEST_HALF - 100);
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].push_back(bits[chain]);
      seen[chain].push_back(scan_out[chain]);
    end
  endtask

  // Cycles after the last unknown bit at a chain's output: its length once the flops have been flushed.
  function automatic int known_from(int chain);
    for (int cycle = seen[chain].size() - 1; cycle >= 0; cycle--) begin
      if ($isunknown(seen[chain][cycle])) begin
        return cycle + 1;
      end
    end
    return 0;
  endfunction

  // SEQUENCE
  // Zeros flush every chain until all outputs have been known for a while. A random pattern as long as
  // the longest chain plus a margin follows, then zeros again until the whole pattern has come out.
  int flush_cycles;
  int pattern_cycles;

  initial begin
    int settled;
    int longest;
    settled = 0;
    longest = 0;
    while (flush_cycles < LIMIT && settled < SETTLED) begin
      shift('0);
      flush_cycles++;
      settled = $isunknown(scan_out) ? 0 : settled + 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$isunknown(scan_out[chain])) begin
        longest = known_from(chain) > longest ? known_from(chain) : longest;
      end
    end
    pattern_cycles = longest + MARGIN;
    $display("flush %0d cycles, longest chain %0d, pattern %0d bits", flush_cycles, longest, pattern_cycles);

    for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
      shift(CHAINS'({$urandom, $urandom}));
    end
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      shift('0);
    end
    check_chains();
    $finish;
  end

  // CHECK
  // A chain's parity is the bit it shows at the end of the flush, since zeros went in and the scan flops
  // drive QN. From its length on, every bit that comes out must equal the bit sent that many cycles
  // before, flush, pattern and tail alike, with that parity. The flops start unknown, so the bench needs
  // a four-state run: an output known from the first cycle does not come through the flops.
  task automatic check_chains();
    int broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = known_from(chain);
      int wrong = 0;
      int first_wrong = -1;
      logic inverted;
      string route;
      route = chain < 16 ? $sformatf("through u_port%0d", chain / 2) : "top flops";

      if (length == 0 || length >= flush_cycles) begin
        broken++;
        $display("chain%0d FAIL  scan_out[%0d], %s: %s", chain, chain, route,
                 length == 0 ? "known before any bit went in" :
                 length == seen[chain].size() ? $sformatf("unknown through all %0d cycles", length) :
                 $sformatf("unknown until cycle %0d, past the %0d-cycle flush", length, flush_cycles));
        continue;
      end

      inverted = seen[chain][flush_cycles - 1];
      for (int cycle = length; cycle < seen[chain].size(); cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
          wrong++;
          first_wrong = first_wrong < 0 ? cycle : first_wrong;
        end
      end

      if (wrong == 0) begin
        $display("chain%0d PASS  %0d cycles from scan_in[%0d] to scan_out[%0d], %s%s, %0d pattern bits", chain,
                 length, chain, chain, route, inverted ? ", inverted" : "", pattern_cycles);
      end else begin
        broken++;
        $display("chain%0d FAIL  %0d cycles from scan_in[%0d] to scan_out[%0d], %s: %0d of %0d bits wrong, %s",
                 chain, length, chain, chain, route, wrong, seen[chain].size() - length,
                 $sformatf("the first at cycle %0d (%b)", first_wrong, seen[chain][first_wrong]));
      end
    end
    $display("BENCH DONE %0d chains, %0d broken, %0d cycles", CHAINS, broken, seen[0].size());
  endtask

endmodule
