// CRC-32 of a 480-bit vector, split into chunk sums registered ahead of the final XOR.
module rob_crc32 #(
  parameter int CHUNKS = 8
) (
  input  logic         clk,
  input  logic [479:0] data,
  output logic [31:0]  crc    // CRC of the data presented one cycle earlier
);

  import rob_crc_pkg::*;

  localparam int CHUNK_BITS = CHECKED_BITS / CHUNKS;

  logic [CHUNKS-1:0][CRC_BITS-1:0] partial;

  // CHUNK SUMS
  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      for (int j = 0; j < CRC_BITS; j++) begin
        partial[chunk][j] <= ^(data[chunk*CHUNK_BITS +: CHUNK_BITS] & CRC_MASKS[j][chunk*CHUNK_BITS +: CHUNK_BITS]);
      end
    end
  end

  // FINAL SUM
  always_comb begin
    crc = CRC_OFFSET;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      crc = crc ^ partial[chunk];
    end
  end

endmodule
