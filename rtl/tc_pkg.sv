// Shared sizes, word formats and field positions of the tile compositor.
package tc_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int SLOTS = 8;
  localparam int BANKS = 8;
  localparam int WINDOW = 4;
  localparam int SCAN_CHAINS = 12;

  // LANE FIFO WORD
  localparam int FIFO_WIDTH = 46;
  localparam int FIFO_DEPTH = 32;
  localparam logic [1:0] KIND_CLOSE = 2'b00;
  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_PIXEL = 2'b10;
  localparam logic [1:0] KIND_LAST = 2'b11;

  // Lane words use idle where the FIFO uses close.
  localparam logic [1:0] LANE_IDLE = 2'b00;

  // Close payload: reason bits and the header that may follow.
  localparam int CLOSE_LOST_LAST = 0;
  localparam int CLOSE_LOST_WORDS = 1;
  localparam int CLOSE_RESET = 2;
  localparam int CLOSE_HEADER_FOLLOWS = 8;

  // BANK WORD
  localparam int BANK_WIDTH = 64;
  localparam int BANK_DEPTH = 128;
  localparam int SUM_WIDTH = 22;
  localparam int WEIGHT_SUM_WIDTH = 10;
  localparam int HALF_WIDTH = SUM_WIDTH + WEIGHT_SUM_WIDTH;

  // PACKET HEADER FLAGS, bit positions in beat 0
  localparam int FLAG_TIMEOUT = 24;
  localparam int FLAG_LOST_WORDS = 25;
  localparam int FLAG_RESET = 26;
  localparam int FLAG_OVERFLOW = 27;
  localparam int FLAG_MISMATCH = 28;
  localparam int FLAG_LOST_LAST = 29;

  localparam int PACKET_BEATS = 64;
  localparam int MAX_CONTRIBUTORS = 4;

  localparam logic [31:0] BLOCK_ID = 32'h5443_0101;

endpackage
