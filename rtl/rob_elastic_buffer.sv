// Lane elastic buffer, written on the lane clock and read on the core clock.
module rob_elastic_buffer #(
  parameter int DEPTH = 16
) (
  input  logic        lane_clk,
  input  logic        lane_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [35:0] wr_word,
  input  logic        rd_pop,
  output logic [35:0] rd_word,
  output logic        rd_valid,
  output logic        overflow,
  output logic        running,
  output logic        rd_high
);

  localparam int ADDR = $clog2(DEPTH);

  // The pointers wrap at twice the depth and the entry is the pointer's low bits, so the depth must be a power of
  // two. The design supports 4, 8 and 16 entries, and any other depth stops elaboration here: the $fatal where a
  // tool honours elaboration tasks, and the instance of a module that does not exist where a tool only warns.
  if (DEPTH != 4 && DEPTH != 8 && DEPTH != 16) begin : g_depth_unsupported
    $fatal(1, "rob_elastic_buffer: DEPTH %0d is not supported; use 4, 8 or 16", DEPTH);
    rob_elastic_buffer_depth_not_4_8_or_16 u_stop ();
  end

  logic core_rst_lane;
  logic lane_hold;
  logic lane_held;
  logic [ADDR:0] write_ptr;
  logic [ADDR:0] write_next;
  logic [ADDR:0] write_gray;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [35:0] storage [DEPTH];
  logic lane_held_core;
  logic core_hold;
  logic [ADDR:0] write_gray_core;
  logic [ADDR:0] write_bin_core;
  logic [ADDR:0] read_ptr;
  logic [ADDR:0] read_next;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] level;
  logic full;
  logic full_seen;

  // LANE SIDE
  rob_sync u_core_rst_sync (
    .clk(lane_clk),
    .d(core_rst),
    .q(core_rst_lane)
  );

  assign lane_hold = lane_rst | core_rst_lane;
  assign write_next = write_ptr + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (lane_hold) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
    lane_held <= lane_hold;
  end

  // STORAGE
  // Each entry has its own clock gate, which replaces a load mux on every bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = !lane_hold && (write_ptr[ADDR-1:0] == ADDR'(entry));

    rob_clk_gate u_gate (
      .clk_in(lane_clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .clk_out(entry_clk[entry])
    );

    logic [35:0] held;

    always_ff @(posedge entry_clk[entry]) begin
      held <= wr_word;
    end

    assign storage[entry] = held;
  end

  // CORE SIDE
  rob_sync #(
    .WIDTH(ADDR + 1)
  ) u_write_ptr_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_core)
  );

  rob_sync u_lane_held_sync (
    .clk(core_clk),
    .d(lane_held),
    .q(lane_held_core)
  );

  // The core side also waits for the lane side to have been held, so a core reset alone cannot release the read
  // pointer while the synchronized write pointer still shows the old stream.
  assign core_hold = core_rst | lane_held_core;

  always_comb begin
    write_bin_core[ADDR] = write_gray_core[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      write_bin_core[i] = write_bin_core[i+1] ^ write_gray_core[i];
    end
  end

  assign level = write_bin_core - read_ptr;
  assign full = !core_hold && level[ADDR];
  // The deskew's hunt gives up a held marker once the buffer holds DEPTH - 1 words behind the read pointer.
  assign rd_high = !core_hold && (level >= (ADDR + 1)'(DEPTH - 1));
  assign read_next = read_ptr + 1'b1;
  assign rd_valid = !core_hold && (write_gray_core != read_gray);
  assign rd_word = storage[read_ptr[ADDR-1:0]];

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      read_ptr <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // STATUS
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      full_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      full_seen <= full;
      overflow <= full && !full_seen;
    end
    running <= !core_hold;
  end

endmodule
