// Zebulon-BGS design constants
package bgs_pkg;

  // evaluators per lane: 9, 12 or 18
  localparam int N_EVAL = 12;
  localparam int SLOTS = 36 / N_EVAL;

  // frame limits
  localparam int MAX_WIDTH = 2048;
  localparam int MIN_WIDTH = 16;
  localparam int MAX_HEIGHT = 4095;

  // model word fields
  localparam int MODEL_BITS = 256;
  localparam int SAMPLE_BITS = 16;
  localparam int N_SAMPLES = 12;
  localparam int N_BACKGROUND = 6;
  localparam int BW_Y_LSB = 192;
  localparam int BW_CB_LSB = 200;
  localparam int BW_CR_LSB = 204;
  localparam int BG_PTR_LSB = 208;
  localparam int BL_PTR_LSB = 211;
  localparam int VALID_BIT = 214;

  // stream credits
  localparam int PIX_CREDITS = 4;
  localparam int MDL_RD_CREDITS = 4;
  localparam int MDL_WR_CREDITS = 4;
  localparam int RES_CREDITS = 2;

  // lane schedule and line buffer
  localparam int COLUMN_BITS = 11;
  localparam int KERNEL_BITS = 8;
  localparam int NEIGHBORS = 5;
  localparam int LB_BANKS = 8;
  localparam int LB_WORD_BITS = 64;
  localparam int LB_WRITE_DEPTH = 4;
  localparam int AR_CYCLE = 28 / N_EVAL;
  localparam int LB_READ_CYCLE = AR_CYCLE - 1;
  localparam int PENDING_DEPTH = (2 * SLOTS + 8) / SLOTS + 1;
  localparam int PENDING_POINTER_BITS = (PENDING_DEPTH > 4) ? 3 : 2;

endpackage
