diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -19,6 +19,8 @@
   input  logic                        fill_idle,
   output logic                        cfg_drain,
   output logic                        cfg_invalidate,
+  output logic                        cfg_drop,
+  output logic [3:0]                  cfg_drop_surface,
 
   // descriptors
   output logic [SURFACES-1:0][31:0]   cfg_base,
@@ -49,13 +51,15 @@
   assign apply = request_sync && !acknowledge && idle;
   assign write = apply && packet_op != RING_OP_INVALIDATE;
 
-  // Every applied packet clears the tags, because a cached tile may hold texels decoded under the old descriptor or
-  // clear color. A ring reset leaves a flush pending, so that fills in flight across it, made under zeroed
-  // descriptors, are dropped before the next request.
+  // An invalidate packet clears every tag line. A write to BASE, META or CLEAR drops the lines that its surface
+  // allocated, because they hold texels decoded under that surface's old descriptor or clear color; SIZE and PITCH
+  // enter no fill. Both clear the metadata entries. A ring reset leaves a flush pending, so that fills in flight
+  // across it, made under zeroed descriptors, are dropped before the next request.
   always_ff @(posedge clk) begin
     if (reset) begin
       acknowledge <= 1'b0;
       cfg_invalidate <= 1'b0;
+      cfg_drop <= 1'b0;
       flush <= 1'b1;
     end else begin
       if (apply) begin
@@ -63,13 +67,21 @@
       end else if (!request_sync) begin
         acknowledge <= 1'b0;
       end
-      cfg_invalidate <= apply || (flush && idle);
+      cfg_invalidate <= (apply && packet_op == RING_OP_INVALIDATE) || (flush && idle);
+      cfg_drop <= write && (packet_register == REG_BASE || packet_register == REG_META
+                            || packet_register == REG_CLEAR);
       if (idle) begin
         flush <= 1'b0;
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (apply) begin
+      cfg_drop_surface <= packet_surface;
+    end
+  end
+
   // descriptor table, one gate per register
   for (genvar surface = 0; surface < SURFACES; surface++) begin : g_surface
     logic [4:0] load;
diff -ruN a/rtl/tag_array.sv b/rtl/tag_array.sv
--- a/rtl/tag_array.sv
+++ b/rtl/tag_array.sv
@@ -46,6 +46,8 @@
   input  logic [3:0][LINE_BITS-1:0]            release_line,
 
   input  logic                                 cfg_invalidate,
+  input  logic                                 cfg_drop,
+  input  logic [3:0]                           cfg_drop_surface,
   output logic [LINES-1:0]                     line_valid
 );
 
@@ -85,6 +87,7 @@
 
   // line table
   logic [TILE_ADDR_BITS-1:0]  line_tag [LINES];
+  logic [3:0]                 line_surface [LINES];
   logic [LINES-1:0]           line_present;
   logic [LINES-1:0]           line_filled;
   logic [COUNT_BITS-1:0]      line_count [LINES];
@@ -346,6 +349,7 @@
   end
 
   // A line turns valid one edge after the fill's last beat is sampled, at the edge at which the banks capture it.
+  // A write to its owner's BASE, META or CLEAR makes it invalid; the cache is idle then.
   always_ff @(posedge clk) begin
     if (reset | cfg_invalidate) begin
       line_present <= '0;
@@ -355,6 +359,9 @@
         if (line_allocated[line]) begin
           line_present[line] <= 1'b1;
           line_filled[line] <= 1'b0;
+        end else if (cfg_drop & (line_surface[line] == cfg_drop_surface)) begin
+          line_present[line] <= 1'b0;
+          line_filled[line] <= 1'b0;
         end else if (done_valid & (done_line == LINE_BITS'(line))) begin
           line_filled[line] <= 1'b1;
         end
@@ -362,10 +369,12 @@
     end
   end
 
+  // the tag and the owner, the surface of the footprint that allocated the line
   always_ff @(posedge clk) begin
     for (int line = 0; line < LINES; line++) begin
       if (line_allocated[line]) begin
         line_tag[line] <= stage_addr[LAST][{line[4], line[2]}];
+        line_surface[line] <= stage_surface[LAST];
       end
     end
   end
diff -ruN a/rtl/texel_cache.sv b/rtl/texel_cache.sv
--- a/rtl/texel_cache.sv
+++ b/rtl/texel_cache.sv
@@ -56,6 +56,8 @@
   logic [SURFACES-1:0][TEXEL_BITS-1:0] cfg_clear;
   logic cfg_drain;
   logic cfg_invalidate;
+  logic cfg_drop;
+  logic [3:0] cfg_drop_surface;
   logic hit_idle;
   logic fill_idle;
 
@@ -218,6 +220,8 @@
     .fill_idle(fill_idle),
     .cfg_drain(cfg_drain),
     .cfg_invalidate(cfg_invalidate),
+    .cfg_drop(cfg_drop),
+    .cfg_drop_surface(cfg_drop_surface),
     .cfg_base(cfg_base),
     .cfg_width_m1(cfg_width_m1),
     .cfg_height_m1(cfg_height_m1),
@@ -289,6 +293,8 @@
     .release_valid(release_valid),
     .release_line(release_line),
     .cfg_invalidate(cfg_invalidate),
+    .cfg_drop(cfg_drop),
+    .cfg_drop_surface(cfg_drop_surface),
     .line_valid(line_valid)
   );
 
@@ -406,7 +412,7 @@
     .clk(clk),
     .reset(core_reset),
     .scan_en(scan_en),
-    .cfg_invalidate(cfg_invalidate),
+    .cfg_invalidate(cfg_invalidate | cfg_drop),
     .lookup_valid(metadata_lookup_valid),
     .lookup_sector(metadata_lookup_sector),
     .lookup_nibble(metadata_lookup_nibble),
