// Sizes shared by the strip and the tiles
package cse_pkg;

  // Sizing parameter: grid points per tile are 2 x 2 x POINT_DEPTH
  localparam int POINT_DEPTH = 2;

  localparam int POINTS_PER_TILE = 4 * POINT_DEPTH;
  localparam int TILES_PER_ROW = 4;
  localparam int RESULTS_PER_ROW = TILES_PER_ROW * POINTS_PER_TILE;
  localparam int BEATS_PER_SET = RESULTS_PER_ROW;
  localparam int PAIRS_PER_WORD = 4;
  localparam int WORDS_PER_SET = RESULTS_PER_ROW / PAIRS_PER_WORD;

  // The east tile's last result needs 16D + 5 shifts to leave the west tile's last shadow
  localparam int FLAG_SPACING = 16 * POINT_DEPTH + 6;

  localparam int PARTICLE_DEPTH = 256;

  // Cycles from a pop of the input queue to the particle bank write
  localparam int FEEDER_DEPTH = 6;

  // Set ends and continuations recorded per particle bank
  localparam int SEGMENTS_PER_BANK = 4;
  localparam int SEGMENT_BITS = $clog2(SEGMENTS_PER_BANK);

  localparam int RESULT_DEPTH = 64;
  localparam int SLOTS_PER_BANK = RESULT_DEPTH / WORDS_PER_SET;

  localparam int SCAN_CHAINS_PER_TILE = 4;
  localparam int SCAN_CHAINS_STRIP = 4;
  localparam int SCAN_CHAINS = 8 * SCAN_CHAINS_PER_TILE + SCAN_CHAINS_STRIP;

  // Reset values of the settings
  localparam logic [15:0] RESET_SCALE = 16'h1000;
  localparam logic [15:0] RESET_CUTOFF = 16'h2000;
  localparam logic [15:0] RESET_CUTOFF_SQUARED = 16'h4000;

  // Configuration word selects
  localparam logic [3:0] SELECT_ORIGIN = 4'h1;
  localparam logic [3:0] SELECT_SCALE = 4'h2;
  localparam logic [3:0] SELECT_CUTOFF = 4'h3;

endpackage
