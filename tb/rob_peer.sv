package rob_peer_pkg;

  import rob_pkg::*;
  import rob_model::*;

  // FAULTS ON A SENT FLIT
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CRC = 1;
  localparam int FAULT_NO_START = 2;
  localparam int FAULT_NO_DATA = 3;

  // FAULT WORDS BETWEEN FLITS
  localparam int WORD_BAD_CODE = 1;
  localparam int WORD_MIXED_CODES = 2;
  localparam int WORD_BAD_TAG = 3;
  localparam int WORD_BAD_LANE = 4;

  // Reported once per run, since every marker after the first would repeat it.
  bit spacing_reported = 0;

  typedef struct {
    flit_t flit;
    int    fault;
    bit    force_send;
  } send_item_t;

  // The peer die of one link. It drives the eight receive lanes of the port and takes the port's
  // transmit words.
  class rob_peer;
    int        port;
    scoreboard board;

    // SEND SIDE
    int         interval;
    int         since_marker = 0;
    bit         marker_now;
    send_item_t queue [$];
    send_item_t held [$];
    flit_t      sent_copy [bit [15:0]];
    bit [15:0]  send_seq;
    int         salt;
    bit         flits_open;
    int         open_after_markers;
    bit         word1_pending = 0;
    word_t      word1 = '0;
    bit         idle_next;
    int         fault_word;
    int         drop_marker_lane;
    int         flits_sent = 0;
    int         framing_faults = 0;
    bit [15:0]  block_window = '0;
    bit         block_window_valid;
    int         block_markers = 0;
    bit         hold_markers = 0;
    int         cut_countdown = -1;      // normal flits to send before the marked one
    longint     cut_index = -1;          // stream index of the marked flit's data word
    bit [15:0]  cut_seq;

    // LANE STREAMS
    word_t      ring_data [$];
    bit [31:0]  ring_marker [$];
    longint     ring_base;
    longint     lane_index [8];
    longint     last_index [8];          // stream index of each lane's last word
    int         skew [8];

    // RECEIVE SIDE
    bit         window_frozen;
    bit [15:0]  frozen_window = '0;
    bit [15:0]  reported_window = '0;
    bit         reported_valid;
    bit         word0_held;
    word_t      word0 = '0;
    bit         word0_reported;          // a window was reported when word 0 left
    bit [15:0]  word0_window;
    int         block_gap;
    int         spacing_skip = 0;
    int         block_interval;
    bit         expect_marker;
    int         flits_taken = 0;
    int         resends_taken = 0;
    longint     words_taken = 0;

    function new(int port_number, scoreboard shared_board);
      port = port_number;
      board = shared_board;
      interval = 64;
      salt = 1;
      block_interval = 128;
      foreach (skew[l]) begin
        skew[l] = 0;
        lane_index[l] = 0;
        last_index[l] = -1;
      end
      ring_base = 0;
      restart_send();
      restart_receive();
      block_reset();
    endfunction

    // RESTARTS
    // A new salt tells the flits of the new link from old ones with the same sequence.
    function void restart_send();
      salt++;
      queue.delete();
      held.delete();
      sent_copy.delete();
      send_seq = 0;
      flits_open = 0;
      open_after_markers = -1;
      idle_next = 0;
      fault_word = 0;
      drop_marker_lane = -1;
      block_window_valid = 0;
      marker_now = 1;
    endfunction

    function void restart_receive();
      window_frozen = 0;
      reported_valid = 0;
    endfunction

    // A flit cut in half by the block's core reset is thrown away.
    function void block_reset();
      word0_held = 0;
      block_gap = -1;
      expect_marker = 1;
      reported_valid = 0;
      block_window_valid = 0;
    endfunction

    function void port_disabled();
      reported_valid = 0;
      block_window_valid = 0;
    endfunction

    // FLITS TO SEND
    function flit_t new_flit(bit [15:0] seq, int replica = -1, int stream = -1);
      bit [7:0] stream_value;
      bit [3:0] replica_value;
      stream_value = (stream < 0) ? 8'($urandom) : 8'(stream);
      replica_value = (replica < 0) ? 4'($urandom) : 4'(replica);
      return make_flit(port, seq, salt, stream_value, replica_value, 1'($urandom));
    endfunction

    function void queue_new(int count, int replica = -1, int stream = -1);
      send_item_t item;
      for (int k = 0; k < count; k++) begin
        item.flit = new_flit(send_seq, replica, stream);
        item.fault = FAULT_NONE;
        item.force_send = 0;
        queue.push_back(item);
        send_seq++;
      end
    endfunction

    // The next sequence is kept back so the flits behind it stay resident.
    function void queue_behind_gap(int count, int replica = -1);
      send_item_t item;
      item.flit = new_flit(send_seq, replica);
      item.fault = FAULT_NONE;
      item.force_send = 0;
      held.push_back(item);
      send_seq++;
      queue_new(count, replica);
    endfunction

    function void release_held();
      while (held.size() > 0) begin
        queue.push_back(held.pop_front());
      end
    endfunction

    function void queue_copy(bit [15:0] seq, int fault = FAULT_NONE, bit force_send = 0);
      send_item_t item;
      if (sent_copy.exists(seq)) begin
        item.flit = sent_copy[seq];
      end else begin
        item.flit = new_flit(seq);
      end
      item.fault = fault;
      item.force_send = force_send;
      queue.push_back(item);
    endfunction

    // Every flit from the block's reported window up to the last one sent goes again, ahead of
    // the new flits still queued.
    function int rewind();
      send_item_t copies [$];
      send_item_t item;
      bit [15:0]  seq;
      seq = block_window;
      while (seq != send_seq) begin
        if (sent_copy.exists(seq)) begin
          item.flit = sent_copy[seq];
          item.fault = FAULT_NONE;
          item.force_send = 0;
          copies.push_back(item);
        end
        seq++;
      end
      queue = {copies, queue};
      return copies.size();
    endfunction

    function bit idle();
      return queue.size() == 0 && !word1_pending;
    endfunction

    // WORD STREAM
    function bit [15:0] receive_window();
      if (window_frozen) begin
        return frozen_window;
      end
      return board.tx[port].head_seq();
    endfunction

    // A queued copy that the block's window has already passed is dropped, as the block has it.
    function bit flit_ready();
      bit [15:0] seq;
      while (queue.size() > 0 && !queue[0].force_send && block_window_valid &&
             signed'(16'(seq_of(queue[0].flit) - block_window)) < 0) begin
        void'(queue.pop_front());
      end
      if (queue.size() == 0 || !flits_open) begin
        return 0;
      end
      if (queue[0].force_send) begin
        return 1;
      end
      seq = seq_of(queue[0].flit);
      return block_window_valid && in_window(seq, block_window);
    endfunction

    function void produce_word();
      word_t      data;
      bit [31:0]  marker;
      send_item_t item;
      bit [15:0]  window;
      data = '0;
      marker = '0;
      if (word1_pending) begin
        data = word1;
        marker = {8{MK_DATA}};
        word1_pending = 0;
      end else if ((marker_now || since_marker >= interval - 1) && !hold_markers) begin
        window = receive_window();
        for (int l = 0; l < 8; l++) begin
          data[32*l +: 32] = {window, ALIGN_TAG, 8'(l)};
          marker[4*l +: 4] = MK_ALIGN;
        end
        if (fault_word == WORD_BAD_TAG) begin
          data[32*4 + 8 +: 8] = 8'h5A;
          fault_word = 0;
          framing_faults++;
        end else if (fault_word == WORD_BAD_LANE) begin
          data[32*6 +: 8] = 8'd2;
          fault_word = 0;
          framing_faults++;
        end
        if (drop_marker_lane >= 0) begin
          data[32*drop_marker_lane +: 32] = '0;
          marker[4*drop_marker_lane +: 4] = MK_IDLE;
          drop_marker_lane = -1;
        end
        reported_window = window;
        reported_valid = 1;
        if (open_after_markers > 0) begin
          open_after_markers--;
          if (open_after_markers == 0) begin
            flits_open = 1;
          end
        end
        marker_now = 0;
        since_marker = -1;
      end else if (idle_next) begin
        idle_next = 0;
      end else if (fault_word == WORD_BAD_CODE || fault_word == WORD_MIXED_CODES) begin
        if (fault_word == WORD_BAD_CODE) begin
          marker = {8{4'h7}};
        end else begin
          marker[4*3 +: 4] = MK_DATA;
        end
        fault_word = 0;
        framing_faults++;
      end else if (flit_ready()) begin
        item = queue.pop_front();
        case (item.fault)
          FAULT_CRC: begin
            item.flit[100] = !item.flit[100];
            data = item.flit[255:0];
            marker = {8{MK_START}};
            word1 = item.flit[511:256];
            word1_pending = 1;
          end
          FAULT_NO_START: begin
            data = item.flit[511:256];
            marker = {8{MK_DATA}};
            framing_faults++;
          end
          FAULT_NO_DATA: begin
            data = item.flit[255:0];
            marker = {8{MK_START}};
            idle_next = 1;
            framing_faults++;
          end
          default: begin
            if (cut_countdown == 0) begin
              cut_index = ring_base + ring_data.size() + 1;
              cut_seq = seq_of(item.flit);
            end
            if (cut_countdown >= 0) begin
              cut_countdown--;
            end
            void'(board.rx[port].arrive(item.flit, block_window, block_window_valid));
            sent_copy[seq_of(item.flit)] = item.flit;
            flits_sent++;
            data = item.flit[255:0];
            marker = {8{MK_START}};
            word1 = item.flit[511:256];
            word1_pending = 1;
          end
        endcase
      end
      since_marker++;
      ring_data.push_back(data);
      ring_marker.push_back(marker);
    endfunction

    // A lane with skew s sends the stream s words late.
    function void lane_word(int lane, output bit [31:0] data, output bit [3:0] marker);
      longint index;
      longint oldest;
      index = lane_index[lane] - skew[lane];
      lane_index[lane]++;
      last_index[lane] = index;
      if (index < 0) begin
        data = '0;
        marker = MK_IDLE;
        return;
      end
      while (ring_base + ring_data.size() <= index) begin
        produce_word();
      end
      data = ring_data[index - ring_base][32*lane +: 32];
      marker = ring_marker[index - ring_base][4*lane +: 4];
      if (ring_data.size() > 96) begin
        oldest = index;
        for (int l = 0; l < 8; l++) begin
          if (lane_index[l] - skew[l] - 1 < oldest) begin
            oldest = lane_index[l] - skew[l] - 1;
          end
        end
        while (ring_base < oldest && ring_data.size() > 1) begin
          void'(ring_data.pop_front());
          void'(ring_marker.pop_front());
          ring_base++;
        end
      end
    endfunction

    // A stopped lane clock loses its words.
    function void lane_skip(int lane);
      bit [31:0] data;
      bit [3:0]  marker;
      lane_word(lane, data, marker);
    endfunction

    // WORDS FROM THE BLOCK
    function void take_word(word_t data, bit [31:0] marker, int align_interval);
      bit [3:0]  code;
      flit_t     flit;
      string     text;
      bit        was_resend;
      bit [15:0] window;
      int        distance;
      code = marker[3:0];
      words_taken++;
      for (int l = 1; l < 8; l++) begin
        if (marker[4*l +: 4] != code) begin
          bench_fail($sformatf("port %0d transmit word with marker codes %h", port, marker));
          return;
        end
      end
      if (expect_marker && code != MK_ALIGN) begin
        bench_fail($sformatf("port %0d first transmit word after reset has code %h, not an alignment marker",
                             port, code));
      end
      expect_marker = 0;
      if (block_gap >= 0) begin
        block_gap++;
      end
      case (code)
        MK_ALIGN: begin
          if (word0_held) begin
            bench_fail($sformatf("port %0d alignment marker inside a flit", port));
            word0_held = 0;
          end
          window = data[31:16];
          for (int l = 0; l < 8; l++) begin
            if (data[32*l +: 32] != {window, ALIGN_TAG, 8'(l)}) begin
              bench_fail($sformatf("port %0d alignment marker lane %0d carries %h", port, l, data[32*l +: 32]));
            end
          end
          if (spacing_skip > 0) begin
            spacing_skip--;
          end else if (block_gap > 0 && (block_gap < align_interval || block_gap > align_interval + 1) &&
                       !spacing_reported) begin
            bench_fail($sformatf("port %0d sent %0d other words between alignment markers, interval %0d", port,
                                 block_gap - 1, align_interval));
            spacing_reported = 1;
          end
          block_gap = 0;
          block_window = window;
          block_window_valid = 1;
          block_markers++;
          if (board.rx[port].enabled) begin
            distance = int'(signed'(16'(window - board.rx[port].next_expected)));
            if (distance < -16 || distance > 24) begin
              bench_fail($sformatf("port %0d reports window %h while %h is next to leave the egress", port, window,
                                   board.rx[port].next_expected));
            end
          end
        end
        MK_IDLE: begin
          if (word0_held) begin
            bench_fail($sformatf("port %0d idle word inside a flit", port));
            word0_held = 0;
          end
          if (data != '0) begin
            bench_fail($sformatf("port %0d idle word carries %h", port, data));
          end
        end
        MK_START: begin
          if (word0_held) begin
            bench_fail($sformatf("port %0d flit start without its data word", port));
          end
          word0 = data;
          word0_held = 1;
          word0_reported = reported_valid;
          word0_window = reported_window;
        end
        MK_DATA: begin
          if (!word0_held) begin
            bench_fail($sformatf("port %0d data word without a start", port));
            return;
          end
          word0_held = 0;
          flit = {data, word0};
          // The window is judged as it stood when word 0 left. A disable that lands between the two words
          // still lets word 1 go, and the bench marks the port disabled only once the write has returned.
          if (!word0_reported) begin
            bench_fail($sformatf("port %0d sent sequence %h before a window was reported", port, seq_of(flit)));
          end else if (!in_window(seq_of(flit), word0_window)) begin
            bench_fail($sformatf("port %0d sent sequence %h outside the reported window %h", port, seq_of(flit),
                                 word0_window));
          end
          text = board.tx[port].receive(flit, was_resend);
          if (text != "") begin
            bench_fail(text);
          end
          flits_taken++;
          if (was_resend) begin
            resends_taken++;
          end
        end
        default: begin
          bench_fail($sformatf("port %0d transmit word with marker code %h", port, code));
        end
      endcase
    endfunction
  endclass

endpackage
