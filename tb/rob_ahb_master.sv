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
    @(negedge fab_clk);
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
    if (trace) begin
      $display("t=%0t AHB %s %h %h %s after %0d wait cycles", $time, write ? "write" : "read ", address,
               write ? wdata : rdata, error ? "ERROR" : "OKAY", waited);
    end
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
