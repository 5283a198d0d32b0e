module tag_array
  import texel_cache_pkg::*;
#(
  // footprint registers from tag compare to tag write, 2 once a repair stage is added
  parameter int COMPARE_STAGES = 1
)
(
  input  logic                                 clk,
  input  logic                                 reset,

  // lookup from the address generator
  input  logic                                 lookup_valid,
  input  logic                                 lookup_step_x,
  input  logic                                 lookup_step_y,
  input  logic [3:0][TILE_ADDR_BITS-1:0]       lookup_tile_addr,
  input  logic [3:0][TILE_INDEX_BITS-1:0]      lookup_tile_index,
  input  logic [1:0][1:0]                      lookup_tile_x_low,
  input  logic [1:0][1:0]                      lookup_tile_y_low,
  input  logic [3:0][3:0]                      lookup_subset_select,
  input  logic [1:0][2:0]                      lookup_texel_x,
  input  logic [1:0][2:0]                      lookup_texel_y,
  input  logic [3:0]                           lookup_surface,
  input  logic [REQ_TAG_BITS-1:0]              lookup_tag,
  output logic                                 tag_stall,

  // resolved footprint to the hit fifo
  output logic                                 entry_valid,
  output logic [3:0][LINE_BITS-1:0]            entry_line,
  output logic [1:0][2:0]                      entry_texel_x,
  output logic [1:0][2:0]                      entry_texel_y,
  output logic [REQ_TAG_BITS-1:0]              entry_tag,

  // miss issue
  output logic [3:0]                           miss_valid,
  output logic [3:0][LINE_BITS-1:0]            miss_line,
  output logic [3:0][TILE_ADDR_BITS-1:0]       miss_tile_addr,
  output logic [3:0][TILE_INDEX_BITS-1:0]      miss_tile_index,
  output logic [3:0]                           miss_surface,
  input  logic                                 miss_ready,

  // fill completion
  input  logic                                 fill_done_valid,
  input  logic [LINE_BITS-1:0]                 fill_done_line,

  // reference release
  input  logic [3:0]                           release_valid,
  input  logic [3:0][LINE_BITS-1:0]            release_line,

  input  logic                                 cfg_invalidate,
  input  logic                                 cfg_drop,
  input  logic [3:0]                           cfg_drop_surface,
  output logic [LINES-1:0]                     line_valid
);

  // The sets fall into four quadrants by {ty[0], tx[0]}. The tiles of one footprint differ in one of those bits, so a
  // quadrant serves at most one tile of a footprint and needs one lookup port.

  localparam int COUNT_BITS = 8;
  localparam int LAST = COMPARE_STAGES - 1;

  typedef logic [1:0] quadrant_t;

  function automatic logic [LINE_BITS-1:0] line_number(input quadrant_t quadrant, input logic [1:0] subset,
                                                       input logic [1:0] way);
    return {subset[1], quadrant[1], subset[0], quadrant[0], way};
  endfunction

  function automatic logic [1:0] lru_victim(input logic [3:0] free, input logic [2:0] lru);
    logic right;
    right = (free[2] | free[3]) & (lru[0] | !(free[0] | free[1]));
    if (right) begin
      return {1'b1, free[3] & (lru[2] | !free[2])};
    end
    return {1'b0, free[1] & (lru[1] | !free[0])};
  endfunction

  function automatic logic [2:0] lru_touch(input logic [2:0] lru, input logic [1:0] way);
    logic [2:0] touched;
    touched = lru;
    touched[0] = !way[1];
    if (way[1]) begin
      touched[2] = !way[0];
    end else begin
      touched[1] = !way[0];
    end
    return touched;
  endfunction

  // line table
  logic [TILE_ADDR_BITS-1:0]  line_tag [LINES];
  logic [3:0]                 line_surface [LINES];
  logic [LINES-1:0]           line_present;
  logic [LINES-1:0]           line_filled;
  logic [COUNT_BITS-1:0]      line_count [LINES];
  logic [2:0]                 set_lru [SETS];
  logic                       done_valid;
  logic [LINE_BITS-1:0]       done_line;

  // compare
  quadrant_t                          lookup_quadrant;
  logic [3:0]                         probe_valid;
  logic [3:0][TILE_ADDR_BITS-1:0]     probe_addr;
  logic [3:0][1:0]                    probe_subset;
  logic [3:0][3:0][3:0]               probe_line_hit;
  logic [3:0][3:0]                    probe_way_hit;
  logic [3:0]                         probe_hit;
  logic [3:0][1:0]                    probe_way;
  logic [COMPARE_STAGES-1:0][3:0]     probe_same_set;
  logic [COMPARE_STAGES-1:0][3:0]     probe_match;

  // footprints between compare and tag write, index 0 nearest the compare
  logic [COMPARE_STAGES-1:0]                               stage_valid;
  logic [COMPARE_STAGES-1:0][3:0]                          stage_probe_valid;
  logic [COMPARE_STAGES-1:0][3:0][TILE_ADDR_BITS-1:0]      stage_addr;
  logic [COMPARE_STAGES-1:0][3:0][1:0]                     stage_subset;
  logic [COMPARE_STAGES-1:0][3:0]                          stage_hit;
  logic [COMPARE_STAGES-1:0][3:0][1:0]                     stage_way;
  logic [COMPARE_STAGES-1:0][COMPARE_STAGES-1:0][3:0]      stage_same_set;
  logic [COMPARE_STAGES-1:0][COMPARE_STAGES-1:0][3:0]      stage_match;
  logic [COMPARE_STAGES-1:0]                               stage_step_x;
  logic [COMPARE_STAGES-1:0]                               stage_step_y;
  quadrant_t [COMPARE_STAGES-1:0]                          stage_quadrant;
  logic [COMPARE_STAGES-1:0][3:0][TILE_INDEX_BITS-1:0]     stage_index;
  logic [COMPARE_STAGES-1:0][1:0][2:0]                     stage_texel_x;
  logic [COMPARE_STAGES-1:0][1:0][2:0]                     stage_texel_y;
  logic [COMPARE_STAGES-1:0][3:0]                          stage_surface;
  logic [COMPARE_STAGES-1:0][REQ_TAG_BITS-1:0]             stage_tag;

  // ways taken by the footprints that wrote since the resolving one was compared, index 0 the latest
  logic [COMPARE_STAGES-1:0][3:0][1:0]                     history_way;
  logic [COMPARE_STAGES-1:0][3:0]                          history_allocated;

  // resolve
  logic [3:0]                 forward;
  logic [3:0][1:0]            forward_way;
  logic [3:0]                 stale;
  logic [3:0]                 resolve_hit;
  logic [3:0]                 need;
  logic [3:0][3:0]            free;
  logic [3:0]                 can_allocate;
  logic [3:0][1:0]            resolved_way;
  logic [3:0][LINE_BITS-1:0]  resolved_line;
  logic                       advance;
  logic                       resolved;
  logic [LINES-1:0]           line_used;
  logic [LINES-1:0]           line_allocated;
  logic [LINES-1:0]           line_released;
  logic [SETS-1:0]            set_used;
  logic [SETS-1:0][1:0]       set_way;
  logic [2:0]                 misses_shown;
  logic [2:0]                 misses_needed;
  logic                       misses_fit;

  // compare
  // Each quadrant takes the slot whose tile falls in it, compares the four ways of that tile's set against the state
  // as registered, and marks the footprints still ahead of it that share its set or its tile.
  assign lookup_quadrant = {lookup_tile_y_low[0][0], lookup_tile_x_low[0][0]};

  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      quadrant_t slot;
      slot = quadrant_t'(quadrant) ^ lookup_quadrant;
      probe_valid[quadrant] = lookup_valid & (!slot[0] | lookup_step_x) & (!slot[1] | lookup_step_y);
      probe_addr[quadrant] = lookup_tile_addr[quadrant];
      probe_subset[quadrant][0] = (lookup_tile_x_low[0][0] == quadrant[0]) ? lookup_tile_x_low[0][1]
                                                                            : lookup_tile_x_low[1][1];
      probe_subset[quadrant][1] = (lookup_tile_y_low[0][0] == quadrant[1]) ? lookup_tile_y_low[0][1]
                                                                            : lookup_tile_y_low[1][1];
      // Every line of the quadrant is compared with the probe, and the registered one-hot subset picks the four ways
      // from the results. The select then drives one gate per line in place of every tag bit. The binary subset
      // above only feeds the compares with the footprints ahead.
      probe_way[quadrant] = '0;
      for (int way = 0; way < 4; way++) begin
        for (int subset = 0; subset < 4; subset++) begin
          logic [LINE_BITS-1:0] line;
          line = line_number(quadrant_t'(quadrant), 2'(subset), 2'(way));
          probe_line_hit[quadrant][way][subset] = lookup_subset_select[quadrant][subset] & line_present[line]
                                                  & (line_tag[line] == probe_addr[quadrant]);
        end
        probe_way_hit[quadrant][way] = |probe_line_hit[quadrant][way];
        if (probe_way_hit[quadrant][way]) begin
          probe_way[quadrant] = 2'(way);
        end
      end
      probe_hit[quadrant] = |probe_way_hit[quadrant];
      for (int position = 0; position < COMPARE_STAGES; position++) begin
        probe_same_set[position][quadrant] = probe_valid[quadrant] & stage_probe_valid[position][quadrant]
                                             & (probe_subset[quadrant] == stage_subset[position][quadrant]);
        probe_match[position][quadrant] = probe_same_set[position][quadrant]
                                          & (probe_addr[quadrant] == stage_addr[position][quadrant]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_probe_valid <= '0;
    end else if (advance) begin
      for (int position = LAST; position > 0; position--) begin
        stage_valid[position] <= stage_valid[position - 1];
        stage_probe_valid[position] <= stage_probe_valid[position - 1];
      end
      stage_valid[0] <= lookup_valid;
      stage_probe_valid[0] <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int position = LAST; position > 0; position--) begin
        stage_addr[position] <= stage_addr[position - 1];
        stage_subset[position] <= stage_subset[position - 1];
        stage_hit[position] <= stage_hit[position - 1];
        stage_way[position] <= stage_way[position - 1];
        stage_same_set[position] <= stage_same_set[position - 1];
        stage_match[position] <= stage_match[position - 1];
        stage_step_x[position] <= stage_step_x[position - 1];
        stage_step_y[position] <= stage_step_y[position - 1];
        stage_quadrant[position] <= stage_quadrant[position - 1];
        stage_index[position] <= stage_index[position - 1];
        stage_texel_x[position] <= stage_texel_x[position - 1];
        stage_texel_y[position] <= stage_texel_y[position - 1];
        stage_surface[position] <= stage_surface[position - 1];
        stage_tag[position] <= stage_tag[position - 1];
      end
      stage_addr[0] <= probe_addr;
      stage_subset[0] <= probe_subset;
      stage_hit[0] <= probe_hit;
      stage_way[0] <= probe_way;
      stage_same_set[0] <= probe_same_set;
      stage_match[0] <= probe_match;
      stage_step_x[0] <= lookup_step_x;
      stage_step_y[0] <= lookup_step_y;
      stage_quadrant[0] <= lookup_quadrant;
      stage_index[0] <= lookup_tile_index;
      stage_texel_x[0] <= lookup_texel_x;
      stage_texel_y[0] <= lookup_texel_y;
      stage_surface[0] <= lookup_surface;
      stage_tag[0] <= lookup_tag;
    end
  end

  // resolve
  // A tile that a footprint ahead hit or allocated takes that footprint's way. A compare hit on a way that a footprint
  // ahead has since allocated to another tile is stale and becomes a miss.
  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      logic [1:0] subset;
      subset = stage_subset[LAST][quadrant];
      forward[quadrant] = 1'b0;
      forward_way[quadrant] = '0;
      stale[quadrant] = 1'b0;
      for (int position = LAST; position >= 0; position--) begin
        if (stage_match[LAST][position][quadrant]) begin
          forward[quadrant] = 1'b1;
          forward_way[quadrant] = history_way[position][quadrant];
        end
        if (stage_same_set[LAST][position][quadrant] & history_allocated[position][quadrant]
            & (history_way[position][quadrant] == stage_way[LAST][quadrant])) begin
          stale[quadrant] = 1'b1;
        end
      end
      resolve_hit[quadrant] = forward[quadrant] | (stage_hit[LAST][quadrant] & !stale[quadrant]);
      need[quadrant] = stage_probe_valid[LAST][quadrant] & !resolve_hit[quadrant];
      for (int way = 0; way < 4; way++) begin
        logic [LINE_BITS-1:0] line;
        line = line_number(quadrant_t'(quadrant), subset, 2'(way));
        free[quadrant][way] = !line_present[line] | (line_filled[line] & (line_count[line] == '0));
      end
      can_allocate[quadrant] = |free[quadrant];
      if (forward[quadrant]) begin
        resolved_way[quadrant] = forward_way[quadrant];
      end else if (resolve_hit[quadrant]) begin
        resolved_way[quadrant] = stage_way[LAST][quadrant];
      end else begin
        resolved_way[quadrant] = lru_victim(free[quadrant], set_lru[{subset[1], quadrant[1], subset[0], quadrant[0]}]);
      end
      resolved_line[quadrant] = line_number(quadrant_t'(quadrant), subset, resolved_way[quadrant]);
    end
  end

  // stall
  // A footprint waits whole: for a free way in every set it misses in, and for room in the miss queue. The misses
  // on miss_valid in this cycle are not yet counted in miss_ready, so they share its four places with the new ones.
  always_comb begin
    misses_shown = '0;
    misses_needed = '0;
    for (int slot = 0; slot < 4; slot++) begin
      misses_shown = misses_shown + 3'(miss_valid[slot]);
    end
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      misses_needed = misses_needed + 3'(need[quadrant]);
    end
  end

  assign misses_fit = miss_ready & ({1'b0, misses_shown} + {1'b0, misses_needed} <= 4'd4);
  assign tag_stall = (|(need & ~can_allocate)) | ((|need) & !misses_fit);
  assign advance = !tag_stall;
  assign resolved = advance & stage_valid[LAST];

  always_ff @(posedge clk) begin
    if (reset) begin
      history_allocated <= '0;
    end else if (advance) begin
      for (int position = LAST; position > 0; position--) begin
        history_allocated[position] <= history_allocated[position - 1];
      end
      history_allocated[0] <= need;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int position = LAST; position > 0; position--) begin
        history_way[position] <= history_way[position - 1];
      end
      history_way[0] <= resolved_way;
    end
  end

  // table updates
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      quadrant_t quadrant;
      logic [1:0] subset;
      quadrant = {line[4], line[2]};
      subset = {line[5], line[3]};
      line_used[line] = advance & stage_probe_valid[LAST][quadrant] & (stage_subset[LAST][quadrant] == subset)
                        & (resolved_way[quadrant] == line[1:0]);
      line_allocated[line] = line_used[line] & need[quadrant];
      line_released[line] = 1'b0;
      for (int port = 0; port < 4; port++) begin
        if (release_valid[port] & (release_line[port] == LINE_BITS'(line))) begin
          line_released[line] = 1'b1;
        end
      end
    end
    for (int set = 0; set < SETS; set++) begin
      quadrant_t quadrant;
      quadrant = {set[2], set[0]};
      set_used[set] = advance & stage_probe_valid[LAST][quadrant] & (stage_subset[LAST][quadrant] == {set[3], set[1]});
      set_way[set] = resolved_way[quadrant];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= fill_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_line <= fill_done_line;
  end

  // A line turns valid one edge after the fill's last beat is sampled, at the edge at which the banks capture it.
  // A write to its owner's BASE, META or CLEAR makes it invalid; the cache is idle then.
  always_ff @(posedge clk) begin
    if (reset | cfg_invalidate) begin
      line_present <= '0;
      line_filled <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (line_allocated[line]) begin
          line_present[line] <= 1'b1;
          line_filled[line] <= 1'b0;
        end else if (cfg_drop & (line_surface[line] == cfg_drop_surface)) begin
          line_present[line] <= 1'b0;
          line_filled[line] <= 1'b0;
        end else if (done_valid & (done_line == LINE_BITS'(line))) begin
          line_filled[line] <= 1'b1;
        end
      end
    end
  end

  // the tag and the owner, the surface of the footprint that allocated the line
  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (line_allocated[line]) begin
        line_tag[line] <= stage_addr[LAST][{line[4], line[2]}];
        line_surface[line] <= stage_surface[LAST];
      end
    end
  end

  // A line gains at most one reference and loses at most one in a cycle, since the lines of one footprint differ.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int line = 0; line < LINES; line++) begin
        line_count[line] <= '0;
      end
    end else begin
      for (int line = 0; line < LINES; line++) begin
        case ({line_used[line], line_released[line]})
          2'b10: line_count[line] <= line_count[line] + 1'b1;
          2'b01: line_count[line] <= line_count[line] - 1'b1;
          default: line_count[line] <= line_count[line];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int set = 0; set < SETS; set++) begin
        set_lru[set] <= '0;
      end
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (set_used[set]) begin
          set_lru[set] <= lru_touch(set_lru[set], set_way[set]);
        end
      end
    end
  end

  assign line_valid = line_filled;

  // fifo entry
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= resolved;
    end
  end

  // texel k lies in the tile of slot {k[1] & step y, k[0] & step x}
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int texel = 0; texel < 4; texel++) begin
        quadrant_t slot;
        slot = {texel[1] & stage_step_y[LAST], texel[0] & stage_step_x[LAST]};
        entry_line[texel] <= resolved_line[slot ^ stage_quadrant[LAST]];
      end
      entry_texel_x <= stage_texel_x[LAST];
      entry_texel_y <= stage_texel_y[LAST];
      entry_tag <= stage_tag[LAST];
    end
  end

  // miss issue, in slot order
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        miss_valid[slot] <= resolved & need[quadrant_t'(slot) ^ stage_quadrant[LAST]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolved & (|need)) begin
      for (int slot = 0; slot < 4; slot++) begin
        miss_line[slot] <= resolved_line[quadrant_t'(slot) ^ stage_quadrant[LAST]];
        miss_tile_addr[slot] <= stage_addr[LAST][quadrant_t'(slot) ^ stage_quadrant[LAST]];
      end
      miss_tile_index <= stage_index[LAST];
      miss_surface <= stage_surface[LAST];
    end
  end

endmodule
