// Reorder storage of one port: request register beside two 256x256 macros.
module rob_bank (
  input  logic         clk,
  input  logic         check_hold,    // core reset pin, read by assertions only
  input  logic         rst,
  input  logic         cmd_read,
  input  logic         cmd_write,
  input  logic         cmd_egress,
  input  logic [7:0]   cmd_slot,
  input  logic [511:0] wr_data,
  output logic [511:0] rd_data,
  output logic [1:0]   rd_valid    // per egress, aligned with rd_data
);

  // REQUEST REGISTER
  logic       req_ce;
  logic       req_we;
  logic       req_egress;
  logic [7:0] req_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ce <= 1'b0;
      req_we <= 1'b0;
    end else begin
      req_ce <= cmd_read | cmd_write;
      req_we <= cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    req_egress <= cmd_egress;
    req_addr <= cmd_slot;
  end

  // MACROS
  rob_sram u_sram_a (
    .clk(clk),
    .ce(req_ce),
    .we(req_we),
    .addr(req_addr),
    .wdata(wr_data[255:0]),
    .rdata(rd_data[255:0])
  );

  rob_sram u_sram_b (
    .clk(clk),
    .ce(req_ce),
    .we(req_we),
    .addr(req_addr),
    .wdata(wr_data[511:256]),
    .rdata(rd_data[511:256])
  );

  // READ FLAGS
  // The macro holds its last read data while idle, so the gather bus relies
  // on these flags to mask it.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 2'b00;
    end else begin
      rd_valid[0] <= req_ce & !req_we & !req_egress;
      rd_valid[1] <= req_ce & !req_we & req_egress;
    end
  end

  // CHECKS
  // Checks start once the core reset pin has been held and released. The pin is defined from the first
  // instant, while every flop here, this one included, may start at any value.
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (check_hold) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !check_hold && checks_armed) begin
      bank_single_access: assert (!(cmd_read && cmd_write));
    end
  end

endmodule
