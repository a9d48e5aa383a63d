# ECO 1: each overflow-queue macro is clocked through the clock-gate wrapper, enabled by its
# own enable, with the test pin on scan_en. Applied with patch -p1 to a copy of the frozen sources.
diff -ru a/rtl/lutx_ovq_ram.sv b/rtl/lutx_ovq_ram.sv
--- a/rtl/lutx_ovq_ram.sv
+++ b/rtl/lutx_ovq_ram.sv
@@ -1,5 +1,6 @@
 module lutx_ovq_ram (
     input  logic         clk,
+    input  logic         scan_en,
     input  logic         enable,
     input  logic         write,
     input  logic [5:0]   addr,
@@ -7,12 +8,23 @@
     output logic [255:0] rd_data
 );
 
+    logic macro_clk;
+
+    // The macro is clocked only in a cycle that writes or reads it. Its read data holds on a
+    // cycle without ce_in, so it holds the same way on a cycle without a clock edge.
+    lutx_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (enable),
+        .scan_en   (scan_en),
+        .gated_clk (macro_clk)
+    );
+
     fakeram7_64x256 u_macro (
         .rd_out  (rd_data),
         .addr_in (addr),
         .we_in   (write),
         .wd_in   (wr_data),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (enable)
     );
 
diff -ru a/rtl/lutx_slice.sv b/rtl/lutx_slice.sv
--- a/rtl/lutx_slice.sv
+++ b/rtl/lutx_slice.sv
@@ -176,6 +176,7 @@
     for (genvar g = 0; g < GROUPS; g++) begin : g_queue
         lutx_ovq_ram u_ram (
             .clk     (clk),
+            .scan_en (scan_en),
             .enable  (queue_write || read_start),
             .write   (queue_write),
             .addr    (queue_addr),
