module lane_miter #(
  parameter int DEPTH = 16,
  parameter bit OUTSIDE_FULL = 0
) (
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_marker,
  input  logic        core_rst,
  input  logic        rd_pop
);

  // CLOCKS AND RESETS
  // Between two rising lane edges there are two or three rising core edges, as with a core period of 678 ps
  // and a lane period of 1428 ps. The core side counts its edges since the last lane edge it has seen, so a
  // core edge in the same step as a lane edge counts towards the lane period that ends there.
  // Each reset lasts 16 core cycles at least. A core reset shorter than about three lane cycles ends before
  // the lane side is held, and the core side then reads the old stream in either design.
  logic [1:0] lane_edges = 2'd0;
  logic [1:0] lane_edges_seen = 2'd0;
  logic [2:0] core_edges = 3'd0;
  logic [1:0] unseen;
  logic [4:0] core_rst_cycles = 5'd0;
  logic [4:0] rx_rst_cycles = 5'd0;

  always_ff @(posedge rx_clk) begin
    lane_edges <= lane_edges + 2'd1;
  end

  always_ff @(posedge core_clk) begin
    lane_edges_seen <= lane_edges;
    if (lane_edges != lane_edges_seen) begin
      core_edges <= 3'd1;
    end else if (core_edges != 3'd7) begin
      core_edges <= core_edges + 3'd1;
    end
    core_rst_cycles <= !core_rst ? 5'd0 : (core_rst_cycles == 5'd31) ? 5'd31 : core_rst_cycles + 5'd1;
    rx_rst_cycles <= rx_rst_n ? 5'd0 : (rx_rst_cycles == 5'd31) ? 5'd31 : rx_rst_cycles + 5'd1;
  end

  assign unseen = lane_edges - lane_edges_seen;

  always_comb begin
    assume (unseen == 2'd0 ? core_edges <= 3'd3 : unseen == 2'd1 && core_edges >= 3'd2);
    assume (core_rst || core_rst_cycles == 5'd0 || core_rst_cycles >= 5'd16);
    assume (!rx_rst_n || rx_rst_cycles == 5'd0 || rx_rst_cycles >= 5'd16);
  end

  // LANES
  logic [35:0] written_word;
  logic [35:0] mutant_word;
  logic [2:0]  written;
  logic [2:0]  mutant;

  rob_lane_rx #(.DEPTH(DEPTH)) u_written (
    .rx_clk, .rx_rst_n, .rx_data, .rx_marker, .core_clk, .core_rst, .rd_pop,
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .rd_word(written_word),
    .rd_valid(written[0]),
    .overflow(written[1]),
    .running(written[2])
  );

  rob_lane_rx_mutant #(.DEPTH(DEPTH)) u_mutant (
    .rx_clk, .rx_rst_n, .rx_data, .rx_marker, .core_clk, .core_rst, .rd_pop,
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .rd_word(mutant_word),
    .rd_valid(mutant[0]),
    .overflow(mutant[1]),
    .running(mutant[2])
  );

  // COMPARISON
  // The read word counts only while it is valid, and with OUTSIDE_FULL only while the core side does not see
  // the buffer full, which it reports as an overflow.
  logic compared;

  assign compared = written[0] && !(OUTSIDE_FULL && u_written.u_buffer.full);

  always_comb begin
    assert (written == mutant);
    assert (!compared || written_word == mutant_word);
  end

endmodule
