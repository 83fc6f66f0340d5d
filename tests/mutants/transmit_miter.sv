module transmit_miter (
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
  input  logic         in_valid,
  input  logic [479:0] in_flit,
  input  logic         in_resend,
  input  logic         tx_ready
);

  logic [310:0] written;
  logic [310:0] mutant;

  transmit_side #(.MUTANT(0)) u_written (.*, .outputs(written));
  transmit_side #(.MUTANT(1)) u_mutant (.*, .outputs(mutant));

  // CREDITS
  // The sender keeps to the four queue credits and the one resend credit, as the top does.
  logic [2:0] queue_credits;
  logic       resend_credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_credits <= 3'd4;
      resend_credits <= 1'b1;
    end else begin
      queue_credits <= queue_credits - 3'(in_valid && !in_resend) + 3'(written[309]);
      resend_credits <= resend_credits - (in_valid && in_resend) + written[310];
    end
  end

  always_comb begin
    assume (!(in_valid && rst));
    assume (!(in_valid && !in_resend && queue_credits == 3'd0));
    assume (!(in_valid && in_resend && !resend_credits));
    assert (written == mutant);
  end

endmodule

module transmit_side #(
  parameter bit MUTANT = 0
) (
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
  input  logic         in_valid,
  input  logic [479:0] in_flit,
  input  logic         in_resend,
  input  logic         tx_ready,
  output logic [310:0] outputs
);

  logic         head_valid;
  logic [479:16] head_data;
  logic [31:0]  head_crc;
  logic         slot_valid;
  logic [479:0] slot_data;
  logic [31:0]  slot_crc;
  logic         pop;
  logic         slot_free;
  logic         flush;

  rob_tx_queue u_txq (
    .clk, .rst, .in_valid, .in_flit, .in_resend, .pop, .slot_free, .flush, .head_valid, .head_data, .head_crc,
    .slot_valid, .slot_data, .slot_crc,
    .credit(outputs[309]),
    .resend_credit(outputs[310])
  );

  assign outputs[0] = pop;
  assign outputs[1] = slot_free;
  assign outputs[2] = flush;

  if (MUTANT) begin : g_mutant
    rob_framer_mutant u_framer (
      .clk, .rst, .scan_en, .enable, .align_interval, .rx_next_seq, .seq_load, .seq_value, .peer_window,
      .peer_window_valid, .head_valid, .head_data, .head_crc, .slot_valid, .slot_data, .slot_crc, .pop, .slot_free,
      .flush, .tx_ready,
      .resend_stale(outputs[3]),
      .tx_seq(outputs[19:4]),
      .tx_data(outputs[275:20]),
      .tx_marker(outputs[307:276]),
      .tx_valid(outputs[308])
    );
  end else begin : g_written
    rob_framer u_framer (
      .clk, .rst, .scan_en, .enable, .align_interval, .rx_next_seq, .seq_load, .seq_value, .peer_window,
      .peer_window_valid, .head_valid, .head_data, .head_crc, .slot_valid, .slot_data, .slot_crc, .pop, .slot_free,
      .flush, .tx_ready,
      .resend_stale(outputs[3]),
      .tx_seq(outputs[19:4]),
      .tx_data(outputs[275:20]),
      .tx_marker(outputs[307:276]),
      .tx_valid(outputs[308])
    );
  end

endmodule
