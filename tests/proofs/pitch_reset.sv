// The address generator as built and a changed copy side by side, every input free and shared, and every output
// compared in every cycle from power-up. One clock edge a step.
module pitch_reset_proof
  import texel_cache_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    request_reset_n,

  // request port
  input  logic                                    req_valid,
  input  logic [3:0]                              req_surface,
  input  logic [COORD_BITS-1:0]                   req_u,
  input  logic [COORD_BITS-1:0]                   req_v,
  input  logic [REQ_TAG_BITS-1:0]                 req_tag,

  // surface descriptors and drain
  input  logic [SURFACES-1:0][TILE_ADDR_BITS-1:0] cfg_base,
  input  logic [SURFACES-1:0][COORD_BITS-1:0]     cfg_width_m1,
  input  logic [SURFACES-1:0][COORD_BITS-1:0]     cfg_height_m1,
  input  logic [SURFACES-1:0][11:0]               cfg_pitch,
  input  logic                                    cfg_drain,

  // rest of the cache
  input  logic                                    tag_stall,
  input  logic                                    fifo_read_valid,
  input  logic                                    response_taken
);

  // every register of the unit but the last three valid bits
`define GENERATOR_STATE(unit) { \
    unit.request_valid, unit.skid_valid, unit.request_surface, unit.request_select, unit.request_u, unit.request_v, \
    unit.request_tag, unit.skid_surface, unit.skid_u, unit.skid_v, unit.skid_tag, unit.reserved, unit.req_ready, \
    unit.in_flight, unit.hit_idle, \
    unit.clamp_valid, unit.clamp_tile_x0, unit.clamp_tile_x1_low, unit.clamp_tile_y0, unit.clamp_tile_y1, \
    unit.clamp_texel_x, unit.clamp_texel_y, unit.clamp_base, unit.clamp_pitch, unit.clamp_surface, unit.clamp_tag, \
    unit.product_top, unit.product_bottom, unit.product_step_x, unit.product_step_y, unit.product_tile_x_low, \
    unit.product_tile_y_low, unit.product_texel_x, unit.product_texel_y, unit.product_base, unit.product_surface, \
    unit.product_tag, \
    unit.row_index_top, unit.row_index_bottom, unit.row_step_x, unit.row_step_y, unit.row_tile_x_low, \
    unit.row_tile_y_low, unit.row_texel_x, unit.row_texel_y, unit.row_base, unit.row_surface, unit.row_tag, \
    unit.lookup_step_x, unit.lookup_step_y, unit.lookup_tile_addr, unit.lookup_tile_index, \
    unit.lookup_tile_x_low, unit.lookup_tile_y_low, unit.lookup_subset_select, unit.lookup_texel_x, \
    unit.lookup_texel_y, unit.lookup_surface, unit.lookup_tag}

  // both copies
  logic                            original_req_ready;
  logic                            original_hit_idle;
  logic                            original_lookup_valid;
  logic                            original_lookup_step_x;
  logic                            original_lookup_step_y;
  logic [3:0][TILE_ADDR_BITS-1:0]  original_lookup_tile_addr;
  logic [3:0][TILE_INDEX_BITS-1:0] original_lookup_tile_index;
  logic [1:0][1:0]                 original_lookup_tile_x_low;
  logic [1:0][1:0]                 original_lookup_tile_y_low;
  logic [3:0][3:0]                 original_lookup_subset_select;
  logic [1:0][2:0]                 original_lookup_texel_x;
  logic [1:0][2:0]                 original_lookup_texel_y;
  logic [3:0]                      original_lookup_surface;
  logic [REQ_TAG_BITS-1:0]         original_lookup_tag;

  logic                            mutant_req_ready;
  logic                            mutant_hit_idle;
  logic                            mutant_lookup_valid;
  logic                            mutant_lookup_step_x;
  logic                            mutant_lookup_step_y;
  logic [3:0][TILE_ADDR_BITS-1:0]  mutant_lookup_tile_addr;
  logic [3:0][TILE_INDEX_BITS-1:0] mutant_lookup_tile_index;
  logic [1:0][1:0]                 mutant_lookup_tile_x_low;
  logic [1:0][1:0]                 mutant_lookup_tile_y_low;
  logic [3:0][3:0]                 mutant_lookup_subset_select;
  logic [1:0][2:0]                 mutant_lookup_texel_x;
  logic [1:0][2:0]                 mutant_lookup_texel_y;
  logic [3:0]                      mutant_lookup_surface;
  logic [REQ_TAG_BITS-1:0]         mutant_lookup_tag;

  address_generator u_original (
    .clk(clk),
    .reset(reset),
    .request_reset_n(request_reset_n),
    .req_valid(req_valid),
    .req_ready(original_req_ready),
    .req_surface(req_surface),
    .req_u(req_u),
    .req_v(req_v),
    .req_tag(req_tag),
    .cfg_base(cfg_base),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .cfg_pitch(cfg_pitch),
    .cfg_drain(cfg_drain),
    .tag_stall(tag_stall),
    .fifo_read_valid(fifo_read_valid),
    .response_taken(response_taken),
    .hit_idle(original_hit_idle),
    .lookup_valid(original_lookup_valid),
    .lookup_step_x(original_lookup_step_x),
    .lookup_step_y(original_lookup_step_y),
    .lookup_tile_addr(original_lookup_tile_addr),
    .lookup_tile_index(original_lookup_tile_index),
    .lookup_tile_x_low(original_lookup_tile_x_low),
    .lookup_tile_y_low(original_lookup_tile_y_low),
    .lookup_subset_select(original_lookup_subset_select),
    .lookup_texel_x(original_lookup_texel_x),
    .lookup_texel_y(original_lookup_texel_y),
    .lookup_surface(original_lookup_surface),
    .lookup_tag(original_lookup_tag)
  );

  address_generator_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .request_reset_n(request_reset_n),
    .req_valid(req_valid),
    .req_ready(mutant_req_ready),
    .req_surface(req_surface),
    .req_u(req_u),
    .req_v(req_v),
    .req_tag(req_tag),
    .cfg_base(cfg_base),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .cfg_pitch(cfg_pitch),
    .cfg_drain(cfg_drain),
    .tag_stall(tag_stall),
    .fifo_read_valid(fifo_read_valid),
    .response_taken(response_taken),
    .hit_idle(mutant_hit_idle),
    .lookup_valid(mutant_lookup_valid),
    .lookup_step_x(mutant_lookup_step_x),
    .lookup_step_y(mutant_lookup_step_y),
    .lookup_tile_addr(mutant_lookup_tile_addr),
    .lookup_tile_index(mutant_lookup_tile_index),
    .lookup_tile_x_low(mutant_lookup_tile_x_low),
    .lookup_tile_y_low(mutant_lookup_tile_y_low),
    .lookup_subset_select(mutant_lookup_subset_select),
    .lookup_texel_x(mutant_lookup_texel_x),
    .lookup_texel_y(mutant_lookup_texel_y),
    .lookup_surface(mutant_lookup_surface),
    .lookup_tag(mutant_lookup_tag)
  );

  // core reset
  // rst_n low for four edges reaches the unit through the two-register synchronizer as a reset sampled at three
  // edges in a row at least. It is held so at power-up and at every later reset.
  localparam logic [1:0] RESET_EDGES = 2'd3;

  logic       first = 1'b1;
  logic [1:0] reset_edges = '0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!reset) reset_edges <= '0;
    else if (reset_edges != RESET_EDGES) reset_edges <= reset_edges + 2'd1;
  end

  always_comb begin
    if (first || (reset_edges != '0 && reset_edges != RESET_EDGES)) assume (reset);
  end

  // the tag array's stall is low at each edge after one that sampled the reset, as tag_stall_reset.sv proves on the
  // tag array with every input free
  always_comb begin
    if (reset_edges != '0) assume (!tag_stall);
  end

  // same power-up state but product_valid
  always_comb begin
    if (first) begin
      assume (`GENERATOR_STATE(u_mutant) == `GENERATOR_STATE(u_original));
      assume (u_mutant.row_valid == u_original.row_valid && u_mutant.lookup_valid == u_original.lookup_valid);
    end
  end

  // every output in every cycle
  always_comb begin
    assert (mutant_req_ready == original_req_ready);
    assert (mutant_hit_idle == original_hit_idle);
    assert (mutant_lookup_valid == original_lookup_valid);
    assert (mutant_lookup_step_x == original_lookup_step_x);
    assert (mutant_lookup_step_y == original_lookup_step_y);
    assert (mutant_lookup_tile_addr == original_lookup_tile_addr);
    assert (mutant_lookup_tile_index == original_lookup_tile_index);
    assert (mutant_lookup_tile_x_low == original_lookup_tile_x_low);
    assert (mutant_lookup_tile_y_low == original_lookup_tile_y_low);
    assert (mutant_lookup_subset_select == original_lookup_subset_select);
    assert (mutant_lookup_texel_x == original_lookup_texel_x);
    assert (mutant_lookup_texel_y == original_lookup_texel_y);
    assert (mutant_lookup_surface == original_lookup_surface);
    assert (mutant_lookup_tag == original_lookup_tag);
  end

  // invariants that carry the induction
  // Neither change reaches the other registers, and a solver that has them equal need not compare the two pitch
  // multiplies. The two product_valid differ at most until the second edge of a reset, while the stage before is
  // empty and row_valid is held clear. A run that looks for a change at the ports leaves the valid bits out.
  always_comb begin
    if (first) assert (reset_edges == '0);
    assert (`GENERATOR_STATE(u_mutant) == `GENERATOR_STATE(u_original));
  end

`ifndef PORTS_ONLY
  always_comb begin
    assert (u_mutant.row_valid == u_original.row_valid);
    if (reset_edges != '0) assert (!u_original.clamp_valid && !u_original.product_valid);
    if (u_mutant.product_valid != u_original.product_valid) assert (first || reset_edges == 2'd1);
  end
`endif

`undef GENERATOR_STATE

endmodule
