// CRC-32 tables for the 480 checked bits of a flit.
package rob_crc_pkg;

  localparam int CRC_BITS = 32;
  localparam int CHECKED_BITS = 480;
  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  typedef logic [CRC_BITS-1:0][CHECKED_BITS-1:0] mask_t;

  // Row j lists the message bits that feed CRC bit j. Message bit i is byte i/8, bit i%8, so bit 0 enters the
  // register first, as in the reflected IEEE 802.3 CRC.
  function automatic mask_t crc_masks();
    mask_t state;
    logic [CHECKED_BITS-1:0] feedback;
    for (int j = 0; j < CRC_BITS; j++) begin
      state[j] = '0;
    end
    for (int i = 0; i < CHECKED_BITS; i++) begin
      feedback = state[0];
      feedback[i] = !feedback[i];
      for (int j = 0; j < CRC_BITS - 1; j++) begin
        state[j] = POLY_REFLECTED[j] ? (state[j+1] ^ feedback) : state[j+1];
      end
      state[CRC_BITS-1] = POLY_REFLECTED[CRC_BITS-1] ? feedback : '0;
    end
    return state;
  endfunction

  // The CRC of an all-zero message, which carries the preset and the final inversion.
  function automatic logic [CRC_BITS-1:0] crc_offset();
    logic [CRC_BITS-1:0] state;
    state = '1;
    for (int i = 0; i < CHECKED_BITS; i++) begin
      state = state[0] ? ((state >> 1) ^ POLY_REFLECTED) : (state >> 1);
    end
    return ~state;
  endfunction

  localparam mask_t CRC_MASKS = crc_masks();
  localparam logic [CRC_BITS-1:0] CRC_OFFSET = crc_offset();

endpackage
