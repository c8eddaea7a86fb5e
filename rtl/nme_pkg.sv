// Sizes and field widths shared by the engine's units.
package nme_pkg;

  // SIZING
  localparam int TAPS_PER_GROUP = 4;
  localparam int GROUPS = 4;
  localparam int TAPS = GROUPS * TAPS_PER_GROUP;
  localparam int LOCAL_TAP_W = 2;

  // PIXELS AND KEYS
  localparam int PIX_W = 10;
  localparam int CLASS_W = 3;
  localparam int LEVEL_W = 4;
  localparam int KEY_W = CLASS_W + LEVEL_W;
  localparam int DIFF_W = 11;
  localparam int GRAY_THRESHOLDS = 15;
  localparam int CLASSES = 8;

  // MAP WORD
  localparam int MEAN_W = 19;
  localparam int VAR_W = 33;
  localparam int COUNT_W = 12;
  localparam int MAP_W = 64;
  localparam int BINS = 128;
  localparam int BIN_W = 7;

  // CONFIGURATION
  localparam int K_W = 3;
  localparam int SHIFTS = 1 << K_W;
  localparam int THR_W = 8;
  localparam int THR_SQ_W = 16;

  // CANDIDATE RECORDS
  localparam int INDEX_W = 48;
  localparam int RECORD_W = 64;

  // HOST ACCESS AND TEST
  localparam int AXI_ADDR_W = 16;
  localparam int AXI_DATA_W = 32;
  localparam int GROUP_W = 2;
  localparam int DROPS_W = 16;
  localparam int GROUP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = GROUPS * GROUP_SCAN_CHAINS + 4;

endpackage
