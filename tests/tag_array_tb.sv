`timescale 1ps/1ps

module tag_array_tb;

  localparam longint WATCHDOG_PS = 64'd400_000 * 800;

  logic start_one = 1'b0;
  logic start_two = 1'b0;
  logic done_one;
  logic done_two;
  int errors_one;
  int errors_two;

  tag_array_bench #(.STAGES(1)) depth_one (.start(start_one), .done(done_one), .errors(errors_one));
  tag_array_bench #(.STAGES(2)) depth_two (.start(start_two), .done(done_two), .errors(errors_two));

  initial begin
    start_one = 1'b1;
    wait (done_one);
    start_two = 1'b1;
    wait (done_two);
    if (errors_one + errors_two == 0) begin
      $display("PASS tag_array_tb");
    end else begin
      $display("FAIL tag_array_tb: %0d errors", errors_one + errors_two);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_PS);
    $display("FAIL tag_array_tb: watchdog at %0t, COMPARE_STAGES=1 %s, COMPARE_STAGES=2 %s", $time,
             done_one ? "done" : "running", done_two ? "done" : (start_two ? "running" : "not started"));
    $finish;
  end

endmodule

module tag_array_bench
  import texel_cache_pkg::*;
#(
  parameter int STAGES = 1
)
(
  input  logic start,
  output logic done,
  output int   errors
);

  localparam int HALF_PERIOD = 400;
  localparam logic [TILE_ADDR_BITS-1:0] BASE = 32'h0004_0000;
  localparam int PITCH = 64;
  localparam int FILL_LATENCY = 14;
  localparam int DRAIN_CYCLES = 2000;
  localparam int RANDOM_FOOTPRINTS = 3000;

  logic                                 clk = 1'b0;
  logic                                 reset = 1'b1;
  logic                                 lookup_valid = 1'b0;
  logic                                 lookup_step_x = 1'b0;
  logic                                 lookup_step_y = 1'b0;
  logic [3:0][TILE_ADDR_BITS-1:0]       lookup_tile_addr = '0;
  logic [3:0][TILE_INDEX_BITS-1:0]      lookup_tile_index = '0;
  logic [1:0][1:0]                      lookup_tile_x_low = '0;
  logic [1:0][1:0]                      lookup_tile_y_low = '0;
  logic [3:0][3:0]                      lookup_subset_select = '0;
  logic [1:0][2:0]                      lookup_texel_x = '0;
  logic [1:0][2:0]                      lookup_texel_y = '0;
  logic [3:0]                           lookup_surface = '0;
  logic [REQ_TAG_BITS-1:0]              lookup_tag = '0;
  logic                                 tag_stall;
  logic                                 entry_valid;
  logic [3:0][LINE_BITS-1:0]            entry_line;
  logic [1:0][2:0]                      entry_texel_x;
  logic [1:0][2:0]                      entry_texel_y;
  logic [REQ_TAG_BITS-1:0]              entry_tag;
  logic [3:0]                           miss_valid;
  logic [3:0][LINE_BITS-1:0]            miss_line;
  logic [3:0][TILE_ADDR_BITS-1:0]       miss_tile_addr;
  logic [3:0][TILE_INDEX_BITS-1:0]      miss_tile_index;
  logic [3:0]                           miss_surface;
  logic                                 miss_ready = 1'b0;
  logic                                 fill_done_valid = 1'b0;
  logic [LINE_BITS-1:0]                 fill_done_line = '0;
  logic [3:0]                           release_valid = '0;
  logic [3:0][LINE_BITS-1:0]            release_line = '0;
  logic                                 cfg_invalidate = 1'b0;
  logic                                 cfg_drop = 1'b0;
  logic [3:0]                           cfg_drop_surface = '0;
  logic [LINES-1:0]                     line_valid;

  tag_array #(.COMPARE_STAGES(STAGES)) dut (.*);

  always #HALF_PERIOD clk = !clk;

  // outputs and own inputs as the design samples them
  clocking edge_sample @(posedge clk);
    input tag_stall, entry_valid, entry_line, entry_texel_x, entry_texel_y, entry_tag;
    input miss_valid, miss_line, miss_tile_addr, miss_tile_index, miss_surface, line_valid;
    input release_valid, release_line, fill_done_valid, fill_done_line, cfg_invalidate;
  endclocking

  typedef struct {
    int                                 number;
    logic [3:0][TILE_ADDR_BITS-1:0]     tile;
    logic                               step_x;
    logic                               step_y;
    logic [1:0][2:0]                    texel_x;
    logic [1:0][2:0]                    texel_y;
    logic [3:0]                         surface;
  } footprint_t;

  typedef struct {
    int                                 number;
    int                                 count;
    logic [3:0][LINE_BITS-1:0]          line;
  } held_t;

  typedef struct {
    logic [LINE_BITS-1:0]               line;
    longint                             due;
  } fill_t;

  // model of the lines, as the testbench has seen them issued, filled and referenced
  logic [TILE_ADDR_BITS-1:0] resident_tile [LINES];
  bit                        resident [LINES];
  bit                        pending [LINES];
  int                        references [LINES];

  footprint_t                sent[$];
  held_t                     held[$];
  logic [LINE_BITS-1:0]      miss_queue[$];
  fill_t                     fills[$];
  logic [LINE_BITS-1:0]      allocations[$];

  bit      in_reset = 1'b1;
  bit      hold_releases = 1'b0;
  int      release_percent = 100;
  int      ready_percent = 100;
  int      fill_spacing = 1;
  int      fill_extra = 0;
  int      miss_queue_size = 8;
  longint  cycle = 0;
  longint  next_take = 0;
  int      footprint_number = 0;

  string   case_name = "";
  int      case_errors = 0;
  int      case_misses = 0;
  int      case_evictions = 0;
  int      case_stalls = 0;
  int      case_passed = 0;
  int      case_failed = 0;

  function automatic void fail(string message);
    case_errors++;
    errors++;
    if (case_errors <= 8) begin
      $display("error: COMPARE_STAGES=%0d case %s, cycle %0d: %s", STAGES, case_name, cycle, message);
    end
  endfunction

  function automatic logic [TILE_ADDR_BITS-1:0] tile_address(int tile_x, int tile_y);
    return BASE + TILE_ADDR_BITS'(tile_y * PITCH + tile_x);
  endfunction

  // set {ty[1:0], tx[1:0]} of a tile address made by tile_address
  function automatic logic [3:0] tile_set(logic [TILE_ADDR_BITS-1:0] address);
    int index;
    index = int'(address - BASE);
    return {2'(index / PITCH), 2'(index % PITCH)};
  endfunction

  function automatic void clear_lines();
    for (int line = 0; line < LINES; line++) begin
      resident[line] = 1'b0;
      pending[line] = 1'b0;
    end
  endfunction

  // lookup driving
  // Every lookup input is set here, so a new input of the tag array is added in this task alone.
  task automatic lookup(input int tile_x, input int tile_y, input bit step_x, input bit step_y);
    footprint_t footprint;
    int column [2];
    int row [2];
    column[0] = tile_x;
    column[1] = tile_x + int'(step_x);
    row[0] = tile_y;
    row[1] = tile_y + int'(step_y);
    footprint.number = footprint_number;
    footprint.step_x = step_x;
    footprint.step_y = step_y;
    footprint.surface = 4'($urandom_range(15));
    for (int slot = 0; slot < 4; slot++) begin
      footprint.tile[slot] = tile_address(column[slot % 2], row[slot / 2]);
    end
    for (int pair = 0; pair < 2; pair++) begin
      footprint.texel_x[pair] = 3'($urandom_range(7));
      footprint.texel_y[pair] = 3'($urandom_range(7));
      lookup_tile_x_low[pair] = 2'(column[pair]);
      lookup_tile_y_low[pair] = 2'(row[pair]);
    end
    footprint_number++;

    lookup_valid = 1'b1;
    lookup_step_x = step_x;
    lookup_step_y = step_y;
    for (int slot = 0; slot < 4; slot++) begin
      lookup_tile_index[slot] = TILE_INDEX_BITS'(footprint.tile[slot] - BASE);
    end

    // addresses and one-hot set selects by quadrant {ty[0], tx[0]}
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      int slot;
      int column_used;
      int row_used;
      slot = quadrant ^ ((row[0] % 2) * 2 + (column[0] % 2));
      column_used = (column[0] % 2 == quadrant % 2) ? column[0] : column[1];
      row_used = (row[0] % 2 == quadrant / 2) ? row[0] : row[1];
      lookup_tile_addr[quadrant] = footprint.tile[slot];
      lookup_subset_select[quadrant] = 4'b0001 << ((row_used / 2) % 2 * 2 + (column_used / 2) % 2);
    end
    lookup_texel_x = footprint.texel_x;
    lookup_texel_y = footprint.texel_y;
    lookup_surface = footprint.surface;
    lookup_tag = REQ_TAG_BITS'(footprint.number);

    @(edge_sample);
    while (edge_sample.tag_stall) begin
      @(edge_sample);
    end
    sent.push_back(footprint);
    @(negedge clk);
    lookup_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic restart();
    @(negedge clk);
    in_reset = 1'b1;
    reset = 1'b1;
    lookup_valid = 1'b0;
    hold_releases = 1'b0;
    idle(3);
    clear_lines();
    for (int line = 0; line < LINES; line++) begin
      references[line] = 0;
    end
    sent.delete();
    held.delete();
    miss_queue.delete();
    fills.delete();
    allocations.delete();
    reset = 1'b0;
    in_reset = 1'b0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((sent.size() != 0 || held.size() != 0 || miss_queue.size() != 0 || fills.size() != 0)
           && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= DRAIN_CYCLES) begin
      fail($sformatf("not drained after %0d cycles: %0d footprints unresolved, %0d holding references, %0d misses queued",
                     DRAIN_CYCLES, sent.size(), held.size(), miss_queue.size() + fills.size()));
    end
    idle(4);
  endtask

  task automatic invalidate();
    cfg_invalidate = 1'b1;
    @(negedge clk);
    cfg_invalidate = 1'b0;
    idle(2);
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
    case_misses = 0;
    case_evictions = 0;
    case_stalls = 0;
  endtask

  task automatic end_case(input string title);
    string counts;
    drain();
    counts = $sformatf("%0d misses, %0d evictions, %0d stalled cycles", case_misses, case_evictions, case_stalls);
    if (case_errors == 0) begin
      $display("PASS COMPARE_STAGES=%0d case %s (%s): %s", STAGES, case_name, title, counts);
      case_passed++;
    end else begin
      $display("FAIL COMPARE_STAGES=%0d case %s (%s): %0d errors, %s", STAGES, case_name, title, case_errors, counts);
      case_failed++;
    end
  endtask

  // ways allocated in one set since the last restart, against the order of a reset tree
  task automatic expect_first_ways(input string what);
    if (allocations.size() != 4 || allocations[0][1:0] != 2'd0 || allocations[1][1:0] != 2'd2
        || allocations[2][1:0] != 2'd1 || allocations[3][1:0] != 2'd3) begin
      fail($sformatf("%s: %0d allocations after reset, ways %s, not 0, 2, 1 and 3", what, allocations.size(),
                     way_list()));
    end
  endtask

  function automatic string way_list();
    string text;
    text = "";
    foreach (allocations[index]) begin
      text = {text, (index == 0) ? "" : " ", $sformatf("%0d", allocations[index][1:0])};
    end
    return text;
  endfunction

  // issue check and model update for one miss
  function automatic void allocate(int slot, footprint_t footprint);
    logic [LINE_BITS-1:0]      line;
    logic [TILE_ADDR_BITS-1:0] tile;
    line = edge_sample.miss_line[slot];
    tile = edge_sample.miss_tile_addr[slot];
    if (tile != footprint.tile[slot]) begin
      fail($sformatf("miss slot %0d of footprint %0d shows tile %h, not %h", slot, footprint.number, tile,
                     footprint.tile[slot]));
    end
    if (edge_sample.miss_tile_index[slot] != TILE_INDEX_BITS'(tile - BASE)) begin
      fail($sformatf("miss slot %0d shows index %h for tile %h", slot, edge_sample.miss_tile_index[slot], tile));
    end
    if (edge_sample.miss_surface != footprint.surface) begin
      fail($sformatf("miss of footprint %0d shows surface %0d, not %0d", footprint.number, edge_sample.miss_surface,
                     footprint.surface));
    end
    if (line[5:2] != tile_set(tile)) begin
      fail($sformatf("tile %h of set %0d allocated to line %0d of set %0d", tile, tile_set(tile), line, line[5:2]));
    end
    if (references[line] != 0) begin
      fail($sformatf("victim line %0d (tile %h) chosen with %0d references, for tile %h of footprint %0d", line,
                     resident_tile[line], references[line], tile, footprint.number));
    end
    if (pending[line]) begin
      fail($sformatf("victim line %0d chosen while pending, for tile %h", line, tile));
    end
    for (int other = 0; other < LINES; other++) begin
      if (resident[other] && resident_tile[other] == tile) begin
        fail($sformatf("tile %h issued to line %0d while resident in line %0d, footprint %0d", tile, line, other,
                       footprint.number));
      end
    end
    if (miss_queue.size() >= miss_queue_size) begin
      fail($sformatf("miss of tile %h overflows the %0d-entry miss queue", tile, miss_queue_size));
    end
    case_misses++;
    case_evictions += int'(resident[line]);
    resident[line] = 1'b1;
    resident_tile[line] = tile;
    pending[line] = 1'b1;
    miss_queue.push_back(line);
    allocations.push_back(line);
  endfunction

  // every texel on the line that holds its tile, one reference per distinct line
  function automatic void check_entry(footprint_t footprint);
    held_t hold;
    if (edge_sample.entry_tag != REQ_TAG_BITS'(footprint.number) || edge_sample.entry_texel_x != footprint.texel_x
        || edge_sample.entry_texel_y != footprint.texel_y) begin
      fail($sformatf("entry of footprint %0d carries tag %0d, texels %h %h", footprint.number, edge_sample.entry_tag,
                     edge_sample.entry_texel_x, edge_sample.entry_texel_y));
    end
    hold.number = footprint.number;
    hold.count = 0;
    for (int texel = 0; texel < 4; texel++) begin
      int slot;
      logic [LINE_BITS-1:0] line;
      bit seen;
      slot = ((texel / 2) & int'(footprint.step_y)) * 2 + ((texel % 2) & int'(footprint.step_x));
      line = edge_sample.entry_line[texel];
      if (!resident[line] || resident_tile[line] != footprint.tile[slot]) begin
        fail($sformatf("texel %0d of footprint %0d is on line %0d, which holds %s, not tile %h", texel,
                       footprint.number, line, resident[line] ? $sformatf("tile %h", resident_tile[line]) : "nothing",
                       footprint.tile[slot]));
      end
      seen = 1'b0;
      for (int index = 0; index < hold.count; index++) begin
        seen |= hold.line[index] == line;
      end
      if (!seen) begin
        hold.line[hold.count] = line;
        hold.count++;
        references[line]++;
      end
    end
    held.push_back(hold);
  endfunction

  // monitor
  // At each edge the outputs show the footprint that resolved at the edge before. The releases and the invalidate
  // sampled then act at that edge, and a fill done sampled two edges back has made its line valid.
  logic [3:0]                 last_release_valid;
  logic [3:0][LINE_BITS-1:0]  last_release_line;
  logic                       last_invalidate;
  logic [1:0]                 done_valid_history;
  logic [1:0][LINE_BITS-1:0]  done_line_history;

  always @(edge_sample) begin
    cycle++;
    if (in_reset) begin
      last_release_valid = '0;
      last_invalidate = 1'b0;
      done_valid_history = '0;
    end else begin
      case_stalls += int'(edge_sample.tag_stall === 1'b1);
      if (edge_sample.miss_valid != '0 || edge_sample.entry_valid) begin
        if (sent.size() == 0) begin
          fail($sformatf("entry %b or misses %b with no footprint outstanding", edge_sample.entry_valid,
                         edge_sample.miss_valid));
        end else begin
          for (int slot = 0; slot < 4; slot++) begin
            if (edge_sample.miss_valid[slot]) begin
              allocate(slot, sent[0]);
            end
          end
          if (!edge_sample.entry_valid) begin
            fail($sformatf("misses %b without their entry", edge_sample.miss_valid));
          end else begin
            check_entry(sent.pop_front());
          end
        end
      end

      for (int port = 0; port < 4; port++) begin
        if (last_release_valid[port]) begin
          references[last_release_line[port]]--;
        end
      end

      if (last_invalidate) begin
        clear_lines();
      end

      if (done_valid_history[1]) begin
        pending[done_line_history[1]] = 1'b0;
      end

      for (int line = 0; line < LINES; line++) begin
        if (edge_sample.line_valid[line] != (resident[line] && !pending[line])) begin
          fail($sformatf("line %0d shows valid %b, expected %b", line, edge_sample.line_valid[line],
                         resident[line] && !pending[line]));
        end
      end

      last_release_valid = edge_sample.release_valid;
      last_release_line = edge_sample.release_line;
      last_invalidate = edge_sample.cfg_invalidate;
      done_valid_history = {done_valid_history[0], edge_sample.fill_done_valid};
      done_line_history = {done_line_history[0], edge_sample.fill_done_line};
    end
  end

  // miss queue room
  // miss_ready counts the misses shown now as still to come, so four free places cover them and the next ones.
  always @(negedge clk) begin
    miss_ready = !in_reset && miss_queue_size - miss_queue.size() >= 4 && $urandom_range(99) < ready_percent;
  end

  // fills, in queue order, each done FILL_LATENCY or more cycles after it leaves the queue
  always @(negedge clk) begin
    fill_done_valid = 1'b0;
    if (!in_reset) begin
      if (fills.size() != 0 && fills[0].due <= cycle) begin
        fill_done_valid = 1'b1;
        fill_done_line = fills[0].line;
        void'(fills.pop_front());
      end
      if (miss_queue.size() != 0 && cycle >= next_take) begin
        fills.push_back('{line: miss_queue.pop_front(), due: cycle + FILL_LATENCY + $urandom_range(fill_extra)});
        next_take = cycle + fill_spacing;
      end
    end
  end

  // reference release, in resolve order, once every line of the footprint is valid
  always @(negedge clk) begin
    release_valid = '0;
    if (!in_reset && !hold_releases && held.size() != 0 && $urandom_range(99) < release_percent) begin
      bit ready;
      ready = 1'b1;
      for (int index = 0; index < held[0].count; index++) begin
        ready &= resident[held[0].line[index]] && !pending[held[0].line[index]];
      end
      if (ready) begin
        for (int index = 0; index < held[0].count; index++) begin
          release_valid[index] = 1'b1;
          release_line[index] = held[0].line[index];
        end
        void'(held.pop_front());
      end
    end
  end

  // case A: two footprints a few clocks apart miss on one cold tile
  task automatic cold_tile(input int gap);
    restart();
    lookup(1, 1, 0, 0);
    idle(gap);
    lookup(1, 1, 0, 0);
    drain();

    // the second footprint adds a second tile, and a third follows on both
    restart();
    lookup(5, 2, 0, 0);
    idle(gap);
    lookup(5, 2, 1, 1);
    lookup(5, 2, 1, 0);
    drain();
  endtask

  // four cold tiles of the set of (2, 1), allocated one clock apart
  task automatic fill_set();
    lookup(2, 1, 0, 0);
    lookup(6, 1, 0, 0);
    lookup(2, 5, 0, 0);
    lookup(6, 5, 0, 0);
    drain();
    expect_first_ways("four cold tiles in one set");
  endtask

  // case B: a hit on the only unreferenced way of a full set, then a miss in that set
  // The first footprint hits way 0 and the second misses a clock or two later. Ways 1 to 3 keep references until
  // the releases resume, so the miss must wait and then take one of them.
  task automatic hit_then_miss(input int gap);
    restart();
    fill_set();
    hold_releases = 1'b1;
    lookup(6, 1, 0, 0);
    lookup(2, 5, 0, 0);
    lookup(6, 5, 0, 0);
    idle(2);
    lookup(2, 1, 0, 0);
    idle(gap);
    lookup(10, 1, 0, 0);
    idle(20);
    hold_releases = 1'b0;
    drain();
  endtask

  // eviction: a miss evicts way 0 while the footprint behind it compared a hit there
  task automatic evicted_hit(input int gap);
    restart();
    fill_set();
    allocations.delete();
    lookup(10, 1, 0, 0);
    idle(gap);
    lookup(2, 1, 0, 0);
    drain();
    if (allocations.size() == 0 || allocations[0][1:0] != 2'd0) begin
      fail($sformatf("miss into a full idle set took way %s, not the tree's way 0", way_list()));
    end
  endtask

  // footprints over a few tiles, with a hot corner of nine, stalls on the miss queue, late releases and invalidates
  task automatic random_run(input int count);
    restart();
    ready_percent = 70;
    release_percent = 40;
    fill_spacing = 3;
    fill_extra = 8;
    miss_queue_size = 6;
    for (int number = 0; number < count; number++) begin
      int range;
      if (number % 500 == 499) begin
        drain();
        invalidate();
      end
      range = $urandom_range(1) ? 3 : 10;
      lookup($urandom_range(range - 1), $urandom_range(range - 1), $urandom_range(1), $urandom_range(1));
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(1, 3));
      end
    end
    drain();
    ready_percent = 100;
    release_percent = 100;
    fill_spacing = 1;
    fill_extra = 0;
    miss_queue_size = 8;
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    wait (start);

    begin_case("A");
    for (int gap = 0; gap < 3; gap++) begin
      cold_tile(gap);
    end
    end_case("cold tile");

    begin_case("B");
    for (int gap = 0; gap < 2; gap++) begin
      hit_then_miss(gap);
    end
    end_case("hit then miss in a full set");

    begin_case("eviction");
    for (int gap = 0; gap < 3; gap++) begin
      evicted_hit(gap);
    end
    end_case("hit on a way evicted ahead");

    begin_case("random");
    random_run(RANDOM_FOOTPRINTS);
    end_case($sformatf("%0d footprints", RANDOM_FOOTPRINTS));

    $display("COMPARE_STAGES=%0d: %0d cases passed, %0d failed", STAGES, case_passed, case_failed);
    done = 1'b1;
  end

endmodule
