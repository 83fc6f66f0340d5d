// Shared widths, codes and register offsets of the reorder block.
package rob_pkg;

  // SIZES
  localparam int PORTS = 8;
  localparam int LANES = 8;
  localparam int REPLICAS = 16;
  localparam int EGRESSES = 2;
  localparam int FLIT_BITS = 512;
  localparam int WORD_BITS = 256;
  localparam int LANE_BITS = 32;
  localparam int MARKER_BITS = 4;
  localparam int SEQ_BITS = 16;
  localparam int SLOTS = 256;
  localparam int WINDOW = 256;
  localparam int EB_DEPTH_DEFAULT = 16;
  localparam int TXQ_DEPTH = 4;
  localparam int WRQ_DEPTH = 4;
  localparam int EGRESS_DEPTH = 10;
  localparam int TID_BITS = 11;
  localparam int PORT_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 24;

  // FLIT FIELDS
  localparam int SEQ_LSB = 0;
  localparam int STREAM_LSB = 16;
  localparam int REPLICA_LSB = 24;
  localparam int LAST_BIT = 28;
  localparam int CRC_LSB = 480;

  // MARKER CODES
  localparam logic [3:0] MK_IDLE = 4'h0;
  localparam logic [3:0] MK_START = 4'h1;
  localparam logic [3:0] MK_DATA = 4'h2;
  localparam logic [3:0] MK_ALIGN = 4'h3;
  localparam logic [7:0] ALIGN_TAG = 8'hA5;

  // REGISTER DEFAULTS
  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
  localparam logic [7:0] EGRESS_MAP_RESET = 8'hAA;
  localparam logic [7:0] ALIGN_INTERVAL_RESET = 8'd128;
  localparam logic [7:0] ALIGN_INTERVAL_MIN = 8'd16;
  localparam logic [15:0] GAP_TIME_RESET = 16'd1024;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h004;
  localparam logic [11:0] REG_EGRESS_MAP = 12'h008;
  localparam logic [11:0] REG_ALIGN_INTERVAL = 12'h00C;
  localparam logic [11:0] REG_INT_STATUS = 12'h010;
  localparam logic [11:0] REG_INT_ENABLE = 12'h014;
  localparam logic [11:0] REG_SKIP = 12'h018;
  localparam logic [11:0] REG_GAP_TIME = 12'h01C;
  localparam logic [11:0] REG_ALIGN_STATUS = 12'h020;
  localparam logic [11:0] REG_EMPTY_MAP = 12'h024;
  localparam logic [11:0] REG_RESEND_CTRL = 12'h028;
  localparam logic [11:0] REG_LANE_UP = 12'h030;
  localparam logic [11:0] REG_RESEND_DATA = 12'h040;
  localparam logic [11:0] REG_RX_NEXT_SEQ = 12'h080;
  localparam logic [11:0] REG_TX_NEXT_SEQ = 12'h0A0;
  localparam logic [11:0] REG_PEER_WINDOW = 12'h0C0;
  localparam logic [11:0] REG_ERRORS = 12'h100;
  localparam logic [11:0] REG_COMPLETION = 12'h200;
  localparam logic [11:0] REG_THRESHOLD = 12'h240;

  // ERROR COUNTER INDEX
  localparam int ERR_CRC = 0;
  localparam int ERR_FRAMING = 1;
  localparam int ERR_OVERFLOW = 2;
  localparam int ERR_DUPLICATE = 3;
  localparam int ERR_WINDOW = 4;
  localparam int ERR_STALE_RESEND = 5;
  localparam int ERR_KINDS = 6;

endpackage
