# ECO 2: testbench run +test=reset_entry in lutx_tb, and the clk domain's reset followed edge by
# edge, with test_mode high too. Applied with patch -p1 after eco/ready_reset.patch.
diff -ru a/tb/lutx_tb.sv b/tb/lutx_tb.sv
--- a/tb/lutx_tb.sv
+++ b/tb/lutx_tb.sv
@@ -142,6 +142,8 @@
   int reset_low_edge;
   int reset_high_edge;
   bit rst_pin_low;
+  bit rst_low_at [0:MAX_EDGES-1];
+  int entry_edge;
   bit first_entry_seen;
   bit dom_reset [0:MAX_EDGES-1];
   int epoch;
@@ -344,6 +346,11 @@
   int ovq_written;
   string ovq_only;
 
+  // reset entry runs
+  bit op_seen [0:MAX_EDGES-1];
+  bit opd_seen [0:MAX_EDGES-1];
+  int entry_pulses;
+
   // reporting
 
   function automatic void fail(input string what);
@@ -973,6 +980,7 @@
     int l_low;
     int l_high;
     int bits;
+    logic [2:0] controls_late;
 
     s = clk_edge + 1;
     if (s >= watchdog_edges) begin
@@ -982,7 +990,6 @@
     end
 
     // reset pin
