// The hit path from the request register to the FIFO read, as built, with a changed copy of the FIFO macro wrapper
// beside the original one. The copy hears the original's pins alone. The tag array takes its lookup fields from free
// inputs rather than from the address generator, which covers every footprint the generator can send.
module fifo_edge_proof
  import texel_cache_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_reset,

  // request port and descriptors
  input  logic                                 req_valid,
  input  logic [3:0]                           req_surface,
  input  logic [COORD_BITS-1:0]                req_u,
  input  logic [COORD_BITS-1:0]                req_v,
  input  logic [REQ_TAG_BITS-1:0]              req_tag,
  input  logic [SURFACES-1:0][TILE_ADDR_BITS-1:0] cfg_base,
  input  logic [SURFACES-1:0][COORD_BITS-1:0]  cfg_width_m1,
  input  logic [SURFACES-1:0][COORD_BITS-1:0]  cfg_height_m1,
  input  logic [SURFACES-1:0][11:0]            cfg_pitch,
  input  logic                                 cfg_drain,
  input  logic                                 cfg_invalidate,
  input  logic                                 cfg_drop,
  input  logic [3:0]                           cfg_drop_surface,

  // lookup fields
  input  logic                                 lookup_step_x,
  input  logic                                 lookup_step_y,
  input  logic [3:0][TILE_ADDR_BITS-1:0]       lookup_tile_addr,
  input  logic [3:0][TILE_INDEX_BITS-1:0]      lookup_tile_index,
  input  logic [1:0][1:0]                      lookup_tile_x_low,
  input  logic [1:0][1:0]                      lookup_tile_y_low,
  input  logic [1:0][2:0]                      lookup_texel_x,
  input  logic [1:0][2:0]                      lookup_texel_y,
  input  logic [3:0]                           lookup_surface,
  input  logic [REQ_TAG_BITS-1:0]              lookup_tag,

  // rest of the cache
  input  logic                                 response_taken,
  input  logic                                 fifo_read_ready,
  input  logic                                 miss_ready,
  input  logic                                 fill_done_valid,
  input  logic [LINE_BITS-1:0]                 fill_done_line,
  input  logic [3:0]                           release_valid,
  input  logic [3:0][LINE_BITS-1:0]            release_line
);

  localparam int ADDRESS_BITS = 7;
  localparam int WORD_BITS = 64;

  // global clock of the proof steps, one clock edge a step
  wire formal_clock;

  logic                                req_ready;
  logic                                hit_idle;
  logic                                tag_stall;
  logic                                lookup_valid;
  logic                                entry_valid;
  logic [3:0][LINE_BITS-1:0]           entry_line;
  logic [1:0][2:0]                     entry_texel_x;
  logic [1:0][2:0]                     entry_texel_y;
  logic [REQ_TAG_BITS-1:0]             entry_tag;
  logic [3:0]                          miss_valid;
  logic [LINES-1:0]                    line_valid;
  logic                                fifo_read_valid;
  logic [WORD_BITS-1:0]                mutant_read_data;

  // one-hot set select of each quadrant, as the address generator registers it with the low tile bits
  logic [3:0][3:0] lookup_subset_select;

  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      logic [1:0] subset;
      subset[0] = (lookup_tile_x_low[0][0] == quadrant[0]) ? lookup_tile_x_low[0][1] : lookup_tile_x_low[1][1];
      subset[1] = (lookup_tile_y_low[0][0] == quadrant[1]) ? lookup_tile_y_low[0][1] : lookup_tile_y_low[1][1];
      lookup_subset_select[quadrant] = 4'b0001 << subset;
    end
  end

  address_generator u_address_generator (
    .clk(clk),
    .reset(core_reset),
    .req_valid(req_valid),
    .req_ready(req_ready),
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
    .hit_idle(hit_idle),
    .lookup_valid(lookup_valid),
    .lookup_step_x(),
    .lookup_step_y(),
    .lookup_tile_addr(),
    .lookup_tile_index(),
    .lookup_tile_x_low(),
    .lookup_tile_y_low(),
    .lookup_subset_select(),
    .lookup_texel_x(),
    .lookup_texel_y(),
    .lookup_surface(),
    .lookup_tag()
  );

  tag_array u_tag_array (
    .clk(clk),
    .reset(core_reset),
    .lookup_valid(lookup_valid),
    .lookup_step_x(lookup_step_x),
    .lookup_step_y(lookup_step_y),
    .lookup_tile_addr(lookup_tile_addr),
    .lookup_tile_index(lookup_tile_index),
    .lookup_tile_x_low(lookup_tile_x_low),
    .lookup_tile_y_low(lookup_tile_y_low),
    .lookup_subset_select(lookup_subset_select),
    .lookup_texel_x(lookup_texel_x),
    .lookup_texel_y(lookup_texel_y),
    .lookup_surface(lookup_surface),
    .lookup_tag(lookup_tag),
    .tag_stall(tag_stall),
    .entry_valid(entry_valid),
    .entry_line(entry_line),
    .entry_texel_x(entry_texel_x),
    .entry_texel_y(entry_texel_y),
    .entry_tag(entry_tag),
    .miss_valid(miss_valid),
    .miss_line(),
    .miss_tile_addr(),
    .miss_tile_index(),
    .miss_surface(),
    .miss_ready(miss_ready),
    .fill_done_valid(fill_done_valid),
    .fill_done_line(fill_done_line),
    .release_valid(release_valid),
    .release_line(release_line),
    .cfg_invalidate(cfg_invalidate),
    .cfg_drop(cfg_drop),
    .cfg_drop_surface(cfg_drop_surface),
    .line_valid(line_valid)
  );

  hit_fifo u_hit_fifo (
    .clk(clk),
    .reset(core_reset),
    .entry_valid(entry_valid),
    .entry_line(entry_line),
    .entry_texel_x(entry_texel_x),
    .entry_texel_y(entry_texel_y),
    .entry_tag(entry_tag),
    .fifo_read_ready(fifo_read_ready),
    .fifo_read_valid(fifo_read_valid),
    .fifo_read_line(),
    .fifo_read_texel_x(),
    .fifo_read_texel_y(),
    .fifo_read_tag()
  );

  fifo_ram_mutant u_mutant (
    .clk(clk),
    .write_enable(u_hit_fifo.u_fifo_ram.write_enable),
    .write_address(u_hit_fifo.u_fifo_ram.write_address),
    .write_data(u_hit_fifo.u_fifo_ram.write_data),
    .read_enable(u_hit_fifo.u_fifo_ram.read_enable),
    .read_address(u_hit_fifo.u_fifo_ram.read_address),
    .read_data(mutant_read_data)
  );

  // clock and start
  // The core reset is held for the first steps and may come again at any later rising edge. Every input comes from a
  // register in clk, so it changes only with a rising edge.
  localparam logic [7:0] START_STEPS = 8'd4;

  logic first = 1'b1;
  logic [7:0] steps = '0;
  logic clk_before;
  logic rising;
  logic [$bits(core_reset) + $bits(req_valid) + $bits(req_surface) + $bits(req_u) + $bits(req_v) + $bits(req_tag)
         + $bits(cfg_base) + $bits(cfg_width_m1) + $bits(cfg_height_m1) + $bits(cfg_pitch) + $bits(cfg_drain)
         + $bits(cfg_invalidate) + $bits(cfg_drop) + $bits(cfg_drop_surface) + $bits(response_taken)
         + $bits(fifo_read_ready) + $bits(miss_ready) + $bits(fill_done_valid) + $bits(fill_done_line)
         + $bits(release_valid) + $bits(release_line) + $bits(lookup_step_x) + $bits(lookup_step_y)
         + $bits(lookup_tile_addr) + $bits(lookup_tile_index) + $bits(lookup_tile_x_low) + $bits(lookup_tile_y_low)
         + $bits(lookup_texel_x) + $bits(lookup_texel_y) + $bits(lookup_surface) + $bits(lookup_tag) - 1:0]
    core_inputs, core_inputs_before;

  assign core_inputs = {core_reset, req_valid, req_surface, req_u, req_v, req_tag, cfg_base, cfg_width_m1,
                        cfg_height_m1, cfg_pitch, cfg_drain, cfg_invalidate, cfg_drop, cfg_drop_surface,
                        response_taken, fifo_read_ready, miss_ready, fill_done_valid, fill_done_line, release_valid,
                        release_line, lookup_step_x, lookup_step_y, lookup_tile_addr, lookup_tile_index,
                        lookup_tile_x_low, lookup_tile_y_low, lookup_texel_x, lookup_texel_y, lookup_surface,
                        lookup_tag};
  assign rising = !first && clk && !clk_before;

  always_ff @(posedge formal_clock) begin
    first <= 1'b0;
    clk_before <= clk;
    core_inputs_before <= core_inputs;
    if (steps != 8'hFF) steps <= steps + 8'd1;
  end

  always_comb begin
    if (!first) assume (clk != clk_before);
    if (!first && !rising) assume (core_inputs == core_inputs_before);
    if (steps < START_STEPS) assume (core_reset);
  end

  // what the hit FIFO sees
  // The checks start at the first rising edge that samples the core reset. From power-up the two read registers may
  // differ until the first read after it, which the FIFO makes only after a write, so they are compared from that read
  // on.
  logic reset_seen = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge formal_clock) begin
    if (!clk && core_reset) reset_seen <= 1'b1;

    if (!reset_seen) settled <= 1'b0;
    else if (fifo_read_valid) settled <= 1'b1;
  end

  always_comb begin
    if (reset_seen && (fifo_read_valid || settled)) assert (mutant_read_data == u_hit_fifo.u_fifo_ram.read_data);
  end

  // invariants that carry the induction
  // Every footprint holds its FIFO place from the accepting edge until the edge that samples fifo_read_valid after its
  // read, so the FIFO is never written while it holds 128 entries, and no read meets the write of its own address.
  logic [ADDRESS_BITS:0]   fifo_count;
  logic [7:0]              counted;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [WORD_BITS-1:0]    write_data;

  assign fifo_count = u_hit_fifo.write_pointer - u_hit_fifo.read_pointer;
  assign counted = 8'(u_address_generator.request_valid) + 8'(u_address_generator.skid_valid)
                   + 8'(u_address_generator.clamp_valid) + 8'(u_address_generator.product_valid)
                   + 8'(u_address_generator.row_valid) + 8'(u_address_generator.lookup_valid)
                   + 8'(u_tag_array.stage_valid[0]) + 8'(entry_valid) + 8'(fifo_count) + 8'(fifo_read_valid);
  assign write_enable = u_hit_fifo.u_fifo_ram.write_enable;
  assign write_address = u_hit_fifo.u_fifo_ram.write_address;
  assign write_data = u_hit_fifo.u_fifo_ram.write_data;

  always_comb begin
    if (reset_seen) begin
      assert (u_address_generator.reserved == counted);
      assert (u_address_generator.reserved <= 8'(FIFO_DEPTH));
      if (req_ready) assert (u_address_generator.reserved < 8'(FIFO_DEPTH));
      if (u_address_generator.skid_valid) assert (u_address_generator.request_valid && !req_ready);
      assert (fifo_count <= (ADDRESS_BITS + 1)'(FIFO_DEPTH));
      assert (u_hit_fifo.occupied == (fifo_count != '0));
      if (write_enable) assert (fifo_count < (ADDRESS_BITS + 1)'(FIFO_DEPTH));
    end
  end

  // The entries between the read and write pointers are the same words in both macros. From the falling edge on, the
  // copy already holds the word that the original takes at the next rising edge, which is outside those entries.
  logic [WORD_BITS-1:0] original_word [FIFO_DEPTH];
  logic [WORD_BITS-1:0] mutant_word [FIFO_DEPTH];

  for (genvar address = 0; address < FIFO_DEPTH; address++) begin : g_memory
    logic [ADDRESS_BITS:0] offset;

    assign original_word[address] = u_hit_fifo.u_fifo_ram.u_macro.memory[address];
    assign mutant_word[address] = u_mutant.u_macro.memory[address];
    assign offset = {1'b0, ADDRESS_BITS'(address) - u_hit_fifo.read_pointer[ADDRESS_BITS-1:0]};

    always_comb begin
      if (reset_seen) begin
        if (offset < fifo_count) assert (mutant_word[address] == original_word[address]);
        if (!clk && write_enable && write_address == ADDRESS_BITS'(address))
          assert (mutant_word[address] == write_data);
      end
    end
  end

endmodule
