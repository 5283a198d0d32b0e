--- a/model/tile_format_pkg.sv
+++ b/model/tile_format_pkg.sv
@@ -22,6 +22,7 @@
   // ring packets
   localparam int OP_WRITE = 1;
   localparam int OP_INVALIDATE = 2;
+  localparam int OP_INVALIDATE_SURFACE = 3;
   localparam int REGISTER_BASE = 0;
   localparam int REGISTER_SIZE = 1;
   localparam int REGISTER_PITCH = 2;
--- a/model/texel_model_pkg.sv
+++ b/model/texel_model_pkg.sv
@@ -45,7 +45,8 @@
     logic owned_lines;
   } invalidation_t;
 
-  // Release 1.1 drops the lines that the written surface owns, for the registers that enter a fill.
+  // Release 1.1 drops the lines that the written surface owns, for the registers that enter a fill, and release 2.1's
+  // invalidate-surface packet drops them as a BASE write does, whatever its register number.
   // invalidate_all gives release 1.0's rule, under which every applied write drops every line.
   function automatic invalidation_t packet_invalidation(int operation, int number, bit invalidate_all);
     invalidation_t result = '0;
@@ -53,6 +54,8 @@
       result.every_line = 1'b1;
     else if (operation == OP_WRITE && (number == REGISTER_BASE || number == REGISTER_META || number == REGISTER_CLEAR))
       result.owned_lines = 1'b1;
+    else if (operation == OP_INVALIDATE_SURFACE)
+      result.owned_lines = 1'b1;
     return result;
   endfunction
 
--- a/tb/texel_cache_tb.sv
+++ b/tb/texel_cache_tb.sv
@@ -174,6 +174,7 @@
   int ring_high;
   bit ring_reset_acted;
   int ring_packets_checked;
+  packet_t ring_back_packet;
 
   // requester
   request_t send_queue[$];
@@ -592,7 +593,7 @@
       filled_line.delete();
       window_lines.delete();
     end
-    if (operation == OP_WRITE && !effect.every_line) packet_pending = 1;
+    if ((operation == OP_WRITE || operation == OP_INVALIDATE_SURFACE) && !effect.every_line) packet_pending = 1;
     pending_drop = effect.owned_lines;
     pending_surface = surface;
     if (effect.owned_lines) begin
@@ -1186,6 +1187,7 @@
           ring_returned[ring_returned_count] = ring_out_data;
           ring_returned_count += 1;
           if (ring_returned_count == 3) begin
