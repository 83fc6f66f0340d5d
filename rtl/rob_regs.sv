// Control and status registers of the reorder block, held in the core domain.
module rob_regs
  import rob_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic         req,                    // fabric-domain level
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  req_addr,               // bits 1:0 are zero, the bridge rejects others
  // verilator lint_on UNUSEDSIGNAL
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,
  output logic         irq,

  output logic [7:0]   cfg_port_enable,
  output logic [7:0]   cfg_egress_map,
  output logic [7:0]   cfg_align_interval,
  output logic [7:0]   cfg_tx_seq_load,
  output logic [15:0]  cfg_tx_seq,

  output logic         nexp_wr_valid,
  output logic [2:0]   nexp_wr_port,
  output logic [15:0]  nexp_wr_value,

  output logic         skip_valid,
  output logic [2:0]   skip_port,
  output logic [15:0]  skip_seq,
  input  logic         skip_done,
  input  logic         skip_refused,

  output logic         rsd_valid,
  output logic [2:0]   rsd_port,
  output logic [511:0] rsd_data,
  input  logic         rsd_taken,

  input  logic [7:0]   sts_aligned,
  input  logic [63:0]  sts_lane_up,
  input  logic [7:0]   sts_crc_err,
  input  logic [7:0]   sts_frame_err,
  input  logic [7:0]   sts_overflow,
  input  logic [7:0]   sts_resend_stale,
  input  logic [127:0] sts_peer_window,
  input  logic [7:0]   sts_peer_window_valid,
  input  logic [127:0] sts_tx_seq,
  input  logic [127:0] next_expected,

  input  logic [7:0]   dup_event,
  input  logic [7:0]   oow_event,
  input  logic         empty_map_event,
  input  logic [7:0]   gap_cond,

  input  logic         egr0_done,
  input  logic [3:0]   egr0_replica,
  input  logic         egr1_done,
  input  logic [3:0]   egr1_replica
);

  // INPUT STAGE

  // Status and events come from flops spread along the die, so every one is registered here first.
  logic [7:0]   aligned;
  logic [63:0]  lane_up;
  logic [127:0] peer_window;
  logic [7:0]   peer_window_valid;
  logic [127:0] tx_seq;
  logic [127:0] rx_next;
  logic [7:0]   gap_present;
  logic [ERR_KINDS-1:0] port_events [PORTS];
  logic         empty_map_seen;
  logic [1:0]   completion_step [REPLICAS];   // flits of each replica that left

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      aligned <= '0;
      lane_up <= '0;
      peer_window <= '0;
      peer_window_valid <= '0;
      tx_seq <= '0;
      rx_next <= '0;
      gap_present <= '0;
      empty_map_seen <= 1'b0;
    end else begin
      aligned <= sts_aligned;
      lane_up <= sts_lane_up;
      peer_window <= sts_peer_window;
      peer_window_valid <= sts_peer_window_valid;
      tx_seq <= sts_tx_seq;
      rx_next <= next_expected;
      gap_present <= gap_cond;
      empty_map_seen <= empty_map_event;
    end
  end

  // The replica is decoded before the register, so the counters see a ready step.
  for (genvar r = 0; r < REPLICAS; r++) begin : g_steps
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        completion_step[r] <= '0;
      end else begin
        completion_step[r] <= 2'(egr0_done && (egr0_replica == 4'(r))) + 2'(egr1_done && (egr1_replica == 4'(r)));
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_events
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        port_events[p] <= '0;
      end else begin
        port_events[p][ERR_CRC] <= sts_crc_err[p];
        port_events[p][ERR_FRAMING] <= sts_frame_err[p];
        port_events[p][ERR_OVERFLOW] <= sts_overflow[p];
        port_events[p][ERR_DUPLICATE] <= dup_event[p];
        port_events[p][ERR_WINDOW] <= oow_event[p];
        port_events[p][ERR_STALE_RESEND] <= sts_resend_stale[p];
      end
    end
  end

  // HANDSHAKE

  logic        req_seen;
  logic [11:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        fields_held;    // the raised request's words are loaded
  logic        fields_load;
  logic        access;
  logic [1:0]  read_stage;   // a read in its second or third cycle
  logic        write_strobe;

  rob_sync u_req_sync (
    .clk(core_clk),
    .d(req),
    .q(req_seen)
  );

  // The request words are loaded only on the first cycle that the synchronized request is high, and the
  // access is taken one cycle later. The bridge sets the words on the edge that raises req and holds them
  // until ack has fallen, so the load never sees them change. A request still raised when the core reset
  // ends is loaded in the first cycle after it.
  assign fields_load = req_seen && !fields_held;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access_addr <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
      fields_held <= 1'b0;
    end else begin
      if (fields_load) begin
        access_addr <= req_addr[11:2];
        access_write <= req_write;
        access_wdata <= req_wdata;
      end
      fields_held <= req_seen;
    end
  end

  assign access = req_seen && fields_held && !ack && (read_stage == 2'b00);
  assign write_strobe = access && access_write;

  // ADDRESS DECODE

  logic [9:0] word;
  logic [2:0] word_port;
  logic [3:0] word_index;
  logic [2:0] error_port;
  logic [2:0] error_kind;
  logic       in_lane_up;
  logic       in_resend_data;
  logic       in_rx_next_seq;
  logic       in_tx_next_seq;
  logic       in_peer_window;
  logic       in_errors;
  logic       in_completion;
  logic       in_threshold;
  logic       refused;

  assign word = access_addr[11:2];
  assign word_port = access_addr[4:2];
  assign word_index = access_addr[5:2];
  assign error_port = access_addr[7:5];
  assign error_kind = access_addr[4:2];

  assign in_lane_up = access_addr[11:3] == REG_LANE_UP[11:3];
  assign in_resend_data = access_addr[11:6] == REG_RESEND_DATA[11:6];
  assign in_rx_next_seq = access_addr[11:5] == REG_RX_NEXT_SEQ[11:5];
  assign in_tx_next_seq = access_addr[11:5] == REG_TX_NEXT_SEQ[11:5];
  assign in_peer_window = access_addr[11:5] == REG_PEER_WINDOW[11:5];
  assign in_errors = (access_addr[11:8] == REG_ERRORS[11:8]) && (error_kind < 3'(ERR_KINDS));
  assign in_completion = access_addr[11:6] == REG_COMPLETION[11:6];
  assign in_threshold = access_addr[11:6] == REG_THRESHOLD[11:6];

  // Sequence registers of an enabled port refuse writes.
  assign refused = (in_rx_next_seq || in_tx_next_seq) && cfg_port_enable[word_port];

  // WRITE STROBES

  logic                write_port_enable;
  logic                write_egress_map;
  logic                write_align_interval;
  logic                write_int_status;
  logic                write_int_enable;
  logic                write_skip;
  logic                write_gap_time;
  logic                write_empty_map;
  logic                write_resend_ctrl;
  logic                write_resend_data;
  logic                write_rx_next_seq;
  logic                write_tx_next_seq;
  logic [REPLICAS-1:0] write_completion;
  logic [REPLICAS-1:0] write_threshold;
  logic [ERR_KINDS-1:0] clear_errors [PORTS];

  assign write_port_enable = write_strobe && (word == REG_PORT_ENABLE[11:2]);
  assign write_egress_map = write_strobe && (word == REG_EGRESS_MAP[11:2]);
  assign write_align_interval = write_strobe && (word == REG_ALIGN_INTERVAL[11:2]);
  assign write_int_status = write_strobe && (word == REG_INT_STATUS[11:2]);
  assign write_int_enable = write_strobe && (word == REG_INT_ENABLE[11:2]);
  assign write_skip = write_strobe && (word == REG_SKIP[11:2]);
  assign write_gap_time = write_strobe && (word == REG_GAP_TIME[11:2]);
  assign write_empty_map = write_strobe && (word == REG_EMPTY_MAP[11:2]);
  assign write_resend_ctrl = write_strobe && (word == REG_RESEND_CTRL[11:2]);
  assign write_resend_data = write_strobe && in_resend_data;
  assign write_rx_next_seq = write_strobe && in_rx_next_seq && !refused;
  assign write_tx_next_seq = write_strobe && in_tx_next_seq && !refused;

  for (genvar r = 0; r < REPLICAS; r++) begin : g_replica_strobes
    assign write_completion[r] = write_strobe && in_completion && (word_index == 4'(r));
    assign write_threshold[r] = write_strobe && in_threshold && (word_index == 4'(r));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_error_strobes
    for (genvar k = 0; k < ERR_KINDS; k++) begin : g_kind
      assign clear_errors[p][k] = write_strobe && in_errors && (error_port == 3'(p)) && (error_kind == 3'(k));
    end
  end

  // PORT CONTROL

  logic [7:0]  align_interval;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_port_enable <= '0;
      cfg_egress_map <= EGRESS_MAP_RESET;
      align_interval <= ALIGN_INTERVAL_RESET;
      cfg_align_interval <= ALIGN_INTERVAL_RESET;
    end else begin
      if (write_port_enable) begin
        cfg_port_enable <= access_wdata[7:0];
      end
      if (write_egress_map) begin
        cfg_egress_map <= access_wdata[7:0];
      end
      if (write_align_interval) begin
        align_interval <= access_wdata[7:0];
        cfg_align_interval <= (access_wdata[7:0] < ALIGN_INTERVAL_MIN) ? ALIGN_INTERVAL_MIN : access_wdata[7:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      nexp_wr_valid <= 1'b0;
      nexp_wr_port <= '0;
      nexp_wr_value <= '0;
      cfg_tx_seq_load <= '0;
      cfg_tx_seq <= '0;
    end else begin
      nexp_wr_valid <= write_rx_next_seq;
      if (write_rx_next_seq) begin
        nexp_wr_port <= word_port;
        nexp_wr_value <= access_wdata[15:0];
      end

      for (int p = 0; p < PORTS; p++) begin
        cfg_tx_seq_load[p] <= write_tx_next_seq && (word_port == 3'(p));
      end
      if (write_tx_next_seq) begin
        cfg_tx_seq <= access_wdata[15:0];
      end
    end
  end

  // SKIP COMMAND

  logic skip_busy;
  logic skip_was_refused;
  logic skip_accepted;

  // A skip written while the previous one is still busy is dropped.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      skip_valid <= 1'b0;
      skip_port <= '0;
      skip_seq <= '0;
      skip_busy <= 1'b0;
      skip_was_refused <= 1'b0;
      skip_accepted <= 1'b0;
    end else begin
      skip_valid <= write_skip && !skip_busy;
      if (write_skip && !skip_busy) begin
        skip_port <= access_wdata[18:16];
        skip_seq <= access_wdata[15:0];
        skip_busy <= 1'b1;
        skip_was_refused <= 1'b0;
        skip_accepted <= 1'b0;
      end else if (skip_done) begin
        skip_busy <= 1'b0;
        skip_was_refused <= skip_refused;
        skip_accepted <= !skip_refused;
      end
    end
  end

  // RESEND BUFFER

  // The buffer and the port are frozen while a resend waits for the replicator.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rsd_valid <= 1'b0;
      rsd_port <= '0;
      rsd_data <= '0;
    end else begin
      if (write_resend_ctrl && access_wdata[31] && !rsd_valid) begin
        rsd_valid <= 1'b1;
        rsd_port <= access_wdata[2:0];
      end else if (rsd_taken) begin
        rsd_valid <= 1'b0;
      end
      for (int slice = 0; slice < 16; slice++) begin
        if (write_resend_data && !rsd_valid && word_index == 4'(slice)) begin
          rsd_data[32*slice +: 32] <= access_wdata;
        end
      end
    end
  end

  // ERROR COUNTERS

  logic [15:0] error_count [PORTS][8];         // kinds 6 and 7 read as zero
  logic [31:0] empty_map_count;

  for (genvar p = 0; p < PORTS; p++) begin : g_errors
    for (genvar k = 0; k < ERR_KINDS; k++) begin : g_kind
      rob_event_counter #(
        .WIDTH(16)
      ) u_counter (
        .clk(core_clk),
        .rst(core_rst),
        .clear(clear_errors[p][k]),
        .increment(port_events[p][k]),
        .count(error_count[p][k])
      );
    end
    for (genvar k = ERR_KINDS; k < 8; k++) begin : g_unused_kind
      assign error_count[p][k] = '0;
    end
  end

  rob_event_counter #(
    .WIDTH(32)
  ) u_empty_map_counter (
    .clk(core_clk),
    .rst(core_rst),
    .clear(write_empty_map),
    .increment(empty_map_seen),
    .count(empty_map_count)
  );

  // COMPLETION COUNTERS

  logic [31:0]         completion [REPLICAS];
  logic [31:0]         threshold [REPLICAS];
  logic [REPLICAS-1:0] threshold_set;
  logic [REPLICAS-1:0] upper_above;      // compare of the counter with its threshold, by halves
  logic [REPLICAS-1:0] upper_equal;
  logic [REPLICAS-1:0] lower_at_least;
  logic [REPLICAS-1:0] reached;

  // A load and a flit in the same cycle give the written value plus that flit.
  for (genvar r = 0; r < REPLICAS; r++) begin : g_completion
    logic [31:0] base;

    assign base = write_completion[r] ? access_wdata : completion[r];

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        completion[r] <= '0;
        threshold[r] <= '0;
        threshold_set[r] <= 1'b0;
        upper_above[r] <= 1'b0;
        upper_equal[r] <= 1'b0;
        lower_at_least[r] <= 1'b0;
      end else begin
        completion[r] <= base + 32'(completion_step[r]);
        if (write_threshold[r]) begin
          threshold[r] <= access_wdata;
        end
        threshold_set[r] <= threshold[r] != '0;
        upper_above[r] <= completion[r][31:16] > threshold[r][31:16];
        upper_equal[r] <= completion[r][31:16] == threshold[r][31:16];
        lower_at_least[r] <= completion[r][15:0] >= threshold[r][15:0];
      end
    end

    assign reached[r] = threshold_set[r] && (upper_above[r] || (upper_equal[r] && lower_at_least[r]));
  end

  // GAP TIMERS

  logic [15:0] gap_time;
  logic [15:0] gap_count [PORTS];
  logic [7:0]  gap_status;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      gap_time <= GAP_TIME_RESET;
    end else if (write_gap_time) begin
      gap_time <= access_wdata[15:0];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_gap
    always_ff @(posedge core_clk) begin
      if (core_rst || !gap_present[p]) begin
        gap_count[p] <= '0;
        gap_status[p] <= 1'b0;
      end else begin
        if (gap_count[p] != 16'hFFFF) begin
          gap_count[p] <= gap_count[p] + 1'b1;
        end
        gap_status[p] <= gap_count[p] >= gap_time;
      end
    end
  end

  // INTERRUPTS

  logic [15:0] completion_status;
  logic [23:0] int_enable;
  logic [23:0] int_status;

  assign int_status = {gap_status, completion_status};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      completion_status <= '0;
      int_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (write_int_status) begin
        completion_status <= (completion_status & ~access_wdata[15:0]) | reached;
      end else begin
        completion_status <= completion_status | reached;
      end
      if (write_int_enable) begin
        int_enable <= access_wdata[23:0];
      end
      irq <= |(int_status & int_enable);
    end
  end

  // READ MUX
  // A read takes three core cycles, so that the address decode, the wide
  // index muxes and the final OR each have a cycle of their own. The first
  // cycle registers one-hot selects that already carry their register group.
  localparam int MISC_WORDS = 11;   // ID to RESEND_CTRL, in misc_hot from bit 0 up

  logic                read_start;
  logic [15:0]         resend_hot;
  logic [15:0]         completion_hot;
  logic [15:0]         threshold_hot;
  logic [ERR_KINDS-1:0] error_hot [PORTS];
  logic [7:0]          rx_next_hot;
  logic [7:0]          tx_seq_hot;
  logic [7:0]          peer_window_hot;
  logic [1:0]          lane_up_hot;
  logic [MISC_WORDS-1:0] misc_hot;
  logic [31:0]         misc_data [MISC_WORDS];
  logic [31:0]         resend_word;
  logic [31:0]         count_word;
  logic [15:0]         error_word;
  logic [31:0]         small_word;

  assign read_start = access && !access_write;

  always_ff @(posedge core_clk) begin
    if (read_start) begin
      for (int index = 0; index < 16; index++) begin
        resend_hot[index] <= in_resend_data && (word_index == 4'(index));
        completion_hot[index] <= in_completion && (word_index == 4'(index));
        threshold_hot[index] <= in_threshold && (word_index == 4'(index));
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < ERR_KINDS; k++) begin
          error_hot[p][k] <= in_errors && (error_port == 3'(p)) && (error_kind == 3'(k));
        end
        rx_next_hot[p] <= in_rx_next_seq && (word_port == 3'(p));
        tx_seq_hot[p] <= in_tx_next_seq && (word_port == 3'(p));
        peer_window_hot[p] <= in_peer_window && (word_port == 3'(p));
      end
      lane_up_hot <= {in_lane_up && access_addr[2], in_lane_up && !access_addr[2]};
      misc_hot <= {word == REG_RESEND_CTRL[11:2], word == REG_EMPTY_MAP[11:2], word == REG_ALIGN_STATUS[11:2],
                   word == REG_GAP_TIME[11:2], word == REG_SKIP[11:2], word == REG_INT_ENABLE[11:2],
                   word == REG_INT_STATUS[11:2], word == REG_ALIGN_INTERVAL[11:2], word == REG_EGRESS_MAP[11:2],
                   word == REG_PORT_ENABLE[11:2], word == REG_ID[11:2]};
    end
  end

  assign misc_data[0] = ID_VALUE;
  assign misc_data[1] = {24'd0, cfg_port_enable};
  assign misc_data[2] = {24'd0, cfg_egress_map};
  assign misc_data[3] = {24'd0, align_interval};
  assign misc_data[4] = {8'd0, int_status};
  assign misc_data[5] = {8'd0, int_enable};
  assign misc_data[6] = {skip_busy, skip_was_refused, skip_accepted, 29'd0};
  assign misc_data[7] = {16'd0, gap_time};
  assign misc_data[8] = {16'd0, peer_window_valid, aligned};
  assign misc_data[9] = empty_map_count;
  assign misc_data[10] = {rsd_valid, 28'd0, rsd_port};

  // SECOND AND THIRD READ CYCLES
  logic [31:0] resend_next;
  logic [31:0] count_next;
  logic [15:0] error_next;
  logic [31:0] small_next;

  always_comb begin
    resend_next = '0;
    count_next = '0;
    for (int index = 0; index < 16; index++) begin
      resend_next = resend_next | ({32{resend_hot[index]}} & rsd_data[32*index +: 32]);
      count_next = count_next | ({32{completion_hot[index]}} & completion[index])
                              | ({32{threshold_hot[index]}} & threshold[index]);
    end
    error_next = '0;
    small_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < ERR_KINDS; k++) begin
        error_next = error_next | ({16{error_hot[p][k]}} & error_count[p][k]);
      end
      small_next = small_next | {16'd0, {16{rx_next_hot[p]}} & rx_next[16*p +: 16]}
                              | {16'd0, {16{tx_seq_hot[p]}} & tx_seq[16*p +: 16]}
                              | {15'd0, peer_window_hot[p] & peer_window_valid[p], {16{peer_window_hot[p]}} & peer_window[16*p +: 16]};
    end
    for (int half = 0; half < 2; half++) begin
      small_next = small_next | ({32{lane_up_hot[half]}} & lane_up[32*half +: 32]);
    end
    for (int index = 0; index < MISC_WORDS; index++) begin
      small_next = small_next | ({32{misc_hot[index]}} & misc_data[index]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_stage[0]) begin
      resend_word <= resend_next;
      count_word <= count_next;
      error_word <= error_next;
      small_word <= small_next;
    end
  end

  // ACKNOWLEDGE
  // A write is acknowledged after its access cycle, a read two cycles later.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_stage <= 2'b00;
      ack <= 1'b0;
    end else begin
      read_stage <= {read_stage[0], read_start};
      if ((access && access_write) || read_stage[1]) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // The response flops have no reset. The bridge samples them a few fabric cycles after ack
  // rises, and a core reset in that window must not change an answer that is already given.
  always_ff @(posedge core_clk) begin
    if (access) begin
      ack_error <= access_write && refused;
    end
    if (access && access_write) begin
      ack_rdata <= 32'd0;
    end else if (read_stage[1]) begin
      ack_rdata <= resend_word | count_word | {16'd0, error_word} | small_word;
    end
  end

endmodule
