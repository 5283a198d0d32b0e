--- a/design.json
+++ b/design.json
@@ -70,7 +70,9 @@
       "+test=resets",
       "+test=sets",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=surfaces",
+      "+test=rebind"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/texel_model_pkg.sv
+++ b/model/texel_model_pkg.sv
@@ -39,6 +39,23 @@
     return result;
   endfunction
 
+  // lines that an applied packet makes invalid, and with them every metadata entry
+  typedef struct packed {
+    logic every_line;
+    logic owned_lines;
+  } invalidation_t;
+
+  // Release 1.1 drops the lines that the written surface owns, for the registers that enter a fill.
+  // invalidate_all gives release 1.0's rule, under which every applied write drops every line.
+  function automatic invalidation_t packet_invalidation(int operation, int number, bit invalidate_all);
+    invalidation_t result = '0;
+    if (operation == OP_INVALIDATE || (operation == OP_WRITE && invalidate_all))
+      result.every_line = 1'b1;
+    else if (operation == OP_WRITE && (number == REGISTER_BASE || number == REGISTER_META || number == REGISTER_CLEAR))
+      result.owned_lines = 1'b1;
+    return result;
+  endfunction
+
   function automatic int minimum(int a, int b);
     return a < b ? a : b;
   endfunction
@@ -179,6 +196,11 @@
       end
     endfunction
 
+    // after the bench rewrites the memory image
+    function void forget_tiles();
+      decoded.delete();
+    endfunction
+
     function tile_content tile(logic [31:0] tile_address, int code);
       logic [35:0] key = {code[3:0], tile_address};
       tile_content content;
--- a/tb/texel_cache_tb.sv
+++ b/tb/texel_cache_tb.sv
@@ -29,6 +29,7 @@
   localparam logic [7:0] FLAG_MUST_FETCH = 8'h08;
   localparam logic [7:0] FLAG_NEW_STATE = 8'h10;
   localparam logic [7:0] FLAG_PROBE = 8'h20;
+  localparam logic [7:0] FLAG_OWNER_TEXELS = 8'h40;
 
   // response modes
   localparam int READY_HIGH = 0;
@@ -298,6 +299,19 @@
   int walk_v[16];
   replacement_model replacement;
 
+  // release 1.1 invalidation by surface
+  localparam int SURFACE_SHARED = 11;
+  localparam int SURFACE_SHARER = 12;
+  localparam int SURFACE_ZERO = 13;
+  localparam int REBIND_PERIOD = 10000;
+  localparam int REBIND_WARM = 10000;
+  localparam int REBIND_WINDOW = 100000;
+  bit invalidate_all;
+  bit pending_drop;
+  int pending_surface;
+  bit [15:0] line_owners[logic [35:0]];
+  bit drop_window[logic [35:0]];
+
   function automatic void fail(string text);
     errors += 1;
     $display("error: %0.1f ns edge %0d: %s", $realtime, core_edge, text);
@@ -413,7 +427,7 @@
     e.accepted = core_edge;
     e.epoch = epoch;
     e.window = packet_pending ? pending_window : -1;
-    e.unchecked = stale || in_window;
+    e.unchecked = stale || in_window || (request.flags & FLAG_OWNER_TEXELS) != 0;
     e.hit_phase = (request.flags & FLAG_HIT_PHASE) != 0;
     e.measure_decode = (request.flags & FLAG_MEASURE_DECODE) != 0;
     e.decode_chain = (request.flags & FLAG_DECODE_CHAIN) != 0;
@@ -476,9 +490,12 @@
     e.sure_hit = e.candidates == 1 && !stale && !l2_loose && !pending_invalidate && !in_window &&
                  e.lines.size() > 0;
     foreach (e.lines[i]) begin
-      if (!filled_line.exists(e.lines[i]) || seen_count[e.lines[i][35:32]] > 2) e.sure_hit = 0;
+      if (!filled_line.exists(e.lines[i]) || seen_count[e.lines[i][35:32]] > 2 || owner_may_drop(e.lines[i]))
+        e.sure_hit = 0;
     end
     e.measure_hit = e.sure_hit && expected.size() == 0;
+    foreach (e.lines[i]) note_line(e.lines[i], surface, 1);
+    if (e.candidates > 1) note_candidates(e, candidate[0], candidate[1]);
 
     foreach (e.lines[i]) begin
       if (!seen_line.exists(e.lines[i])) begin
@@ -490,20 +507,77 @@
     return e;
   endfunction
 
