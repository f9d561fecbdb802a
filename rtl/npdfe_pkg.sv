// ---------------------------------------------------------------------------
// npdfe_pkg.sv   parameters shared by the equalizer units
// ---------------------------------------------------------------------------

package npdfe_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------

  localparam int LANES        = 10;
  localparam int SLOT_CYCLES  = 12;
  localparam int BANK_TAPS    = SLOT_CYCLES * LANES;
  localparam int TAPS         = 2 * BANK_TAPS;
  localparam int MAIN_TAP     = 32;
  localparam int PRED_TAPS    = 16;
  localparam int UPDATE_DELAY = 3;
  localparam int DLY_WORDS    = 256;

  // -------------------------------------------------------------------------
  // Widths
  // -------------------------------------------------------------------------

  localparam int SAMPLE_W    = 10;
  localparam int COEF_W      = 24;
  localparam int MULT_COEF_W = 14;
  localparam int PROD_W      = SAMPLE_W + MULT_COEF_W;
  localparam int ACC_W       = 28;
  localparam int Y_W         = 12;
  localparam int Y_SHIFT     = 10;
  localparam int WORD_W      = 32;
  localparam int ADDR_W      = 8;
  localparam int PTAP_W      = 16;
  localparam int MU_F_W      = 3;

  // -------------------------------------------------------------------------
  // Derived sizes
  // -------------------------------------------------------------------------

  localparam int BLOCK_WORDS    = LANES / 2;
  localparam int BANK_WORDS     = BANK_TAPS / 2;
  localparam int UPDATE_WORDS   = UPDATE_DELAY * LANES / 2;
  localparam int WORD_INDEX_W   = $clog2(BLOCK_WORDS);
  localparam int LANE_INDEX_W   = $clog2(LANES);
  localparam int WAITING_W      = $clog2(2 * LANES + 1);
  localparam int GRADIENT_W     = SAMPLE_W + $clog2(LANES + 1);
  localparam int STEP_W         = GRADIENT_W + (1 << MU_F_W) - 1;

  // -------------------------------------------------------------------------
  // Values
  // -------------------------------------------------------------------------

  localparam logic [COEF_W-1:0] COEF_UNITY = 24'h400000;

  localparam logic [1:0] MODE_HALT   = 2'd0;
  localparam logic [1:0] MODE_TRAIN  = 2'd1;
  localparam logic [1:0] MODE_DD     = 2'd2;
  localparam logic [1:0] MODE_FREEZE = 2'd3;

  // -------------------------------------------------------------------------
  // Pass schedule, in cycles after the first coefficient read
  // -------------------------------------------------------------------------

  localparam int READ_LATENCY    = 2;
  localparam int WINDOW_LOAD     = READ_LATENCY;
  localparam int FIRST_PRODUCT   = READ_LATENCY + 3;
  localparam int WRITE_BACK      = READ_LATENCY + 4;
  localparam int TAIL_CYCLES     = WRITE_BACK + 1;

  // Countdown from the last sample of a block until it is due for its pass
  localparam int START_DELAY     = 20;

endpackage
