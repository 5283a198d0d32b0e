package texel_cache_tb_pkg;
  import tile_format_pkg::*;
  import texel_model_pkg::*;
  import tile_encoder_pkg::*;

  // Runs draw from their own xorshift64* so that they repeat from the seed whatever $urandom
  // does.
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h2545F4914F6CDD1D;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function logic [31:0] next32();
      logic [63:0] value = next64();
      return value[63:32];
    endfunction

    function int below(int count);
      logic [31:0] value;
      if (count <= 1) return 0;
      value = next32() % count;
      return int'(value);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] sector();
      logic [255:0] data;
      for (int i = 0; i < 4; i++) data[64*i +: 64] = next64();
      return data;
    endfunction
  endclass

  // tile and metadata writer
  class memory_builder;
    memory_image memory;
    random_source random;

    function new(memory_image memory, random_source random);
      this.memory = memory;
      this.random = random;
    endfunction

    function void set_code(logic [31:0] meta, logic [21:0] tile_index, int code);
      descriptor_t descriptor = '0;
      logic [34:0] address;
      sector_t line;
      descriptor.meta = meta;
      address = metadata_sector(descriptor, tile_index);
      line = memory.read(address);
      line[4*tile_index[5:0] +: 4] = code[3:0];
      memory.write(address, line);
    endfunction

    function void raw(logic [31:0] tile_address);
      for (int s = 0; s < 8; s++) memory.write(tile_sector(tile_address, s), random.sector());
    endfunction

    // random channel words
    function void pick_channels(int sectors, bit malformed, output channel_t channel[4]);
      int budget = 4 * sectors - 2;
      int sum = 0;
      for (int c = 0; c < 4; c++) begin
        channel[c].a = random.next32();
        channel[c].b = random.next32();
        channel[c].c = random.next32();
        channel[c].plane = random.chance(50);
        channel[c].spare = random.next32();
        channel[c].width = random.between(0, 7);
        sum += channel[c].width;
      end
      if (malformed) begin
        while (sum <= budget) begin
          int c = random.below(4);
          if (channel[c].width < 7) begin
            channel[c].width += 1;
            sum += 1;
          end
        end
      end else begin
        while (sum > budget) begin
          int c = random.below(4);
          if (channel[c].width > 0) begin
            channel[c].width -= 1;
            sum -= 1;
          end
        end
      end
    endfunction

    function void compressed(logic [31:0] tile_address, channel_t channel[4], int sectors);
      int residual[4][64];
      logic [255:0] data[MAX_SECTORS];
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 64; i++)
          residual[c][i] = random.between(tile_encoder::residual_low(channel[c].width),
                                          tile_encoder::residual_high(channel[c].width));
      tile_encoder::build(channel, residual, sectors, data);
      for (int s = 0; s < sectors; s++) memory.write(tile_sector(tile_address, s), data[s]);
    endfunction

    function void tile(logic [31:0] meta, logic [21:0] tile_index, logic [31:0] tile_address,
                       int code, bit malformed);
      set_code(meta, tile_index, code);
      if (code >= 1 && code <= 7) begin
        channel_t channel[4];
        pick_channels(code, malformed, channel);
        compressed(tile_address, channel, code);
      end else if (code != CODE_CLEARED) begin
        raw(tile_address);
      end
    endfunction

    // code mix of a surface
    function int random_code();
      int pick = random.below(100);
      if (pick < 12) return CODE_CLEARED;
      if (pick < 24) return CODE_RAW;
      if (pick < 28) return random.between(9, 15);
      return random.between(1, 7);
    endfunction
  endclass

  // Tags and pseudo-LRU trees of the 16 sets, for footprints that are each answered before the next is sent, so
  // that no line holds a reference when a victim is chosen.
  class replacement_model;
    logic [31:0] tag[16][4];
    bit present[16][4];
    bit root[16];
    bit pair[16][2];

    function new();
      clear();
    endfunction

    // state after a core reset
    function void clear();
      for (int set = 0; set < 16; set++) begin
        root[set] = 0;
        pair[set][0] = 0;
        pair[set][1] = 0;
        for (int way = 0; way < 4; way++) present[set][way] = 0;
      end
    endfunction

    function void touch(int set, int way);
      root[set] = way < 2;
      pair[set][way / 2] = way % 2 == 0;
    endfunction

    function int victim(int set, bit [3:0] allocatable);
      int side = int'(root[set]);
      int way;
      if (allocatable[2 * side +: 2] == 2'b00) side = 1 - side;
      way = 2 * side + int'(pair[set][side]);
      if (!allocatable[way]) way = way ^ 1;
      return way;
    endfunction

    function int way_of(int set, logic [31:0] tile_address);
      for (int way = 0; way < 4; way++)
        if (present[set][way] && tag[set][way] == tile_address) return way;
      return -1;
    endfunction

    // hit or allocation of one tile of a footprint
    function int reference(int set, logic [31:0] tile_address);
      int way = way_of(set, tile_address);
      if (way < 0) begin
        way = victim(set, 4'b1111);
        tag[set][way] = tile_address;
        present[set][way] = 1;
      end
      touch(set, way);
      return way;
    endfunction

    function string tree_text(int set);
      return $sformatf("root %0d pairs %0d%0d", root[set], pair[set][0], pair[set][1]);
    endfunction
  endclass

  // accepted request
  class expectation;
    logic [15:0] tag;
    int surface;
    int u;
    int v;
    longint accepted;
    int epoch;
    int window;
    bit unchecked;
    int candidates;
    logic [31:0] option[2][4][8];
    int options[2][4];
    bit any[2][4];
    bit sure_hit;
    bit measure_hit;
    bit hit_phase;
    bit measure_decode;
    bit decode_chain;
    logic [31:0] decode_tile;
    int decode_code;
    logic [34:0] decode_meta;
    bit must_fetch;
    bit probe;
    int waited;
    logic [31:0] fetch_tiles[$];
    int fetch_codes[$];
    logic [34:0] fetch_metas[$];
    logic [31:0] tiles[$];
    logic [34:0] metas[$];
    logic [35:0] lines[$];

    function bit fits(int candidate, logic [127:0] texels);
      for (int k = 0; k < 4; k++) begin
        bit found = any[candidate][k];
        for (int j = 0; j < options[candidate][k]; j++)
          if (texels[32*k +: 32] === option[candidate][k][j]) found = 1;
        if (!found) return 0;
      end
      return 1;
    endfunction

    function void add_option(int candidate, int k, logic [31:0] value);
      for (int j = 0; j < options[candidate][k]; j++)
        if (option[candidate][k][j] == value) return;
      if (options[candidate][k] < 8) begin
        option[candidate][k][options[candidate][k]] = value;
        options[candidate][k] += 1;
      end
    endfunction

    function string describe(int candidate);
      string text = "";
      for (int k = 0; k < 4; k++) begin
        if (any[candidate][k]) text = {text, " --------"};
        else text = {text, $sformatf(" %08h", option[candidate][k][0])};
        if (options[candidate][k] > 1) text = {text, $sformatf("(+%0d)", options[candidate][k] - 1)};
      end
      return text;
    endfunction
  endclass

endpackage
