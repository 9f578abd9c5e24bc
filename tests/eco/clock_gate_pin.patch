Gives the cell's test-enable pin of every clock gate a net of its own, so
that a harness can force that pin of one gate. A force on the pin itself
reaches the port above it and, through it, every gate on scan_en. The copy
is otherwise the same design.

--- a/rtl/clock_gate.sv
+++ b/rtl/clock_gate.sv
@@ -9,10 +9,14 @@
   output logic gated_clk
 );
 
+  logic cell_test_enable;
+
+  assign cell_test_enable = test_enable;
+
   sg13g2_slgcp_1 u_icg (
     .CLK  (clk),
     .GATE (enable),
-    .SCE  (test_enable),
+    .SCE  (cell_test_enable),
     .GCLK (gated_clk)
   );
 
