// Egress buffer of ten flits with the stream outputs taken from its head.
module rob_egress (
  input  logic         clk,
  input  logic         check_hold,    // core reset pin, read by assertions only
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [2:0]   in_port,
  output logic         tvalid,
  input  logic         tready,
  output logic [511:0] tdata,
  output logic [10:0]  tid,
  output logic         tlast,
  output logic         credit_return,
  output logic         done,          // a flit left in the previous cycle
  output logic [3:0]   done_replica
);

  // The head register is one of the ten entries and the other nine form a
  // ring. Every arriving flit is written into the ring, and a flit that goes
  // straight to an open head is taken from the ring on the same edge, so the
  // ring write never depends on tready. The read side of the ring takes each
  // head load one cycle late, from a register, which leaves tready with the
  // head clock gate, head_valid and a few flags to drive.
  localparam int STORE = rob_pkg::EGRESS_DEPTH - 1;
  localparam int COPIES = 16;              // select copies, 32 data bits each
  localparam int SLICE = 512 / COPIES;

  logic                    head_valid;
  logic [511:0]            head_data;
  logic [2:0]              head_port;
  logic [STORE-1:0][511:0] store_data;
  logic [STORE-1:0][2:0]   store_port;
  logic [STORE-1:0]        write_place;    // one-hot ring pointers
  logic [STORE-1:0]        read_place;     // before the load of the last cycle
  logic [3:0]              store_count;    // before the load of the last cycle
  logic                    taken;          // the head loaded in the last cycle
  logic [STORE-1:0]        place_now;
  logic [3:0]              count_now;
  logic                    pop;
  logic                    head_open;
  logic                    available;
  logic                    head_load;

  // CONTROL
  assign pop = head_valid & tready;
  assign head_open = pop | !head_valid;
  assign place_now = taken ? {read_place[STORE-2:0], read_place[STORE-1]} : read_place;
  assign count_now = store_count - {3'd0, taken};
  assign available = in_valid | (count_now != 4'd0);
  assign head_load = head_open & available;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      taken <= 1'b0;
      store_count <= 4'd0;
      write_place <= STORE'(1);
      read_place <= STORE'(1);
    end else begin
      head_valid <= head_load | (head_valid & !tready);
      taken <= head_load;
      store_count <= count_now + {3'd0, in_valid};
      if (in_valid) begin
        write_place <= {write_place[STORE-2:0], write_place[STORE-1]};
      end
      read_place <= place_now;
    end
  end

  // HEAD SOURCE SELECT
  // Registered copies of the lagging read pointer, of the count flags and of
  // taken, each serving one slice of the head data mux.
  logic [COPIES-1:0][STORE-1:0] select_place;
  logic [COPIES-1:0]            select_empty;   // store_count == 0
  logic [COPIES-1:0]            select_single;  // store_count == 1
  logic [COPIES-1:0]            select_taken;
  logic [3:0]                   count_next;

  assign count_next = count_now + {3'd0, in_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      select_place <= {COPIES{STORE'(1)}};
      select_empty <= '1;
      select_single <= '0;
      select_taken <= '0;
    end else begin
      select_place <= {COPIES{place_now}};
      select_empty <= {COPIES{count_next == 4'd0}};
      select_single <= {COPIES{count_next == 4'd1}};
      select_taken <= {COPIES{head_load}};
    end
  end

  // RING STORAGE
  // Each entry sits behind its own clock gate instead of a hold mux per bit.
  for (genvar index = 0; index < STORE; index++) begin : g_store
    logic         entry_clk;
    logic [511:0] data;
    logic [2:0]   port;

    rob_clk_gate u_gate (
      .clk_in(clk),
      .enable(in_valid & write_place[index]),
      .test_enable(scan_en),
      .clk_out(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      port <= in_port;
    end

    assign store_data[index] = data;
    assign store_port[index] = port;
  end

  // HEAD REGISTER
  logic         head_clk;
  logic [511:0] head_next;
  logic [2:0]   port_next;
  logic [7:0]   head_stream;
  logic         head_last;

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      logic [STORE-1:0] place;
      logic             bypass;
      logic [SLICE-1:0] gathered;
      place = select_taken[copy] ? {select_place[copy][STORE-2:0], select_place[copy][STORE-1]} : select_place[copy];
      bypass = select_empty[copy] | (select_single[copy] & select_taken[copy]);
      gathered = '0;
      for (int index = 0; index < STORE; index++) begin
        gathered = gathered | ({SLICE{place[index]}} & store_data[index][copy*SLICE +: SLICE]);
      end
      head_next[copy*SLICE +: SLICE] = bypass ? in_data[copy*SLICE +: SLICE] : gathered;
    end
    port_next = '0;
    for (int index = 0; index < STORE; index++) begin
      port_next = port_next | ({3{place_now[index]}} & store_port[index]);
    end
    if (count_now == 4'd0) begin
      port_next = in_port;
    end
  end

  // The head's id and last bits have their own reset, so that they are never unknown while tvalid is low.
  // The gate also opens in reset for that. The data has one gate per slice, since one gate for all 512
  // bits was clocked well ahead of them and left tready 60 ps short at its enable (run 012).
  rob_clk_gate u_head_gate (
    .clk_in(clk),
    .enable(head_load | rst),
    .test_enable(scan_en),
    .clk_out(head_clk)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_head_data
    logic             slice_clk;
    logic [SLICE-1:0] slice;

    rob_clk_gate u_gate (
      .clk_in(clk),
      .enable(head_load | rst),
      .test_enable(scan_en),
      .clk_out(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice <= head_next[copy*SLICE +: SLICE];
    end

    assign head_data[copy*SLICE +: SLICE] = slice;
  end

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_port <= '0;
      head_stream <= '0;
      head_last <= 1'b0;
    end else begin
      head_port <= port_next;
      head_stream <= head_next[rob_pkg::STREAM_LSB +: 8];
      head_last <= head_next[rob_pkg::LAST_BIT];
    end
  end

  // STREAM OUTPUTS
  assign tvalid = head_valid;
  assign tdata = head_data;
  assign tid = {head_stream, head_port};
  assign tlast = head_last;

  // COMPLETION REPORT AND CREDIT RETURN
  // The credit goes back from this register and not from the handshake,
  // because tready arrives late from the pins on the north edge (run 009).
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= pop;
    end
  end

  assign credit_return = done;

  always_ff @(posedge clk) begin
    done_replica <= head_data[rob_pkg::REPLICA_LSB +: 4];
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
      egress_no_overflow: assert (!(in_valid && !head_load && count_now == 4'(STORE)));
      egress_select_copies: assert (select_place[COPIES-1] == read_place && select_taken[COPIES-1] == taken
                                    && select_empty[COPIES-1] == (store_count == 4'd0) && select_single[COPIES-1] == (store_count == 4'd1));
    end
  end

endmodule
