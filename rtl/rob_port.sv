// Port partition: eight receive lanes, deskew, flit check and write queue, transmit queue and framer.
module rob_port #(
  parameter int EB_DEPTH = rob_pkg::EB_DEPTH_DEFAULT
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic [7:0]   rx_clk,
  input  logic [7:0]   rx_rst_n,
  input  logic [255:0] rx_data,
  input  logic [31:0]  rx_marker,
  output logic [255:0] tx_data,
  output logic [31:0]  tx_marker,
  output logic         tx_valid,
  input  logic         tx_ready,
  input  logic         txf_valid,
  input  logic [511:0] txf_data,
  input  logic         txf_resend,
  output logic         txf_credit,
  output logic         txf_resend_credit,
  output logic         wr_valid,
  output logic [15:0]  wr_seq,
  output logic [511:0] wr_data,
  input  logic         wr_pop,
  input  logic [15:0]  rx_next_seq,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_align_interval,
  input  logic         cfg_tx_seq_load,
  input  logic [15:0]  cfg_tx_seq,
  output logic         sts_aligned,
  output logic [7:0]   sts_lane_up,
  output logic         sts_crc_err,
  output logic         sts_frame_err,
  output logic         sts_overflow,
  output logic         sts_resend_stale,
  output logic [15:0]  sts_peer_window,
  output logic         sts_peer_window_valid,
  output logic [15:0]  sts_tx_seq
);

  logic rst;
  logic txf_valid_q;
  logic [479:0] txf_data_q;
  logic txf_resend_q;
  logic wr_pop_q;
  logic [15:0] rx_next_seq_q;
  logic enable;
  logic [7:0] align_interval;
  logic tx_seq_load;
  logic [15:0] tx_seq_value;
  logic [7:0][35:0] lane_word;
  logic [7:0] lane_valid;
  logic [7:0] lane_overflow;
  logic [7:0] lane_running;
  logic [7:0] lane_high;
  logic [7:0] lane_pop;
  logic [255:0] word;
  logic word_start;
  logic word_data;
  logic word_align;
  logic [511:0] flit;
  logic flit_push;
  logic head_valid;
  logic [479:16] head_data;
  logic [31:0] head_crc;
  logic slot_valid;
  logic [479:0] slot_data;
  logic [31:0] slot_crc;
  logic queue_pop;
  logic slot_free;
  logic flush;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // NORTH EDGE INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      txf_valid_q <= 1'b0;
      txf_resend_q <= 1'b0;
      wr_pop_q <= 1'b0;
      rx_next_seq_q <= '0;
      enable <= 1'b0;
      align_interval <= rob_pkg::ALIGN_INTERVAL_RESET;
      tx_seq_load <= 1'b0;
      tx_seq_value <= '0;
    end else begin
      txf_valid_q <= txf_valid;
      txf_resend_q <= txf_resend;
      wr_pop_q <= wr_pop;
      rx_next_seq_q <= rx_next_seq;
      enable <= cfg_enable;
      align_interval <= cfg_align_interval;
      tx_seq_load <= cfg_tx_seq_load;
      tx_seq_value <= cfg_tx_seq;
    end
    txf_data_q <= txf_data[rob_pkg::CRC_LSB-1:0];
  end

  // RECEIVE LANES
  rob_lane_rx #(
    .DEPTH(EB_DEPTH)
  ) u_lane0 (
    .rx_clk(rx_clk[0]),
    .rx_rst_n(rx_rst_n[0]),
    .rx_data(rx_data[31:0]),
    .rx_marker(rx_marker[3:0]),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst(rst),
    .rd_pop(lane_pop[0]),
    .rd_word(lane_word[0]),
    .rd_valid(lane_valid[0]),
    .overflow(lane_overflow[0]),
    .running(lane_running[0]),
    .rd_high(lane_high[0])
  );

  rob_lane_rx #(
    .DEPTH(EB_DEPTH)
  ) u_lane1 (
    .rx_clk(rx_clk[1]),
    .rx_rst_n(rx_rst_n[1]),
    .rx_data(rx_data[63:32]),
    .rx_marker(rx_marker[7:4]),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst(rst),
    .rd_pop(lane_pop[1]),
    .rd_word(lane_word[1]),
    .rd_valid(lane_valid[1]),
    .overflow(lane_overflow[1]),
    .running(lane_running[1]),
    .rd_high(lane_high[1])
  );

  rob_lane_rx #(
    .DEPTH(EB_DEPTH)
  ) u_lane2 (
    .rx_clk(rx_clk[2]),
    .rx_rst_n(rx_rst_n[2]),
    .rx_data(rx_data[95:64]),
    .rx_marker(rx_marker[11:8]),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst(rst),
    .rd_pop(lane_pop[2]),
    .rd_word(lane_word[2]),
    .rd_valid(lane_valid[2]),
    .overflow(lane_overflow[2]),
    .running(lane_running[2]),
    .rd_high(lane_high[2])
  );

  rob_lane_rx #(
    .DEPTH(EB_DEPTH)
  ) u_lane3 (
    .rx_clk(rx_clk[3]),
    .rx_rst_n(rx_rst_n[3]),
    .rx_data(rx_data[127:96]),
    .rx_marker(rx_marker[15:12]),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst(rst),
    .rd_pop(lane_pop[3]),
    .rd_word(lane_word[3]),
    .rd_valid(lane_valid[3]),
    .overflow(lane_overflow[3]),
    .running(lane_running[3]),
    .rd_high(lane_high[3])
  );

  rob_lane_rx #(
    .DEPTH(EB_DEPTH)
  ) u_lane4 (
    .rx_clk(rx_clk[4]),
    .rx_rst_n(rx_rst_n[4]),
    .rx_data(rx_data[159:128]),
    .rx_marker(rx_marker[19:16]),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst(rst),
    .rd_pop(lane_pop[4]),
    .rd_word(lane_word[4]),
    .rd_valid(lane_valid[4]),
    .overflow(lane_overflow[4]),
    .running(lane_running[4]),
    .rd_high(lane_high[4])
  );

  rob_lane_rx #(
    .DEPTH(EB_DEPTH)
  ) u_lane5 (
    .rx_clk(rx_clk[5]),
    .rx_rst_n(rx_rst_n[5]),
    .rx_data(rx_data[191:160]),
    .rx_marker(rx_marker[23:20]),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst(rst),
    .rd_pop(lane_pop[5]),
    .rd_word(lane_word[5]),
    .rd_valid(lane_valid[5]),
    .overflow(lane_overflow[5]),
    .running(lane_running[5]),
    .rd_high(lane_high[5])
  );

  rob_lane_rx #(
    .DEPTH(EB_DEPTH)
  ) u_lane6 (
    .rx_clk(rx_clk[6]),
    .rx_rst_n(rx_rst_n[6]),
    .rx_data(rx_data[223:192]),
    .rx_marker(rx_marker[27:24]),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst(rst),
    .rd_pop(lane_pop[6]),
    .rd_word(lane_word[6]),
    .rd_valid(lane_valid[6]),
    .overflow(lane_overflow[6]),
    .running(lane_running[6]),
    .rd_high(lane_high[6])
  );

  rob_lane_rx #(
    .DEPTH(EB_DEPTH)
  ) u_lane7 (
    .rx_clk(rx_clk[7]),
    .rx_rst_n(rx_rst_n[7]),
    .rx_data(rx_data[255:224]),
    .rx_marker(rx_marker[31:28]),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst(rst),
    .rd_pop(lane_pop[7]),
    .rd_word(lane_word[7]),
    .rd_valid(lane_valid[7]),
    .overflow(lane_overflow[7]),
    .running(lane_running[7]),
    .rd_high(lane_high[7])
  );

  // RECEIVE PATH
  rob_deskew #(
    .DEPTH(EB_DEPTH)
  ) u_deskew (
    .clk(core_clk),
    .rst(rst),
    .lane_word(lane_word),
    .lane_valid(lane_valid),
    .lane_overflow(lane_overflow),
    .lane_running(lane_running),
    .lane_high(lane_high),
    .lane_pop(lane_pop),
    .word(word),
    .word_start(word_start),
    .word_data(word_data),
    .word_align(word_align),
    .aligned(sts_aligned),
    .frame_err(sts_frame_err),
    .overflow(sts_overflow),
    .lane_up(sts_lane_up)
  );

  rob_flit_check u_check (
    .clk(core_clk),
    .rst(rst),
    .enable(enable),
    .word(word),
    .word_start(word_start),
    .word_data(word_data),
    .word_align(word_align),
    .flit(flit),
    .flit_push(flit_push),
    .crc_err(sts_crc_err),
    .peer_window(sts_peer_window),
    .peer_window_valid(sts_peer_window_valid)
  );

  rob_write_queue u_wrq (
    .clk(core_clk),
    .rst(rst),
    .push(flit_push),
    .push_flit(flit),
    .pop(wr_pop_q),
    .wr_valid(wr_valid),
    .wr_seq(wr_seq),
    .wr_data(wr_data)
  );

  // TRANSMIT PATH
  rob_tx_queue u_txq (
    .clk(core_clk),
    .rst(rst),
    .in_valid(txf_valid_q),
    .in_flit(txf_data_q),
    .in_resend(txf_resend_q),
    .pop(queue_pop),
    .slot_free(slot_free),
    .flush(flush),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_crc(head_crc),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .slot_crc(slot_crc),
    .credit(txf_credit),
    .resend_credit(txf_resend_credit)
  );

  rob_framer u_framer (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .align_interval(align_interval),
    .rx_next_seq(rx_next_seq_q),
    .seq_load(tx_seq_load),
    .seq_value(tx_seq_value),
    .peer_window(sts_peer_window),
    .peer_window_valid(sts_peer_window_valid),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_crc(head_crc),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .slot_crc(slot_crc),
    .pop(queue_pop),
    .slot_free(slot_free),
    .flush(flush),
    .resend_stale(sts_resend_stale),
    .tx_seq(sts_tx_seq),
    .tx_data(tx_data),
    .tx_marker(tx_marker),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready)
  );

endmodule
