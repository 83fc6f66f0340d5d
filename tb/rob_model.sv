package rob_model;

  timeunit 1ps;
  timeprecision 1ps;

  typedef bit [511:0] flit_t;
  typedef bit [255:0] word_t;

  typedef struct {
    flit_t    data;
    bit [7:0] dest;
    bit       resend;
  } beat_t;

  // RECEIVE DECISIONS
  localparam int RX_WRITE = 0;
  localparam int RX_DUPLICATE = 1;
  localparam int RX_OUT_OF_WINDOW = 2;
  localparam int RX_DISABLED = 3;

  // FAILURE REPORTING
  int bench_errors = 0;
  int bench_error_limit = 8;

  function automatic void bench_fail(string text);
    bench_errors++;
    $display("BENCH FAIL t=%0t %s", $time, text);
    if (bench_errors >= bench_error_limit) begin
      $error("BENCH FAIL error limit reached");
      $finish;
    end
  endfunction

  // CRC-32
  bit [31:0] crc_table [256];
  bit        crc_table_ready = 0;

  function automatic void build_crc_table();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] value;
      value = 32'(i);
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      end
      crc_table[i] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [31:0] flit_crc(flit_t flit);
    bit [31:0] value;
    bit [7:0]  index;
    if (!crc_table_ready) begin
      build_crc_table();
    end
    value = 32'hFFFF_FFFF;
    for (int k = 0; k < 60; k++) begin
      index = value[7:0] ^ flit[8*k +: 8];
      value = (value >> 8) ^ crc_table[index];
    end
    return ~value;
  endfunction

  function automatic flit_t seal(flit_t flit);
    flit_t result;
    result = flit;
    result[511:480] = flit_crc(flit);
    return result;
  endfunction

  function automatic bit crc_good(flit_t flit);
    return flit[511:480] == flit_crc(flit);
  endfunction

  // FLIT CONTENTS
  // The payload is a hash of port, sequence and salt, so a resent flit carries the same data.
  // CRC REFERENCE VALUES
  function automatic void check_crc_model();
    flit_t flit;
    flit = '0;
    if (flit_crc(flit) != 32'h0412_8908) begin
      bench_fail("CRC model: all-zero flit");
    end
    flit[31:0] = 32'h1302_0001;
    if (flit_crc(flit) != 32'h236C_4E0C) begin
      bench_fail("CRC model: header-only flit");
    end
    for (int j = 0; j < 56; j++) begin
      flit[8*j + 32 +: 8] = 8'(j);
    end
    if (flit_crc(flit) != 32'h1B58_F8D0) begin
      bench_fail("CRC model: counting payload");
    end
  endfunction

  function automatic flit_t make_flit(int port, bit [15:0] seq, int salt, bit [7:0] stream, bit [3:0] replica,
                                      bit last);
    flit_t     flit;
    bit [63:0] state;
    state = {8'(port), 16'(salt), seq, 24'h5A17C3} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int k = 0; k < 7; k++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      flit[32 + 64*k +: 64] = state;
    end
    flit[15:0] = seq;
    flit[23:16] = stream;
    flit[27:24] = replica;
    flit[28] = last;
    flit[31:29] = 3'b000;
    return seal(flit);
  endfunction

  function automatic bit [15:0] seq_of(flit_t flit);
    return flit[15:0];
  endfunction

  function automatic bit in_window(bit [15:0] seq, bit [15:0] base);
    bit [15:0] distance;
    distance = seq - base;
    return distance < 16'd256;
  endfunction

  // RECEIVE SIDE OF ONE PORT
  class rx_model;
    int        port;
    bit        enabled;
    bit [15:0] next_expected;
    flit_t     stored [bit [15:0]];
    int        duplicates;
    int        out_of_window;
    int        delivered = 0;

    function new(int port_number);
      port = port_number;
      reset();
    endfunction

    function void reset();
      enabled = 0;
      next_expected = 0;
      stored.delete();
      duplicates = 0;
      out_of_window = 0;
      delivered = 0;
    endfunction

    // The block's own next expected is at or beyond both the delivered count and the window it last
    // reported, so the later of the two is taken as the base of the window.
    function int arrive(flit_t flit, bit [15:0] reported, bit reported_valid);
      bit [15:0] seq;
      bit [15:0] base;
      seq = seq_of(flit);
      if (!enabled) begin
        return RX_DISABLED;
      end
      base = next_expected;
      if (reported_valid && in_window(reported, next_expected)) begin
        base = reported;
      end
      if (!in_window(seq, next_expected) && !in_window(seq, base)) begin
        out_of_window++;
        return RX_OUT_OF_WINDOW;
      end
      if (stored.exists(seq)) begin
        duplicates++;
        return RX_DUPLICATE;
      end
      stored[seq] = flit;
      return RX_WRITE;
    endfunction

    function string deliver(flit_t flit);
      bit [15:0] seq;
      string     text;
      seq = seq_of(flit);
      if (seq != next_expected) begin
        return $sformatf("port %0d delivered sequence %h, expected %h", port, seq, next_expected);
      end
      if (!stored.exists(seq)) begin
        return $sformatf("port %0d delivered sequence %h, which was never written", port, seq);
      end
      if (stored[seq] != flit) begin
        text = $sformatf("port %0d sequence %h data differs: got %h expected %h", port, seq, flit, stored[seq]);
        stored.delete(seq);
        next_expected++;
        return text;
      end
      stored.delete(seq);
      next_expected++;
      delivered++;
      return "";
    endfunction

    function void skip();
      next_expected++;
    endfunction

    function void write_next_expected(bit [15:0] value);
      next_expected = value;
      stored.delete();
    endfunction

    function bit drained();
      return stored.size() == 0;
    endfunction
  endclass

  // TRANSMIT SIDE OF ONE PORT
  class tx_model;
    int        port;
    bit        enabled;
    bit [15:0] next_seq;
    flit_t     expected [$];
    flit_t     resends [$];
    int        received;
    int        resends_received;

    function new(int port_number);
      port = port_number;
      reset();
    endfunction

    function void reset();
      enabled = 0;
      next_seq = 0;
      expected.delete();
      resends.delete();
      received = 0;
      resends_received = 0;
    endfunction

    function void accept(flit_t beat, bit resend);
      flit_t flit;
      if (!enabled) begin
        return;
      end
      flit = beat;
      if (resend) begin
        resends.push_back(seal(flit));
      end else begin
        flit[15:0] = next_seq;
        next_seq++;
        expected.push_back(seal(flit));
      end
    endfunction

    function bit [15:0] head_seq();
      if (expected.size() > 0) begin
        return seq_of(expected[0]);
      end
      return next_seq;
    endfunction

    function string receive(flit_t flit, output bit was_resend);
      was_resend = 0;
      if (!crc_good(flit)) begin
        return $sformatf("port %0d sent sequence %h with CRC %h, expected %h", port, seq_of(flit),
                         flit[511:480], flit_crc(flit));
      end
      if (expected.size() > 0 && flit == expected[0]) begin
        void'(expected.pop_front());
        received++;
        return "";
      end
      foreach (resends[i]) begin
        if (resends[i] == flit) begin
          resends.delete(i);
          resends_received++;
          was_resend = 1;
          return "";
        end
      end
      if (expected.size() > 0) begin
        return $sformatf("port %0d sent sequence %h (%h), expected sequence %h (%h)", port, seq_of(flit), flit,
                         seq_of(expected[0]), expected[0]);
      end
      return $sformatf("port %0d sent unexpected sequence %h (%h)", port, seq_of(flit), flit);
    endfunction

    function bit drained();
      return expected.size() == 0 && resends.size() == 0;
    endfunction
  endclass

  // WHOLE BLOCK
  class scoreboard;
    rx_model  rx [8];
    tx_model  tx [8];
    bit [7:0] egress_map;
    longint   completion [16];
    int       empty_map;
    longint   egress_flits [2] = '{0, 0};

    function new();
      for (int p = 0; p < 8; p++) begin
        rx[p] = new(p);
        tx[p] = new(p);
      end
      core_reset();
    endfunction

    function void core_reset();
      for (int p = 0; p < 8; p++) begin
        rx[p].reset();
        tx[p].reset();
      end
      egress_map = 8'hAA;
      foreach (completion[r]) begin
        completion[r] = 0;
      end
      empty_map = 0;
    endfunction

    function void set_enable(bit [7:0] mask);
      for (int p = 0; p < 8; p++) begin
        rx[p].enabled = mask[p];
        tx[p].enabled = mask[p];
      end
    endfunction

    function void accept_beat(beat_t beat);
      int port;
      if (beat.resend) begin
        if ($countones(beat.dest) != 1) begin
          empty_map++;
          return;
        end
        for (int p = 0; p < 8; p++) begin
          if (beat.dest[p]) begin
            port = p;
          end
        end
        tx[port].accept(beat.data, 1);
        return;
      end
      if (beat.dest == 0) begin
        empty_map++;
        return;
      end
      for (int p = 0; p < 8; p++) begin
        if (beat.dest[p]) begin
          tx[p].accept(beat.data, 0);
        end
      end
    endfunction

    function string deliver(int egress, flit_t flit, bit [10:0] tid, bit last);
      int port;
      port = tid[2:0];
      egress_flits[egress]++;
      if (egress_map[port] != egress[0]) begin
        return $sformatf("port %0d flit %h left egress %0d, map %h", port, seq_of(flit), egress, egress_map);
      end
      if (tid[10:3] != flit[23:16]) begin
        return $sformatf("egress %0d tid %h does not carry stream %h", egress, tid, flit[23:16]);
      end
      if (last != flit[28]) begin
        return $sformatf("egress %0d tlast %0d for flit with last bit %0d", egress, last, flit[28]);
      end
      completion[flit[27:24]]++;
      return rx[port].deliver(flit);
    endfunction

    function bit drained();
      for (int p = 0; p < 8; p++) begin
        if (!rx[p].drained() || !tx[p].drained()) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