+  // line owners
+  // line_owners holds every surface that may own a line that may be present: a footprint that finds the line absent
+  // sets it, and one that cannot be sure of it adds its own surface.
+
+  function automatic bit owner_may_drop(logic [35:0] line);
+    return packet_pending && pending_drop && line_owners.exists(line) && line_owners[line][pending_surface];
+  endfunction
+
+  // counted is 0 for lines that no expectation lists, which this call counts as seen
+  function automatic void note_line(logic [35:0] line, int surface, bit counted);
+    bit [15:0] mask = 16'(1) << surface;
+    bit present = filled_line.exists(line) && seen_count[line[35:32]] <= 2 && !owner_may_drop(line);
+    if (!seen_line.exists(line)) line_owners[line] = mask;
+    else if (!line_owners.exists(line)) line_owners[line] = '1;
+    else if (!present) line_owners[line] |= mask;
+    if (packet_pending && pending_drop) drop_window[line] = 1;
+    if (!counted) begin
+      if (!seen_line.exists(line)) begin
+        seen_line[line] = 1;
+        seen_count[line[35:32]] += 1;
+      end
+      if (pending_invalidate) window_lines.push_back(line);
+    end
+  endfunction
+
+  // A footprint with two candidate descriptors lists no line, but it allocates under one of them.
+  function automatic void note_candidates(expectation e, descriptor_t first, descriptor_t second);
+    descriptor_t candidate[2] = '{first, second};
+    foreach (candidate[c]) begin
+      footprint_t place = place_footprint(candidate[c], e.u, e.v);
+      for (int k = 0; k < 4; k++)
+        if (!is_loose_tile(place[k].tile_address)) note_line({place[k].set, place[k].tile_address}, e.surface, 0);
+    end
+  endfunction
+
+  // The drop has been applied: lines that the surface may own are no longer known to be filled, and those that it
+  // owned for sure and that no footprint touched since the send are absent. Their seen count stays, because a refill
+  // can take another way.
+  function automatic void drop_commits();
+    bit [15:0] mask = 16'(1) << pending_surface;
+    logic [35:0] owned[$];
+    foreach (line_owners[line]) if ((line_owners[line] & mask) != 0) owned.push_back(line);
+    foreach (owned[i]) begin
+      filled_line.delete(owned[i]);
+      if (!drop_window.exists(owned[i])) begin
+        line_owners[owned[i]] &= ~mask;
+        if (line_owners[owned[i]] == 0) begin
+          line_owners.delete(owned[i]);
+          seen_line.delete(owned[i]);
+        end
+      end
+    end
+    drop_window.delete();
+    if (invalidate_send_edge > meta_bound) meta_bound = invalidate_send_edge;
+  endfunction
+
   // configuration events
 
   function automatic void begin_packet(packet_t packet);
     int operation = int'(packet.word0[15:12]);
     int surface = int'(packet.word0[11:8]);
     int number = int'(packet.word0[2:0]);
+    invalidation_t effect = packet_invalidation(operation, number, invalidate_all);
     window_counter += 1;
     pending_window = window_counter;
     if (trace) $display("trace %0d: packet %04h %04h %04h sent", core_edge, packet.word0, packet.word1, packet.word2);
     proposed = applied;
     if (operation == OP_WRITE) proposed[surface] = write_register(applied[surface], number, {packet.word2, packet.word1});
 
-    // an applied write invalidates like an invalidate packet
-    if (operation == OP_WRITE || operation == OP_INVALIDATE) begin
+    // an invalidate, and under release 1.0's rule every write, drops every line
+    if (effect.every_line) begin
       packet_pending = 1;
       pending_invalidate = 1;
       invalidate_send_edge = core_edge;
@@ -511,6 +585,13 @@
       filled_line.delete();
       window_lines.delete();
     end
+    if (operation == OP_WRITE && !effect.every_line) packet_pending = 1;
+    pending_drop = effect.owned_lines;
+    pending_surface = surface;
+    if (effect.owned_lines) begin
+      invalidate_send_edge = core_edge;
+      drop_window.delete();
+    end
   endfunction
 
   function automatic void commit_packet();
