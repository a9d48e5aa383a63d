# deliberate test bug: the readies are held low by the synchronizer's output, which ignores
# test_mode, so with test_mode high they are still high at the first edge that samples rst_n low
diff -ru a/rtl/lutx_reset_sync.sv b/rtl/lutx_reset_sync.sv
--- a/rtl/lutx_reset_sync.sv
+++ b/rtl/lutx_reset_sync.sv
@@ -2,7 +2,8 @@
     input  logic clk,
     input  logic rst_pin_n,
     input  logic test_mode,
-    output logic rst_n
+    output logic rst_n,
+    output logic synced_rst_n
 );
 
     logic synced_n;
@@ -15,5 +16,6 @@
 
     // in test mode the pin drives the reset directly, so scan can control it
     assign rst_n = test_mode ? rst_pin_n : synced_n;
+    assign synced_rst_n = synced_n;
 
 endmodule
diff -ru a/rtl/lutx_top.sv b/rtl/lutx_top.sv
--- a/rtl/lutx_top.sv
+++ b/rtl/lutx_top.sv
@@ -23,6 +23,7 @@
 );
 
     logic          reset_n;
+    logic          reset_synced_n;
     logic          ring_reset_n;
     logic          op_ready;
     logic          operand_ready;
@@ -55,7 +56,8 @@
         .clk       (clk),
         .rst_pin_n (rst_n),
         .test_mode (test_mode),
-        .rst_n     (reset_n)
+        .rst_n        (reset_n),
+        .synced_rst_n (reset_synced_n)
     );
 
     lutx_reset_sync u_ring_reset (
@@ -109,8 +111,8 @@
     // reset_n also holds the ports low. With test_mode high this is a path from the rst_n pin
     // to both ports. u_issue still accepts on the flops alone, which differs only at that edge,
     // where every register the accepts load is reset or not read before the next accept.
-    assign sq_op_ready = op_ready && reset_n;
-    assign rf_opd_ready = operand_ready && reset_n;
+    assign sq_op_ready = op_ready && reset_synced_n;
+    assign rf_opd_ready = operand_ready && reset_synced_n;
 
     // T2, in a western half for slices 0 and 1 and an eastern half for slices 2 and 3
     for (genvar h = 0; h < 2; h++) begin : g_half
