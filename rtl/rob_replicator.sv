// Ingress slice, per-port credits and the 512-bit spine to the partitions.
module rob_replicator (
  input  logic              clk,
  input  logic              check_hold,       // core reset pin, read by assertions only
  input  logic              rst,
  input  logic [1:0]        spine_rst,        // west and east second stages
  input  logic              scan_en,
  input  logic              ing_tvalid,
  output logic              ing_tready,
  input  logic [511:0]      ing_tdata,
  input  logic [7:0]        ing_tdest,
  input  logic              ing_tresend,
  input  logic              rsd_request,      // register resend request, one stage ahead
  input  logic [2:0]        rsd_request_port,
  input  logic [511:0]      rsd_data,
  output logic              rsd_taken,
  input  logic [7:0]        queue_return,
  input  logic [7:0]        resend_return,
  output logic              empty_map_event,
  output logic [7:0]        txf_valid,
  output logic [1:0]        txf_resend,       // per half
  output logic [1:0][511:0] txf_data          // per half
);

  localparam int QUEUE_CREDITS = rob_pkg::TXQ_DEPTH;
  localparam int COPIES = 16;              // select copies, 32 data bits each
  localparam int SLICE = 512 / COPIES;

  // INGRESS SLICE
  logic [1:0]        slot_valid;
  logic [511:0]      front_data;       // slot 0, the head of the slice
  logic [511:0]      back_data;        // slot 1
  logic [1:0][7:0]   slot_map;
  logic [1:0]        slot_resend;
  logic [1:0]        load;
  logic [1:0]        valid_after;
  logic              accept;
  logic              leave;

  assign accept = ing_tvalid & ing_tready;

  always_comb begin
    if (leave) begin
      load[0] = accept & ((slot_valid[0] & !slot_valid[1]));
      load[1] = accept & slot_valid[1];
      valid_after[0] = load[0] | slot_valid[1];
      valid_after[1] = load[1];
    end else begin
      load[0] = accept & !slot_valid[0];
      load[1] = accept & slot_valid[0] & !slot_valid[1];
      valid_after[0] = load[0] | slot_valid[0];
      valid_after[1] = load[1] | slot_valid[1];
    end
  end

  logic [COPIES-1:0] slot_shift;   // copies of slot_valid[1] for the slot 0 data select

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
      slot_shift <= '0;
      ing_tready <= 1'b0;
    end else begin
      slot_valid <= valid_after;
      slot_shift <= {COPIES{valid_after[1]}};
      ing_tready <= !valid_after[1];
    end
  end

  // The slots sit behind clock gates, so that no data select depends on
  // ing_tvalid. Each slot has one gate per data slice. A single gate drove a
  // subtree of 521 flops, which clocked it 190 ps ahead of them and left
  // ing_tvalid 97 ps short at its enable (run 012). A gate opens whenever its
  // slot could take a flit, with ing_tready in place of the accept, since a
  // slot that stays invalid ignores what it took. With ing_tvalid in the
  // enables, the sliced gates still missed setup by 57 ps (run 020).
  logic [1:0][COPIES-1:0] slot_clk;
  logic [1:0]             slot_enable;
  logic [1:0]             slot_open;

  always_comb begin
    if (leave) begin
      slot_open[0] = ing_tready & slot_valid[0] & !slot_valid[1];
      slot_open[1] = ing_tready & slot_valid[1];
    end else begin
      slot_open[0] = ing_tready & !slot_valid[0];
      slot_open[1] = ing_tready & slot_valid[0] & !slot_valid[1];
    end
  end

  assign slot_enable[0] = slot_open[0] | (leave & slot_valid[1]);
  assign slot_enable[1] = slot_open[1];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_gate
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      rob_clk_gate u_gate (
        .clk_in(clk),
        .enable(slot_enable[slot]),
        .test_enable(scan_en),
        .clk_out(slot_clk[slot][copy])
      );
    end
  end

  logic [511:0] shifted_data;

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      shifted_data[copy*SLICE +: SLICE] = slot_shift[copy] ? back_data[copy*SLICE +: SLICE] : ing_tdata[copy*SLICE +: SLICE];
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_slot_data
    logic [SLICE-1:0] front;
    logic [SLICE-1:0] back;

    always_ff @(posedge slot_clk[0][copy]) begin
      front <= shifted_data[copy*SLICE +: SLICE];
    end

    always_ff @(posedge slot_clk[1][copy]) begin
      back <= ing_tdata[copy*SLICE +: SLICE];
    end

    assign front_data[copy*SLICE +: SLICE] = front;
    assign back_data[copy*SLICE +: SLICE] = back;
  end

  always_ff @(posedge slot_clk[0][0]) begin
    if (slot_valid[1]) begin
      slot_map[0] <= slot_map[1];
      slot_resend[0] <= slot_resend[1];
    end else begin
      slot_map[0] <= ing_tdest;
      slot_resend[0] <= ing_tresend;
    end
  end

  always_ff @(posedge slot_clk[1][0]) begin
    slot_map[1] <= ing_tdest;
    slot_resend[1] <= ing_tresend;
  end

  // CREDITS
  logic [7:0][2:0] queue_count;
  logic [7:0]      queue_ready;
  logic [7:0]      resend_ready;
  logic [7:0]      queue_take;
  logic [7:0]      resend_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int port = 0; port < 8; port++) begin
        queue_count[port] <= 3'(QUEUE_CREDITS);
      end
      queue_ready <= 8'hFF;
      resend_ready <= 8'hFF;
    end else begin
      for (int port = 0; port < 8; port++) begin
        queue_count[port] <= queue_count[port] - {2'd0, queue_take[port]} + {2'd0, queue_return[port]};
        queue_ready[port] <= queue_return[port]
                           | (queue_count[port] >= 3'd2)
                           | ((queue_count[port] == 3'd1) & !queue_take[port]);
        resend_ready[port] <= resend_next[port];
      end
    end
  end

  // REGISTER BLOCK RESEND
  // The request level stays high for a few cycles after the take, until the
  // register block sees it, so a taken request is held off until it drops.
  // The request enters here one stage early, so that the decision to take it
  // is a register, with copies for the 512-bit spine select.
  logic              rsd_valid;
  logic [2:0]        rsd_port;
  logic              rsd_hold;
  logic              rsd_go;
  logic [COPIES-1:0] rsd_select;
  logic [7:0]        rsd_map;
  logic              hold_next;
  logic [7:0]        resend_next;
  logic              go_next;

  assign rsd_map = 8'd1 << rsd_port;
  assign hold_next = rsd_valid & (rsd_hold | rsd_go);
  assign resend_next = (resend_ready & ~resend_take) | resend_return;
  assign go_next = rsd_request & !hold_next & resend_next[rsd_request_port];

  always_ff @(posedge clk) begin
    if (rst) begin
      rsd_valid <= 1'b0;
      rsd_hold <= 1'b0;
      rsd_go <= 1'b0;
      rsd_select <= '0;
      rsd_taken <= 1'b0;
    end else begin
      rsd_valid <= rsd_request;
      rsd_hold <= hold_next;
      rsd_go <= go_next;
      rsd_select <= {COPIES{go_next}};
      rsd_taken <= rsd_go;
    end
  end

  always_ff @(posedge clk) begin
    rsd_port <= rsd_request_port;
  end

  // HEAD BEAT
  // A resend beat must name exactly one port. Otherwise it is consumed and
  // counted like an empty map.
  logic [7:0] head_map;
  logic       head_resend;
  logic       head_single;
  logic       head_empty;
  logic       head_credit;
  logic       head_go;

  assign head_map = slot_map[0];
  assign head_resend = slot_resend[0];
  assign head_single = (head_map != 8'd0) & ((head_map & (head_map - 8'd1)) == 8'd0);
  assign head_empty = (head_map == 8'd0) | (head_resend & !head_single);
  assign head_credit = head_resend ? ((head_map & resend_ready) != 8'd0)
                                   : ((head_map & ~queue_ready) == 8'd0);
  assign head_go = slot_valid[0] & !head_empty & head_credit & !rsd_go;
  assign leave = head_go | (slot_valid[0] & head_empty);

  assign queue_take = {8{head_go & !head_resend}} & head_map;
  assign resend_take = ({8{head_go & head_resend}} & head_map) | ({8{rsd_go}} & rsd_map);

  always_ff @(posedge clk) begin
    if (rst) begin
      empty_map_event <= 1'b0;
    end else begin
      empty_map_event <= slot_valid[0] & head_empty;
    end
  end

  // SPINE STAGE 1
  // One register at the middle feeds the second stage of both halves.
  logic [7:0]   first_valid;
  logic         first_resend;
  logic [511:0] first_data;
  logic [7:0]   send_map;

  assign send_map = rsd_go ? rsd_map : (head_go ? head_map : 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= '0;
    end else begin
      first_valid <= send_map;
    end
  end

  always_ff @(posedge clk) begin
    first_resend <= rsd_go | head_resend;
    for (int copy = 0; copy < COPIES; copy++) begin
      first_data[copy*SLICE +: SLICE] <= rsd_select[copy] ? rsd_data[copy*SLICE +: SLICE] : front_data[copy*SLICE +: SLICE];
    end
  end

  // SPINE STAGE 2
  for (genvar half = 0; half < 2; half++) begin : g_spine
    always_ff @(posedge clk) begin
      if (spine_rst[half]) begin
        txf_valid[4*half +: 4] <= 4'd0;
      end else begin
        txf_valid[4*half +: 4] <= first_valid[4*half +: 4];
      end
    end

    always_ff @(posedge clk) begin
      txf_resend[half] <= first_resend;
      txf_data[half] <= first_data;
    end
  end

  // CHECKS
  // Checks start once the core reset pin has been held and released. The pin is defined from the first
  // instant, while every flop here, this one included, may start at any value.
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (check_hold) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !check_hold && checks_armed) begin
      for (int port = 0; port < 8; port++) begin
        queue_credit_bound: assert (!(queue_return[port] && !queue_take[port] && queue_count[port] == 3'(QUEUE_CREDITS)));
        queue_credit_spent: assert (!(queue_take[port] && queue_count[port] == 3'd0));
        resend_credit_bound: assert (!(resend_return[port] && resend_ready[port] && !resend_take[port]));
      end
      resend_decision: assert (rsd_go == (rsd_valid && !rsd_hold && resend_ready[rsd_port]) && rsd_select[0] == rsd_go);
      slot_shift_copy: assert (slot_shift[0] == slot_valid[1]);
    end
  end

endmodule
