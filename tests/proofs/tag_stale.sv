// The tag array as built and a changed copy side by side, every input free and shared. One clock edge a step.
module tag_stale_proof
  import texel_cache_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic                                 lookup_valid,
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
  input  logic                                 miss_ready,
  input  logic                                 fill_done_valid,
  input  logic [LINE_BITS-1:0]                 fill_done_line,
  input  logic [3:0]                           release_valid,
  input  logic [3:0][LINE_BITS-1:0]            release_line,
  input  logic                                 cfg_invalidate,
  input  logic                                 cfg_drop,
  input  logic [3:0]                           cfg_drop_surface
);

  // both copies
  logic                            original_tag_stall;
  logic                            original_entry_valid;
  logic [3:0][LINE_BITS-1:0]       original_entry_line;
  logic [1:0][2:0]                 original_entry_texel_x;
  logic [1:0][2:0]                 original_entry_texel_y;
  logic [REQ_TAG_BITS-1:0]         original_entry_tag;
  logic [3:0]                      original_miss_valid;
  logic [3:0][LINE_BITS-1:0]       original_miss_line;
  logic [3:0][TILE_ADDR_BITS-1:0]  original_miss_tile_addr;
  logic [3:0][TILE_INDEX_BITS-1:0] original_miss_tile_index;
  logic [3:0]                      original_miss_surface;
  logic [LINES-1:0]                original_line_valid;

  logic                            mutant_tag_stall;
  logic                            mutant_entry_valid;
  logic [3:0][LINE_BITS-1:0]       mutant_entry_line;
  logic [1:0][2:0]                 mutant_entry_texel_x;
  logic [1:0][2:0]                 mutant_entry_texel_y;
  logic [REQ_TAG_BITS-1:0]         mutant_entry_tag;
  logic [3:0]                      mutant_miss_valid;
  logic [3:0][LINE_BITS-1:0]       mutant_miss_line;
  logic [3:0][TILE_ADDR_BITS-1:0]  mutant_miss_tile_addr;
  logic [3:0][TILE_INDEX_BITS-1:0] mutant_miss_tile_index;
  logic [3:0]                      mutant_miss_surface;
  logic [LINES-1:0]                mutant_line_valid;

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

  tag_array u_original (
    .clk(clk),
    .reset(reset),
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
    .tag_stall(original_tag_stall),
    .entry_valid(original_entry_valid),
    .entry_line(original_entry_line),
    .entry_texel_x(original_entry_texel_x),
    .entry_texel_y(original_entry_texel_y),
    .entry_tag(original_entry_tag),
    .miss_valid(original_miss_valid),
    .miss_line(original_miss_line),
    .miss_tile_addr(original_miss_tile_addr),
    .miss_tile_index(original_miss_tile_index),
    .miss_surface(original_miss_surface),
    .miss_ready(miss_ready),
    .fill_done_valid(fill_done_valid),
    .fill_done_line(fill_done_line),
    .release_valid(release_valid),
    .release_line(release_line),
    .cfg_invalidate(cfg_invalidate),
    .cfg_drop(cfg_drop),
    .cfg_drop_surface(cfg_drop_surface),
    .line_valid(original_line_valid)
  );

  tag_array_mutant u_mutant (
    .clk(clk),
    .reset(reset),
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
    .tag_stall(mutant_tag_stall),
    .entry_valid(mutant_entry_valid),
    .entry_line(mutant_entry_line),
    .entry_texel_x(mutant_entry_texel_x),
    .entry_texel_y(mutant_entry_texel_y),
    .entry_tag(mutant_entry_tag),
    .miss_valid(mutant_miss_valid),
    .miss_line(mutant_miss_line),
    .miss_tile_addr(mutant_miss_tile_addr),
    .miss_tile_index(mutant_miss_tile_index),
    .miss_surface(mutant_miss_surface),
    .miss_ready(miss_ready),
    .fill_done_valid(fill_done_valid),
    .fill_done_line(fill_done_line),
    .release_valid(release_valid),
    .release_line(release_line),
    .cfg_invalidate(cfg_invalidate),
    .cfg_drop(cfg_drop),
    .cfg_drop_surface(cfg_drop_surface),
    .line_valid(mutant_line_valid)
  );

  // start
  localparam logic [3:0] START_STEPS = 4'd2;

  logic first = 1'b1;
  logic [3:0] steps = '0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (steps != 4'hF) steps <= steps + 4'd1;
  end

  always_comb begin
    if (steps < START_STEPS) assume (reset);
  end

  // same power-up state
  always_comb begin
    if (first) begin
      assume (u_mutant.stage_valid == u_original.stage_valid);
      assume (u_mutant.stage_probe_valid == u_original.stage_probe_valid);
      assume (u_mutant.stage_addr == u_original.stage_addr);
      assume (u_mutant.stage_subset == u_original.stage_subset);
      assume (u_mutant.stage_hit == u_original.stage_hit);
      assume (u_mutant.stage_way == u_original.stage_way);
      assume (u_mutant.stage_same_set == u_original.stage_same_set);
      assume (u_mutant.stage_match == u_original.stage_match);
      assume (u_mutant.stage_step_x == u_original.stage_step_x);
      assume (u_mutant.stage_step_y == u_original.stage_step_y);
      assume (u_mutant.stage_quadrant == u_original.stage_quadrant);
      assume (u_mutant.stage_index == u_original.stage_index);
      assume (u_mutant.stage_texel_x == u_original.stage_texel_x);
      assume (u_mutant.stage_texel_y == u_original.stage_texel_y);
      assume (u_mutant.stage_surface == u_original.stage_surface);
      assume (u_mutant.stage_tag == u_original.stage_tag);
      assume (u_mutant.history_way == u_original.history_way);
      assume (u_mutant.history_allocated == u_original.history_allocated);
      assume (u_mutant.line_present == u_original.line_present);
      assume (u_mutant.line_filled == u_original.line_filled);
      assume (u_mutant.done_valid == u_original.done_valid);
      assume (u_mutant.done_line == u_original.done_line);
      assume (mutant_entry_valid == original_entry_valid);
      assume (mutant_entry_line == original_entry_line);
      assume (mutant_entry_texel_x == original_entry_texel_x);
      assume (mutant_entry_texel_y == original_entry_texel_y);
      assume (mutant_entry_tag == original_entry_tag);
      assume (mutant_miss_valid == original_miss_valid);
      assume (mutant_miss_line == original_miss_line);
      assume (mutant_miss_tile_addr == original_miss_tile_addr);
      assume (mutant_miss_tile_index == original_miss_tile_index);
      assume (mutant_miss_surface == original_miss_surface);
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : g_line_start
    always_comb begin
      if (first) begin
        assume (u_mutant.line_tag[line] == u_original.line_tag[line]);
        assume (u_mutant.line_surface[line] == u_original.line_surface[line]);
        assume (u_mutant.line_count[line] == u_original.line_count[line]);
      end
    end
  end

  for (genvar set = 0; set < SETS; set++) begin : g_set_start
    always_comb begin
      if (first) assume (u_mutant.set_lru[set] == u_original.set_lru[set]);
    end
  end

  // fills finish only on present lines
  // A reset edge can write a different owner into a line that it leaves invalid. A fill done on such a line, then a
  // drop of that owner, would part the copies' line_valid. The fill sequencer finishes only lines that missed, and
  // drops and invalidates come while the cache is idle, so every fill done names a present line.
  always_comb begin
    if (fill_done_valid) assume (u_original.line_present[fill_done_line]);
  end

  // what the hit FIFO and the fill sequencer see
  // Each takes the entry and miss fields only with their valid bits. A reset edge that meets a footprint in the
  // compare may load different fields in the two copies while those bits are low, so the fields are compared with
  // them alone.
  always_comb begin
    assert (first == (steps == 4'd0));

    if (steps >= START_STEPS) begin
      assert (mutant_tag_stall == original_tag_stall);
      assert (mutant_entry_valid == original_entry_valid);
      if (original_entry_valid) begin
        assert (mutant_entry_line == original_entry_line);
        assert (mutant_entry_texel_x == original_entry_texel_x);
        assert (mutant_entry_texel_y == original_entry_texel_y);
        assert (mutant_entry_tag == original_entry_tag);
      end
      assert (mutant_miss_valid == original_miss_valid);
      if (original_miss_valid != '0) begin
        assert (mutant_miss_line == original_miss_line);
        assert (mutant_miss_tile_addr == original_miss_tile_addr);
        assert (mutant_miss_tile_index == original_miss_tile_index);
        assert (mutant_miss_surface == original_miss_surface);
      end
      assert (mutant_line_valid == original_line_valid);
    end
  end

  // invariants that carry the induction
  function automatic logic [LINE_BITS-1:0] line_number(input logic [1:0] quadrant, input logic [1:0] subset,
                                                       input logic [1:0] way);
    return {subset[1], quadrant[1], subset[0], quadrant[0], way};
  endfunction

  always_comb begin
    if (steps >= START_STEPS) begin
      assert (u_mutant.stage_valid == u_original.stage_valid);
      assert (u_mutant.stage_probe_valid == u_original.stage_probe_valid);
      assert (u_mutant.stage_addr == u_original.stage_addr);
      assert (u_mutant.stage_subset == u_original.stage_subset);
      assert (u_mutant.stage_hit == u_original.stage_hit);
      assert (u_mutant.stage_way == u_original.stage_way);
      assert (u_mutant.stage_same_set == u_original.stage_same_set);
      assert (u_mutant.stage_match == u_original.stage_match);
      assert (u_mutant.stage_step_x == u_original.stage_step_x);
      assert (u_mutant.stage_step_y == u_original.stage_step_y);
      assert (u_mutant.stage_quadrant == u_original.stage_quadrant);
      assert (u_mutant.stage_index == u_original.stage_index);
      assert (u_mutant.stage_texel_x == u_original.stage_texel_x);
      assert (u_mutant.stage_texel_y == u_original.stage_texel_y);
      assert (u_mutant.stage_surface == u_original.stage_surface);
      assert (u_mutant.stage_tag == u_original.stage_tag);
      assert (u_mutant.history_allocated == u_original.history_allocated);
      assert (u_mutant.line_present == u_original.line_present);
      assert (u_mutant.line_filled == u_original.line_filled);
      assert (u_mutant.done_valid == u_original.done_valid);
      assert (u_mutant.done_line == u_original.done_line);

      // a footprint in the stage names no tile outside its probes, except after a reset edge
      if (u_original.stage_valid) assert ((u_original.stage_same_set[0][0] & ~u_original.stage_probe_valid[0]) == '0);
    end
  end

  // A reset edge can still write tags and owners into lines that it leaves invalid, so tags are compared on present
  // lines, and owners on lines that a drop or a fill done can still change.
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic owned;

    assign owned = u_original.line_present[line] | u_original.line_filled[line]
                   | (u_original.done_valid & (u_original.done_line == LINE_BITS'(line)));

    always_comb begin
      if (steps >= START_STEPS) begin
        if (u_original.line_present[line]) assert (u_mutant.line_tag[line] == u_original.line_tag[line]);
        if (owned) assert (u_mutant.line_surface[line] == u_original.line_surface[line]);
        assert (u_mutant.line_count[line] == u_original.line_count[line]);
      end
    end
  end

  for (genvar set = 0; set < SETS; set++) begin : g_set
    always_comb begin
      if (steps >= START_STEPS) assert (u_mutant.set_lru[set] == u_original.set_lru[set]);
    end
  end

  // The footprint in the stage was compared while the one ahead of it resolved, and the history holds what that one
  // did. A way the two copies may disagree on is never read by forwarding or the stale check.
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    logic                      probe;
    logic [1:0]                subset;
    logic                      same_set;
    logic                      match;
    logic                      allocated;
    logic [1:0]                ahead_way;
    logic [1:0]                way;
    logic                      hit;
    logic [TILE_ADDR_BITS-1:0] address;

    assign probe = u_original.stage_probe_valid[0][quadrant];
    assign subset = u_original.stage_subset[0][quadrant];
    assign same_set = u_original.stage_same_set[0][0][quadrant];
    assign match = u_original.stage_match[0][0][quadrant];
    assign allocated = u_original.history_allocated[0][quadrant];
    assign ahead_way = u_original.history_way[0][quadrant];
    assign way = u_original.stage_way[0][quadrant];
    assign hit = u_original.stage_hit[0][quadrant];
    assign address = u_original.stage_addr[0][quadrant];

    always_comb begin
      if (steps >= START_STEPS) begin
        if (same_set || match) assert (u_mutant.history_way[0][quadrant] == ahead_way);

        // a compare hit still names its tile unless the footprint ahead reallocated that way
        if (probe && hit && !(same_set && allocated && ahead_way == way))
          assert (u_original.line_tag[line_number(2'(quadrant), subset, way)] == address);

        // a forwarded way holds the tile
        if (probe && match) assert (u_original.line_tag[line_number(2'(quadrant), subset, ahead_way)] == address);

        // a compare hit on the way that the footprint ahead hit in the same set is a hit on the same tile
        if (probe && same_set && !allocated && hit && ahead_way == way) assert (match);
      end
    end
  end

endmodule
