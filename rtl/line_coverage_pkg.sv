// Line coverage unit: shared sizes and records
package line_coverage_pkg;

  // Sizing parameter: pixels evaluated per cycle by the fine stage (8 or 16)
  localparam int FINE_WIDTH = 8;

  // Line record on line_data
  localparam int COORD_BITS = 24;
  localparam int LINE_WIDTH_BITS = 16;
  localparam int TAG_BITS = 14;

  // Edge equation A*u + B*v + C >= 0, u and v in eighths of a pixel
  localparam int COEF_BITS = 26;
  localparam int CONST_BITS = 38;

  // Setup store ring and window
  localparam int SLOT_BITS = 6;
  localparam int SLOTS = 64;
  localparam int TILES = 16;
  localparam int TILE_BITS = 4;
  localparam int ORIGIN_BITS = 11;

  // Bin entry
  localparam int ENTRY_BITS = 128;
  localparam int BIN_DEPTH = 256;
  localparam int BIN_COUNT_BITS = 9;

  // Sample count codes
  localparam logic [1:0] SAMPLES_1X = 2'd0;
  localparam logic [1:0] SAMPLES_2X = 2'd1;
  localparam logic [1:0] SAMPLES_4X = 2'd2;

  typedef struct packed {
    logic signed [COEF_BITS-1:0] a;
    logic signed [COEF_BITS-1:0] b;
    logic signed [CONST_BITS-1:0] c;
  } edge_t;

  // Everything the walker, coarse and fine stages need of one line
  typedef struct packed {
    edge_t [3:0] edges;
    logic [1:0] samples;
    logic [TAG_BITS-1:0] tag;
    logic empty;
  } line_record_t;

  // Walker to coarse stage: one tile of one line
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [TILE_BITS-1:0] tile;
    logic last;
    logic none;
  } tile_item_t;

  // Accepted-block list entry, 27 of the 32 stored bits
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [TILE_BITS-1:0] tile;
    logic [15:0] blocks;
    logic last;
  } list_entry_t;

  // Bin entry as stored and as returned on cov_data
  typedef struct packed {
    logic valid;
    logic [40:0] reserved;
    logic [TAG_BITS-1:0] tag;
    logic [1:0] samples;
    logic [2:0] block_y;
    logic [2:0] block_x;
    logic [63:0] mask;
  } bin_entry_t;

endpackage
