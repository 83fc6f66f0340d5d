// Transmit queue of four flits and a one-flit resend slot, with the body CRC computed on entry.
module rob_tx_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [479:0] in_flit,
  input  logic         in_resend,
  input  logic         pop,
  input  logic         slot_free,
  input  logic         flush,
  output logic         head_valid,
  output logic [479:16] head_data,  // new flits take their sequence from the framer
  output logic [31:0]  head_crc,
  output logic         slot_valid,
  output logic [479:0] slot_data,
  output logic [31:0]  slot_crc,
  output logic         credit,
  output logic         resend_credit
);

  import rob_pkg::*;

  logic [479:16] entry_data [TXQ_DEPTH];
  logic [31:0] entry_crc [TXQ_DEPTH];
  logic [1:0] write_index;
  logic [TXQ_DEPTH-1:0] write_select;  // one-hot copy of write_index
  logic [TXQ_DEPTH-1:0] entry_load;
  logic slot_load;
  logic [1:0] read_index;
  logic [1:0] pending_index;
  logic pending;
  logic pending_slot;
  logic slot_loaded;
  logic [2:0] ready_count;
  logic [2:0] used_count;
  logic [31:0] crc;
  logic queue_pop;
  logic slot_release;
  logic commit;

  // BODY CRC
  // The sequence field is left out here and added by the framer, which knows the sequence only when it sends.
  rob_crc32 u_crc (
    .clk(clk),
    .data({in_flit[CRC_LSB-1:SEQ_BITS], {SEQ_BITS{1'b0}}}),
    .crc(crc)
  );

  // ENTRY WRITE
  assign slot_load = in_valid && in_resend;
  assign entry_load = (in_valid && !in_resend) ? write_select : '0;

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_data <= in_flit;
    end
    for (int i = 0; i < TXQ_DEPTH; i++) begin
      if (entry_load[i]) begin
        entry_data[i] <= in_flit[CRC_LSB-1:SEQ_BITS];
      end
    end
    if (pending && pending_slot) begin
      slot_crc <= crc;
    end
    if (pending && !pending_slot) begin
      entry_crc[pending_index] <= crc;
    end
  end

  // POINTERS
  assign head_valid = ready_count != 3'd0;
  assign head_data = entry_data[read_index];
  assign head_crc = entry_crc[read_index];
  assign queue_pop = (pop || flush) && head_valid;
  assign slot_release = (slot_free || flush) && slot_valid;
  assign commit = pending && !pending_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      write_select <= TXQ_DEPTH'(1);
      read_index <= '0;
      pending <= 1'b0;
      pending_slot <= 1'b0;
      pending_index <= '0;
      ready_count <= '0;
      used_count <= '0;
      slot_loaded <= 1'b0;
      slot_valid <= 1'b0;
      credit <= 1'b0;
      resend_credit <= 1'b0;
    end else begin
      pending <= in_valid;
      pending_slot <= in_resend;
      pending_index <= write_index;
      if (in_valid && !in_resend) begin
        write_index <= write_index + 1'b1;
        write_select <= {write_select[TXQ_DEPTH-2:0], write_select[TXQ_DEPTH-1]};
      end
      if (queue_pop) begin
        read_index <= read_index + 1'b1;
      end
      ready_count <= ready_count + 3'(commit) - 3'(queue_pop);
      used_count <= used_count + 3'(in_valid && !in_resend) - 3'(queue_pop);
      if (in_valid && in_resend) begin
        slot_loaded <= 1'b1;
      end else if (slot_release) begin
        slot_loaded <= 1'b0;
      end
      if (pending && pending_slot) begin
        slot_valid <= 1'b1;
      end else if (slot_release) begin
        slot_valid <= 1'b0;
      end
      credit <= queue_pop;
      resend_credit <= slot_release;
    end
  end

  // ASSERTIONS
  // Checks start once the reset has been held for eight cycles, since flops hold no defined value
  // before it. In a gate-level top the reset pin can pulse for a few cycles from a random start while
  // the reset tree fills, so a single cycle of reset is not enough. Both flags start cleared in
  // simulation.
  logic [3:0] reset_cycles;
  logic       checks_armed;

  initial begin
    reset_cycles = '0;
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  no_queue_overflow: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(in_valid && !in_resend && (used_count == 3'(TXQ_DEPTH))));
  no_slot_overwrite: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(in_valid && in_resend && slot_loaded));

endmodule
