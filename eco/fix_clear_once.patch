--- a/rtl/bpu_ring.sv
+++ b/rtl/bpu_ring.sv
@@ -288,6 +288,16 @@
     end
   end
 
+  // The word's own request level. A ring reset returns the request to 0 without a new word, and the core
+  // must not take the old word's direct clears a second time on that change.
+  logic config_tag;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst_n && config_load) begin
+      config_tag <= !config_request;
+    end
+  end
+
   // configuration from ring
   //
   // After a core reset the ring may replace a word whose acknowledge it saw before the
@@ -334,7 +344,8 @@
   // core clears
   //
   // The first valid toggles after a core reset are adopted, and only the clears that the
-  // ring still has in progress are applied, since the counters start from 0 anyway.
+  // ring still has in progress are applied, since the counters start from 0 anyway. Direct
+  // clears are applied only from a word whose tag matches the request level that it came with.
 
   logic [2:0] clear_echo;
   logic       clear_adopted;
@@ -355,7 +366,7 @@
     if (!rst_n) begin
       config_fresh <= 1'b0;
     end else begin
-      config_fresh <= config_capture;
+      config_fresh <= config_capture && config_tag == config_request_sync;
     end
   end
 
