--- a/rtl/bpu.sv
+++ b/rtl/bpu.sv
@@ -1,6 +1,6 @@
 module bpu #(
   parameter int CHECKPOINTS = 48,
-  parameter bit GATE_TABLE_CLOCKS = 1'b0
+  parameter bit GATE_TABLE_CLOCKS = 1'b1
 ) (
   input  logic         clk,
   input  logic         rst_n,
