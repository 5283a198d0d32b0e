package texel_model_pkg;
  import tile_format_pkg::*;

  typedef logic [255:0] sector_t;

  typedef struct packed {
    logic [31:0] base;
    logic [13:0] width_m1;
    logic [13:0] height_m1;
    logic [11:0] pitch;
    logic [31:0] meta;
    logic [31:0] clear;
  } descriptor_t;

  typedef struct packed {
    logic [31:0] tile_address;
    logic [21:0] tile_index;
    logic [3:0] set;
    logic [2:0] x;
    logic [2:0] y;
  } texel_place_t;

  typedef texel_place_t [3:0] footprint_t;

  // register write
  function automatic descriptor_t write_register(descriptor_t descriptor, int number, logic [31:0] data);
    descriptor_t result = descriptor;
    case (number)
      REGISTER_BASE: result.base = data;
      REGISTER_SIZE: begin
        result.width_m1 = data[13:0];
        result.height_m1 = data[29:16];
      end
      REGISTER_PITCH: result.pitch = data[11:0];
      REGISTER_META: result.meta = data;
      REGISTER_CLEAR: result.clear = data;
      default: ;
    endcase
    return result;
  endfunction

  // lines that an applied packet makes invalid, and with them every metadata entry
  typedef struct packed {
    logic every_line;
    logic owned_lines;
  } invalidation_t;

  // Release 1.1 drops the lines that the written surface owns, for the registers that enter a fill.
  // invalidate_all gives release 1.0's rule, under which every applied write drops every line.
  function automatic invalidation_t packet_invalidation(int operation, int number, bit invalidate_all);
    invalidation_t result = '0;
    if (operation == OP_INVALIDATE || (operation == OP_WRITE && invalidate_all))
      result.every_line = 1'b1;
    else if (operation == OP_WRITE && (number == REGISTER_BASE || number == REGISTER_META || number == REGISTER_CLEAR))
      result.owned_lines = 1'b1;
    return result;
  endfunction

  function automatic int minimum(int a, int b);
    return a < b ? a : b;
  endfunction

  // clamp and tile placement
  function automatic footprint_t place_footprint(descriptor_t descriptor, int u, int v);
    footprint_t result;
    int x[4];
    int y[4];
    int width_m1 = int'(descriptor.width_m1);
    int height_m1 = int'(descriptor.height_m1);
    x[0] = minimum(u, width_m1);
    x[1] = minimum(u + 1, width_m1);
    x[2] = x[0];
    x[3] = x[1];
    y[0] = minimum(v, height_m1);
    y[1] = y[0];
    y[2] = minimum(v + 1, height_m1);
    y[3] = y[2];
    for (int k = 0; k < 4; k++) begin
      int tile_x = x[k] >> 3;
      int tile_y = y[k] >> 3;
      logic [31:0] index = tile_y * int'(descriptor.pitch) + tile_x;
      result[k].tile_index = index[21:0];
      result[k].tile_address = descriptor.base + {10'd0, index[21:0]};
      result[k].set = {tile_y[1:0], tile_x[1:0]};
      result[k].x = x[k][2:0];
      result[k].y = y[k][2:0];
    end
    return result;
  endfunction

  function automatic logic [34:0] metadata_sector(descriptor_t descriptor, logic [21:0] tile_index);
    return {descriptor.meta, 3'b000} + {19'd0, tile_index[21:6]};
  endfunction

  function automatic logic [34:0] tile_sector(logic [31:0] tile_address, int sector);
    return {tile_address, sector[2:0]};
  endfunction

  function automatic int sector_count(int code);
    if (code == CODE_CLEARED) return 0;
    if (code < CODE_RAW) return code;
    return 8;
  endfunction

  // sector store, hashed where unwritten
  class memory_image;
    sector_t stored[logic [34:0]];
    logic [63:0] salt;

    function new(logic [63:0] salt);
      this.salt = salt;
    endfunction

    static function logic [63:0] mix(logic [63:0] value);
      logic [63:0] z = value;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    // Above sector address 2^32 every nonzero nibble has bit 3 set, so that metadata read
    // there holds only cleared, raw and reserved codes and any descriptor aimed there is checkable.
    function sector_t filler(logic [34:0] address);
      sector_t data;
      logic [63:0] state = salt ^ {29'd0, address};
      for (int i = 0; i < 4; i++) begin
        state = state + 64'h9E3779B97F4A7C15;
        data[64*i +: 64] = mix(state);
      end
      if (address[34:32] != 3'd0)
        for (int n = 0; n < 64; n++) if (data[4*n +: 4] != 4'd0) data[4*n + 3] = 1'b1;
      return data;
    endfunction

    function sector_t read(logic [34:0] address);
      if (stored.exists(address)) return stored[address];
      return filler(address);
    endfunction

    function void write(logic [34:0] address, sector_t data);
      stored[address] = data;
    endfunction
  endclass

  class tile_content;
    logic [31:0] texel[64];
    bit well_formed;
  endclass

  class texel_model;
    memory_image memory;
    tile_content decoded[logic [35:0]];

    function new(memory_image memory);
      this.memory = memory;
    endfunction

    function int metadata_code(descriptor_t descriptor, logic [21:0] tile_index);
      sector_t line = memory.read(metadata_sector(descriptor, tile_index));
      return int'(line[4*tile_index[5:0] +: 4]);
    endfunction

    // compressed stream decode
    static function void decode_compressed(sector_t sectors[MAX_SECTORS], int count,
                                           output logic [31:0] texel[64], output bit well_formed);
      logic [STREAM_BITS-1:0] stream;
      int width_sum;
      int offset;
      stream = '0;
      for (int s = 0; s < count && s < MAX_SECTORS; s++) stream[256*s +: 256] = sectors[s];
      width_sum = 0;
      for (int c = 0; c < 4; c++) width_sum += int'(stream[32*c + FIELD_WIDTH +: 3]);
      well_formed = (HEADER_BITS + BLOCK_BITS_PER_WIDTH * width_sum) <= 256 * count;
      for (int i = 0; i < 64; i++) texel[i] = '0;
      offset = HEADER_BITS;
      for (int c = 0; c < 4; c++) begin
        logic [31:0] word = stream[32*c +: 32];
        int base = int'(word[FIELD_A +: 8]);
        int gradient_x = int'(word[FIELD_B +: 8]);
        int gradient_y = int'(word[FIELD_C +: 8]);
        int width = int'(word[FIELD_WIDTH +: 3]);
        bit plane = word[FIELD_MODE];
        for (int i = 0; i < 64; i++) begin
          int residual = 0;
          int value;
          for (int j = 0; j < width; j++) begin
            int position = offset + i * width + j;
            if (position < STREAM_BITS && stream[position]) residual += 1 << j;
          end
          if (width > 0 && residual >= (1 << (width - 1))) residual -= 1 << width;
          if (plane) value = base + gradient_x * (i % 8) + gradient_y * (i / 8) + residual;
          else value = base + residual;
          texel[i][8*c +: 8] = value[7:0];
        end
        offset += BLOCK_BITS_PER_WIDTH * width;
      end
    endfunction

    // after the bench rewrites the memory image
    function void forget_tiles();
      decoded.delete();
    endfunction

    function tile_content tile(logic [31:0] tile_address, int code);
      logic [35:0] key = {code[3:0], tile_address};
      tile_content content;
      if (decoded.exists(key)) return decoded[key];
      content = new();
      content.well_formed = 1;
      for (int i = 0; i < 64; i++) content.texel[i] = '0;
      if (code >= 1 && code <= 7) begin
        sector_t sectors[MAX_SECTORS];
        for (int s = 0; s < MAX_SECTORS; s++)
          sectors[s] = s < code ? memory.read(tile_sector(tile_address, s)) : '0;
        decode_compressed(sectors, code, content.texel, content.well_formed);
      end else if (code != CODE_CLEARED) begin
        for (int y = 0; y < 8; y++) begin
          sector_t row = memory.read(tile_sector(tile_address, y));
          for (int x = 0; x < 8; x++) content.texel[8*y + x] = row[32*x +: 32];
        end
      end
      decoded[key] = content;
      return content;
    endfunction

    // one texel after a fill
    function void texel_value(descriptor_t descriptor, texel_place_t place,
                              output logic [31:0] value, output bit cleared, output bit specified);
      int code = metadata_code(descriptor, place.tile_index);
      tile_content content;
      cleared = code == CODE_CLEARED;
      specified = 1;
      if (cleared) begin
        value = descriptor.clear;
        return;
      end
      content = tile(place.tile_address, code);
      value = content.texel[8*place.y + place.x];
      specified = content.well_formed;
    endfunction
  endclass

endpackage
