module tile_decoder
  import texel_cache_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  input  logic [SURFACES-1:0][TEXEL_BITS-1:0]       cfg_clear,
  // verilator lint_off UNUSEDSIGNAL
  // the format ignores bits 31:28 of each header channel word
  input  logic [STAGING_SLOTS-1:0][SECTOR_BITS-1:0] staging_window,
  // verilator lint_on UNUSEDSIGNAL

  // beat command from the fill sequencer
  input  logic                                      beat_valid,
  input  logic                                      beat_raw,
  input  logic                                      beat_decode,
  input  logic                                      beat_first,
  input  logic                                      beat_last,
  input  logic [2:0]                                beat_index,
  input  logic [LINE_BITS-1:0]                      beat_line,
  input  logic [3:0]                                beat_surface,
  input  logic [STAGING_SLOTS-1:0]                  beat_release,

  output logic [STAGING_SLOTS-1:0]                  slot_release,
  output logic                                      decoder_busy,

  // bank writes
  output logic                                      fill_write_valid,
  output logic [LINE_BITS-1:0]                      fill_write_line,
  output logic [1:0]                                fill_write_pair,
  output logic [1:0]                                fill_write_rows,
  output logic [15:0][TEXEL_BITS-1:0]               fill_write_texels,
  output logic                                      fill_done_valid,
  output logic [LINE_BITS-1:0]                      fill_done_line
);

  function automatic int bits_for(int value);
    int bits;
    bits = 1;
    for (int i = 1; i < 31; i++) begin
      if ((1 << i) <= value) begin
        bits = i + 1;
      end
    end
    return bits;
  endfunction

  // 8-bit Kogge-Stone add
  // Written out because synthesis builds a plain + as a ripple of full adders, too deep for these stages.
  function automatic logic [7:0] prefix_add(input logic [7:0] a, input logic [7:0] b, input logic carry_in);
    logic [7:0] half_sum;
    logic [7:0] carry_generate;
    logic [7:0] carry_propagate;
    half_sum = a ^ b;
    carry_generate = (a & b) | {7'd0, half_sum[0] & carry_in};
    carry_propagate = half_sum;
    for (int level = 0; level < 3; level++) begin
      for (int position = 7; position >= (1 << level); position--) begin
        carry_generate[position] = carry_generate[position]
                                   | (carry_propagate[position] & carry_generate[position - (1 << level)]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position - (1 << level)];
      end
    end
    return half_sum ^ {carry_generate[6:0], carry_in};
  endfunction

  // three operands to a sum and a carry word
  function automatic logic [1:0][7:0] carry_save(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    logic [6:0] carry;
    carry = 7'((a & b) | (a & c) | (b & c));
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  localparam int CHANNELS = 4;
  localparam int TILE_WIDTH = 8;
  localparam int ROWS_PER_BEAT = DECODE_TEXELS / TILE_WIDTH;
  localparam int HEADER_BITS = 128;
  localparam int WINDOW_BITS = STAGING_SLOTS * SECTOR_BITS;
  localparam int RESIDUAL_BITS = WINDOW_BITS - HEADER_BITS;
  localparam int MAX_WIDTH = 7;
  localparam int BLOCK_UNITS = 64 / DECODE_TEXELS;
  localparam int FIELD_BITS = MAX_WIDTH * DECODE_TEXELS;
  localparam int FINE_BITS = 2;
  localparam int FINE_UNITS = 1 << FINE_BITS;
  localparam int WIDE_FIELD_BITS = FIELD_BITS + (FINE_UNITS - 1) * DECODE_TEXELS;
  localparam int BEAT_NUMBER_BITS = bits_for(DECODE_BEATS - 1);

  logic [WINDOW_BITS-1:0]            window_bits;
  logic [RESIDUAL_BITS-1:0]          residual_window;
  logic [CHANNELS-1:0][31:0]         header_word;
  logic [CHANNELS-1:0][2:0]          width_now;
  logic [CHANNELS-1:0][4:0]          width_sum;
  logic [CHANNELS-1:0][7:0]          x_gradient_now;

  logic                              header_load;
  logic                              header_clk;
  logic [CHANNELS-1:0][2:0]          width_q;
  logic [CHANNELS-1:0][7:0]          base_q;
  logic [CHANNELS-1:0][7:0]          y_gradient_q;
  logic [CHANNELS-1:0][7:0]          x_gradient_q;
  logic [CHANNELS-1:0][7:0]          x_times3_q;
  logic [CHANNELS-1:0][7:0]          x_times5_q;
  logic [CHANNELS-1:0][7:0]          x_times7_q;

  logic                              offset_valid;
  logic                              offset_raw;
  logic                              offset_decode;
  logic                              offset_last;
  logic [2:0]                        offset_index;
  logic [LINE_BITS-1:0]              offset_line;
  logic [3:0]                        offset_surface;
  logic [STAGING_SLOTS-1:0]          offset_release;

  logic                              field_clk;
  logic                              field_valid;
  logic                              field_raw;
  logic                              field_decode;
  logic                              field_last;
  logic [2:0]                        field_index;
  logic [LINE_BITS-1:0]              field_line;
  logic [3:0]                        field_surface;
  logic [STAGING_SLOTS-1:0]          field_release;
  logic [BEAT_NUMBER_BITS-1:0]       field_beat;
  logic [SECTOR_BITS-1:0]            raw_row;
  logic [TEXEL_BITS-1:0]             clear_color;

  logic                              residual_clk;
  logic                              residual_valid;
  logic                              residual_raw;
  logic                              residual_decode;
  logic                              residual_last;
  logic [2:0]                        residual_index;
  logic [LINE_BITS-1:0]              residual_line;

  logic                              texel_clk;
  logic [CHANNELS-1:0][DECODE_TEXELS-1:0][7:0] texel_value;
  logic [DECODE_TEXELS-1:0][TEXEL_BITS-1:0]    texel_q;

  // tile header
  assign window_bits = staging_window;
  assign residual_window = window_bits[WINDOW_BITS-1:HEADER_BITS];
  assign header_word = window_bits[HEADER_BITS-1:0];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      width_now[c] = beat_first ? header_word[c][26:24] : width_q[c];
      x_gradient_now[c] = header_word[c][27] ? header_word[c][15:8] : 8'd0;
    end
  end

  always_comb begin
    logic [4:0] sum;
    sum = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      width_sum[c] = sum;
      sum = sum + 5'(width_now[c]);
    end
  end

  // header registers, loaded by the first beat of a compressed tile
  assign header_load = beat_valid & beat_decode & beat_first;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      width_q[c] <= header_word[c][26:24];
      base_q[c] <= header_word[c][7:0];
      y_gradient_q[c] <= header_word[c][27] ? header_word[c][23:16] : 8'd0;
      x_gradient_q[c] <= x_gradient_now[c];
      x_times3_q[c] <= prefix_add(x_gradient_now[c], x_gradient_now[c] << 1, 1'b0);
      x_times5_q[c] <= prefix_add(x_gradient_now[c], x_gradient_now[c] << 2, 1'b0);
      x_times7_q[c] <= prefix_add(x_gradient_now[c] << 3, ~x_gradient_now[c], 1'b1);
    end
  end

  // beat control through the stages
  always_ff @(posedge clk) begin
    if (reset) begin
      offset_valid <= 1'b0;
      offset_raw <= 1'b0;
      offset_decode <= 1'b0;
      field_valid <= 1'b0;
      field_raw <= 1'b0;
      field_decode <= 1'b0;
      residual_valid <= 1'b0;
      residual_raw <= 1'b0;
      residual_decode <= 1'b0;
      fill_write_valid <= 1'b0;
      fill_done_valid <= 1'b0;
    end else begin
      offset_valid <= beat_valid;
      offset_raw <= beat_raw;
      offset_decode <= beat_decode;
      field_valid <= offset_valid;
      field_raw <= offset_raw;
      field_decode <= offset_decode;
      residual_valid <= field_valid;
      residual_raw <= field_raw;
      residual_decode <= field_decode;
      fill_write_valid <= residual_valid;
      fill_done_valid <= residual_valid & residual_last;
    end
  end

  always_ff @(posedge clk) begin
    offset_last <= beat_last;
    offset_index <= beat_index;
    offset_line <= beat_line;
    offset_surface <= beat_surface;
    offset_release <= beat_release;

    field_last <= offset_last;
    field_index <= offset_index;
    field_line <= offset_line;
    field_surface <= offset_surface;
    field_release <= offset_release;

    residual_last <= field_last;
    residual_index <= field_index;
    residual_line <= field_line;
  end

  assign decoder_busy = offset_valid | field_valid | residual_valid;

  // slots are free once the field or the raw row has been taken
  assign slot_release = field_valid ? field_release : '0;

  // stage clocks
  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (offset_valid & offset_decode),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (field_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  clock_gate u_texel_gate (
    .clk         (clk),
    .enable      (residual_valid),
    .test_enable (scan_en),
    .gated_clk   (texel_clk)
  );

  // raw row and clear color
  always_comb begin
    raw_row = '0;
    for (int s = 0; s < STAGING_SLOTS; s++) begin
      raw_row = raw_row | (staging_window[s] & {SECTOR_BITS{field_release[s]}});
    end
  end

  assign clear_color = cfg_clear[field_surface];
  assign field_beat = field_index[BEAT_NUMBER_BITS-1:0];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int OFFSET_MAX = BLOCK_UNITS * MAX_WIDTH * c + MAX_WIDTH * (DECODE_BEATS - 1);
    localparam int OFFSET_BITS = bits_for(OFFSET_MAX);

    logic [OFFSET_BITS-1:0]                   offset_d;
    logic [OFFSET_BITS-1:0]                   offset_q;
    logic [WIDE_FIELD_BITS-1:0]               wide_field_q;
    logic [FINE_BITS-1:0]                     fine_q;
    logic [FIELD_BITS-1:0]                    field;
    logic [DECODE_TEXELS-1:0][MAX_WIDTH:0][7:0] candidate;
    logic [DECODE_TEXELS-1:0][7:0]            residual_d;
    logic [DECODE_TEXELS-1:0][7:0]            residual_q;
    logic [ROWS_PER_BEAT-1:0][7:0]            row_base_d;
    logic [ROWS_PER_BEAT-1:0][7:0]            row_base_q;
    logic [TILE_WIDTH-1:0][7:0]               x_term;

    // start of the beat's residuals past the header, in steps of one bit per texel
    assign offset_d = OFFSET_BITS'(BLOCK_UNITS * int'(width_sum[c])
                                   + int'(width_now[c]) * int'(beat_index[BEAT_NUMBER_BITS-1:0]));

    always_ff @(posedge clk) begin
      offset_q <= offset_d;
    end

    // The beat's residual field is shifted out of the window in two stages, by
    // whole groups of steps here and by the remaining steps after the register,
    // which keeps the depth and fanout of each part within one cycle.
    always_ff @(posedge field_clk) begin
      wide_field_q <= WIDE_FIELD_BITS'(residual_window
                                       >> (int'(offset_q[OFFSET_BITS-1:FINE_BITS]) * FINE_UNITS * DECODE_TEXELS));
      fine_q <= offset_q[FINE_BITS-1:0];
    end

    assign field = FIELD_BITS'(wide_field_q >> (int'(fine_q) * DECODE_TEXELS));

    // split into sign-extended residuals
    for (genvar t = 0; t < DECODE_TEXELS; t++) begin : g_texel
      assign candidate[t][0] = 8'd0;
      for (genvar k = 1; k <= MAX_WIDTH; k++) begin : g_width
        assign candidate[t][k] = {{(8 - k){field[t * k + k - 1]}}, field[t * k +: k]};
      end

      always_comb begin
        if (field_decode) begin
          residual_d[t] = candidate[t][width_q[c]];
        end else if (field_raw) begin
          residual_d[t] = raw_row[TEXEL_BITS * (t % TILE_WIDTH) + 8 * c +: 8];
        end else begin
          residual_d[t] = clear_color[8 * c +: 8];
        end
      end
    end

    // base of each row of the beat, a + c * y from the three partial products of c * y
    for (genvar r = 0; r < ROWS_PER_BEAT; r++) begin : g_row
      logic [2:0]      row_y;
      logic [2:0][7:0] row_product;
      logic [1:0][7:0] row_partial;
      logic [1:0][7:0] row_saved;

      assign row_y = 3'(ROWS_PER_BEAT * int'(field_beat) + r);

      for (genvar k = 0; k < 3; k++) begin : g_product
        assign row_product[k] = (y_gradient_q[c] << k) & {8{row_y[k] & field_decode}};
      end

      assign row_partial = carry_save(base_q[c] & {8{field_decode}}, row_product[0], row_product[1]);
      assign row_saved = carry_save(row_partial[0], row_partial[1], row_product[2]);
      assign row_base_d[r] = prefix_add(row_saved[0], row_saved[1], 1'b0);
    end

    always_ff @(posedge residual_clk) begin
      residual_q <= residual_d;
      row_base_q <= row_base_d;
    end

    // plane term b * x
    assign x_term[0] = 8'd0;
    assign x_term[1] = x_gradient_q[c];
    assign x_term[2] = x_gradient_q[c] << 1;
    assign x_term[3] = x_times3_q[c];
    assign x_term[4] = x_gradient_q[c] << 2;
    assign x_term[5] = x_times5_q[c];
    assign x_term[6] = x_times3_q[c] << 1;
    assign x_term[7] = x_times7_q[c];

    // reconstruct
    for (genvar t = 0; t < DECODE_TEXELS; t++) begin : g_value
      logic [1:0][7:0] value_saved;

      assign value_saved = carry_save(residual_q[t], row_base_q[t / TILE_WIDTH],
                                      x_term[t % TILE_WIDTH] & {8{residual_decode}});
      assign texel_value[c][t] = prefix_add(value_saved[0], value_saved[1], 1'b0);
    end
  end

  // write beat
  always_ff @(posedge texel_clk) begin
    for (int t = 0; t < DECODE_TEXELS; t++) begin
      texel_q[t] <= {texel_value[3][t], texel_value[2][t], texel_value[1][t], texel_value[0][t]};
    end
    fill_write_line <= residual_line;
    if (!residual_raw && ROWS_PER_BEAT == 2) begin
      fill_write_pair <= residual_index[1:0];
      fill_write_rows <= 2'b11;
    end else begin
      fill_write_pair <= residual_index[2:1];
      fill_write_rows <= residual_index[0] ? 2'b10 : 2'b01;
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_write_texel
    assign fill_write_texels[j] = texel_q[j % DECODE_TEXELS];
  end

  assign fill_done_line = fill_write_line;

endmodule
