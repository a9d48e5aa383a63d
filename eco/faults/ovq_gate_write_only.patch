# deliberate test bug: the clock gate of each overflow-queue macro is enabled by the write alone,
# so a read leaves the macro unclocked and its read data stale
diff -ru a/rtl/lutx_ovq_ram.sv b/rtl/lutx_ovq_ram.sv
--- a/rtl/lutx_ovq_ram.sv
+++ b/rtl/lutx_ovq_ram.sv
@@ -14,7 +14,7 @@
     // cycle without ce_in, so it holds the same way on a cycle without a clock edge.
     lutx_clock_gate u_gate (
         .clk       (clk),
-        .enable    (enable),
+        .enable    (write),
         .scan_en   (scan_en),
         .gated_clk (macro_clk)
     );
