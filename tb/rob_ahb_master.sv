module rob_ahb_master (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import rob_model::*;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  int wait_limit = 200;
  bit trace = $test$plusargs("ahb_trace");
  int last_wait_cycles = 0;
  bit aborted = 0;
  bit error_phase_seen = 0;
  bit check_wait_states = 1;         // cleared while the clocks are not at their nominal periods

  // BUS CYCLE COUNT
  longint edges = 0;
  longint edges_since_reset = 0;     // fab_clk edges since fab_rst_n last rose
  int     resets = 0;                // rises of fab_rst_n
  int     last_start_reset = -1;     // resets at the last address phase
  longint last_end = 0;              // last edge of the last access that crossed
  bit     last_okay = 0;             // that access got OKAY and no fabric reset came since

  always @(posedge fab_clk) begin
    edges++;
    edges_since_reset++;
  end

  always @(posedge fab_rst_n) begin
    edges_since_reset = 0;
    last_okay = 0;
    resets++;
  end

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // ERROR RESPONSE SHAPE
  always @(posedge fab_clk) begin
    if (fab_rst_n) begin
      if (hresp && !hreadyout) begin
        error_phase_seen <= 1;
      end else if (hreadyout) begin
        if (hresp && !error_phase_seen) begin
          bench_fail("ERROR response without its first cycle");
        end
        error_phase_seen <= 0;
      end
    end else begin
      error_phase_seen <= 0;
    end
  end

  // A transfer in flight when the fabric reset asserts is abandoned and reported as aborted.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int waited;
    longint start;
    longint since_reset;
    bit     first_after_reset;
    int     epoch;
    rdata = '0;
    error = 0;
    aborted = 0;
    @(negedge fab_clk);
    hsel = 1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    waited = 0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        aborted = 1;
        break;
      end
      if (hreadyout) begin
        break;
      end
      waited++;
      if (waited > wait_limit) begin
        bench_fail($sformatf("AHB address phase at %h waits for ever", address));
        break;
      end
    end
    epoch = resets;
    first_after_reset = last_start_reset != epoch;
    last_start_reset = epoch;
    @(negedge fab_clk);
    start = edges;
    since_reset = edges_since_reset;
    hsel = 0;
    htrans = TRANS_IDLE;
    hwdata = wdata;
    if (aborted) begin
      if (trace) begin
        $display("t=%0t AHB access at %h abandoned in its address phase", $time, address);
      end
      return;
    end
    waited = 0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        aborted = 1;
        break;
      end
      if (hreadyout) begin
        rdata = hrdata;
        error = hresp;
        break;
      end
      waited++;
      if (waited > wait_limit) begin
        bench_fail($sformatf("AHB access at %h waits for ever", address));
        break;
      end
    end
    last_wait_cycles = waited;
    if (!aborted && resets != epoch) begin
      last_okay = 0;
    end else if (!aborted) begin
      check_waits(write, address, error, waited, start, since_reset, first_after_reset);
    end
    if (trace) begin
      $display("t=%0t AHB %s %h %h %s after %0d wait cycles", $time, write ? "write" : "read ", address,
               write ? wdata : rdata, error ? "ERROR" : "OKAY", waited);
    end
  endtask

  // WAIT STATES
  // Accesses are held to the ranges of the bus behaviour table, which apply at the nominal clock periods. The first
  // access after a fabric reset has its address phase on the third edge after fab_rst_n rises, the first edge the
  // bus side takes. After a fabric reset, or an access that ended in ERROR once it had crossed, the bridge may still
  // be waiting out an abandoned acknowledge, so other accesses are judged only after one has crossed with OKAY. A
  // handshake is taken as closed eight edges after its access ended.
  task automatic check_waits(bit write, logic [11:0] address, bit error, int waited, longint start,
                             longint since_reset, bit first_after_reset);
    int    least;
    string what;
    if (error && waited <= 1) begin
      return;
    end
    what = "";
    if (check_wait_states && !error) begin
      if (first_after_reset && since_reset == 3) begin
        least = 9;
        what = "first access after a fabric reset";
      end else if (last_okay && start == last_end + 1) begin
        least = 6;
        what = "access right after the previous one";
      end else if (last_okay && start >= last_end + 8) begin
        least = write ? 5 : 4;
        what = "access with the previous handshake closed";
      end
    end
    if (what != "" && (waited < least || waited > least + 1)) begin
      bench_fail($sformatf("%s at %h, %s: %0d wait states, not %0d or %0d", write ? "write" : "read", address, what,
                           waited, least, least + 1));
    end
    last_end = start + waited + 1;
    last_okay = !error;
  endtask

  // An address phase with IDLE or BUSY must get a zero-wait OKAY and change nothing.
  task automatic no_transfer(input logic [1:0] trans, input logic [11:0] address, input logic [31:0] wdata);
    @(negedge fab_clk);
    hsel = 1;
    haddr = address;
    htrans = trans;
    hwrite = 1;
    hsize = 3'd2;
    @(posedge fab_clk);
    @(negedge fab_clk);
    hsel = 0;
    htrans = TRANS_IDLE;
    hwdata = wdata;
    @(posedge fab_clk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      bench_fail($sformatf("htrans %b at %h does not get a zero-wait OKAY", trans, address));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    transfer(1, address, data, 3'd2, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfer(0, address, '0, 3'd2, data, error);
  endtask

endmodule
