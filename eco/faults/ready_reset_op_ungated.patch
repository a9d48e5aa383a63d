# deliberate test bug: only rf_opd_ready is held low by the reset, and sq_op_ready is still the
# flop alone
diff -ru a/rtl/lutx_top.sv b/rtl/lutx_top.sv
--- a/rtl/lutx_top.sv
+++ b/rtl/lutx_top.sv
@@ -109,7 +109,7 @@
     // reset_n also holds the ports low. With test_mode high this is a path from the rst_n pin
     // to both ports. u_issue still accepts on the flops alone, which differs only at that edge,
     // where every register the accepts load is reset or not read before the next accept.
-    assign sq_op_ready = op_ready && reset_n;
+    assign sq_op_ready = op_ready;
     assign rf_opd_ready = operand_ready && reset_n;
 
     // T2, in a western half for slices 0 and 1 and an eastern half for slices 2 and 3
