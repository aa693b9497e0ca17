// Cobar-CMS shared definitions
package cms_pkg;

  // Sizes
  localparam int NUM_TILES = 8;
  localparam int NUM_BANKS = 8;
  localparam int NUM_MASTERS = NUM_TILES + 1;
  localparam int DMA_MASTER = NUM_TILES;

  // Write buffer of each tile, set from the routed tile's cost of an entry
  // and the top's count to bring the cluster nearest 211,000 placed cells
  localparam int WB_ENTRIES = 18;

  // Crossbar input buffer depth per master, set by the credit loop
  localparam int XBAR_DEPTH = 6;

  // Address fields
  localparam int WINDOW_BITS = 17;
  localparam int WORD_ADDR_BITS = 12;
  localparam int REGION_BITS = 27;

  // Core operations
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam logic [1:0] OP_BARRIER = 2'd3;

endpackage
