# deliberate test bug: the readies are held low by the first stage of the reset synchronizer
# instead of reset_n, so without test_mode they fall a cycle early and drop the transfers of
# edge n0+1
diff -ru a/rtl/lutx_sync.sv b/rtl/lutx_sync.sv
--- a/rtl/lutx_sync.sv
+++ b/rtl/lutx_sync.sv
@@ -3,7 +3,8 @@
 ) (
     input  logic             clk,
     input  logic [WIDTH-1:0] async_in,
-    output logic [WIDTH-1:0] sync_out
+    output logic [WIDTH-1:0] sync_out,
+    output logic [WIDTH-1:0] first_out
 );
 
     logic [WIDTH-1:0] stage1;
@@ -15,5 +16,6 @@
     end
 
     assign sync_out = stage2;
+    assign first_out = stage1;
 
 endmodule
diff -ru a/rtl/lutx_reset_sync.sv b/rtl/lutx_reset_sync.sv
--- a/rtl/lutx_reset_sync.sv
+++ b/rtl/lutx_reset_sync.sv
@@ -2,18 +2,22 @@
     input  logic clk,
     input  logic rst_pin_n,
     input  logic test_mode,
-    output logic rst_n
+    output logic rst_n,
+    output logic early_n
 );
 
     logic synced_n;
+    logic first_n;
 
     lutx_sync #(.WIDTH(1)) u_sync (
         .clk      (clk),
         .async_in (rst_pin_n),
-        .sync_out (synced_n)
+        .sync_out  (synced_n),
+        .first_out (first_n)
     );
 
     // in test mode the pin drives the reset directly, so scan can control it
     assign rst_n = test_mode ? rst_pin_n : synced_n;
+    assign early_n = test_mode ? rst_pin_n : first_n;
 
 endmodule
diff -ru a/rtl/lutx_top.sv b/rtl/lutx_top.sv
--- a/rtl/lutx_top.sv
+++ b/rtl/lutx_top.sv
@@ -23,6 +23,7 @@
 );
 
     logic          reset_n;
+    logic          reset_early_n;
     logic          ring_reset_n;
     logic          op_ready;
     logic          operand_ready;
@@ -55,7 +56,8 @@
         .clk       (clk),
         .rst_pin_n (rst_n),
         .test_mode (test_mode),
-        .rst_n     (reset_n)
+        .rst_n     (reset_n),
+        .early_n   (reset_early_n)
     );
 
     lutx_reset_sync u_ring_reset (
@@ -109,8 +111,8 @@
     // reset_n also holds the ports low. With test_mode high this is a path from the rst_n pin
     // to both ports. u_issue still accepts on the flops alone, which differs only at that edge,
     // where every register the accepts load is reset or not read before the next accept.
-    assign sq_op_ready = op_ready && reset_n;
-    assign rf_opd_ready = operand_ready && reset_n;
+    assign sq_op_ready = op_ready && reset_early_n;
+    assign rf_opd_ready = operand_ready && reset_early_n;
 
     // T2, in a western half for slices 0 and 1 and an eastern half for slices 2 and 3
     for (genvar h = 0; h < 2; h++) begin : g_half
