package atu_pkg;

  // Sizing
  localparam int HEADS       = 8;
  localparam int HEAD_SIZE   = 64;
  localparam int GROUPS      = 16;
  localparam int ENTRIES     = 8;
  localparam int ENTRY_BITS  = 10;
  localparam int BLOCK       = 16;
  localparam int FIFO_DEPTH  = 32;
  localparam int TILE_LANES  = 2;

  // Number formats
  localparam int SCORE_INT_BITS  = 17;
  localparam int LANE_ACC_BITS   = 18;
  localparam int QSUM_BITS       = 14;
  localparam int SCORE_BITS      = 22;
  localparam int SCORE_FRAC      = 10;
  localparam int REF_BITS        = 13;
  localparam int WEIGHT_BITS     = 17;
  localparam int SUM_BITS        = 34;
  localparam int ACC_BITS        = 32;
  localparam int VEXP_BITS       = 5;

  // log2(e) in 1.15 fixed point
  localparam logic [15:0] LOG2E_Q15 = 16'd47274;

  // Top level
  localparam int TOKEN_BITS      = 17;
  localparam int READ_LATENCY    = 7;
  localparam int CTX_FIFO_DEPTH  = 4;
  localparam logic [31:0] UNIT_ID = 32'h4154_5501;

endpackage
