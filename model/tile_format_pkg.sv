package tile_format_pkg;

  // tile geometry
  localparam int MAX_SECTORS = 7;
  localparam int STREAM_BITS = 256 * MAX_SECTORS;

  // compressed stream layout
  localparam int HEADER_BITS = 128;
  localparam int BLOCK_BITS_PER_WIDTH = 64;

  // channel word fields
  localparam int FIELD_A = 0;
  localparam int FIELD_B = 8;
  localparam int FIELD_C = 16;
  localparam int FIELD_WIDTH = 24;
  localparam int FIELD_MODE = 27;

  // metadata codes
  localparam int CODE_CLEARED = 0;
  localparam int CODE_RAW = 8;

  // ring packets
  localparam int OP_WRITE = 1;
  localparam int OP_INVALIDATE = 2;
  localparam int REGISTER_BASE = 0;
  localparam int REGISTER_SIZE = 1;
  localparam int REGISTER_PITCH = 2;
  localparam int REGISTER_META = 3;
  localparam int REGISTER_CLEAR = 4;

endpackage
