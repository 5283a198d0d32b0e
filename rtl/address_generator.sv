module address_generator
  import texel_cache_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  // rst_n after the first stage of the request port's own synchronizer, whose second stage is req_ready
  input  logic                                       request_reset_n,

  // request port
  input  logic                                       req_valid,
  output logic                                       req_ready,
  input  logic [3:0]                                 req_surface,
  input  logic [COORD_BITS-1:0]                      req_u,
  input  logic [COORD_BITS-1:0]                      req_v,
  input  logic [REQ_TAG_BITS-1:0]                    req_tag,

  // surface descriptors and drain
  input  logic [SURFACES-1:0][TILE_ADDR_BITS-1:0]    cfg_base,
  input  logic [SURFACES-1:0][COORD_BITS-1:0]        cfg_width_m1,
  input  logic [SURFACES-1:0][COORD_BITS-1:0]        cfg_height_m1,
  input  logic [SURFACES-1:0][11:0]                  cfg_pitch,
  input  logic                                       cfg_drain,

  // occupancy
  input  logic                                       tag_stall,
  input  logic                                       fifo_read_valid,
  input  logic                                       response_taken,
  output logic                                       hit_idle,

  // lookup to the tag array
  output logic                                       lookup_valid,
  output logic                                       lookup_step_x,
  output logic                                       lookup_step_y,
  output logic [3:0][TILE_ADDR_BITS-1:0]             lookup_tile_addr,
  output logic [3:0][TILE_INDEX_BITS-1:0]            lookup_tile_index,
  output logic [1:0][1:0]                            lookup_tile_x_low,
  output logic [1:0][1:0]                            lookup_tile_y_low,
  output logic [3:0][3:0]                            lookup_subset_select,
  output logic [1:0][2:0]                            lookup_texel_x,
  output logic [1:0][2:0]                            lookup_texel_y,
  output logic [3:0]                                 lookup_surface,
  output logic [REQ_TAG_BITS-1:0]                    lookup_tag
);

  localparam int TILE_BITS = COORD_BITS - 3;
  localparam int COUNT_BITS = 8;

  typedef logic [TILE_INDEX_BITS-1:0] index_t;

  // carry-save adder, sum in [0] and carry in [1]
  function automatic logic [1:0][TILE_INDEX_BITS-1:0] compress(input index_t a, input index_t b, input index_t c);
    index_t sum;
    index_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // ty x pitch + tx as three vectors, in four carry-save levels
  function automatic logic [2:0][TILE_INDEX_BITS-1:0] product(input logic [TILE_BITS-1:0] ty, input logic [11:0] pitch,
                                                             input logic [TILE_BITS-1:0] tx);
    index_t [12:0] rows;
    index_t [8:0]  first;
    index_t [5:0]  second;
    index_t [3:0]  third;
    for (int row = 0; row < 12; row++) begin
      rows[row] = pitch[row] ? (index_t'(ty) << row) : '0;
    end
    rows[12] = index_t'(tx);
    for (int group = 0; group < 4; group++) begin
      {first[2 * group + 1], first[2 * group]} = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    first[8] = rows[12];
    for (int group = 0; group < 3; group++) begin
      {second[2 * group + 1], second[2 * group]} = compress(first[3 * group], first[3 * group + 1],
                                                            first[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {third[2 * group + 1], third[2 * group]} = compress(second[3 * group], second[3 * group + 1],
                                                         second[3 * group + 2]);
    end
    return {third[3], compress(third[0], third[1], third[2])};
  endfunction

  // Kogge-Stone adder
  // Written out because synthesis builds a plain + as a rippling chain, far too slow for these stages.
  function automatic logic [TILE_ADDR_BITS-1:0] prefix_add(input logic [TILE_ADDR_BITS-1:0] a,
                                                           input logic [TILE_ADDR_BITS-1:0] b,
                                                           input logic carry_in);
    logic [TILE_ADDR_BITS-1:0] half_sum;
    logic [TILE_ADDR_BITS-1:0] carry_generate;
    logic [TILE_ADDR_BITS-1:0] carry_propagate;
    half_sum = a ^ b;
    carry_generate = (a & b) | {{(TILE_ADDR_BITS - 1){1'b0}}, half_sum[0] & carry_in};
    carry_propagate = half_sum;
    for (int level = 0; level < 5; level++) begin
      for (int position = TILE_ADDR_BITS - 1; position >= (1 << level); position--) begin
        carry_generate[position] = carry_generate[position]
                                   | (carry_propagate[position] & carry_generate[position - (1 << level)]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position - (1 << level)];
      end
    end
    return half_sum ^ {carry_generate[TILE_ADDR_BITS-2:0], carry_in};
  endfunction

  logic advance;
  logic accept;

  // request register and skid
  logic                      request_valid;
  logic [3:0]                request_surface;
  logic [SURFACES-1:0]       request_select;
  logic [COORD_BITS-1:0]     request_u;
  logic [COORD_BITS-1:0]     request_v;
  logic [REQ_TAG_BITS-1:0]   request_tag;
  logic                      request_free;
  logic [3:0]                next_surface;
  logic                      skid_valid;
  logic [3:0]                skid_surface;
  logic [COORD_BITS-1:0]     skid_u;
  logic [COORD_BITS-1:0]     skid_v;
  logic [REQ_TAG_BITS-1:0]   skid_tag;

  // occupancy counters
  logic [COUNT_BITS-1:0]     reserved;
  logic [COUNT_BITS-1:0]     reserved_kept;
  logic [COUNT_BITS-1:0]     reserved_taken;
  logic                      room;
  logic [COUNT_BITS-1:0]     in_flight;
  logic [COUNT_BITS-1:0]     in_flight_kept;
  logic [COUNT_BITS-1:0]     in_flight_taken;
  logic                      idle_kept;

  // descriptor read and clamp
  logic [TILE_ADDR_BITS-1:0] base;
  logic [COORD_BITS-1:0]     width_m1;
  logic [COORD_BITS-1:0]     height_m1;
  logic [11:0]               pitch;
  logic [COORD_BITS-1:0]     x0;
  logic [4:0]                x1;
  logic [COORD_BITS-1:0]     y0;
  logic [COORD_BITS-1:0]     y1;

  logic                      clamp_valid;
  logic [TILE_BITS-1:0]      clamp_tile_x0;
  logic [1:0]                clamp_tile_x1_low;
  logic [TILE_BITS-1:0]      clamp_tile_y0;
  logic [TILE_BITS-1:0]      clamp_tile_y1;
  logic [1:0][2:0]           clamp_texel_x;
  logic [1:0][2:0]           clamp_texel_y;
  logic [TILE_ADDR_BITS-1:0] clamp_base;
  logic [11:0]               clamp_pitch;
  logic [3:0]                clamp_surface;
  logic [REQ_TAG_BITS-1:0]   clamp_tag;

  // pitch multiply, carry-saved
  logic                      product_valid;
  logic [2:0][TILE_INDEX_BITS-1:0] product_top;
  logic [2:0][TILE_INDEX_BITS-1:0] product_bottom;
  logic [1:0][TILE_INDEX_BITS-1:0] sum_top;
  logic [1:0][TILE_INDEX_BITS-1:0] sum_bottom;
  logic                      product_step_x;
  logic                      product_step_y;
  logic [1:0][1:0]           product_tile_x_low;
  logic [1:0][1:0]           product_tile_y_low;
  logic [1:0][2:0]           product_texel_x;
  logic [1:0][2:0]           product_texel_y;
  logic [TILE_ADDR_BITS-1:0] product_base;
  logic [3:0]                product_surface;
  logic [REQ_TAG_BITS-1:0]   product_tag;

  // row indices
  logic                      row_valid;
  logic [TILE_INDEX_BITS-1:0] row_index_top;
  logic [TILE_INDEX_BITS-1:0] row_index_bottom;
  logic                      row_step_x;
  logic                      row_step_y;
  logic [1:0][1:0]           row_tile_x_low;
  logic [1:0][1:0]           row_tile_y_low;
  logic [1:0][2:0]           row_texel_x;
  logic [1:0][2:0]           row_texel_y;
  logic [TILE_ADDR_BITS-1:0] row_base;
  logic [3:0]                row_surface;
  logic [REQ_TAG_BITS-1:0]   row_tag;

  // tile addresses
  logic [3:0][TILE_INDEX_BITS-1:0] tile_index;
  logic [3:0][TILE_ADDR_BITS-1:0]  tile_addr;
  logic [3:0][3:0]                 subset_select;

  assign advance = !tag_stall;
  assign accept = req_valid & req_ready;
  assign request_free = !request_valid | advance;

  // request register
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | accept;
    end
  end

  // The surface is also kept one-hot, so the descriptor read behind this register is a plain and-or.
  assign next_surface = skid_valid ? skid_surface : req_surface;

  always_ff @(posedge clk) begin
    if (request_free & (skid_valid | accept)) begin
      request_surface <= next_surface;
      request_select <= SURFACES'(1) << next_surface;
      request_u <= skid_valid ? skid_u : req_u;
      request_v <= skid_valid ? skid_v : req_v;
      request_tag <= skid_valid ? skid_tag : req_tag;
    end
  end

  // A request accepted at the edge at which the tag stage first stalls finds the request register held, so it waits
  // in the skid register.
  always_ff @(posedge clk) begin
    if (!request_free & accept) begin
      skid_surface <= req_surface;
      skid_u <= req_u;
      skid_v <= req_v;
      skid_tag <= req_tag;
    end
  end

  // fifo reservation
  // Every footprint counts from its accepting edge until its entry is read from the fifo, so none can find the fifo
  // full. Both outcomes of each counter are formed from registers, and the late accept only picks one.
  assign reserved_kept = reserved - COUNT_BITS'(fifo_read_valid);
  assign reserved_taken = fifo_read_valid ? reserved : reserved + 1'b1;
  assign room = accept ? (reserved_kept < COUNT_BITS'(FIFO_DEPTH - 1))
                       : (reserved_kept < COUNT_BITS'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      req_ready <= 1'b0;
    end else begin
      reserved <= accept ? reserved_taken : reserved_kept;
      req_ready <= room & advance & !cfg_drain & request_reset_n;
    end
  end

  // footprints anywhere up to the response register
  assign in_flight_kept = in_flight - COUNT_BITS'(response_taken);
  assign in_flight_taken = response_taken ? in_flight : in_flight + 1'b1;
  assign idle_kept = in_flight == COUNT_BITS'(response_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
      hit_idle <= 1'b1;
    end else begin
      in_flight <= accept ? in_flight_taken : in_flight_kept;
      hit_idle <= !accept & idle_kept;
    end
  end

  // descriptor read and clamp
  always_comb begin
    base = '0;
    width_m1 = '0;
    height_m1 = '0;
    pitch = '0;
    for (int surface = 0; surface < SURFACES; surface++) begin
      if (request_select[surface]) begin
        base = base | cfg_base[surface];
        width_m1 = width_m1 | cfg_width_m1[surface];
        height_m1 = height_m1 | cfg_height_m1[surface];
        pitch = pitch | cfg_pitch[surface];
      end
    end
  end

  // x1 keeps five bits, because the right tile is the left one plus a step and only its set bits are needed
  assign x0 = (request_u > width_m1) ? width_m1 : request_u;
  assign x1 = (request_u >= width_m1) ? width_m1[4:0] : request_u[4:0] + 5'd1;
  assign y0 = (request_v > height_m1) ? height_m1 : request_v;
  assign y1 = (request_v >= height_m1) ? height_m1 : request_v + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      clamp_valid <= 1'b0;
    end else if (advance) begin
      clamp_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      clamp_tile_x0 <= x0[COORD_BITS-1:3];
      clamp_tile_x1_low <= x1[4:3];
      clamp_tile_y0 <= y0[COORD_BITS-1:3];
      clamp_tile_y1 <= y1[COORD_BITS-1:3];
      clamp_texel_x <= {x1[2:0], x0[2:0]};
      clamp_texel_y <= {y1[2:0], y0[2:0]};
      clamp_base <= base;
      clamp_pitch <= pitch;
      clamp_surface <= request_surface;
      clamp_tag <= request_tag;
    end
  end

  // pitch multiply
  // Both rows start from the left tile, and the right tile is one more in the tile address stage. The partial
  // products and tx are reduced to three vectors here and added at the next edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= clamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_top <= product(clamp_tile_y0, clamp_pitch, clamp_tile_x0);
      product_bottom <= product(clamp_tile_y1, clamp_pitch, clamp_tile_x0);
      product_step_x <= clamp_tile_x1_low[0] ^ clamp_tile_x0[0];
      product_step_y <= clamp_tile_y1[0] ^ clamp_tile_y0[0];
      product_tile_x_low <= {clamp_tile_x1_low, clamp_tile_x0[1:0]};
      product_tile_y_low <= {clamp_tile_y1[1:0], clamp_tile_y0[1:0]};
      product_texel_x <= clamp_texel_x;
      product_texel_y <= clamp_texel_y;
      product_base <= clamp_base;
      product_surface <= clamp_surface;
      product_tag <= clamp_tag;
    end
  end

  // row indices
  assign sum_top = compress(product_top[0], product_top[1], product_top[2]);
  assign sum_bottom = compress(product_bottom[0], product_bottom[1], product_bottom[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else if (advance) begin
      row_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_index_top <= TILE_INDEX_BITS'(prefix_add(TILE_ADDR_BITS'(sum_top[0]), TILE_ADDR_BITS'(sum_top[1]), 1'b0));
      row_index_bottom <= TILE_INDEX_BITS'(prefix_add(TILE_ADDR_BITS'(sum_bottom[0]), TILE_ADDR_BITS'(sum_bottom[1]),
                                                      1'b0));
      row_step_x <= product_step_x;
      row_step_y <= product_step_y;
      row_tile_x_low <= product_tile_x_low;
      row_tile_y_low <= product_tile_y_low;
      row_texel_x <= product_texel_x;
      row_texel_y <= product_texel_y;
      row_base <= product_base;
      row_surface <= product_surface;
      row_tag <= product_tag;
    end
  end

  // tile addresses
  // The indices go in slot order and the addresses in quadrant order, the order of the tag array's ports. The step to
  // the right tile rides in the carry of the base add. Where the step wraps the 22-bit index to zero, the address is
  // the base itself.
  assign tile_index[0] = row_index_top;
  assign tile_index[1] = TILE_INDEX_BITS'(prefix_add(TILE_ADDR_BITS'(row_index_top), '0, row_step_x));
  assign tile_index[2] = row_index_bottom;
  assign tile_index[3] = TILE_INDEX_BITS'(prefix_add(TILE_ADDR_BITS'(row_index_bottom), '0, row_step_x));

  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      logic [1:0] slot;
      logic [TILE_INDEX_BITS-1:0] index;
      logic step;
      logic [1:0] subset;
      slot = 2'(quadrant) ^ {row_tile_y_low[0][0], row_tile_x_low[0][0]};
      index = slot[1] ? row_index_bottom : row_index_top;
      step = slot[0] & row_step_x;
      tile_addr[quadrant] = (step & (&index)) ? row_base : prefix_add(row_base, TILE_ADDR_BITS'(index), step);
      subset[0] = (row_tile_x_low[0][0] == quadrant[0]) ? row_tile_x_low[0][1] : row_tile_x_low[1][1];
      subset[1] = (row_tile_y_low[0][0] == quadrant[1]) ? row_tile_y_low[0][1] : row_tile_y_low[1][1];
      subset_select[quadrant] = 4'b0001 << subset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= row_valid;
    end
  end

  // slot j is the tile of (x[j[0]], y[j[1]]), and a step flag clear means that its slots repeat the earlier ones
  // Where the footprint has no tile in a quadrant, that quadrant's address and subset are of another tile, and the
  // tag array ignores them.
  always_ff @(posedge clk) begin
    if (advance) begin
      lookup_step_x <= row_step_x;
      lookup_step_y <= row_step_y;
      lookup_tile_index <= tile_index;
      lookup_tile_addr <= tile_addr;
      lookup_tile_x_low <= row_tile_x_low;
      lookup_tile_y_low <= row_tile_y_low;
      lookup_subset_select <= subset_select;
      lookup_texel_x <= row_texel_x;
      lookup_texel_y <= row_texel_y;
      lookup_surface <= row_surface;
      lookup_tag <= row_tag;
    end
  end

endmodule
