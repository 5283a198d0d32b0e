--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -49,11 +49,13 @@
   assign idle = (hit_idle && fill_idle) || core_reset;
   assign cfg_drain = (request_sync && !acknowledge) || flush;
   assign apply = request_sync && !acknowledge && idle;
-  assign write = apply && packet_op != RING_OP_INVALIDATE;
+  // Only operations 1 to 3 are handshaken; the decode is exact on all four bits all the same.
+  assign write = apply && packet_op == RING_OP_WRITE;
 
   // An invalidate packet clears every tag line. A write to BASE, META or CLEAR drops the lines that its surface
   // allocated, because they hold texels decoded under that surface's old descriptor or clear color; SIZE and PITCH
-  // enter no fill. Both clear the metadata entries. A ring reset leaves a flush pending, so that fills in flight
+  // enter no fill. An invalidate-surface packet drops the same lines as a BASE write to its surface and writes no
+  // register. All of them clear the metadata entries. A ring reset leaves a flush pending, so that fills in flight
   // across it, made under zeroed descriptors, are dropped before the next request.
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -68,8 +70,9 @@
         acknowledge <= 1'b0;
       end
       cfg_invalidate <= (apply && packet_op == RING_OP_INVALIDATE) || (flush && idle);
-      cfg_drop <= write && (packet_register == REG_BASE || packet_register == REG_META
-                            || packet_register == REG_CLEAR);
+      cfg_drop <= (write && (packet_register == REG_BASE || packet_register == REG_META
+                             || packet_register == REG_CLEAR))
+                  || (apply && packet_op == RING_OP_INVALIDATE_SURFACE);
       if (idle) begin
         flush <= 1'b0;
       end
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -55,7 +55,8 @@
 
   // word 0 is in slot 1 when the last word arrives
   assign last_word = count == 2'd2;
-  assign handshake = words[1][15:12] == RING_OP_WRITE || words[1][15:12] == RING_OP_INVALIDATE;
+  assign handshake = words[1][15:12] == RING_OP_WRITE || words[1][15:12] == RING_OP_INVALIDATE
+                     || words[1][15:12] == RING_OP_INVALIDATE_SURFACE;
 
   // receive, four-phase handshake, forward
   always_ff @(posedge clk) begin
--- a/rtl/texel_cache_pkg.sv
+++ b/rtl/texel_cache_pkg.sv
@@ -33,6 +33,7 @@
   // ring
   localparam logic [3:0] RING_OP_WRITE = 4'd1;
   localparam logic [3:0] RING_OP_INVALIDATE = 4'd2;
+  localparam logic [3:0] RING_OP_INVALIDATE_SURFACE = 4'd3;
 
   // descriptor registers
   localparam logic [2:0] REG_BASE = 3'd0;
