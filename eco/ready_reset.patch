# ECO 2: sq_op_ready and rf_opd_ready are held low by the domain's reset as the logic sees it
# (reset_n), from the cycle that ends at the first edge in reset. The ready flops in u_issue keep
# their names. Applied with patch -p1 after eco/ovq_gate.patch and eco/ovq_gate_tb.patch.
diff -ru a/rtl/lutx_top.sv b/rtl/lutx_top.sv
--- a/rtl/lutx_top.sv
+++ b/rtl/lutx_top.sv
@@ -24,6 +24,8 @@
 
     logic          reset_n;
     logic          ring_reset_n;
+    logic          op_ready;
+    logic          operand_ready;
     logic [6:0]    opq_threshold;
     logic [4:0]    ovq_issue_limit;
     logic          opd_stall;
@@ -84,10 +86,10 @@
         .rst_n          (reset_n),
         .scan_en        (scan_en),
         .sq_op_valid    (sq_op_valid),
-        .sq_op_ready    (sq_op_ready),
+        .sq_op_ready    (op_ready),
         .sq_op_data     (sq_op_data),
         .rf_opd_valid   (rf_opd_valid),
-        .rf_opd_ready   (rf_opd_ready),
+        .rf_opd_ready   (operand_ready),
         .rf_opd_data    (rf_opd_data),
         .opq_threshold  (opq_threshold),
         .lookup_ok      (lookup_ok),
@@ -103,6 +105,13 @@
         .t1_operand     (t1_operand)
     );
 
+    // The ready flops clear at the first edge in reset, a cycle too late for the ports, so
+    // reset_n also holds the ports low. With test_mode high this is a path from the rst_n pin
+    // to both ports. u_issue still accepts on the flops alone, which differs only at that edge,
+    // where every register the accepts load is reset or not read before the next accept.
+    assign sq_op_ready = op_ready && reset_n;
+    assign rf_opd_ready = operand_ready && reset_n;
+
     // T2, in a western half for slices 0 and 1 and an eastern half for slices 2 and 3
     for (genvar h = 0; h < 2; h++) begin : g_half
         lutx_unpack #(
