// Write and read command issue for the reorder storage, with the egress arbiters.
module rob_scheduler (
  input  logic             clk,
  input  logic             check_hold,        // core reset pin, read by assertions only
  input  logic             rst,
  input  logic [7:0]       port_enable,
  input  logic [7:0]       egress_map,
  input  logic [7:0]       ann_valid,
  input  logic [7:0][15:0] ann_seq,
  input  logic [7:0]       nexp_wr_valid,   // one bit per port
  input  logic [7:0]       row_clear,       // copy of nexp_wr_valid for the bitmap
  input  logic [7:0]       row_rst,         // reset branch per bitmap row
  input  logic [15:0]      nexp_wr_value,
  input  logic [7:0]       skip_valid,      // one bit per port
  input  logic [15:0]      skip_seq,
  output logic             skip_done,
  output logic             skip_refused,
  input  logic [1:0]       egress_return,
  output logic [7:0]       cmd_read,
  output logic [7:0]       cmd_write,
  output logic [7:0]       cmd_pop,
  output logic [7:0]       cmd_egress,
  output logic [7:0][7:0]  cmd_slot,
  output logic [7:0][15:0] next_expected,
  output logic [7:0]       dup_event,
  output logic [7:0]       oow_event,
  output logic [7:0]       gap_cond
);

  localparam int QUEUE_DEPTH = rob_pkg::WRQ_DEPTH;

  logic [7:0]       head_valid;
  logic [7:0][15:0] head_seq;
  logic [7:0][7:0]  head_slot;
  logic [7:0][7:0]  next_slot;
  logic [7:0][7:0]  after_slot;
  logic [7:0][7:0]  arrival_slot;
  logic [7:0]       next_resident;   // look-ahead copy of the slot at next_expected
  logic [7:0]       after_resident;  // look-ahead copy of the slot at next_expected + 1
  logic [7:0]       head_resident;   // look-ahead copy of the slot of the head
  logic [7:0]       head_window;     // look-ahead window check of the head
  logic [7:0][7:0]  lookup_two;      // copies of next_expected[7:0] + 2 and + 3 for the lookups
  logic [7:0][7:0]  lookup_three;
  logic [7:0]       deferred;
  logic [7:0]       look_next;       // read by assertions only
  logic [7:0]       look_after;      // read by assertions only
  logic [7:0]       look_two;
  logic [7:0]       look_three;
  logic [7:0]       look_arrival;
  logic [7:0]       look_head;
  logic [7:0]       row_any;
  logic [7:0]       command;
  logic [7:0]       write_issue;
  logic [7:0]       write_allowed;
  logic [7:0]       write_ready;     // the head write goes unless the port is granted
  logic [7:0]       grant;
  logic [7:0]       grant_egress0;
  logic [7:0]       grant_egress1;
  logic [7:0]       skip_accept;
  logic [7:0]       advance;
  logic [7:0]       next_write;

  assign next_write = nexp_wr_valid;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      next_slot[port] = next_expected[port][7:0];
      after_slot[port] = next_expected[port][7:0] + 8'd1;
      arrival_slot[port] = ann_seq[port][7:0];
    end
  end

  // ANNOUNCEMENT QUEUES
  // Each queue is a ring, so a pop moves only the read pointer. Every entry
  // carries the resident bit of its slot as it stands in the current cycle,
  // looked up once on arrival and then kept up with the set and clear
  // strobes. The next state is formed for both values of the port's grant,
  // which arrives last, and the grant picks one.
  logic [7:0] skip_ready;

  // Checks start once the core reset pin has been held and released. The pin is defined from the first
  // instant, while every flop here, this one included, may start at any value.
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (check_hold) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_queue
    logic [QUEUE_DEPTH-1:0][15:0] queue_seq;
    logic [QUEUE_DEPTH-1:0]       queue_resident;
    logic [1:0]                   read_index;
    logic [1:0]                   write_index;
    logic [2:0]                   queue_count;
    logic [15:0]                  second_seq;
    logic                         second_valid;
    logic                         written;
    logic [QUEUE_DEPTH-1:0]       resident_granted;
    logic [QUEUE_DEPTH-1:0]       resident_passed;
    logic                         arrival_granted;
    logic                         arrival_passed;

    assign head_valid[port] = (queue_count != 3'd0);
    assign head_seq[port] = queue_seq[read_index];
    assign head_slot[port] = head_seq[port][7:0];
    assign head_resident[port] = queue_resident[read_index];
    assign second_seq = queue_seq[read_index + 2'd1];
    assign second_valid = (queue_count >= 3'd2);
    assign written = write_ready[port];

    // POINTERS
    always_ff @(posedge clk) begin
      if (rst) begin
        read_index <= '0;
        write_index <= '0;
        queue_count <= '0;
      end else begin
        if (command[port]) begin
          read_index <= read_index + 2'd1;
        end
        if (ann_valid[port]) begin
          write_index <= write_index + 2'd1;
        end
        queue_count <= queue_count + {2'd0, ann_valid[port]} - {2'd0, command[port]};
      end
    end

    always_ff @(posedge clk) begin
      if (ann_valid[port]) begin
        queue_seq[write_index] <= ann_seq[port];
      end
    end

    // RESIDENT BIT PER ENTRY
    // With the grant, the port reads slot next_expected and issues nothing.
    // Without it, the head write (if allowed) sets its slot.
    always_comb begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        resident_granted[index] = !next_write[port] & queue_resident[index] & (queue_seq[index][7:0] != next_slot[port]);
        resident_passed[index] = !next_write[port] & (queue_resident[index] | (written & (queue_seq[index][7:0] == head_slot[port])));
      end
      arrival_granted = !next_write[port] & look_arrival[port] & (arrival_slot[port] != next_slot[port]);
      arrival_passed = !next_write[port] & (look_arrival[port] | (written & (arrival_slot[port] == head_slot[port])));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_resident <= '0;
      end else begin
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
          if (ann_valid[port] && write_index == 2'(index)) begin
            queue_resident[index] <= grant[port] ? arrival_granted : arrival_passed;
          end else begin
            queue_resident[index] <= grant[port] ? resident_granted[index] : resident_passed[index];
          end
        end
      end
    end

    // WINDOW CHECK OF THE NEXT HEAD
    // The candidates are the head itself, the entry behind it and the
    // arriving announcement. Each is compared by bytes with next_expected and
    // with next_expected + 1, so no carry chain lies ahead of the grant
    // select. A written next_expected is not followed here, because it is
    // written only while the port is disabled, and a disabled port drops its
    // heads without the check.
    logic [7:0]       expected_high;
    logic [7:0]       expected_high_next;
    logic [7:0]       expected_low;
    logic             window_granted;
    logic             window_passed;
    logic             skip_passed;

    assign expected_high = next_expected[port][15:8];
    assign expected_high_next = next_expected[port][15:8] + 8'd1;
    assign expected_low = next_expected[port][7:0];

    function automatic logic in_window(input logic [15:0] seq, input logic [7:0] high, input logic [7:0] high_next,
                                       input logic [7:0] low, input logic advanced);
      logic high_same;
      logic high_above;
      logic low_at_least;
      logic low_same;
      high_same = (seq[15:8] == high);
      high_above = (seq[15:8] == high_next);
      low_at_least = (seq[7:0] >= low);
      low_same = (seq[7:0] == low);
      if (advanced) begin
        return (high_same & low_at_least & !low_same) | (high_above & (!low_at_least | low_same));
      end
      return (high_same & low_at_least) | (high_above & !low_at_least);
    endfunction

    always_comb begin
      // A granted port keeps its head and advances by one.
      if (head_valid[port]) begin
        window_granted = in_window(head_seq[port], expected_high, expected_high_next, expected_low, 1'b1);
      end else begin
        window_granted = in_window(ann_seq[port], expected_high, expected_high_next, expected_low, 1'b1);
      end

      // Otherwise next_expected moves only by an accepted skip.
      skip_passed = skip_ready[port] & !written;
      if (head_valid[port] && second_valid) begin
        window_passed = in_window(second_seq, expected_high, expected_high_next, expected_low, skip_passed);
      end else begin
        window_passed = in_window(ann_seq[port], expected_high, expected_high_next, expected_low, skip_passed);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_window[port] <= 1'b0;
      end else begin
        head_window[port] <= grant[port] ? window_granted : window_passed;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst && !check_hold && checks_armed) begin
        announcement_no_overflow: assert (!(ann_valid[port] && !command[port] && queue_count == 3'(QUEUE_DEPTH)));
      end
    end
  end

  // RESIDENT BITS
  rob_bitmap u_bitmap (
    .clk(clk),
    .row_rst(row_rst),
    .set_valid(write_issue),
    .set_slot(head_slot),
    .clear_valid(grant),
    .clear_slot(next_slot),
    .row_clear(row_clear),
    .next_slot(next_slot),
    .after_slot(after_slot),
    .two_slot(lookup_two),
    .three_slot(lookup_three),
    .arrival_slot(arrival_slot),
    .head_slot(head_slot),
    .look_next(look_next),
    .look_after(look_after),
    .look_two(look_two),
    .look_three(look_three),
    .look_arrival(look_arrival),
    .look_head(look_head),
    .row_any(row_any)
  );

  // WRITE CHECKS
  // The window and resident bits are the look-ahead copies, which stand as
  // the bitmap and next_expected do in the issue cycle.
  assign write_allowed = port_enable & head_window & ~head_resident;
  assign write_ready = head_valid & write_allowed;

  // EGRESS CREDITS
  // The ready flag sees a returned credit at once, and the count takes it
  // one cycle later.
  logic [1:0][3:0] credit_count;
  logic [1:0]      credit_returned;  // return of the last cycle, not yet counted
  logic [1:0]      credit_ready;
  logic [1:0]      credit_spend;

  assign credit_spend[0] = |grant_egress0;
  assign credit_spend[1] = |grant_egress1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int egress = 0; egress < 2; egress++) begin
        credit_count[egress] <= 4'(rob_pkg::EGRESS_DEPTH);
      end
      credit_returned <= 2'b00;
      credit_ready <= 2'b11;
    end else begin
      for (int egress = 0; egress < 2; egress++) begin
        logic [3:0] count_left;
        count_left = credit_count[egress] + {3'd0, credit_returned[egress]} - {3'd0, credit_spend[egress]};
        credit_count[egress] <= count_left;
        credit_ready[egress] <= egress_return[egress] | (count_left != 4'd0);
      end
      credit_returned <= egress_return;
    end
  end

  // EGRESS ARBITERS
  // A port whose write was already held once may not read, so that write
  // goes in this cycle.
  logic [7:0] eligible;
  logic [7:0] request_egress0;
  logic [7:0] request_egress1;
  logic [7:0] above_last0;
  logic [7:0] above_last1;

  assign eligible = port_enable & next_resident & ~deferred;
  assign request_egress0 = eligible & ~egress_map & {8{credit_ready[0]}};
  assign request_egress1 = eligible & egress_map & {8{credit_ready[1]}};

  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] above_last);
    logic [7:0] upper;
    logic [7:0] pick;
    upper = request & above_last;
    pick = (upper != 8'd0) ? upper : request;
    return pick & (~pick + 8'd1);
  endfunction

  assign grant_egress0 = round_robin(request_egress0, above_last0);
  assign grant_egress1 = round_robin(request_egress1, above_last1);
  assign grant = grant_egress0 | grant_egress1;

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last0 <= 8'hFF;
      above_last1 <= 8'hFF;
    end else begin
      if (credit_spend[0]) begin
        above_last0 <= ~(grant_egress0 | (grant_egress0 - 8'd1));
      end
      if (credit_spend[1]) begin
        above_last1 <= ~(grant_egress1 | (grant_egress1 - 8'd1));
      end
    end
  end

  // COMMAND ISSUE
  // A command (write or drop) waits one cycle when its port is granted a
  // read, and is marked so that the port cannot be granted again.
  assign command = head_valid & ~grant;
  assign write_issue = command & write_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      deferred <= '0;
    end else begin
      deferred <= head_valid & grant;
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      cmd_slot[port] = grant[port] ? next_slot[port] : head_slot[port];
    end
  end

  assign cmd_read = grant;
  assign cmd_write = write_issue;
  assign cmd_pop = command;
  assign cmd_egress = grant_egress1;

  // SKIP AND NEXT EXPECTED WRITE
  // A port with a skip ready has no resident slot at next_expected, so it is
  // never granted, and write_ready stands for its write issue.
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      skip_ready[port] = skip_valid[port] & (skip_seq == next_expected[port]) & !next_resident[port];
      skip_accept[port] = skip_ready[port] & !write_ready[port];
    end
  end

  assign advance = grant | skip_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_done <= 1'b0;
      skip_refused <= 1'b0;
    end else begin
      skip_done <= skip_valid != 8'd0;
      skip_refused <= (skip_valid != 8'd0) & (skip_accept == 8'd0);
    end
  end

  // NEXT EXPECTED
  // next_resident and after_resident follow the bitmap one cycle ahead. A
  // write issued now counts from the next cycle, which is the earliest its
  // slot may be read. The slots two and three ahead are looked up a cycle
  // early with that cycle's write added, so an advance only moves registered
  // bits and never waits for a lookup.
  logic [7:0] ahead_two;     // slot lookup_two as it stands after the last edge
  logic [7:0] ahead_three;
  logic [7:0] advanced;      // next_expected moved on the last edge

  always_ff @(posedge clk) begin
    if (rst) begin
      next_expected <= '0;
      next_resident <= '0;
      after_resident <= '0;
      ahead_two <= '0;
      ahead_three <= '0;
      advanced <= '0;
      lookup_two <= {8{8'd2}};
      lookup_three <= {8{8'd3}};
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (next_write[port]) begin
          next_expected[port] <= nexp_wr_value;
          next_resident[port] <= 1'b0;
          after_resident[port] <= 1'b0;
          ahead_two[port] <= 1'b0;
          ahead_three[port] <= 1'b0;
          advanced[port] <= 1'b0;
          lookup_two[port] <= nexp_wr_value[7:0] + 8'd2;
          lookup_three[port] <= nexp_wr_value[7:0] + 8'd3;
        end else begin
          ahead_two[port] <= look_two[port] | (write_issue[port] & (head_slot[port] == lookup_two[port]));
          ahead_three[port] <= look_three[port] | (write_issue[port] & (head_slot[port] == lookup_three[port]));
          advanced[port] <= advance[port];
          if (advance[port]) begin
            next_expected[port] <= next_expected[port] + 16'd1;
            next_resident[port] <= after_resident[port];
            after_resident[port] <= advanced[port] ? ahead_three[port] : ahead_two[port];
            lookup_two[port] <= lookup_two[port] + 8'd1;
            lookup_three[port] <= lookup_three[port] + 8'd1;
          end else begin
            next_resident[port] <= next_resident[port] | (write_ready[port] & (head_slot[port] == next_slot[port]));
            after_resident[port] <= after_resident[port] | (write_ready[port] & (head_slot[port] == after_slot[port]));
          end
        end
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      dup_event <= '0;
      oow_event <= '0;
      gap_cond <= '0;
    end else begin
      dup_event <= command & port_enable & head_resident;
      oow_event <= command & port_enable & ~head_resident & ~head_window;
      gap_cond <= ~next_resident & row_any;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && !check_hold && checks_armed) begin
      for (int port = 0; port < 8; port++) begin
        look_ahead_matches: assert (next_resident[port] == look_next[port] && after_resident[port] == look_after[port]);
        lookup_copies_match: assert (lookup_two[port] == next_slot[port] + 8'd2 && lookup_three[port] == next_slot[port] + 8'd3);
        head_resident_matches: assert (!head_valid[port] || head_resident[port] == look_head[port]);
        written_while_disabled: assert (!(next_write[port] && port_enable[port]));
        head_window_matches: assert (!head_valid[port] || !port_enable[port] || head_window[port] == ((head_seq[port] - next_expected[port]) < 16'd256));
        deferred_at_most_once: assert (!(deferred[port] && grant[port]));
      end
    end
  end

endmodule