-    entry = 1'b0;
     if (rst_n !== 1'b1) begin
       if (!rst_pin_low) begin
         rst_pin_low = 1'b1;
@@ -993,12 +1000,19 @@
       rst_pin_low = 1'b0;
       reset_high_edge = s;
     end
-    dom_reset[s] = reset_low_edge >= 0 && s >= reset_low_edge + 2 && (reset_high_edge < 0 || s <= reset_high_edge + 1);
-    if (reset_low_edge >= 0 && s == reset_low_edge + 2) begin
-      entry = 1'b1;
+
+    // the registers see the pin two edges late through the synchronizer, or at once with test_mode high
+    rst_low_at[s] = rst_n !== 1'b1;
+    if (test_mode === 1'b1)
+      dom_reset[s] = rst_low_at[s];
+    else
+      dom_reset[s] = s >= 2 && rst_low_at[s - 2];
+    entry = dom_reset[s] && !dom_reset[s - 1];
+    if (entry) begin
+      entry_edge = s;
       note($sformatf("clk domain enters reset at edge %0d", s));
     end
-    if (reset_high_edge >= 0 && s == reset_high_edge + 2)
+    if (!dom_reset[s] && dom_reset[s - 1])
       note($sformatf("clk domain leaves reset at edge %0d", s));
 
     if (test_mode === 1'b1)
@@ -1013,15 +1027,24 @@
                      s, sq_op_ready, rf_opd_ready, rf_res_valid));
     if (first_entry_seen && dom_reset[s - 1] && (sq_op_ready !== 1'b0 || rf_opd_ready !== 1'b0 || rf_res_valid !== 1'b0))
       fail($sformatf("edge %0d is inside reset (entered at %0d), but sq_op_ready %b rf_opd_ready %b rf_res_valid %b",
-                     s, reset_low_edge + 2, sq_op_ready, rf_opd_ready, rf_res_valid));
+                     s, entry_edge, sq_op_ready, rf_opd_ready, rf_res_valid));
 
-    // registered outputs must not follow the inputs driven in the same cycle
-    if (first_entry_seen && s > 1 && {sq_op_ready, rf_opd_ready, rf_res_valid} !== controls_early)
+    // no port takes a transfer at an edge inside reset, from power-up on
+    if (dom_reset[s] && (sq_op_ready !== 1'b0 || rf_opd_ready !== 1'b0))
+      fail($sformatf("edge %0d is inside reset (entered at %0d), but sq_op_ready %b rf_opd_ready %b before it, with sq_op_valid %b rf_opd_valid %b",
+                     s, entry_edge, sq_op_ready, rf_opd_ready, sq_op_valid, rf_opd_valid));
+
+    // Registered outputs must not follow the inputs driven in the same cycle, but with test_mode
+    // high rst_n itself may take the readies low.
+    controls_late = {sq_op_ready, rf_opd_ready, rf_res_valid};
+    if (test_mode === 1'b1 && rst_n !== 1'b1 && controls_late[2:1] === 2'b00)
+      controls_late[2:1] = controls_early[2:1];
+    if (first_entry_seen && s > 1 && controls_late !== controls_early)
       fail($sformatf("control outputs changed between edges %0d and %0d: %b before the inputs changed, %b after",
                      s - 1, s, controls_early, {sq_op_ready, rf_opd_ready, rf_res_valid}));
 
     // ready against the held counts after the previous edge
-    if (bounds_valid && !dom_reset[s - 1]) begin
+    if (bounds_valid && !dom_reset[s - 1] && !dom_reset[s]) begin
       if (sq_op_ready === 1'b1 && bound_ops_low >= 4)
         fail($sformatf("sq_op_ready high at edge %0d with %0d operations held", s, bound_ops_low));
       if (sq_op_ready === 1'b0 && bound_ops_high < 4)
@@ -1036,10 +1059,9 @@
 
     op_x = sq_op_valid === 1'b1 && sq_op_ready === 1'b1;
     opd_x = rf_opd_valid === 1'b1 && rf_opd_ready === 1'b1;
-    if (reset_low_edge >= 0 && (s == reset_low_edge + 1 || s == reset_low_edge + 2))
-      dropped_late = dropped_late + int'(op_x) + int'(opd_x);
-    else
-      dropped_late = 0;
+    op_seen[s] = op_x;
+    opd_seen[s] = opd_x;
+    dropped_late = int'(op_seen[s - 1]) + int'(opd_seen[s - 1]) + int'(op_x) + int'(opd_x);
     grant_ok[s] = rf_res_ready === 1'b1 && !dom_reset[s];
     beat = rf_res_valid === 1'b1;
     op_taken = op_x;
@@ -3244,6 +3266,114 @@
     grant_planned.delete();
   endtask
 
+  // Reset entry. Operations and operands are offered in every cycle, all lookups, and every grant
+  // is high. rst_n falls gap edges after the edge that first sampled it high, so that the reset
+  // meets the pipe and the readies at every step of their refill, and stays low for 1, 2 or 5
+  // edges. Without test_mode the first transfers follow at edge n1+3. With test_mode high the
+  // ready flops clear at the first edge that samples rst_n low and rise at edge n1, so the first
+  // transfers follow at edge n1+1.
+
+  // Transfers between two pulses: none before edge first, both ports at edge first, and after it
+  // both ports at every edge up to last when every is set, with none from edge last+1 to stop.
+  function automatic void entry_expect(input string name, input int start, input int first, input int last,
+                                       input int stop, input bit every);
+    for (int e = start; e <= stop; e++) begin
+      if (e > first && e <= last && !every)
+        continue;
+      if (op_seen[e] != (e >= first && e <= last) || opd_seen[e] != (e >= first && e <= last))
+        fail($sformatf("reset_entry %s: operation %s, operand %s at edge %0d, both expected at edges %0d to %0d only",
+                       name, op_seen[e] ? "taken" : "not taken", opd_seen[e] ? "taken" : "not taken", e, first, last));
+    end
+  endfunction
+
+  task automatic entry_pass(input string name, input bit every);
+    int lengths [0:2];
+    int gaps;
+    int low_edge [$];
+    int high_edge [$];
+    int delay;
+    int first;
+    int last;
+    bit direct;
+    lengths = '{1, 2, 5};
+    gaps = every ? 16 : 24;
+    direct = test_request === 1'b1;
+    delay = direct ? 0 : 2;
+    plain_sources();
+    grant_pct = 100;
+    for (int i = 0; i < 32; i++)
+      push_lookup(-1, 1'b1);
+    wait_clk(20);
+
+    for (int i = 0; i < 3; i++) begin
+      for (int gap = 1; gap <= gaps; gap++) begin
+        while (op_queue.size() < 32 || opd_queue.size() < 32)
+          push_lookup(-1, 1'b1);
+        low_edge.push_back(clk_edge + 1);
+        rst_request = 1'b0;
+        wait_clk(lengths[i]);
+        high_edge.push_back(clk_edge + 1);
+        rst_request = 1'b1;
+        if (reset_low_edge != low_edge[$])
+          fail($sformatf("bench: rst_n sampled low from edge %0d, expected %0d", reset_low_edge, low_edge[$]));
+        while (clk_edge + 1 < high_edge[$] + gap)
+          @(posedge clk);
+      end
+    end
+
+    // a last pulse, in which the sources stop
+    low_edge.push_back(clk_edge + 1);
+    rst_request = 1'b0;
+    wait_clk(4);
+    flush_sources();
+    high_edge.push_back(clk_edge + 1);
+    rst_request = 1'b1;
+    drain();
+
+    for (int k = 0; k + 1 < low_edge.size(); k++) begin
+      first = high_edge[k] + (direct ? 1 : 3);
+      last = low_edge[k + 1] + delay - 1;
+      entry_expect(name, low_edge[k] + delay, first, last, low_edge[k + 1] + delay, every);
+    end
+    entry_pulses = entry_pulses + low_edge.size();
+    note($sformatf("reset_entry %s: %0d pulses from edge %0d to %0d, first transfers at edge n1+%0d", name,
+                   low_edge.size(), low_edge[0], high_edge[$], direct ? 1 : 3));
+  endtask
+
+  task automatic run_reset_entry();
+    bring_up();
+    write_tables(1'b1);
+    entry_pulses = 0;
+    entry_pass("functional", 1'b1);
+
+    // With one credit both readies fall and rise in the stream. The operand ready falls first with
+    // a threshold of 2, and after the operation ready with a threshold of 6.
+    ring_write(0, 0, 2);
+    ring_write(0, 1, 1);
+    wait_time(edge_at(clk_edge) + LANE_SETTLE + 5.0);
+    entry_pass("functional, one credit, threshold 2", 1'b0);
+    test_request = 1'b1;
+    wait_clk(4);
+    entry_pass("test mode, one credit, threshold 2", 1'b0);
+    ring_write(0, 0, 6);
+    wait_time(edge_at(clk_edge) + LANE_SETTLE + 5.0);
+    entry_pass("test mode, one credit, threshold 6", 1'b0);
+    test_request = 1'b0;
+    wait_clk(4);
+    entry_pass("functional, one credit, threshold 6", 1'b0);
+
+    ring_write(0, 0, 64);
+    ring_write(0, 1, 8);
+    wait_time(edge_at(clk_edge) + LANE_SETTLE + 5.0);
+    test_request = 1'b1;
+    wait_clk(4);
+    entry_pass("test mode", 1'b1);
+    test_request = 1'b0;
+    wait_clk(4);
+    check_counters_exact(0);
+    note($sformatf("reset_entry: %0d pulses of rst_n", entry_pulses));
+  endtask
+
   // main
 
   task automatic finish_run();
@@ -3313,6 +3443,7 @@
     reset_low_edge = -1;
     reset_high_edge = -1;
     rst_pin_low = 1'b0;
+    entry_edge = -1;
     first_entry_seen = 1'b0;
     epoch = 0;
     ops_total = 0;
@@ -3350,6 +3481,9 @@
     end
     for (int e = 0; e < MAX_EDGES; e++) begin
       dom_reset[e] = 1'b0;
+      rst_low_at[e] = 1'b0;
+      op_seen[e] = 1'b0;
+      opd_seen[e] = 1'b0;
       grant_ok[e] = 1'b0;
       beat_seen[e] = 1'b0;
       exact_valid[e] = 1'b0;
@@ -3438,6 +3572,7 @@
     queue_gaps = 0;
     fault_planted = 1'b0;
     ovq_written = 0;
+    entry_pulses = 0;
   endtask
 
   initial begin
@@ -3477,7 +3612,7 @@
     join_none
     if (test_name != "workload" && test_name != "function" && test_name != "grants" && test_name != "opq"
         && test_name != "ring" && test_name != "lanes" && test_name != "reset" && test_name != "ring_reset"
-        && test_name != "random" && test_name != "ovq") begin
+        && test_name != "random" && test_name != "ovq" && test_name != "reset_entry") begin
       fail($sformatf("unknown run %s", test_name));
       finish_run();
     end
@@ -3564,5 +3699,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (configured);
+    if (test_name == "reset_entry") begin
+      run_reset_entry();
+      finish_run();
+    end
+  end
 
 endmodule
