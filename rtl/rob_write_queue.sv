// Receive write queue, a shift register whose head drives the write data.
module rob_write_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         push,
  input  logic [511:0] push_flit,
  input  logic         pop,       // registered wr_pop, shifts the queue at this edge
  output logic         wr_valid,
  output logic [15:0]  wr_seq,
  output logic [511:0] wr_data
);

  import rob_pkg::*;

  logic [511:0] entry [WRQ_DEPTH];
  logic [2:0] count;
  logic [2:0] fill_index;

  assign fill_index = pop ? count - 1'b1 : count;

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < WRQ_DEPTH - 1; i++) begin
      if (push && (fill_index == 3'(i))) begin
        entry[i] <= push_flit;
      end else if (pop) begin
        entry[i] <= entry[i+1];
      end
    end
    if (push && (fill_index == 3'(WRQ_DEPTH - 1))) begin
      entry[WRQ_DEPTH-1] <= push_flit;
    end
  end

  assign wr_data = entry[0];

  // COUNT AND ANNOUNCE
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      wr_valid <= 1'b0;
      wr_seq <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      wr_valid <= push;
      if (push) begin
        wr_seq <= push_flit[SEQ_BITS-1:0];
      end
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

  no_overflow: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(push && !pop && (count == 3'(WRQ_DEPTH))));
  no_underflow: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(pop && (count == 3'd0)));

endmodule
