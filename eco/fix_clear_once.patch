--- a/rtl/bpu_ring.sv
+++ b/rtl/bpu_ring.sv
@@ -309,6 +309,16 @@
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
@@ -356,7 +366,8 @@
   //
   // The first valid toggles after a core reset are adopted, and only the clears that flip in
   // that word are applied. The word that was pending when the reset ended is acknowledged
-  // unseen, so every clear in it was accepted before the counters started from 0.
+  // unseen, so every clear in it was accepted before the counters started from 0. Direct clears,
+  // and those of that first word, are applied only from a word whose tag matches its request level.
 
   logic [2:0] clear_echo;
   logic       clear_adopted;
@@ -377,7 +388,7 @@
     if (!rst_n) begin
       config_fresh <= 1'b0;
     end else begin
-      config_fresh <= config_capture;
+      config_fresh <= config_capture && config_tag == config_request_sync;
     end
   end
 
