package tile_encoder_pkg;
  import tile_format_pkg::*;

  typedef struct packed {
    logic [3:0] spare;
    logic plane;
    logic [2:0] width;
    logic [7:0] c;
    logic [7:0] b;
    logic [7:0] a;
  } channel_t;

  class tile_encoder;

    static function int residual_low(int width);
      return width == 0 ? 0 : -(1 << (width - 1));
    endfunction

    static function int residual_high(int width);
      return width == 0 ? 0 : (1 << (width - 1)) - 1;
    endfunction

    // stream of header and residual blocks
    static function void build(channel_t channel[4], int residual[4][64], int sectors,
                               output logic [255:0] data[MAX_SECTORS]);
      logic [2047:0] stream;
      int cursor;
      stream = '0;
      for (int c = 0; c < 4; c++) begin
        stream[32*c + FIELD_A +: 8] = channel[c].a;
        stream[32*c + FIELD_B +: 8] = channel[c].b;
        stream[32*c + FIELD_C +: 8] = channel[c].c;
        stream[32*c + FIELD_WIDTH +: 3] = channel[c].width;
        stream[32*c + FIELD_MODE] = channel[c].plane;
        stream[32*c + FIELD_MODE + 1 +: 4] = channel[c].spare;
      end
      cursor = HEADER_BITS;
      for (int c = 0; c < 4; c++) begin
        int width = channel[c].width;
        for (int i = 0; i < 64; i++) begin
          logic [7:0] field = residual[c][i][7:0];
          for (int j = 0; j < width; j++) stream[cursor + j] = field[j];
          cursor += width;
        end
      end
      for (int s = 0; s < MAX_SECTORS; s++) data[s] = s < sectors ? stream[256*s +: 256] : '0;
    endfunction

    // intended texel
    static function logic [31:0] intended(channel_t channel[4], int residual[4][64], int x, int y);
      logic [31:0] texel;
      for (int c = 0; c < 4; c++) begin
        int sum = int'(channel[c].a) + residual[c][8*y + x];
        if (channel[c].plane) sum += int'(channel[c].b) * x + int'(channel[c].c) * y;
        texel[8*c +: 8] = sum[7:0];
      end
      return texel;
    endfunction

  endclass

endpackage