+            ring_back_packet = {ring_returned[2], ring_returned[1], ring_returned[0]};
             if (ring_returned[0] !== ring_current.word0 || ring_returned[1] !== ring_current.word1 ||
                 ring_returned[2] !== ring_current.word2)
               fail($sformatf("ring packet %04h %04h %04h came back as %04h %04h %04h", ring_current.word0,
@@ -2989,6 +2991,16 @@
   localparam int STEP_MARK = 18;
   localparam int STEP_SECTORS = 19;
   localparam int STEP_APPLY_EDGE = 20;
+  localparam int STEP_PACKET = 21;
+  localparam int STEP_BESIDE_MISS = 22;
+  localparam int STEP_REGISTERS = 23;
+  localparam int STEP_SAVE = 24;
+  localparam int STEP_SAME = 25;
+  localparam int STEP_IN_TRAFFIC = 26;
+  localparam int STEP_HELD_AT_RING_RESET = 27;
+  localparam int STEP_AFTER_RING_RESET = 28;
+  localparam int STEP_IN_CORE_RESET = 29;
+  localparam int STEP_HELD_AT_CORE_RESET = 30;
 
   typedef struct {
     int kind;
@@ -2998,6 +3010,7 @@
     int ty;
     logic [31:0] value;
     logic [7:0] flags;
+    packet_t packet;
   } step_t;
 
   step_t steps[$];
@@ -3012,6 +3025,7 @@
     step.ty = ty;
     step.value = value;
     step.flags = flags;
+    step.packet = '0;
     steps.push_back(step);
   endfunction
 
@@ -3651,6 +3665,19 @@
         STEP_MARK: marked_sectors = l2_requests - meta_requests;
         STEP_SECTORS: expect_sectors(step.label, int'(step.value));
         STEP_APPLY_EDGE: apply_edge_trials();
+        STEP_PACKET: begin
+          ring_queue.push_back(step.packet);
+          ring_wait();
+        end
+        STEP_BESIDE_MISS: packet_beside_miss(step.label, step.packet, step.surface, step.tx, step.ty);
+        STEP_REGISTERS: check_registers(step.label);
+        STEP_SAVE: saved_texels = probe_texels.size() == 1 ? probe_texels[0] : 'x;
+        STEP_SAME: expect_same(step.label);
+        STEP_IN_TRAFFIC: packet_in_traffic(step.label, step.packet, step.surface);
+        STEP_HELD_AT_RING_RESET: held_at_ring_reset(step.label, step.packet, step.surface);
+        STEP_AFTER_RING_RESET: after_ring_reset(step.label, step.packet, step.surface);
+        STEP_IN_CORE_RESET: in_core_reset(step.label, step.packet);
+        STEP_HELD_AT_CORE_RESET: held_at_core_reset(step.label, step.packet, step.surface);
         default: fail($sformatf("bench: step kind %0d", kind));
       endcase
     end
@@ -3778,6 +3805,577 @@
       fail($sformatf("rebind: %0d hit latencies measured after %0d packets", latencies, window_packets));
   endtask
 
+  // release 2.1 cases, ring operation 3
+  // Every surface gets a region of its own above tile address 2000_0000, with a cleared tile at (0, 0), raw tiles at
+  // (1, 0), (3, 0) and (3, 3), a compressed tile at (2, 1) and a raw tile under its last texel. Surface 12 lies over
+  // surface 11 four tiles to the right, so that its tile (tx, ty) is tile (tx + 4, ty) of 11, in the same set.
+
+  localparam int SURFACE_UNDER = 11;
+  localparam int SURFACE_OVER = 12;
+
+  logic [127:0] saved_texels;
+
+  function automatic descriptor_t region_descriptor(int surface);
+    descriptor_t d = '0;
+    int tiles_wide;
+    d.width_m1 = 14'(random.between(63, 255));
+    d.height_m1 = 14'(random.between(63, 255));
+    tiles_wide = int'(d.width_m1) / 8 + 1;
+    d.pitch = 12'(tiles_wide + 4 + random.between(0, 16));
+    d.base = 32'h2000_0000 + 32'(surface) * 32'h0100_0000 + (random.next32() & 32'h007F_FFFF);
+    d.meta = 32'h3000_0000 + 32'(surface) * 32'h0100_0000 + (random.next32() & 32'h00FF_FFFF);
+    d.clear = random.next32() | 32'h0100_0000;
+    return d;
+  endfunction
+
+  // Surface 11 must read the tiles of surface 12 with the same codes, through nibbles four tiles on.
+  function automatic void region_tile(int surface, int tx, int ty, int code);
+    descriptor_t d = target[surface];
+    logic [31:0] index = ty * int'(d.pitch) + tx;
+    builder.tile(d.meta, index[21:0], d.base + index, code, 0);
+    if (surface == SURFACE_OVER) begin
+      index += 4;
+      builder.set_code(target[SURFACE_UNDER].meta, index[21:0], code);
+    end
+  endfunction
+
+  function automatic void place_regions();
+    for (int s = 0; s < 16; s++) target[s] = region_descriptor(s);
+    target[SURFACE_OVER].base = target[SURFACE_UNDER].base + 4;
+    target[SURFACE_OVER].width_m1 = target[SURFACE_UNDER].width_m1;
+    target[SURFACE_OVER].height_m1 = target[SURFACE_UNDER].height_m1;
+    target[SURFACE_OVER].pitch = target[SURFACE_UNDER].pitch;
+    target[SURFACE_OVER].meta = target[SURFACE_UNDER].meta;
+    for (int s = 0; s < 16; s++) begin
+      region_tile(s, 0, 0, CODE_CLEARED);
+      region_tile(s, 1, 0, CODE_RAW);
+      region_tile(s, 3, 0, CODE_RAW);
+      region_tile(s, 3, 3, CODE_RAW);
+      region_tile(s, 2, 1, 3);
+      region_tile(s, int'(target[s].width_m1) / 8, int'(target[s].height_m1) / 8, CODE_RAW);
+    end
+    model.forget_tiles();
+  endfunction
+
+  function automatic packet_t ring_packet(int operation, int surface, int number, logic [31:0] data, int spare = 0);
+    packet_t packet;
+    packet.word0 = {4'(operation), 4'(surface), 5'(spare), 3'(number)};
+    packet.word1 = data[15:0];
+    packet.word2 = data[31:16];
+    return packet;
+  endfunction
+
+  function automatic packet_t surface_packet(int surface, int number = 0, logic [31:0] data = 0, int spare = 0);
+    return ring_packet(OP_INVALIDATE_SURFACE, surface, number, data, spare);
+  endfunction
+
+  // Data that changes whichever register it is written to: BASE and META outside every region, SIZE and PITCH
+  // beyond every surface's, and a color that no surface has.
+  function automatic logic [31:0] ignored_data();
+    logic [31:0] data;
+    bit taken;
+    do begin
+      data = 32'hC000_0000 | (stimulus.next32() & 32'h0FFF_FFFF) | 32'h1000_1F00;
+      taken = 0;
+      for (int s = 0; s < 16; s++) if (data == target[s].clear) taken = 1;
+    end while (taken);
+    return data;
+  endfunction
+
+  function automatic void add_packet_step(int kind, string label, packet_t packet, int surface = 0, int tx = 0,
+                                          int ty = 0);
+    add_step(kind, label, surface, tx, ty);
+    steps[steps.size() - 1].packet = packet;
+  endfunction
+
+  function automatic void step_packet(packet_t packet);
+    add_packet_step(STEP_PACKET, "", packet);
+  endfunction
+
+  function automatic string packet_text(packet_t packet);
+    return $sformatf("%04h %04h %04h", packet.word0, packet.word1, packet.word2);
+  endfunction
+
+  function automatic void expect_same(string label);
+    if (probe_texels.size() != 1) return;
+    if (probe_texels[0] !== saved_texels)
+      fail($sformatf("%s: texels %s, before the packet %s", label, texel_text(probe_texels[0]),
+                     texel_text(saved_texels)));
+  endfunction
+
+  // texels at the last row and column, from the model
+  function automatic logic [127:0] corner_image(int surface);
+    footprint_t place = place_footprint(applied[surface], 16383, 16383);
+    logic [127:0] image;
+    for (int k = 0; k < 4; k++) begin
+      logic [31:0] value;
+      bit cleared;
+      bit specified;
+      model.texel_value(applied[surface], place[k], value, cleared, specified);
+      image[32*k +: 32] = value;
+    end
+    return image;
+  endfunction
+
+  // After an invalidate every surface misses on its cleared tile and at its last texel. The first shows CLEAR, the
+  // second SIZE and PITCH, and both fetch from BASE and META.
+  task automatic check_registers(string label);
+    ring_invalidate();
+    drain();
+    probe_clear();
+    for (int s = 0; s < 16; s++) begin
+      send_tile(s, 0, 0, FLAG_PROBE);
+      send(s, 16383, 16383, 0, FLAG_PROBE);
+    end
+    drain();
+    if (!probes_seen(32, label)) return;
+    for (int s = 0; s < 16; s++) begin
+      if (probe_texels[2 * s] !== {4{applied[s].clear}})
+        fail($sformatf("%s: surface %0d read %s on its cleared tile, CLEAR is %08h", label, s,
+                       texel_text(probe_texels[2 * s]), applied[s].clear));
+      if (probe_texels[2 * s + 1] !== corner_image(s))
+        fail($sformatf("%s: surface %0d read %s at its last texel, expected %s", label, s,
+                       texel_text(probe_texels[2 * s + 1]), texel_text(corner_image(s))));
+    end
+  endtask
+
+  // a miss that keeps the cache busy for a few hundred edges
+  task automatic start_slow_miss(int surface, int tx, int ty, int latency);
+    int waited = 0;
+    drain();
+    set_l2(latency, latency, 1, 1);
+    send_tile(surface, tx, ty);
+    while (beats.size() == 0 && waited < 200) begin
+      cycles(1);
+      waited += 1;
+    end
+    if (waited >= 200) fail($sformatf("bench: tile (%0d, %0d) of surface %0d made no l2 request", tx, ty, surface));
+  endtask
+
+  // Operations 1 to 3 must wait for the miss with req_ready low and come back unchanged once applied. Any other
+  // operation comes back at once and leaves req_ready high.
+  task automatic packet_beside_miss(string label, packet_t packet, int surface, int tx, int ty);
+    int operation = int'(packet.word0[15:12]);
+    bit handshake = operation >= OP_WRITE && operation <= OP_INVALIDATE_SURFACE;
+    int back = ring_back;
+    longint back_edge = -1;
+    bit busy_at_back = 0;
+    bit held_low = 0;
+    int waited = 0;
+    start_slow_miss(surface, tx, ty, 120);
+    ring_queue.push_back(packet);
+    while ((ring_busy || ring_queue.size() > 0 || expected.size() > 0) && waited < 20000) begin
+      cycles(1);
+      waited += 1;
+      if (req_ready === 1'b0 && expected.size() > 0) held_low = 1;
+      if (back_edge < 0 && ring_back != back) begin
+        back_edge = core_edge;
+        busy_at_back = expected.size() > 0;
+      end
+    end
+    drain();
+    set_l2(4, 12, 1, 8);
+    if (back_edge < 0) begin
+      fail($sformatf("%s: packet %s did not come back", label, packet_text(packet)));
+      return;
+    end
+    if (ring_back_packet !== packet)
+      fail($sformatf("%s: packet %s forwarded as %s", label, packet_text(packet), packet_text(ring_back_packet)));
+    if (handshake && busy_at_back)
+      fail($sformatf("%s: packet %s came back at edge %0d with a miss outstanding, so before it was applied", label,
+                     packet_text(packet), back_edge));
+    if (handshake && !held_low)
+      fail($sformatf("%s: req_ready stayed high while packet %s waited for a miss", label, packet_text(packet)));
+    if (!handshake && !busy_at_back)
+      fail($sformatf("%s: packet %s came back only after the miss was answered, at edge %0d", label,
+                     packet_text(packet), back_edge));
+    if (!handshake && held_low)
+      fail($sformatf("%s: req_ready fell for packet %s, which takes no handshake", label, packet_text(packet)));
+  endtask
+
+  // Operation 3 on surface S arrives while a slow miss of surface T heads a stream of footprints on a resident tile of
+  // each. Every footprint accepted before req_ready falls must be answered before it rises, none is accepted between,
+  // and S's tile is fetched again only after the rise.
+  task automatic packet_in_traffic(string label, packet_t packet, int other);
+    int surface = int'(packet.word0[11:8]);
+    footprint_t place = place_footprint(applied[surface], 8 * 1 + 2, 8 * 0 + 3);
+    logic [31:0] tile_address = place[0].tile_address;
+    longint fetched_before = tile_last_request.exists(tile_address) ? tile_last_request[tile_address] : -1;
+    longint mark = accepted_count;
+    longint responses_before = responses;
+    int back = ring_back;
+    int sent = ring_sent;
+    longint fall = -1;
+    longint rise = -1;
+    longint back_edge = -1;
+    bit early_fetch = 0;
+    int ahead = 0;
+    int behind = 0;
+    int waited = 0;
+    drain();
+    probe_clear();
+    set_l2(60, 60, 1, 1);
+    send(other, 8 * 3 + 2, 8 * 3 + 3, 0, FLAG_PROBE);
+    for (int i = 0; i < 40; i++) begin
+      send(surface, 8 * 1 + 2, 8 * 0 + 3, 2, FLAG_PROBE);
+      send(other, 8 * 1 + 2, 8 * 0 + 3, 2, FLAG_PROBE);
+    end
+    wait_accepted(mark, 3);
+    ring_queue.push_back(packet);
+    while ((ring_busy || ring_queue.size() > 0 || send_queue.size() > 0 || presenting || expected.size() > 0) &&
+           waited < 20000) begin
+      cycles(1);
+      waited += 1;
+      if (fall < 0 && ring_sent != sent && req_ready === 1'b0) begin
+        fall = core_edge + 1;
+      end else if (fall >= 0 && rise < 0 && req_ready === 1'b1) begin
+        rise = core_edge + 1;
+        if (tile_last_request.exists(tile_address) && tile_last_request[tile_address] != fetched_before)
+          early_fetch = 1;
+      end
+      if (back_edge < 0 && ring_back != back) back_edge = core_edge;
+    end
+    drain();
+    set_l2(4, 12, 1, 8);
+    if (!probes_seen(81, label)) return;
+    if (responses - responses_before != accepted_count - mark)
+      fail($sformatf("%s: %0d responses for %0d footprints", label, responses - responses_before,
+                     accepted_count - mark));
+    if (!tile_last_request.exists(tile_address) || tile_last_request[tile_address] == fetched_before)
+      fail($sformatf("%s: tile %08h of surface %0d not fetched again after packet %s", label, tile_address, surface,
+                     packet_text(packet)));
+    if (fall < 0 || rise < 0) begin
+      fail($sformatf("%s: req_ready did not fall and rise for packet %s (fell at edge %0d, rose at %0d)", label,
+                     packet_text(packet), fall, rise));
+      return;
+    end
+    if (early_fetch)
+      fail($sformatf("%s: tile %08h of surface %0d fetched again before req_ready rose at edge %0d", label,
+                     tile_address, surface, rise));
+    if (tile_last_request[tile_address] < rise)
+      fail($sformatf("%s: tile %08h of surface %0d last fetched at edge %0d, before req_ready rose at edge %0d", label,
+                     tile_address, surface, tile_last_request[tile_address], rise));
+    if (back_edge < rise)
+      fail($sformatf("%s: packet came back at edge %0d, before req_ready rose at edge %0d", label, back_edge, rise));
+    foreach (probe_accepted[i]) begin
+      if (probe_accepted[i] < fall) begin
+        ahead += 1;
+        if (probe_loaded[i] >= rise)
+          fail($sformatf("%s: footprint accepted at edge %0d, before req_ready fell at %0d, answered at %0d, after it rose at %0d",
+                         label, probe_accepted[i], fall, probe_loaded[i], rise));
+      end else if (probe_accepted[i] < rise) begin
+        fail($sformatf("%s: footprint accepted at edge %0d while req_ready was low from %0d to %0d", label,
+                       probe_accepted[i], fall, rise));
+      end else begin
+        behind += 1;
+      end
+    end
+    $display("note: %s: %0d footprints before req_ready fell at edge %0d, %0d after it rose at edge %0d, packet back at edge %0d",
+             label, ahead, fall, behind, rise, back_edge);
+    if (ahead < 2 || behind == 0)
+      fail($sformatf("%s: the packet did not fall between footprints (%0d before, %0d after)", label, ahead, behind));
+  endtask
+
+  task automatic expect_held(string label, packet_t packet, int back);
+    while (!(ring_busy && ring_words_driven == 3)) ring_cycles(1);
+    ring_cycles(8);
+    if (ring_back != back)
+      fail($sformatf("%s: packet %s came back with a miss outstanding, so before it was applied", label,
+                     packet_text(packet)));
+  endtask
+
+  // The ring node drops a packet that it holds at a ring reset, so operation 3 waiting for a busy cache is neither
+  // applied nor forwarded. The cache cannot tell, because the reset zeroes every descriptor and the flush at its
+  // release drops every line and metadata entry.
+  task automatic held_at_ring_reset(string label, packet_t packet, int surface);
+    int back = ring_back;
+    start_slow_miss(surface, 3, 3, 200);
+    ring_queue.push_back(packet);
+    expect_held(label, packet, back);
+    ring_reset(4, 0);
+    drain();
+    set_l2(4, 12, 1, 8);
+    if (ring_back != back) fail($sformatf("%s: packet %s held at the ring reset came back", label, packet_text(packet)));
+  endtask
+
+  // Operation 3 sent at the first ring edge after a ring reset waits, like a write, for the miss from before the
+  // reset, and is applied at the flush. It writes no register, so every surface still reads as zero.
+  task automatic after_ring_reset(string label, packet_t packet, int surface);
+    int back = ring_back;
+    int waited = 0;
+    bit busy_at_back = 0;
+    start_slow_miss(surface, 3, 3, 150);
+    ring_reset(4, 0);
+    ring_queue.push_back(packet);
+    while ((ring_busy || ring_queue.size() > 0 || expected.size() > 0) && waited < 20000) begin
+      cycles(1);
+      waited += 1;
+      if (ring_back != back && !busy_at_back && expected.size() > 0) begin
+        busy_at_back = 1;
+        fail($sformatf("%s: packet %s came back with the miss from before the ring reset outstanding", label,
+                       packet_text(packet)));
+      end
+    end
+    drain();
+    set_l2(4, 12, 1, 8);
+    if (ring_back == back) fail($sformatf("%s: packet %s did not come back", label, packet_text(packet)));
+  endtask
+
+  // A copy in core reset counts as idle, so operation 3 is applied and forwarded before the reset ends, also when it
+  // waited for a miss as the reset began. The reset leaves the descriptors and drops every line.
+  task automatic in_core_reset(string label, packet_t packet);
+    fork
+      core_reset(400);
+    join_none
+    while (core_low < 4) cycles(1);
+    ring_queue.push_back(packet);
+    ring_wait();
+    if (rst_n !== 1'b0) fail($sformatf("%s: core reset ended before packet %s came back", label, packet_text(packet)));
+    while (rst_n !== 1'b1) cycles(1);
+    drain();
+  endtask
+
+  task automatic held_at_core_reset(string label, packet_t packet, int surface);
+    int back = ring_back;
+    start_slow_miss(surface, 3, 3, 200);
+    ring_queue.push_back(packet);
+    expect_held(label, packet, back);
+    fork
+      core_reset(400);
+    join_none
+    while (rst_n !== 1'b0) cycles(1);
+    ring_wait();
+    if (rst_n !== 1'b0) fail($sformatf("%s: core reset ended before packet %s came back", label, packet_text(packet)));
+    while (rst_n !== 1'b1) cycles(1);
+    set_l2(4, 12, 1, 8);
+    drain();
+  endtask
+
+  // case lists
+
+  // the packet's own lines, and a line of 12 that 11 reads
+  function automatic void own_lines_case();
+    string label = "operation 3, own lines";
+    add_step(STEP_INVALIDATE, "");
+    step_read(5, 1, 0);
+    step_read(5, 2, 1);
+    step_read(5, 0, 0);
+    step_read(9, 1, 0);
+    step_packet(surface_packet(5));
+    add_step(STEP_REFETCH, {label, ", raw tile"}, 5, 1, 0);
+    add_step(STEP_REFETCH, {label, ", compressed tile"}, 5, 2, 1);
+    add_step(STEP_REFETCH, {label, ", cleared tile"}, 5, 0, 0);
+    add_step(STEP_TEXELS, {label, ", cleared tile"}, 0, 0, 0, target[5].clear);
+    add_step(STEP_HIT, {label, ", another surface's line"}, 9, 1, 0);
+    step_read(SURFACE_OVER, 1, 0);
+    add_step(STEP_HIT, {label, ", surface 11 on a line of 12"}, SURFACE_UNDER, 5, 0);
+    step_packet(surface_packet(SURFACE_OVER));
+    add_step(STEP_REFETCH, {label, ", owner's packet, reader's footprint"}, SURFACE_UNDER, 5, 0);
+    add_step(STEP_HIT, {label, ", former owner on the refill"}, SURFACE_OVER, 1, 0);
+  endfunction
+
+  // lines of other surfaces, and one that the packet's surface reads but does not own
+  function automatic void other_lines_case();
+    string label = "operation 3, other surfaces' lines";
+    add_step(STEP_INVALIDATE, "");
+    step_read(5, 1, 0);
+    step_read(9, 1, 0);
+    step_read(9, 2, 1);
+    step_read(14, 0, 0);
+    step_read(SURFACE_OVER, 1, 0);
+    add_step(STEP_HIT, {label, ", surface 11 on a line of 12"}, SURFACE_UNDER, 5, 0);
+    step_packet(surface_packet(5));
+    add_step(STEP_HIT, label, 9, 1, 0);
+    add_step(STEP_HIT, label, 9, 2, 1);
+    add_step(STEP_HIT, label, 14, 0, 0);
+    add_step(STEP_HIT, label, SURFACE_OVER, 1, 0);
+    step_packet(surface_packet(SURFACE_UNDER));
+    add_step(STEP_HIT, {label, ", packet of the reader"}, SURFACE_UNDER, 5, 0);
+    add_step(STEP_HIT, {label, ", packet of the reader"}, SURFACE_OVER, 1, 0);
+    add_step(STEP_REFETCH, {label, ", own line of the first packet"}, 5, 1, 0);
+  endfunction
+
+  // texels before and after the packet, and tiles rewritten in memory
+  function automatic void registers_case();
+    string label = "operation 3, registers";
+    add_step(STEP_INVALIDATE, "");
+    step_read(5, 0, 0);
+    add_step(STEP_SAVE, "");
+    step_packet(surface_packet(5, REGISTER_CLEAR, ignored_data()));
+    add_step(STEP_REFETCH, {label, ", cleared tile"}, 5, 0, 0);
+    add_step(STEP_TEXELS, {label, ", cleared tile"}, 0, 0, 0, target[5].clear);
+    add_step(STEP_SAME, {label, ", cleared tile"});
+    add_step(STEP_SAVE, "");
+    step_packet(surface_packet(5, REGISTER_BASE, ignored_data()));
+    add_step(STEP_REFETCH, {label, ", cleared tile after BASE"}, 5, 0, 0);
+    add_step(STEP_SAME, {label, ", cleared tile after BASE"});
+    step_read(5, 2, 1);
+    add_step(STEP_SAVE, "");
+    step_packet(surface_packet(5, REGISTER_META, ignored_data()));
+    add_step(STEP_REFETCH, {label, ", compressed tile"}, 5, 2, 1);
+    add_step(STEP_SAME, {label, ", compressed tile"});
+
+    add_step(STEP_TILE, "", 5, 2, 2, CODE_RAW);
+    add_step(STEP_TILE, "", 5, 1, 3, CODE_CLEARED);
+    add_step(STEP_REFETCH, {label, ", raw tile before the rewrite"}, 5, 2, 2);
+    add_step(STEP_IMAGE, {label, ", raw tile before the rewrite"}, 5, 2, 2);
+    add_step(STEP_REFETCH, {label, ", cleared tile before the rewrite"}, 5, 1, 3);
+    add_step(STEP_REWRITE_TILE, "", 5, 2, 2, 5);
+    step_packet(surface_packet(5, REGISTER_SIZE, ignored_data()));
+    add_step(STEP_REFETCH, {label, ", raw tile rewritten compressed"}, 5, 2, 2);
+    add_step(STEP_IMAGE, {label, ", raw tile rewritten compressed"}, 5, 2, 2);
+    add_step(STEP_REWRITE_TILE, "", 5, 1, 3, CODE_RAW);
+    step_packet(surface_packet(5, REGISTER_PITCH, ignored_data()));
+    add_step(STEP_REFETCH, {label, ", cleared tile rewritten raw"}, 5, 1, 3);
+    add_step(STEP_IMAGE, {label, ", cleared tile rewritten raw"}, 5, 1, 3);
+    add_step(STEP_REGISTERS, label);
+  endfunction
+
+  // forwarded as sent, word 0 bits 7:3 included
+  function automatic void forwarding_case();
+    string label = "operation 3, forwarding";
+    add_step(STEP_INVALIDATE, "");
+    step_read(5, 1, 0);
+    step_read(15, 1, 0);
+    add_packet_step(STEP_BESIDE_MISS, label, surface_packet(5, 6, 32'hA5C3_3CA5, 5'b10101), 9, 3, 3);
+    add_step(STEP_REFETCH, label, 5, 1, 0);
+    add_packet_step(STEP_BESIDE_MISS, label, surface_packet(15, 7, 32'hFFFF_FFFF, 5'b11111), 0, 3, 3);
+    add_step(STEP_REFETCH, label, 15, 1, 0);
+    add_packet_step(STEP_BESIDE_MISS, label, surface_packet(0, 0, 32'h0000_0001), 10, 3, 3);
+  endfunction
+
+  function automatic void traffic_case();
+    add_step(STEP_INVALIDATE, "");
+    step_read(5, 1, 0);
+    step_read(9, 1, 0);
+    add_packet_step(STEP_IN_TRAFFIC, "operation 3 in traffic, surface 5", surface_packet(5, 2, ignored_data()), 9);
+    add_packet_step(STEP_IN_TRAFFIC, "operation 3 in traffic, surface 9", surface_packet(9, 4, ignored_data()), 5);
+  endfunction
+
+  // Surface 13 owns no line, yet its packet drops the metadata entry that a new tile of surface 5 then fetches again.
+  function automatic void no_lines_case();
+    string label = "operation 3 on a surface with no line";
+    add_step(STEP_INVALIDATE, "");
+    step_read(5, 1, 0);
+    step_read(9, 1, 0);
+    step_read(9, 0, 0);
+    step_read(9, 2, 1);
+    step_packet(surface_packet(13, REGISTER_BASE, ignored_data()));
+    add_step(STEP_HIT, label, 5, 1, 0);
+    add_step(STEP_HIT, label, 9, 1, 0);
+    add_step(STEP_HIT, label, 9, 0, 0);
+    add_step(STEP_HIT, label, 9, 2, 1);
+    add_step(STEP_REFETCH, {label, ", new tile in a cached metadata sector"}, 5, 3, 0);
+    add_step(STEP_REGISTERS, label);
+  endfunction
+
+  // Surfaces 0, 5, 10 and 15 take each bit of the surface field both ways.
+  function automatic void register_numbers_case();
+    int surfaces[4] = '{0, 5, 10, 15};
+    foreach (surfaces[i]) begin
+      int surface = surfaces[i];
+      int other = (surface + 6) % 16;
+      add_step(STEP_INVALIDATE, "");
+      step_read(surface, 1, 0);
+      step_read(other, 2, 1);
+      for (int number = 0; number < 8; number++) begin
+        string label = $sformatf("operation 3 on surface %0d, register number %0d", surface, number);
+        step_packet(surface_packet(surface, number, ignored_data()));
+        add_step(STEP_REFETCH, label, surface, 1, 0);
+        add_step(STEP_HIT, label, other, 2, 1);
+      end
+      add_step(STEP_REGISTERS, $sformatf("operation 3 on surface %0d, register numbers 0 to 7", surface));
+    end
+  endfunction
+
+  // operations 0 and 4 to 15
+  function automatic void other_ops_case();
+    int operations[13] = '{0, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
+    int surfaces[3] = '{2, 7, 13};
+    int xs[3] = '{1, 2, 0};
+    int ys[3] = '{0, 1, 0};
+    add_step(STEP_INVALIDATE, "");
+    foreach (surfaces[i]) step_read(surfaces[i], xs[i], ys[i]);
+    foreach (operations[i]) begin
+      int pick = i % 3;
+      string label = $sformatf("operation %0d on surface %0d", operations[i], surfaces[pick]);
+      add_packet_step(STEP_BESIDE_MISS, label,
+                      ring_packet(operations[i], surfaces[pick], i % 8, ignored_data(), i % 2 == 0 ? 0 : 5'b01010),
+                      i, 3, 3);
+      add_step(STEP_HIT, label, surfaces[pick], xs[pick], ys[pick]);
+    end
+    add_step(STEP_REGISTERS, "operations 0 and 4 to 15");
+  endfunction
+
+  // Reads between a ring reset and the reprogramming see zero descriptors, as the packets leave them.
+  function automatic void ring_reset_case();
+    string label = "operation 3 at a ring reset";
+    add_step(STEP_INVALIDATE, "");
+    step_read(5, 1, 0);
+    step_read(9, 1, 0);
+    add_packet_step(STEP_HELD_AT_RING_RESET, {label, ", held"}, surface_packet(5, REGISTER_BASE, ignored_data()), 9);
+    step_read(5, 1, 0);
+    add_step(STEP_CONFIGURE, "");
+    add_step(STEP_REFETCH, {label, ", held"}, 5, 1, 0);
+    add_step(STEP_REFETCH, {label, ", held"}, 9, 1, 0);
+    add_packet_step(STEP_AFTER_RING_RESET, {label, ", sent at the release"},
+                    surface_packet(5, REGISTER_CLEAR, ignored_data()), 9);
+    step_read(5, 0, 0);
+    step_read(9, 1, 0);
+    add_step(STEP_CONFIGURE, "");
+    add_step(STEP_REFETCH, {label, ", sent at the release"}, 5, 1, 0);
+    add_step(STEP_REGISTERS, label);
+  endfunction
+
+  function automatic void core_reset_case();
+    string label = "operation 3 at a core reset";
+    add_step(STEP_INVALIDATE, "");
+    step_read(5, 1, 0);
+    step_read(9, 1, 0);
+    add_packet_step(STEP_IN_CORE_RESET, {label, ", sent in reset"}, surface_packet(5, REGISTER_CLEAR, ignored_data()));
+    add_step(STEP_REFETCH, {label, ", sent in reset"}, 5, 1, 0);
+    add_step(STEP_REFETCH, {label, ", sent in reset"}, 9, 1, 0);
+    add_step(STEP_REFETCH, {label, ", sent in reset"}, 5, 0, 0);
+    add_step(STEP_TEXELS, {label, ", sent in reset"}, 0, 0, 0, target[5].clear);
+    add_packet_step(STEP_HELD_AT_CORE_RESET, {label, ", held"}, surface_packet(9, REGISTER_BASE, ignored_data()), 5);
+    add_step(STEP_REFETCH, {label, ", held"}, 9, 1, 0);
+    add_step(STEP_REFETCH, {label, ", held"}, 5, 1, 0);
+    add_step(STEP_REGISTERS, label);
+  endfunction
+
+  // +case=NAME runs one case alone.
+  task automatic test_invalidate_surface();
+    string cases[$] = '{"own_lines", "other_lines", "registers", "forwarding", "traffic", "no_lines",
+                        "register_numbers", "other_ops", "ring_reset", "core_reset"};
+    string chosen = "";
+    int surfaces[$];
+    bit known = 0;
+    void'($value$plusargs("case=%s", chosen));
+    foreach (cases[i]) if (cases[i] == chosen) known = 1;
+    if (chosen != "" && !known) fail({"unknown case ", chosen});
+    for (int s = 0; s < 16; s++) surfaces.push_back(s);
+    place_regions();
+    configure(surfaces);
+    set_l2(4, 12, 1, 8);
+    set_ready(READY_HIGH);
+    foreach (cases[i]) begin
+      if (chosen != "" && chosen != cases[i]) continue;
+      case (cases[i])
+        "own_lines": own_lines_case();
+        "other_lines": other_lines_case();
+        "registers": registers_case();
+        "forwarding": forwarding_case();
+        "traffic": traffic_case();
+        "no_lines": no_lines_case();
+        "register_numbers": register_numbers_case();
+        "other_ops": other_ops_case();
+        "ring_reset": ring_reset_case();
+        default: core_reset_case();
+      endcase
+    end
+    run_steps(surfaces);
+  endtask
+
   initial begin
     logic [63:0] seed_word;
     errors = 0;
@@ -3857,6 +4455,7 @@
     ring_high = 0;
     ring_reset_acted = 0;
     ring_packets_checked = 0;
+    ring_back_packet = '0;
     presenting = 0;
     idle_left = 0;
     hold_requests = 0;
@@ -3952,8 +4551,12 @@
       "resets": test_resets();
       "sets": test_sets();
       "random": test_random();
-      "surfaces": test_surfaces();
+      "surfaces": begin
+        test_surfaces();
+        test_invalidate_surface();
+      end
       "rebind": test_rebind();
+      "invalidate_surface": test_invalidate_surface();
       default: fail({"unknown test ", test_name});
     endcase
     drain();
