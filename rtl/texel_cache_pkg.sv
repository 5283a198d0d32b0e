package texel_cache_pkg;

  // sizing
  localparam int DECODE_TEXELS = 8;
  localparam int DECODE_BEATS = 64 / DECODE_TEXELS;
  localparam int L2_CREDITS = 8;
  localparam int STAGING_SLOTS = 7;
  localparam int SURFACES = 16;

  // cache geometry
  localparam int SETS = 16;
  localparam int WAYS = 4;
  localparam int LINES = SETS * WAYS;
  localparam int LINE_BITS = 6;
  localparam int BANKS = 8;
  localparam int FIFO_DEPTH = 128;
  localparam int META_SETS = 16;
  localparam int META_WAYS = 4;

  // widths
  localparam int COORD_BITS = 14;
  localparam int TILE_ADDR_BITS = 32;
  localparam int TILE_INDEX_BITS = 22;
  localparam int SECTOR_ADDR_BITS = 35;
  localparam int SECTOR_BITS = 256;
  localparam int TEXEL_BITS = 32;
  localparam int REQ_TAG_BITS = 16;

  // metadata codes
  localparam logic [3:0] META_CLEARED = 4'd0;
  localparam logic [3:0] META_RAW = 4'd8;

  // ring
  localparam logic [3:0] RING_OP_WRITE = 4'd1;
  localparam logic [3:0] RING_OP_INVALIDATE = 4'd2;

  // descriptor registers
  localparam logic [2:0] REG_BASE = 3'd0;
  localparam logic [2:0] REG_SIZE = 3'd1;
  localparam logic [2:0] REG_PITCH = 3'd2;
  localparam logic [2:0] REG_META = 3'd3;
  localparam logic [2:0] REG_CLEAR = 3'd4;

endpackage
