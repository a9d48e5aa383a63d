# deliberate test bug: the readies are held low by the rst_n pin instead of reset_n, so without
# test_mode they fall two cycles early, in the cycle in which the pin falls
diff -ru a/rtl/lutx_top.sv b/rtl/lutx_top.sv
--- a/rtl/lutx_top.sv
+++ b/rtl/lutx_top.sv
@@ -109,8 +109,8 @@
     // reset_n also holds the ports low. With test_mode high this is a path from the rst_n pin
     // to both ports. u_issue still accepts on the flops alone, which differs only at that edge,
     // where every register the accepts load is reset or not read before the next accept.
-    assign sq_op_ready = op_ready && reset_n;
-    assign rf_opd_ready = operand_ready && reset_n;
+    assign sq_op_ready = op_ready && rst_n;
+    assign rf_opd_ready = operand_ready && rst_n;
 
     // T2, in a western half for slices 0 and 1 and an eastern half for slices 2 and 3
     for (genvar h = 0; h < 2; h++) begin : g_half
