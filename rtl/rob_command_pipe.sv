// Two command stages from the scheduler to every bank, padded to equal depth.
module rob_command_pipe (
  input  logic            clk,
  input  logic            middle_rst,
  input  logic [7:0]      column_rst,
  input  logic [7:0]      sched_read,
  input  logic [7:0]      sched_write,
  input  logic [7:0]      sched_pop,
  input  logic [7:0]      sched_egress,
  input  logic [7:0][7:0] sched_slot,
  output logic [7:0]      bank_read,
  output logic [7:0]      bank_write,
  output logic [7:0]      bank_egress,
  output logic [7:0][7:0] bank_slot,
  output logic [7:0]      wr_pop
);

  // STAGE 1 AT THE MIDDLE
  logic [7:0]      first_read;
  logic [7:0]      first_write;
  logic [7:0]      first_pop;
  logic [7:0]      first_egress;
  logic [7:0][7:0] first_slot;

  always_ff @(posedge clk) begin
    if (middle_rst) begin
      first_read <= '0;
      first_write <= '0;
      first_pop <= '0;
    end else begin
      first_read <= sched_read;
      first_write <= sched_write;
      first_pop <= sched_pop;
    end
  end

  always_ff @(posedge clk) begin
    first_egress <= sched_egress;
    first_slot <= sched_slot;
  end

  // STAGE 2 TOWARD EACH COLUMN
  // Columns 3 and 4 need no register for distance. Their second stage is a
  // pad that keeps the bank latency equal to that of the outer columns.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (column_rst[port]) begin
        bank_read[port] <= 1'b0;
        bank_write[port] <= 1'b0;
        wr_pop[port] <= 1'b0;
      end else begin
        bank_read[port] <= first_read[port];
        bank_write[port] <= first_write[port];
        wr_pop[port] <= first_pop[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_egress <= first_egress;
    bank_slot <= first_slot;
  end

endmodule