@@ -533,8 +614,10 @@
       if (invalidate_send_edge > meta_bound) meta_bound = invalidate_send_edge;
       if (ring_low_clk == 0 && ring_rst_n === 1'b1) stale = 0;
     end
+    if (pending_drop) drop_commits();
     packet_pending = 0;
     pending_invalidate = 0;
+    pending_drop = 0;
   endfunction
 
   function automatic void ring_reset_begins();
@@ -596,6 +679,7 @@
     epoch += 1;
     filled_line.delete();
     seen_line.delete();
+    line_owners.delete();
     for (int s = 0; s < 16; s++) seen_count[s] = 0;
     window_lines.delete();
     if (core_edge > meta_bound) meta_bound = core_edge;
@@ -625,6 +709,7 @@
     epoch += 1;
     filled_line.delete();
     seen_line.delete();
+    line_owners.delete();
     for (int s = 0; s < 16; s++) seen_count[s] = 0;
     window_lines.delete();
     if (ring_low_clk == 0 && ring_rst_n === 1'b1 && !pending_invalidate) begin
@@ -1678,14 +1763,12 @@
       if (!uniform) fail($sformatf("finding R14: footprint across tiles 22 and 23 after the write is not all %08h", blue));
     end
 
-    // tiles with sectors are fetched again after a write to another surface
+    // tiles with sectors after a write to another surface, fetched again only under release 1.0's rule
     send_inside(SURFACE_SETS, 0, 0);
     send_inside(SURFACE_SETS, 4, 0);
     drain();
     ring_write(12, REGISTER_CLEAR, 32'h0F0F_F0F0);
-    send_inside(SURFACE_SETS, 0, 0, 0, FLAG_MUST_FETCH);
-    send_inside(SURFACE_SETS, 4, 0, 0, FLAG_MUST_FETCH);
-    drain();
+    for (int tx = 0; tx < 8; tx += 4) expect_kept("write to another surface", SURFACE_SETS, tx, 0);
     ring_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
   endtask
 
@@ -2871,6 +2954,557 @@
     end
   endtask
 
+  // release 1.1 cases
+  // The cases are lists of steps that run_steps carries out, so that each task is called from one place. Every
+  // call of a task is compiled inline, and the bench grows with each one.
+
+  localparam int STEP_READ = 0;
+  localparam int STEP_HIT = 1;
+  localparam int STEP_REFETCH = 2;
+  localparam int STEP_KEPT = 3;
+  localparam int STEP_TEXELS = 4;
+  localparam int STEP_WRITE = 5;
+  localparam int STEP_INVALIDATE = 6;
+  localparam int STEP_CONFIGURE = 7;
+  localparam int STEP_CORE_RESET = 8;
+  localparam int STEP_RING_RESET = 9;
+  localparam int STEP_REWRITE = 10;
+  localparam int STEP_DRAIN_WRITE = 11;
+  localparam int STEP_BUSY_RING_RESET = 12;
+  localparam int STEP_HELD_RING_RESET = 13;
+  localparam int STEP_RESET_WRITE = 14;
+
+  typedef struct {
+    int kind;
+    string label;
+    int surface;
+    int tx;
+    int ty;
+    logic [31:0] value;
+    logic [7:0] flags;
+  } step_t;
+
+  step_t steps[$];
+
+  function automatic void add_step(int kind, string label, int surface = 0, int tx = 0, int ty = 0,
+                                   logic [31:0] value = 0, logic [7:0] flags = 8'h00);
+    step_t step;
+    step.kind = kind;
+    step.label = label;
+    step.surface = surface;
+    step.tx = tx;
+    step.ty = ty;
+    step.value = value;
+    step.flags = flags;
+    steps.push_back(step);
+  endfunction
+
+  function automatic void step_read(int surface, int tx, int ty);
+    add_step(STEP_READ, "", surface, tx, ty);
+  endfunction
+
+  function automatic void step_write(int surface, int number, logic [31:0] value);
+    add_step(STEP_WRITE, "", surface, number, 0, value);
+  endfunction
+
+  // one footprint inside tile (tx, ty), the same texels each time
+  function automatic void send_tile(int surface, int tx, int ty, logic [7:0] flags = 8'h00);
+    send(surface, 8 * tx + 2, 8 * ty + 3, 0, flags);
+  endfunction
+
+  task automatic read_tile(int surface, int tx, int ty, logic [7:0] flags = 8'h00);
+    drain();
+    probe_clear();
+    send_tile(surface, tx, ty, FLAG_PROBE | flags);
+    drain();
+  endtask
+
+  // A hit is answered hit_edges after it is accepted and makes no l2 request.
+  task automatic expect_hit(string label, int surface, int tx, int ty, logic [7:0] flags);
+    longint requests_before;
+    drain();
+    requests_before = l2_requests;
+    read_tile(surface, tx, ty, flags);
+    if (l2_requests != requests_before)
+      fail($sformatf("%s: surface %0d tile (%0d, %0d) made %0d l2 requests, expected a hit", label, surface, tx, ty,
+                     l2_requests - requests_before));
+    if (probes_seen(1, label) && probe_loaded[0] - probe_accepted[0] != hit_edges)
+      fail($sformatf("%s: surface %0d tile (%0d, %0d) answered in %0d edges, expected a hit in %0d", label, surface,
+                     tx, ty, probe_loaded[0] - probe_accepted[0], hit_edges));
+  endtask
+
+  // A refetch is a miss that requests the tile unless it is cleared, and that uses metadata requested since the last
+  // event that dropped the metadata entries.
+  task automatic expect_refetch(string label, int surface, int tx, int ty, logic [7:0] flags);
+    descriptor_t d = applied[surface];
+    footprint_t place = place_footprint(d, 8 * tx + 2, 8 * ty + 3);
+    logic [31:0] tile_address = place[0].tile_address;
+    logic [34:0] meta = metadata_sector(d, place[0].tile_index);
+    int code = model.metadata_code(d, place[0].tile_index);
+    longint bound;
+    read_tile(surface, tx, ty, flags);
+    bound = meta_epoch_edge > meta_bound ? meta_epoch_edge : meta_bound;
+    if (!probes_seen(1, label)) return;
+    if (probe_loaded[0] - probe_accepted[0] <= hit_edges)
+      fail($sformatf("%s: surface %0d tile (%0d, %0d) answered in %0d edges, expected a refetch", label, surface, tx,
+                     ty, probe_loaded[0] - probe_accepted[0]));
+    if (code != CODE_CLEARED && (!tile_last_request.exists(tile_address) ||
+                                 tile_last_request[tile_address] < probe_accepted[0]))
+      fail($sformatf("%s: tile %08h not fetched again", label, tile_address));
+    if (!meta_last_request.exists(meta) || meta_last_request[meta] < bound)
+      fail($sformatf("%s: tile %08h filled without requesting metadata sector %09h since edge %0d", label,
+                     tile_address, meta, bound));
+  endtask
+
+  // a line that release 1.1 keeps and release 1.0 drops
+  task automatic expect_kept(string label, int surface, int tx, int ty, logic [7:0] flags = 8'h00);
+    if (invalidate_all) expect_refetch(label, surface, tx, ty, flags);
+    else expect_hit(label, surface, tx, ty, flags);
+  endtask
+
+  function automatic void expect_texels(string label, logic [31:0] value);
+    if (probe_texels.size() != 1) return;
+    for (int k = 0; k < 4; k++)
+      if (probe_texels[0][32*k +: 32] !== value)
+        fail($sformatf("%s: texels %s, expected all %08h", label, texel_text(probe_texels[0]), value));
+  endfunction
+
+  // surface 2 written at BASE, META and CLEAR: surface 1 keeps its tiles, surface 2 refetches its own
+  function automatic void other_surface_writes();
+    logic [31:0] values[3] = '{target[SURFACE_ODD].base, target[SURFACE_ODD].meta, 32'h1F2E_3D4C};
+    int numbers[3] = '{REGISTER_BASE, REGISTER_META, REGISTER_CLEAR};
+    add_step(STEP_INVALIDATE, "");
+    step_read(SURFACE_MAIN, 4, 8);
+    step_read(SURFACE_MAIN, 5, 9);
+    step_read(SURFACE_ODD, 0, 0);
+    step_read(SURFACE_ODD, 4, 2);
+    foreach (numbers[i]) begin
+      string label = $sformatf("write to register %0d of surface %0d", numbers[i], SURFACE_ODD);
+      step_write(SURFACE_ODD, numbers[i], values[i]);
+      add_step(STEP_KEPT, label, SURFACE_MAIN, 4, 8);
+      add_step(STEP_KEPT, label, SURFACE_MAIN, 5, 9);
+      add_step(STEP_REFETCH, label, SURFACE_ODD, 0, 0);
+    end
+    add_step(STEP_REFETCH, "new clear color", SURFACE_ODD, 4, 2);
+    add_step(STEP_TEXELS, "new clear color", 0, 0, 0, values[2]);
+    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
+  endfunction
+
+  // SIZE, PITCH and registers 5 to 7 of surface 1 keep its tiles, also those that a narrower size leaves outside
+  function automatic void own_size_pitch_writes();
+    descriptor_t d = target[SURFACE_MAIN];
+    add_step(STEP_INVALIDATE, "");
+    step_read(SURFACE_MAIN, 0, 0);
+    step_read(SURFACE_MAIN, 1, 0);
+    step_read(SURFACE_MAIN, 4, 8);
+    step_read(SURFACE_MAIN, 5, 9);
+    step_write(SURFACE_MAIN, REGISTER_SIZE, {2'b00, d.height_m1, 2'b00, 14'd63});
+    add_step(STEP_KEPT, "narrower SIZE", SURFACE_MAIN, 4, 8);
+    step_write(SURFACE_MAIN, REGISTER_SIZE, {2'b00, d.height_m1, 2'b00, 14'd31});
+    step_read(SURFACE_MAIN, 5, 9);
+    step_write(SURFACE_MAIN, REGISTER_SIZE, size_word(d));
+    add_step(STEP_KEPT, "SIZE narrowed past the tile and back", SURFACE_MAIN, 5, 9);
+    step_write(SURFACE_MAIN, REGISTER_PITCH, 32'd24);
+    add_step(STEP_KEPT, "new PITCH, row 0", SURFACE_MAIN, 0, 0);
+    step_read(SURFACE_MAIN, 4, 8);
+    step_write(SURFACE_MAIN, REGISTER_PITCH, {20'd0, d.pitch});
+    add_step(STEP_KEPT, "PITCH written back", SURFACE_MAIN, 4, 8);
+    step_write(SURFACE_MAIN, 5, 32'hFFFF_FFFF);
+    step_write(SURFACE_MAIN, 7, 32'h0000_0001);
+    add_step(STEP_KEPT, "registers 5 and 7", SURFACE_MAIN, 1, 0);
+  endfunction
+
+  // CLEAR, BASE and META of a surface drop its own tiles, which come back under the new descriptor. The moved tiles
+  // are ones whose texels differ between the two bases, so that the scoreboard tells the bases apart.
+  function automatic void own_descriptor_writes();
+    logic [31:0] blue = 32'hFFFF_0000;
+    descriptor_t moved_to = target[SURFACE_MAIN];
+    int xs[$];
+    int ys[$];
+    moved_to.base = alternate[SURFACE_MAIN].base;
+    for (int ty = 8; ty < 12; ty++)
+      for (int tx = 4; tx < 8; tx++) begin
+        footprint_t old_place = place_footprint(target[SURFACE_MAIN], 8 * tx + 2, 8 * ty + 3);
+        footprint_t new_place = place_footprint(moved_to, 8 * tx + 2, 8 * ty + 3);
+        logic [31:0] old_value;
+        logic [31:0] new_value;
+        bit cleared;
+        bit old_specified;
+        bit new_specified;
+        model.texel_value(target[SURFACE_MAIN], old_place[0], old_value, cleared, old_specified);
+        model.texel_value(moved_to, new_place[0], new_value, cleared, new_specified);
+        if (old_specified && new_specified && old_value != new_value && xs.size() < 2) begin
+          xs.push_back(tx);
+          ys.push_back(ty);
+        end
+      end
+    if (xs.size() < 2) fail("bench: fewer than two window tiles differ between the two bases");
+    add_step(STEP_INVALIDATE, "");
+    step_read(SURFACE_ODD, 4, 2);
+    foreach (xs[i]) step_read(SURFACE_MAIN, xs[i], ys[i]);
+    step_write(SURFACE_ODD, REGISTER_CLEAR, blue);
+    add_step(STEP_REFETCH, "CLEAR written", SURFACE_ODD, 4, 2);
+    add_step(STEP_TEXELS, "CLEAR written", 0, 0, 0, blue);
+    step_write(SURFACE_MAIN, REGISTER_BASE, moved_to.base);
+    foreach (xs[i]) add_step(STEP_REFETCH, "BASE moved", SURFACE_MAIN, xs[i], ys[i]);
+    step_write(SURFACE_MAIN, REGISTER_META, target[SURFACE_MAIN].meta);
+    add_step(STEP_REFETCH, "META written with its own value", SURFACE_MAIN, xs[0], ys[0]);
+    step_write(SURFACE_MAIN, REGISTER_BASE, target[SURFACE_MAIN].base);
+    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
+  endfunction
+
+  // Tiles and metadata of surface 7 are rewritten with the cache idle, and then a CLEAR write is applied. Tile 3
+  // turns from compressed to cleared, 21 from cleared to compressed, 22 keeps raw with new rows, 23 from reserved to
+  // compressed and 0 keeps compressed with new sectors.
+  int rewritten_tiles[5] = '{3, 21, 22, 23, 0};
+  int rewritten_codes[5] = '{CODE_CLEARED, 2, CODE_RAW, 5, 3};
+
+  function automatic void rewrite_memory();
+    descriptor_t d = target[SURFACE_FILLS];
+    foreach (rewritten_tiles[i])
+      builder.tile(d.meta, 22'(rewritten_tiles[i]), d.base + rewritten_tiles[i], rewritten_codes[i], 0);
+    model.forget_tiles();
+  endfunction
+
+  function automatic void rewritten_memory();
+    logic [31:0] color = 32'h8040_2010;
+    add_step(STEP_INVALIDATE, "");
+    foreach (rewritten_tiles[i]) step_read(SURFACE_FILLS, rewritten_tiles[i] % 16, rewritten_tiles[i] / 16);
+    add_step(STEP_REWRITE, "");
+    step_write(SURFACE_FILLS, REGISTER_CLEAR, color);
+    foreach (rewritten_tiles[i]) begin
+      string label = $sformatf("tile %0d rewritten to code %0d", rewritten_tiles[i], rewritten_codes[i]);
+      add_step(STEP_REFETCH, label, SURFACE_FILLS, rewritten_tiles[i] % 16, rewritten_tiles[i] / 16);
+      if (rewritten_codes[i] == CODE_CLEARED) add_step(STEP_TEXELS, label, 0, 0, 0, color);
+    end
+    step_write(SURFACE_FILLS, REGISTER_CLEAR, target[SURFACE_FILLS].clear);
+  endfunction
+
+  // Surfaces 11 and 12 cover the tiles of surface 6. Whichever missed first owns a line, and only a write to the
+  // owner's BASE, META or CLEAR drops it.
+  function automatic void shared_tiles();
+    int xs[3] = '{1, 13, 6};
+    int ys[3] = '{0, 1, 2};
+    logic [31:0] red = 32'hFF00_00FF;
+    logic [31:0] green = 32'hFF00_FF00;
+    add_step(STEP_INVALIDATE, "");
+    foreach (xs[i]) add_step(STEP_REFETCH, "first miss of surface 12", SURFACE_SHARER, xs[i], ys[i]);
+    foreach (xs[i]) add_step(STEP_HIT, "surface 11 on lines of surface 12", SURFACE_SHARED, xs[i], ys[i]);
+
+    step_write(SURFACE_SHARED, REGISTER_CLEAR, target[SURFACE_SHARED].clear);
+    foreach (xs[i]) begin
+      add_step(STEP_KEPT, "CLEAR of the reader written", SURFACE_SHARED, xs[i], ys[i]);
+      add_step(STEP_HIT, "CLEAR of the reader written", SURFACE_SHARER, xs[i], ys[i]);
+    end
+    step_write(SURFACE_SHARER, REGISTER_BASE, target[SURFACE_SHARER].base);
+    foreach (xs[i]) begin
+      add_step(STEP_REFETCH, "BASE of the owner written", SURFACE_SHARED, xs[i], ys[i]);
+      add_step(STEP_HIT, "BASE of the owner written", SURFACE_SHARER, xs[i], ys[i]);
+    end
+    step_write(SURFACE_SHARER, REGISTER_META, target[SURFACE_SHARER].meta);
+    foreach (xs[i]) begin
+      add_step(STEP_KEPT, "META of the former owner written", SURFACE_SHARER, xs[i], ys[i]);
+      add_step(STEP_HIT, "META of the former owner written", SURFACE_SHARED, xs[i], ys[i]);
+    end
+    step_write(SURFACE_SHARED, REGISTER_CLEAR, target[SURFACE_SHARED].clear);
+    foreach (xs[i]) add_step(STEP_REFETCH, "CLEAR of the new owner written", SURFACE_SHARER, xs[i], ys[i]);
+
+    // Tile (13, 1) is cleared. With two clear colors a hit returns the owner's color, against the rule that shared
+    // tiles share the clear color, so the scoreboard leaves these texels to the case.
+    add_step(STEP_INVALIDATE, "");
+    step_write(SURFACE_SHARED, REGISTER_CLEAR, red);
+    step_write(SURFACE_SHARER, REGISTER_CLEAR, green);
+    add_step(STEP_REFETCH, "owner's color", SURFACE_SHARER, 13, 1);
+    add_step(STEP_TEXELS, "owner's color, owner", 0, 0, 0, green);
+    add_step(STEP_HIT, "owner's color", SURFACE_SHARED, 13, 1, 0, FLAG_OWNER_TEXELS);
+    add_step(STEP_TEXELS, "owner's color, reader", 0, 0, 0, green);
+    step_write(SURFACE_SHARED, REGISTER_CLEAR, red);
+    add_step(STEP_KEPT, "owner's color, reader's CLEAR written", SURFACE_SHARED, 13, 1, 0, FLAG_OWNER_TEXELS);
+    add_step(STEP_TEXELS, "owner's color, reader's CLEAR written", 0, 0, 0, invalidate_all ? red : green);
+    step_write(SURFACE_SHARER, REGISTER_CLEAR, green);
+    add_step(STEP_REFETCH, "owner's color, owner's CLEAR written", SURFACE_SHARED, 13, 1);
+    add_step(STEP_TEXELS, "owner's color, owner's CLEAR written", 0, 0, 0, red);
+    add_step(STEP_HIT, "owner's color, new owner", SURFACE_SHARER, 13, 1, 0, FLAG_OWNER_TEXELS);
+    add_step(STEP_TEXELS, "owner's color, new owner", 0, 0, 0, red);
+    step_write(SURFACE_SHARED, REGISTER_CLEAR, target[SURFACE_SHARED].clear);
+    step_write(SURFACE_SHARER, REGISTER_CLEAR, target[SURFACE_SHARER].clear);
+  endfunction
+
+  // A CLEAR write to surface 2 arrives while footprints on its cleared tile wait behind a slow miss. Those accepted
+  // before req_ready falls read the old color, the rest the new one.
+  logic [31:0] drain_colors[2] = '{32'hFF00_00FF, 32'hFFFF_0000};
+
+  task automatic write_during_drain();
+    longint mark;
+    int sent_before;
+    longint fall_edge;
+    int waited = 0;
+    int reads[2] = '{0, 0};
+    set_l2(60, 60, 1, 1);
+    probe_clear();
+    mark = accepted_count;
+    send_tile(SURFACE_MAIN, 6, 10);
+    for (int i = 0; i < 40; i++) begin
+      send_tile(SURFACE_ODD, 4, 2, FLAG_PROBE);
+      send_tile(SURFACE_MAIN, 4, 8);
+    end
+    wait_accepted(mark, 2);
+    sent_before = ring_sent;
+    ring_queue.push_back(write_packet(SURFACE_ODD, REGISTER_CLEAR, drain_colors[1]));
+    while (ring_sent == sent_before) cycles(1);
+    while (req_ready === 1'b1 && waited < 2000) begin
+      cycles(1);
+      waited += 1;
+    end
+    fall_edge = core_edge + 1;
+    drain();
+    set_l2(4, 12, 1, 8);
+    if (!probes_seen(40, "write during a drain")) return;
+    foreach (probe_texels[i]) begin
+      int state = probe_accepted[i] < fall_edge ? 0 : 1;
+      for (int k = 0; k < 4; k++)
+        if (probe_texels[i][32*k +: 32] !== drain_colors[state])
+          fail($sformatf("write during a drain: footprint accepted at edge %0d, req_ready fell at edge %0d, read %s",
+                         probe_accepted[i], fall_edge, texel_text(probe_texels[i])));
+      reads[state] += 1;
+    end
+    $display("note: write during a drain: %0d footprints accepted before req_ready fell at edge %0d, %0d after",
+             reads[0], fall_edge, reads[1]);
+    if (reads[0] == 0 || reads[1] == 0) fail("write during a drain: the write did not fall between footprints");
+  endtask
+
+  function automatic void drain_write();
+    add_step(STEP_INVALIDATE, "");
+    step_write(SURFACE_ODD, REGISTER_CLEAR, drain_colors[0]);
+    step_read(SURFACE_ODD, 4, 2);
+    step_read(SURFACE_MAIN, 4, 8);
+    step_read(SURFACE_MAIN, 5, 9);
+    add_step(STEP_DRAIN_WRITE, "");
+    add_step(STEP_KEPT, "write during a drain", SURFACE_MAIN, 5, 9);
+    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
+  endfunction
+
+  // A slow miss keeps the cache busy across a ring reset, so that the flush and a write sent at the first allowed
+  // ring edge are applied at the same edge.
+  task automatic busy_ring_reset();
+    set_l2(150, 150, 1, 1);
+    send_tile(SURFACE_MAIN, 6, 9);
+    while (beats.size() == 0) cycles(1);
+    ring_reset(4, 0);
+    ring_queue.push_back(write_packet(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear));
+    while (ring_high_clk == 0) cycles(1);
+    drain();
+    set_l2(4, 12, 1, 8);
+    $display("note: ring reset around a write: released at edge %0d, flushed at edge %0d", ring_release_edge,
+             flush_edge);
+  endtask
+
+  // a write held in the ring node at the ring reset is dropped
+  task automatic held_ring_reset();
+    set_l2(100, 100, 1, 1);
+    send_tile(SURFACE_MAIN, 7, 9);
+    while (beats.size() == 0) cycles(1);
+    ring_queue.push_back(write_packet(SURFACE_ODD, REGISTER_CLEAR, 32'h0BAD_0BAD));
+    while (!(ring_busy && ring_words_driven == 3)) ring_cycles(1);
+    ring_reset(4, 0);
+    drain();
+    set_l2(4, 12, 1, 8);
+  endtask
+
+  // Surface 13 has zero BASE, META and CLEAR, so that programming it after a ring reset writes only SIZE and PITCH
+  // and drops nothing. Its tiles can then be refetched only through the flush.
+  function automatic void ring_resets_around_writes();
+    add_step(STEP_INVALIDATE, "");
+    step_read(SURFACE_ZERO, 1, 0);
+    step_read(SURFACE_ZERO, 2, 0);
+    step_write(SURFACE_ZERO, REGISTER_SIZE, size_word(target[SURFACE_ZERO]));
+    add_step(STEP_KEPT, "SIZE of surface 13 written", SURFACE_ZERO, 1, 0);
+    add_step(STEP_RING_RESET, "", 0, 4);
+    add_step(STEP_CONFIGURE, "");
+    add_step(STEP_REFETCH, "ring reset after a write", SURFACE_ZERO, 1, 0);
+    add_step(STEP_REFETCH, "ring reset after a write", SURFACE_ZERO, 2, 0);
+
+    // before an applied write, which then drops nothing of surface 13
+    add_step(STEP_RING_RESET, "", 0, 5);
+    add_step(STEP_CONFIGURE, "");
+    add_step(STEP_REFETCH, "ring reset before a write", SURFACE_ZERO, 2, 0);
+    step_read(SURFACE_ODD, 0, 0);
+    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
+    add_step(STEP_KEPT, "ring reset before a write", SURFACE_ZERO, 2, 0);
+    add_step(STEP_REFETCH, "ring reset before a write", SURFACE_ODD, 0, 0);
+
+    step_read(SURFACE_ZERO, 1, 0);
+    add_step(STEP_BUSY_RING_RESET, "");
+    add_step(STEP_CONFIGURE, "");
+    add_step(STEP_REFETCH, "ring reset around a write", SURFACE_ZERO, 1, 0);
+
+    step_read(SURFACE_ZERO, 2, 0);
+    add_step(STEP_HELD_RING_RESET, "");
+    add_step(STEP_CONFIGURE, "");
+    add_step(STEP_REFETCH, "packet dropped by a ring reset", SURFACE_ZERO, 2, 0);
+    add_step(STEP_REFETCH, "packet dropped by a ring reset", SURFACE_ODD, 4, 2);
+  endfunction
+
+  // the write is applied while the core is in reset and comes back before the reset ends
+  task automatic reset_write(int surface, int number, logic [31:0] value);
+    fork
+      core_reset(400);
+    join_none
+    while (core_low < 4) cycles(1);
+    ring_write(surface, number, value);
+    if (rst_n !== 1'b0) fail("core reset ended before the write came back");
+    while (rst_n !== 1'b1) cycles(1);
+  endtask
+
+  function automatic void core_resets_around_writes();
+    logic [31:0] blue = 32'hFFFF_0000;
+    add_step(STEP_INVALIDATE, "");
+    step_read(SURFACE_MAIN, 4, 8);
+    step_read(SURFACE_ODD, 0, 0);
+    add_step(STEP_CORE_RESET, "", 0, 5);
+    step_write(SURFACE_ODD, REGISTER_SIZE, size_word(target[SURFACE_ODD]));
+    add_step(STEP_REFETCH, "core reset before a write", SURFACE_MAIN, 4, 8);
+    add_step(STEP_REFETCH, "core reset before a write", SURFACE_ODD, 0, 0);
+    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
+    add_step(STEP_KEPT, "core reset before a write", SURFACE_MAIN, 4, 8);
+
+    step_read(SURFACE_ODD, 0, 0);
+    step_write(SURFACE_ODD, REGISTER_SIZE, size_word(target[SURFACE_ODD]));
+    add_step(STEP_KEPT, "SIZE written before a core reset", SURFACE_ODD, 0, 0);
+    add_step(STEP_CORE_RESET, "", 0, 6);
+    add_step(STEP_REFETCH, "core reset after a write", SURFACE_MAIN, 4, 8);
+    add_step(STEP_REFETCH, "core reset after a write", SURFACE_ODD, 0, 0);
+
+    step_read(SURFACE_ODD, 4, 2);
+    add_step(STEP_RESET_WRITE, "", SURFACE_ODD, REGISTER_CLEAR, 0, blue);
+    add_step(STEP_REFETCH, "write during a core reset", SURFACE_ODD, 4, 2);
+    add_step(STEP_TEXELS, "write during a core reset", 0, 0, 0, blue);
+    add_step(STEP_REFETCH, "write during a core reset", SURFACE_MAIN, 4, 8);
+    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
+  endfunction
+
+  task automatic run_steps(int surfaces[$]);
+    foreach (steps[i]) begin
+      step_t step = steps[i];
+      int kind = step.kind;
+      if (kind == STEP_KEPT) kind = invalidate_all ? STEP_REFETCH : STEP_HIT;
+      case (kind)
+        STEP_READ: read_tile(step.surface, step.tx, step.ty);
+        STEP_HIT: expect_hit(step.label, step.surface, step.tx, step.ty, step.flags);
+        STEP_REFETCH: expect_refetch(step.label, step.surface, step.tx, step.ty, step.flags);
+        STEP_TEXELS: expect_texels(step.label, step.value);
+        STEP_WRITE: ring_write(step.surface, step.tx, step.value);
+        STEP_INVALIDATE: ring_invalidate();
+        STEP_CONFIGURE: configure(surfaces);
+        STEP_CORE_RESET: core_reset(step.tx);
+        STEP_RING_RESET: begin
+          ring_reset(step.tx, 0);
+          drain();
+        end
+        STEP_REWRITE: rewrite_memory();
+        STEP_DRAIN_WRITE: write_during_drain();
+        STEP_BUSY_RING_RESET: busy_ring_reset();
+        STEP_HELD_RING_RESET: held_ring_reset();
+        STEP_RESET_WRITE: reset_write(step.surface, step.tx, step.value);
+        default: fail($sformatf("bench: step kind %0d", kind));
+      endcase
+    end
+    steps.delete();
+  endtask
+
+  task automatic test_surfaces();
+    int surfaces[$] = '{SURFACE_MAIN, SURFACE_ODD, SURFACE_FILLS, SURFACE_SHARED, SURFACE_SHARER, SURFACE_ZERO};
+    descriptor_t zero = '0;
+    zero.width_m1 = 31;
+    zero.height_m1 = 7;
+    zero.pitch = 4;
+    target[SURFACE_SHARED] = target[SURFACE_SETS];
+    target[SURFACE_SHARER] = target[SURFACE_SETS];
+    target[SURFACE_ZERO] = zero;
+
+    // tile 1 raw, so that surface 13 reads two raw tiles at addresses 1 and 2
+    builder.tile(32'd0, 22'd1, 32'd1, CODE_RAW, 0);
+    model.forget_tiles();
+
+    configure(surfaces);
+    set_l2(4, 12, 1, 8);
+    set_ready(READY_HIGH);
+    other_surface_writes();
+    own_size_pitch_writes();
+    own_descriptor_writes();
+    rewritten_memory();
+    shared_tiles();
+    drain_write();
+    ring_resets_around_writes();
+    core_resets_around_writes();
+    run_steps(surfaces);
+  endtask
+
+  // A hit stream on the window of surface 1 while surface 2 is rebound, all five registers, every REBIND_PERIOD
+  // edges. The figure counts responses from the first to the last of the measured window, as the workload's does.
+  task automatic test_rebind();
+    int surfaces[$] = '{SURFACE_MAIN, SURFACE_ODD};
+    descriptor_t layouts[2];
+    logic [7:0] flags = invalidate_all ? 8'h00 : FLAG_HIT_PHASE;
+    longint start;
+    longint next_rebind;
+    longint window_start = -1;
+    longint window_responses;
+    longint window_requests;
+    longint window_packets;
+    longint first_edge = -1;
+    longint measured;
+    longint latencies;
+    int rebinds = 0;
+    int window_rebinds = 0;
+    configure(surfaces);
+    set_l2(20, 20, 8, 8);
+    set_ready(READY_HIGH);
+    warm_window();
+    isolated_hits(4);
+    layouts[0] = target[SURFACE_ODD];
+    layouts[1] = random_descriptor(SURFACE_ODD);
+
+    start = core_edge;
+    next_rebind = start + REBIND_PERIOD / 2;
+    while (core_edge - start < REBIND_WARM + REBIND_WINDOW) begin
+      while (send_queue.size() < 4) send_window(0, flags);
+      if (core_edge >= next_rebind) begin
+        descriptor_t d = layouts[(rebinds + 1) % 2];
+        logic [31:0] values[5] = '{d.base, size_word(d), {20'd0, d.pitch}, d.meta, d.clear};
+        foreach (values[number]) ring_queue.push_back(write_packet(SURFACE_ODD, number, values[number]));
+        rebinds += 1;
+        if (window_start >= 0) window_rebinds += 1;
+        next_rebind += REBIND_PERIOD;
+      end
+      if (window_start < 0 && core_edge - start >= REBIND_WARM) begin
+        window_start = core_edge;
+        window_responses = responses;
+        window_requests = l2_requests;
+        window_packets = ring_packets_checked;
+        latencies = hit_latency_count;
+      end
+      if (window_start >= 0 && first_edge < 0 && responses > window_responses) first_edge = core_edge;
+      cycles(1);
+    end
+    drain();
+    window_responses = responses - window_responses;
+    window_requests = l2_requests - window_requests;
+    window_packets = ring_packets_checked - window_packets;
+    latencies = hit_latency_count - latencies;
+    measured = last_response_edge - first_edge + 1;
+    $display("note: rebind: %0d responses over %0d edges with %0d rebinds (%0d packets), %0d l2 requests, %0d edges lost per packet",
+             window_responses, measured, window_rebinds, window_packets, window_requests,
+             (measured - window_responses) / (window_packets > 0 ? window_packets : 1));
+    $display("FIGURE rebind_texels_per_kcycle %0d", (4000 * window_responses) / measured);
+    if (window_packets != 5 * window_rebinds)
+      fail($sformatf("rebind: %0d packets came back in the window, not %0d", window_packets, 5 * window_rebinds));
+    if (!invalidate_all && window_requests != 0)
+      fail($sformatf("rebind: %0d l2 requests while surface 2 was rebound under a hit stream on surface 1",
+                     window_requests));
+    if (!invalidate_all && latencies < window_packets)
+      fail($sformatf("rebind: %0d hit latencies measured after %0d packets", latencies, window_packets));
+  endtask
 
   initial begin
     logic [63:0] seed_word;
@@ -2885,6 +3519,8 @@
     if (!$value$plusargs("added_stages=%d", added_stages)) added_stages = 0;
     hit_edges = HIT_EDGES + added_stages;
     trace = $test$plusargs("trace");
+    invalidate_all = $test$plusargs("invalidate_all");
+    if (invalidate_all) $display("note: release 1.0's rule, every applied write drops every line");
     ring_period_ns = 5.0;
     clock_high_ps = int'(period_ns * 500.0);
     clock_low_ps = int'(period_ns * 1000.0) - clock_high_ps;
@@ -3042,6 +3678,8 @@
       "resets": test_resets();
       "sets": test_sets();
       "random": test_random();
+      "surfaces": test_surfaces();
+      "rebind": test_rebind();
       default: fail({"unknown test ", test_name});
     endcase
     drain();
