// Flit assembly, CRC check and alignment marker decode on the receive side.
module rob_flit_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [255:0] word,
  input  logic         word_start,
  input  logic         word_data,
  input  logic         word_align,
  output logic [511:0] flit,
  output logic         flit_push,
  output logic         crc_err,
  output logic [15:0]  peer_window,
  output logic         peer_window_valid
);

  import rob_pkg::*;

  logic [255:0] first_word;
  logic [31:0] crc;
  logic checking;
  logic crc_ok;

  // ASSEMBLY
  always_ff @(posedge clk) begin
    if (word_start) begin
      first_word <= word;
    end
    if (word_data) begin
      flit <= {word, first_word};
    end
  end

  // CRC CHECK
  rob_crc32 u_crc (
    .clk(clk),
    .data({word[CRC_LSB-WORD_BITS-1:0], first_word}),
    .crc(crc)
  );

  // The flit register holds for two cycles after a data word, so the push one cycle after the check still sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b0;
      crc_ok <= 1'b0;
      crc_err <= 1'b0;
    end else begin
      checking <= word_data;
      crc_ok <= checking && (crc == flit[FLIT_BITS-1:CRC_LSB]);
      crc_err <= checking && (crc != flit[FLIT_BITS-1:CRC_LSB]);
    end
  end

  assign flit_push = crc_ok && enable;

  // PEER WINDOW
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      peer_window <= '0;
      peer_window_valid <= 1'b0;
    end else if (word_align) begin
      peer_window <= word[31:16];
      peer_window_valid <= 1'b1;
    end
  end

endmodule
