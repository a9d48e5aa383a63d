# deliberate test bug: the clock gate of each overflow-queue macro is enabled one cycle late, by
# the enable of the cycle before
diff -ru a/rtl/lutx_ovq_ram.sv b/rtl/lutx_ovq_ram.sv
--- a/rtl/lutx_ovq_ram.sv
+++ b/rtl/lutx_ovq_ram.sv
@@ -9,12 +9,16 @@
 );
 
     logic macro_clk;
+    logic enable_late;
+
+    always_ff @(posedge clk)
+        enable_late <= enable;
 
     // The macro is clocked only in a cycle that writes or reads it. Its read data holds on a
     // cycle without ce_in, so it holds the same way on a cycle without a clock edge.
     lutx_clock_gate u_gate (
         .clk       (clk),
-        .enable    (enable),
+        .enable    (enable_late),
         .scan_en   (scan_en),
         .gated_clk (macro_clk)
     );
