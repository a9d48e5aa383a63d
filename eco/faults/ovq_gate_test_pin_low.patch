# deliberate test bug: the test pin of each overflow-queue macro's clock gate is tied low instead
# of taking scan_en
diff -ru a/rtl/lutx_ovq_ram.sv b/rtl/lutx_ovq_ram.sv
--- a/rtl/lutx_ovq_ram.sv
+++ b/rtl/lutx_ovq_ram.sv
@@ -15,7 +15,7 @@
     lutx_clock_gate u_gate (
         .clk       (clk),
         .enable    (enable),
-        .scan_en   (scan_en),
+        .scan_en   (1'b0),
         .gated_clk (macro_clk)
     );
 
