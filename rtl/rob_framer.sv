// Transmit framer: sequence tag, CRC, markers, window hold and the PHY word register.
module rob_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [7:0]   align_interval,
  input  logic [15:0]  rx_next_seq,
  input  logic         seq_load,
  input  logic [15:0]  seq_value,
  input  logic [15:0]  peer_window,
  input  logic         peer_window_valid,
  input  logic         head_valid,
  input  logic [479:16] head_data,
  input  logic [31:0]  head_crc,
  input  logic         slot_valid,
  input  logic [479:0] slot_data,
  input  logic [31:0]  slot_crc,
  output logic         pop,
  output logic         slot_free,
  output logic         flush,
  output logic         resend_stale,
  output logic [15:0]  tx_seq,
  output logic [255:0] tx_data,
  output logic [31:0]  tx_marker,
  output logic         tx_valid,
  input  logic         tx_ready
);

  import rob_pkg::*;
  import rob_crc_pkg::*;

  logic produce;
  logic take;
  logic word_enable;
  logic [7:0] word_clk;
  logic take_toggle;
  logic take_seen;
  logic skid_valid;
  logic [255:0] skid_data;
  logic [1:0] skid_code;
  logic [3:0] tx_code;
  logic in_flit;
  logic flit_from_slot;
  logic [15:0] flit_seq;
  logic [15:0] new_distance;
  logic [15:0] slot_distance;
  logic new_in_window;
  logic slot_in_window;
  logic slot_behind;
  logic slot_settled;
  logic queue_ready;
  logic slot_ready;
  logic stale_drop;
  logic send_marker;
  logic send_first;
  logic choose_slot;
  logic source_slot;
  logic [479:16] source_data;
  logic [31:0] source_crc;
  logic [15:0] seq_tag;
  logic [31:0] seq_crc;
  logic [7:0] interval;
  logic [8:0] marker_count;
  logic [8:0] marker_count_next;
  logic marker_due;
  logic [255:0] next_data;
  logic [1:0] next_code;

  // WINDOW FLAGS
  // The flags are registered and so one cycle old when used. The peer window only moves forward, and a flit
  // takes two words, so a stale flag can only hold a flit back, never send one outside the window.
  assign new_distance = tx_seq - peer_window;
  assign slot_distance = slot_data[SEQ_BITS-1:0] - peer_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_in_window <= 1'b0;
      slot_in_window <= 1'b0;
      slot_behind <= 1'b0;
      slot_settled <= 1'b0;
    end else begin
      new_in_window <= peer_window_valid && (new_distance < 16'(WINDOW));
      slot_in_window <= peer_window_valid && (slot_distance < 16'(WINDOW));
      slot_behind <= peer_window_valid && slot_distance[15];
      slot_settled <= slot_valid && !slot_free;
    end
  end

  // WORD CHOICE
  // The framer runs one word ahead into a skid register, so tx_ready only steers the PHY word register and
  // never reaches the queue, sequence or window logic.
  assign produce = !skid_valid;
  assign queue_ready = enable && head_valid && new_in_window;
  assign slot_ready = enable && slot_valid && slot_settled && slot_in_window;
  assign stale_drop = enable && !in_flit && slot_valid && slot_settled && slot_behind;
  assign flush = !enable && !in_flit;

  always_comb begin
    send_marker = 1'b0;
    send_first = 1'b0;
    choose_slot = 1'b0;
    if (!in_flit) begin
      if (marker_due) begin
        send_marker = 1'b1;
      end else if (slot_ready) begin
        send_first = 1'b1;
        choose_slot = 1'b1;
      end else if (queue_ready) begin
        send_first = 1'b1;
      end
    end
  end

  assign source_slot = in_flit ? flit_from_slot : choose_slot;
  assign source_data = source_slot ? slot_data[CRC_LSB-1:SEQ_BITS] : head_data;
  assign source_crc = source_slot ? slot_crc : head_crc;
  assign seq_tag = choose_slot ? slot_data[SEQ_BITS-1:0] : tx_seq;

  always_comb begin
    for (int j = 0; j < CRC_BITS; j++) begin
      seq_crc[j] = ^(flit_seq & CRC_MASKS[j][SEQ_BITS-1:0]);
    end
  end

  always_comb begin
    next_data = '0;
    next_code = MK_IDLE[1:0];
    if (in_flit) begin
      next_data = {source_crc ^ seq_crc, source_data[CRC_LSB-1:WORD_BITS]};
      next_code = MK_DATA[1:0];
    end else if (send_marker) begin
      for (int lane = 0; lane < 8; lane++) begin
        next_data[32*lane +: 32] = {rx_next_seq, ALIGN_TAG, 8'(lane)};
      end
      next_code = MK_ALIGN[1:0];
    end else if (send_first) begin
      next_data = {source_data[WORD_BITS-1:SEQ_BITS], seq_tag};
      next_code = MK_START[1:0];
    end
  end

  // FLIT STATE
  assign pop = produce && in_flit && !flit_from_slot;
  assign slot_free = (produce && in_flit && flit_from_slot) || stale_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flit <= 1'b0;
      flit_from_slot <= 1'b0;
      flit_seq <= '0;
      tx_seq <= '0;
      resend_stale <= 1'b0;
    end else begin
      if (produce && send_first) begin
        in_flit <= 1'b1;
        flit_from_slot <= choose_slot;
        flit_seq <= seq_tag;
      end else if (produce) begin
        in_flit <= 1'b0;
      end
      if (!enable && seq_load) begin
        tx_seq <= seq_value;
      end else if (produce && send_first && !choose_slot) begin
        tx_seq <= tx_seq + 1'b1;
      end
      resend_stale <= stale_drop;
    end
  end

  // MARKER SPACING
  assign interval = (align_interval < ALIGN_INTERVAL_MIN) ? ALIGN_INTERVAL_MIN : align_interval;
  assign marker_count_next = send_marker ? 9'd0 : marker_count + 1'b1;

  // A marker becomes due once the next word would be the interval-th since the last marker. It waits for the
  // end of a flit in progress.
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_count <= '0;
      marker_due <= 1'b1;
    end else if (produce) begin
      marker_count <= marker_count_next;
      marker_due <= marker_count_next >= 9'(interval) - 9'd1;
    end
  end

  // PHY WORD REGISTER
  // Every lane carries the same code. The two high code bits are always zero but still leave flops, so
  // that every transmit output starts a timed path.
  // tx_ready reaches only the enables of eight clock gates, one for each 32-bit lane of the word
  // register; the first also clocks the code and the take toggle. A mux select on every bit had put a
  // buffer tree of about 260 loads behind the pin, whose spread asked 163.5 ps of setup and 66.4 ps of
  // hold at the slow corner, more than the PHY's input window leaves at the top (run 013).
  // The skid register's state is two toggles: take_toggle flips on every taken cycle behind the gate,
  // and take_seen follows it one cycle later on the free clock, so skid_valid, their match, is high
  // exactly when the last cycle took nothing.
  assign take = tx_ready || !tx_valid;
  assign word_enable = take || rst;
  assign skid_valid = take_toggle == take_seen;
  assign tx_marker = {8{tx_code}};

  for (genvar lane = 0; lane < 8; lane++) begin : g_word
    rob_clk_gate u_gate (
      .clk_in(clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .clk_out(word_clk[lane])
    );

    always_ff @(posedge word_clk[lane]) begin
      if (rst) begin
        tx_data[32*lane +: 32] <= '0;
      end else if (skid_valid) begin
        tx_data[32*lane +: 32] <= skid_data[32*lane +: 32];
      end else begin
        tx_data[32*lane +: 32] <= next_data[32*lane +: 32];
      end
    end
  end

  always_ff @(posedge word_clk[0]) begin
    if (rst) begin
      tx_code <= MK_IDLE;
      take_toggle <= 1'b0;
    end else begin
      tx_code <= {2'b00, skid_valid ? skid_code : next_code};
      take_toggle <= !take_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      take_seen <= 1'b1;
    end else begin
      tx_valid <= 1'b1;
      take_seen <= take_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= next_data;
      skid_code <= next_code;
    end
  end

endmodule
