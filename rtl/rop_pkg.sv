// Widths shared by the readout units.
package rop_pkg;

  // HIT AND TIMESTAMP
  localparam int TS_W = 12;
  localparam int HIT_W = 25;
  localparam int ROW_W = 8;
  localparam int TOT_W = 4;

  // PARTITION SHAPE
  localparam int PAIRS = 16;
  localparam int REGION_PAIRS = 8;
  localparam int BINS = 32;
  localparam int BIN_HITS = 16;

  // RECORD LINK
  localparam int CORE_KEY_W = 8;
  localparam int MAP_W = 30;
  localparam int MAP_LEN_W = 5;
  localparam int REC_TOT_W = 64;
  localparam int REC_HITS_W = 5;

  // CONFIGURATION AND COUNTS
  localparam int WINDOW_W = 5;
  localparam int CNT_W = 16;

endpackage
