// Shared sizes and formats

package kmb_pkg;

  // Sizing parameter: comparator lanes per partition window
  localparam int JOIN_LANES = 12;

  // Chunk and entry sizes
  localparam int MAX_VOXELS = 3072;
  localparam int KEY_BITS = 20;
  localparam int INDEX_BITS = 12;
  localparam int ENTRY_BITS = KEY_BITS + INDEX_BITS;
  localparam int ROW_ENTRIES = 12;
  localparam int ROW_BITS = ROW_ENTRIES * ENTRY_BITS;
  localparam int LENGTH_BITS = 12;

  // Pair beats
  localparam int PAIR_BITS = 29;
  localparam int CODE_BITS = 5;
  localparam int BEAT_PAIRS = 8;
  localparam int BEAT_BITS = 256;
  localparam int BACKLOG_BITS = 10;

  // Scan
  localparam int SCAN_CHAINS = 16;

endpackage
