module rob_framer_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rob_pkg::*;

  // CLOCK AND RESET
  int   half_ps = 339;
  logic clk = 0;
  logic rst = 1;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_ps = int'(period_ns * 500.0);
    end
    forever begin
      #(half_ps);
      clk = !clk;
    end
  end

  // FRAMER
  localparam logic [15:0] WINDOW_START = 16'd1000;

  logic         slot_valid = 0;
  logic [479:0] slot_data = '0;
  logic [31:0]  slot_crc = '0;
  logic         slot_free;
  logic         resend_stale;
  logic         pop;
  logic         flush;
  logic [15:0]  tx_seq;
  logic [255:0] tx_data;
  logic [31:0]  tx_marker;
  logic         tx_valid;

  rob_framer dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .enable(1'b1),
    .align_interval(8'd255),
    .rx_next_seq(16'd0),
    .seq_load(1'b0),
    .seq_value(16'd0),
    .peer_window(WINDOW_START),
    .peer_window_valid(1'b1),
    .head_valid(1'b0),
    .head_data('0),
    .head_crc('0),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .slot_crc(slot_crc),
    .pop(pop),
    .slot_free(slot_free),
    .flush(flush),
    .resend_stale(resend_stale),
    .tx_seq(tx_seq),
    .tx_data(tx_data),
    .tx_marker(tx_marker),
    .tx_valid(tx_valid),
    .tx_ready(1'b1)
  );

  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL t=%0t: %s", $time, text);
  endtask

  // RESEND SLOT
  // The slot is offered as the transmit queue offers it, until the edge after the framer frees it. The framer
  // judges a slot from its second cycle on. A stale one is freed in that cycle, with resend_stale after the
  // edge. One in the window starts its flit in that cycle when no marker or flit is under way, so word 0 is on
  // tx_data after the edge and word 1 after the next, and the slot is freed in the cycle of word 1.
  // Each check runs in the middle of a cycle, where slot_free is that cycle's and the registered outputs come
  // from the edge before.
  task automatic offer(input logic [15:0] number, input bit stale);
    int  free_cycle;
    bit  drop_slot;
    for (int part = 0; part < 15; part++) begin
      slot_data[32*part +: 32] = $urandom;
    end
    slot_data[15:0] = number;
    slot_crc = $urandom;
    free_cycle = stale ? 2 : 3;
    drop_slot = 0;
    @(negedge clk);
    slot_valid = 1;
    #1;
    for (int cycle = 1; cycle <= 6; cycle++) begin
      if (cycle > 1) begin
        @(negedge clk);
      end
      if (cycle == free_cycle && !stale) begin
        if (tx_marker[3:0] !== MK_START || tx_data !== slot_data[255:0]) begin
          fail($sformatf("resend %0d: no word 0 after the slot's cycle %0d", number, free_cycle - 1));
        end
      end else if (tx_marker[3:0] === MK_START) begin
        fail($sformatf("resend %0d: a word 0 after the slot's cycle %0d", number, cycle - 1));
      end
      if (cycle == free_cycle + 1 && !stale) begin
        if (tx_marker[3:0] !== MK_DATA || tx_data[223:0] !== slot_data[479:256]) begin
          fail($sformatf("resend %0d: no word 1 after the slot's cycle %0d", number, free_cycle));
        end
      end
      if (resend_stale !== (stale && cycle == free_cycle + 1)) begin
        fail($sformatf("resend %0d: resend_stale is %b after the slot's cycle %0d", number, resend_stale,
                       cycle - 1));
      end
      if (drop_slot) begin
        slot_valid = 0;
        drop_slot = 0;
      end else if (slot_valid && slot_free !== (cycle == free_cycle)) begin
        fail($sformatf("resend %0d: slot_free is %b in the slot's cycle %0d", number, slot_free, cycle));
      end
      if (slot_valid && slot_free === 1'b1) begin
        drop_slot = 1;
      end
    end
    slot_valid = 0;
    repeat (2) @(negedge clk);
  endtask

  // RUN
  // Each slot is offered right after a marker, so that no marker is due for the next 250 words.
  initial begin
    repeat (8) @(negedge clk);
    rst = 0;
    for (int round = 0; round < 8; round++) begin
      while (tx_marker[3:0] !== MK_ALIGN) begin
        @(negedge clk);
      end
      offer(WINDOW_START - 16'($urandom_range(1, 20000)), 1);
      offer(WINDOW_START + 16'($urandom_range(0, WINDOW - 1)), 0);
      offer(WINDOW_START - 16'(round + 1), 1);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #(3_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
