// Receive lane: clock root, resets, input capture and elastic buffer.
module rob_lane_rx #(
  parameter int DEPTH = rob_pkg::EB_DEPTH_DEFAULT
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_marker,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rd_pop,
  output logic [35:0] rd_word,
  output logic        rd_valid,
  output logic        overflow,
  output logic        running,
  output logic        rd_high
);

  logic lane_clk;
  logic lane_rst;
  logic lane_rst_core;
  logic buffer_core_rst;
  logic [35:0] capture;

  // CLOCK AND RESETS
  rob_clk_mux u_clk_mux (
    .clk_func(rx_clk),
    .clk_test(test_clk),
    .test_mode(test_mode),
    .clk_out(lane_clk)
  );

  rob_rst_sync u_rst_sync (
    .clk(lane_clk),
    .rst_n_in(rx_rst_n),
    .rst_out(lane_rst)
  );

  rob_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(rx_rst_n),
    .rst_out(lane_rst_core)
  );

  always_ff @(posedge core_clk) begin
    buffer_core_rst <= core_rst | lane_rst_core;
  end

  // INPUT CAPTURE
  always_ff @(posedge lane_clk) begin
    capture <= {rx_marker, rx_data};
  end

  // ELASTIC BUFFER
  rob_elastic_buffer #(
    .DEPTH(DEPTH)
  ) u_buffer (
    .lane_clk(lane_clk),
    .lane_rst(lane_rst),
    .core_clk(core_clk),
    .core_rst(buffer_core_rst),
    .scan_en(scan_en),
    .wr_word(capture),
    .rd_pop(rd_pop),
    .rd_word(rd_word),
    .rd_valid(rd_valid),
    .overflow(overflow),
    .running(running),
    .rd_high(rd_high)
  );

endmodule
