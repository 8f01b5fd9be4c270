// Shared sizes of the reduction fabric
package psr_pkg;

  // Bypass depth and link store
  // LINK_LOOP is the credit round trip in core cycles, derived in the
  // specification (Link and bypass store). Both ends of a link are this design.
  localparam int BYPASS_DEPTH = 16;
  localparam int LINK_LOOP = 6;
  localparam int LINK_ENTRIES = BYPASS_DEPTH + LINK_LOOP;
  localparam int LINK_INDEX_BITS = $clog2(LINK_ENTRIES);

  // Row geometry
  localparam int COLUMNS = 32;
  localparam int TILES = 16;
  localparam int SLOTS = 4;
  localparam int ROWS = 32;
  localparam int MAX_SLICES = 512;

  // Scan chains of one tile
  localparam int TILE_SCAN_CHAINS = 4;

  // Special binary32 values
  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_CANONICAL_NAN = 32'h7FC0_0000;

endpackage
