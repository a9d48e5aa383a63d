# ECO 1: testbench cases for the gated clocks of the overflow-queue macros, in lutx_tb (+test=ovq) and
# lutx_slice_tb (+test=ovq). Applied with patch -p1 after eco/ovq_gate.patch.
diff -ru a/tb/lutx_slice_tb.sv b/tb/lutx_slice_tb.sv
--- a/tb/lutx_slice_tb.sv
+++ b/tb/lutx_slice_tb.sv
@@ -145,6 +145,16 @@
   int ring_reads;
   int hits_quiet_edge;
 
+  // overflow queue runs, with the model's record of every access of the queue
+  bit grant_planned [int];
+  bit any_edge;
+  string ovq_only;
+  int queue_wr_ptr;
+  int queue_rd_ptr;
+  bit queue_write_at [0:MAX_EDGES-1];
+  bit queue_read_at [0:MAX_EDGES-1];
+  int queue_entry_at [0:MAX_EDGES-1];
+
   // reporting
 
   function automatic void fail(input string what);
@@ -264,8 +274,9 @@
 
     // The top issues into an empty overflow queue only, and a lookup issued at T1 reaches the
     // slice two edges later, so slice edge a follows the queue as it stood after edge a-3. The
-    // first lookup after a reset reaches the slice at edge r1+3.
-    allowed = !issue_hold && rst_request && reset_high_edge >= 0 && clk_edge >= reset_high_edge + 2;
+    // first lookup after a reset reaches the slice at edge r1+3, or with any_edge at edge r1+1,
+    // the first that the slice takes.
+    allowed = !issue_hold && rst_request && reset_high_edge >= 0 && clk_edge >= reset_high_edge + (any_edge ? 0 : 2);
     if (top_rule && clk_edge >= 2 && busy[clk_edge - 2])
       allowed = 1'b0;
     if (credit_limit > 0 && sb_data.size() >= credit_limit)
@@ -298,6 +309,8 @@
       rs_grant = 1'b0;
     if (clk_edge + 1 == grant_pulse_edge)
       rs_grant = 1'b1;
+    if (grant_planned.exists(clk_edge + 1))
+      rs_grant = 1'b1;
 
     rst_n = rst_request;
   endfunction
@@ -403,7 +416,14 @@
     end
     if (beat && fault == "rs_data" && beats_total == 20)
       loaded = ~loaded;
+
+    // the enables come from registers, so the first reset edge still writes or reads the queue
+    queue_write_at[s] = write;
+    queue_read_at[s] = read;
+    queue_entry_at[s] = write ? queue_wr_ptr : queue_rd_ptr;
     if (model_reset_n === 1'b0) begin
+      queue_wr_ptr = 0;
+      queue_rd_ptr = 0;
       expected_valid = 1'b0;
       data_free = beat || !model_on;
       model_lookup = 1'b0;
@@ -429,6 +449,10 @@
       if (beat && fault == "rs_valid" && beats_total == fault_beat)
         expected_valid = 1'b0;
       model_pending = read;
+      if (write)
+        queue_wr_ptr = (queue_wr_ptr + 1) % 64;
+      if (read)
+        queue_rd_ptr = (queue_rd_ptr + 1) % 64;
       if (write && !read)
         model_count = model_count + 1;
       else if (read && !write)
@@ -904,6 +928,234 @@
     write_mask(32'hFFFF_FFFF);
   endtask
 
+  // Overflow queue. With every grant low but the planned ones, each lookup of these cases is
+  // written into the queue at the second edge after the slice samples it, and a grant sampled at
+  // edge g reads at edge g+1. The cases hold the model's record of the accesses to their plan.
+
+  function automatic void ovq_read(input int read_edge);
+    if (read_edge - 1 <= clk_edge)
+      fail($sformatf("bench: read of the overflow queue at edge %0d planned at edge %0d", read_edge, clk_edge));
+    grant_planned[read_edge - 1] = 1'b1;
+  endfunction
+
+  // a write or read of the entry at edge e, the first access after idle edges without one
+  function automatic void ovq_expect(input string name, input int e, input bit write, input int entry, input int idle);
+    if (!(write ? queue_write_at[e] : queue_read_at[e]) || queue_entry_at[e] != entry % 64)
+      fail($sformatf("ovq %s: no %s of entry %0d at edge %0d", name, write ? "write" : "read", entry % 64, e));
+    for (int i = 1; i <= idle; i++)
+      if (queue_write_at[e - i] || queue_read_at[e - i])
+        fail($sformatf("ovq %s: an access of the queue at edge %0d, %0d edges before the one at edge %0d", name,
+                       e - i, i, e));
+  endfunction
+
+  function automatic int ovq_last_planned();
+    int last;
+    last = -1;
+    if (grant_planned.last(last))
+      return last;
+    return -1;
+  endfunction
+
+  task automatic ovq_quiet();
+    grant_pct = 0;
+    while (item_op.size() > 0 || sb_data.size() > 0 || model_lookup || model_result || model_pending
+           || ovq_last_planned() + 4 > clk_edge)
+      @(posedge clk);
+    wait_clk(8);
+    if (model_count != 0 || queue_wr_ptr != queue_rd_ptr)
+      fail($sformatf("bench: %0d results queued, entries %0d to %0d, before a case", model_count, queue_rd_ptr,
+                     queue_wr_ptr));
+  endtask
+
+  task automatic ovq_wait(input int e);
+    while (clk_edge < e)
+      @(posedge clk);
+  endtask
+
+  // count lookups sampled at consecutive edges from edge first, written at edges first+2 on
+  task automatic ovq_fill(input int count, output int first, output int entry);
+    first = clk_edge + 1;
+    entry = queue_wr_ptr;
+    for (int i = 0; i < count; i++)
+      push_lookup(-1);
+    ovq_wait(first + count + 2);
+    for (int i = 0; i < count; i++)
+      ovq_expect("fill", first + 2 + i, 1'b1, entry + i, 0);
+  endtask
+
+  // reads with entries queued after 24, 1, 2, 3 and 21 edges without an access
+  task automatic ovq_gaps_case();
+    int idle [0:4];
+    int first;
+    int entry;
+    int read_edge [0:4];
+    idle = '{24, 1, 2, 3, 21};
+    ovq_fill(5, first, entry);
+    for (int i = 0; i < 5; i++) begin
+      read_edge[i] = (i == 0 ? first + 6 : read_edge[i - 1]) + idle[i] + 1;
+      ovq_read(read_edge[i]);
+    end
+    ovq_wait(read_edge[4] + 4);
+    for (int i = 0; i < 5; i++)
+      ovq_expect("gaps", read_edge[i], 1'b0, entry + i, idle[i]);
+  endtask
+
+  // A write, a read of the entry it wrote at the next edge and a write at the edge after. Then a
+  // write, an edge without an access, a read and a write at the next edge.
+  task automatic ovq_adjacent_case();
+    int first;
+    int second;
+    int entry;
+    for (int spacing = 2; spacing <= 3; spacing++) begin
+      first = clk_edge + 1;
+      entry = queue_wr_ptr;
+      push_lookup(-1);
+      wait_clk(spacing);
+      second = clk_edge + 1;
+      push_lookup(-1);
+      ovq_read(first + 1 + spacing);
+      ovq_read(second + 6);
+      ovq_wait(second + 12);
+      ovq_expect("adjacent", first + 2, 1'b1, entry, 2);
+      ovq_expect("adjacent", first + 1 + spacing, 1'b0, entry, spacing - 2);
+      ovq_expect("adjacent", second + 2, 1'b1, entry + 1, 0);
+      ovq_expect("adjacent", second + 6, 1'b0, entry + 1, 3);
+      wait_clk(8);
+    end
+  endtask
+
+  // A full queue of 64 entries whose write pointer wraps from 63 to 0, read back at adjacent edges
+  // but for entry 63, read after 2 edges without an access, and entry 0, after 1
+  task automatic ovq_wrap_case();
+    int first;
+    int entry;
+    int idle [0:63];
+    int read_edge [0:63];
+    if (queue_wr_ptr < 8 || queue_wr_ptr > 56) begin
+      ovq_fill(24, first, entry);
+      for (int i = 0; i < 24; i++)
+        ovq_read(first + 28 + i);
+      ovq_quiet();
+    end
+    ovq_fill(64, first, entry);
+    if (model_count != 64)
+      fail($sformatf("bench: %0d results queued after 64 writes", model_count));
+    for (int i = 0; i < 64; i++) begin
+      idle[i] = ((entry + i) % 64 == 63) ? 2 : ((entry + i) % 64 == 0) ? 1 : (i == 0) ? 3 : 0;
+      read_edge[i] = (i == 0 ? first + 65 : read_edge[i - 1]) + idle[i] + 1;
+      ovq_read(read_edge[i]);
+    end
+    ovq_wait(read_edge[63] + 4);
+    note($sformatf("ovq wrap: entries %0d to %0d written at edges %0d to %0d and read by edge %0d", entry,
+                   (entry + 63) % 64, first + 2, first + 65, read_edge[63]));
+    for (int i = 0; i < 64; i++)
+      ovq_expect("wrap", read_edge[i], 1'b0, entry + i, idle[i]);
+  endtask
+
+  // Four entries are queued when rst_n falls, and a lookup is written at the slice's first reset
+  // edge n0+1. Out of reset the first lookup is sampled at edge r1+1, the first that takes one,
+  // written into entry 0 at edge r1+3 and read at the next edge.
+  task automatic ovq_reset_case();
+    int first;
+    int entry;
+    int low_edge;
+    int high_edge;
+    ovq_fill(5, first, entry);
+    ovq_read(first + 9);
+    ovq_wait(first + 12);
+    push_lookup(-1);
+    wait_clk(1);
+    low_edge = clk_edge + 1;
+    rst_request = 1'b0;
+    wait_clk(20);
+    ovq_expect("reset", first + 9, 1'b0, entry, 2);
+    ovq_expect("reset", low_edge + 1, 1'b1, entry + 5, 1);
+    item_op.delete();
+    item_operand.delete();
+    item_position.delete();
+    any_edge = 1'b1;
+    push_lookup(-1);
+    high_edge = clk_edge + 1;
+    rst_request = 1'b1;
+    ovq_wait(high_edge + 2);
+    push_lookup(-1);
+    ovq_read(high_edge + 4);
+    ovq_read(high_edge + 26);
+    ovq_wait(high_edge + 30);
+    any_edge = 1'b0;
+    if (reset_high_edge != high_edge)
+      fail($sformatf("bench: rst_n sampled high from edge %0d, expected %0d", reset_high_edge, high_edge));
+    ovq_expect("reset", high_edge + 3, 1'b1, 0, 2);
+    ovq_expect("reset", high_edge + 4, 1'b0, 0, 0);
+    ovq_expect("reset", high_edge + 5, 1'b1, 1, 0);
+    ovq_expect("reset", high_edge + 26, 1'b0, 1, 20);
+  endtask
+
+  // ring_rst_n alone with five entries queued: one read before the reset, two inside it and two
+  // from the first clk edge after ring edge m1, the first that samples ring_rst_n high
+  task automatic ovq_ring_reset_case();
+    int first;
+    int entry;
+    int read_edge [0:4];
+    int release_edge;
+    ovq_fill(5, first, entry);
+    read_edge[0] = first + 9;
+    ovq_read(read_edge[0]);
+    ovq_wait(first + 12);
+    while (ring_bytes.size() > 0)
+      @(posedge ring_clk);
+    @(posedge ring_clk);
+    ring_rst_request = 1'b0;
+    read_edge[1] = clk_edge;
+    while (half_period * (2.0 * read_edge[1] - 1.0) <= ring_phase + 10.0 * ring_edge)
+      read_edge[1] = read_edge[1] + 1;
+    read_edge[2] = read_edge[1] + 14;
+    ovq_read(read_edge[1]);
+    ovq_read(read_edge[2]);
+    wait_ring(5);
+    ring_rst_request = 1'b1;
+    release_edge = ring_edge + 1;
+    read_edge[3] = clk_edge;
+    while (half_period * (2.0 * read_edge[3] - 1.0) <= ring_phase + 10.0 * (release_edge - 1))
+      read_edge[3] = read_edge[3] + 1;
+    read_edge[4] = read_edge[3] + 2;
+    ovq_read(read_edge[3]);
+    ovq_read(read_edge[4]);
+    ovq_wait(read_edge[4] + 4);
+    for (int i = 0; i < 5; i++)
+      ovq_expect("ring_reset", read_edge[i], 1'b0, entry + i, 1);
+  endtask
+
+  task automatic ovq_case(input string name);
+    int errors;
+    if (ovq_only != "" && ovq_only != name)
+      return;
+    ovq_quiet();
+    errors = error_count;
+    note($sformatf("ovq %s: next entry %0d", name, queue_wr_ptr));
+    case (name)
+      "gaps": ovq_gaps_case();
+      "adjacent": ovq_adjacent_case();
+      "wrap": ovq_wrap_case();
+      "reset": ovq_reset_case();
+      default: ovq_ring_reset_case();
+    endcase
+    note($sformatf("ovq %s: %0d errors", name, error_count - errors));
+  endtask
+
+  task automatic run_ovq();
+    bring_up();
+    write_tables();
+    top_rule = 1'b0;
+    ovq_case("gaps");
+    ovq_case("adjacent");
+    ovq_case("wrap");
+    ovq_case("reset");
+    ovq_case("ring_reset");
+    grant_planned.delete();
+    plain_sources();
+  endtask
+
   task automatic finish_run();
     drain();
     while (ring_bytes.size() > 0)
@@ -966,6 +1218,9 @@
       busy[e] = 1'b0;
       grant_seen[e] = 1'b0;
       beat_seen[e] = 1'b0;
+      queue_write_at[e] = 1'b0;
+      queue_read_at[e] = 1'b0;
+      queue_entry_at[e] = 0;
     end
     lookups_sampled = 0;
     beats_total = 0;
@@ -991,6 +1246,9 @@
     framing_total = 0;
     ring_reads = 0;
     hits_quiet_edge = MAX_RING;
+    any_edge = 1'b0;
+    queue_wr_ptr = 0;
+    queue_rd_ptr = 0;
   endtask
 
   initial begin
@@ -1008,6 +1266,9 @@
     if (!$value$plusargs("fault=%s", fault))
       fault = "";
     fault_beat = 60;
+    ovq_only = "";
+    if (!$value$plusargs("only=%s", ovq_only))
+      ovq_only = "";
     half_period = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
     ring_phase = 1.217 + 0.613 * (seed % 7);
     rng_state = 32'h2545_F491 ^ 32'(seed * 7919);
@@ -1025,7 +1286,7 @@
       clk_agent();
       ring_agent();
     join_none
-    if (test_name != "stream" && test_name != "grants" && test_name != "ring") begin
+    if (test_name != "stream" && test_name != "grants" && test_name != "ring" && test_name != "ovq") begin
       fail($sformatf("unknown run %s", test_name));
       finish_run();
     end
@@ -1055,5 +1316,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (configured);
+    if (test_name == "ovq") begin
+      run_ovq();
+      finish_run();
+    end
+  end
 
 endmodule
diff -ru a/tb/lutx_tb.sv b/tb/lutx_tb.sv
--- a/tb/lutx_tb.sv
+++ b/tb/lutx_tb.sv
@@ -339,6 +339,11 @@
   int queue_gaps;
   bit fault_planted;
 
+  // overflow queue runs
+  bit grant_planned [int];
+  int ovq_written;
+  string ovq_only;
+
   // reporting
 
   function automatic void fail(input string what);
@@ -640,6 +645,8 @@
       rf_res_ready = 1'b0;
     if (clk_edge + 1 == grant_pulse_edge)
       rf_res_ready = 1'b1;
+    if (grant_planned.exists(clk_edge + 1))
+      rf_res_ready = 1'b1;
 
     rst_n = rst_request;
     test_mode = test_request;
@@ -3011,6 +3018,232 @@
     check_counters_exact(illegal_formed);
   endtask
 
+  // Overflow queue of the slices. With every grant low but the planned ones, each lookup of these
+  // cases is written into the queue and read back by a planned grant, so the bench knows the edge
+  // of every access of the queue's macros. A lookup taken at edge n is written at edge n+5, and a
+  // grant sampled at edge g reads at edge g+2 and gives a beat sampled at edge g+5.
+
+  function automatic void ovq_read(input int read_edge);
+    if (read_edge - 2 <= clk_edge)
+      fail($sformatf("bench: read of the overflow queue at edge %0d planned at edge %0d", read_edge, clk_edge));
+    grant_planned[read_edge - 2] = 1'b1;
+  endfunction
+
+  function automatic int ovq_last_planned();
+    int last;
+    last = -1;
+    if (grant_planned.last(last))
+      return last;
+    return -1;
+  endfunction
+
+  // beats sampled at edges first to last come exactly from the planned grants
+  function automatic void ovq_check_beats(input string name, input int first, input int last);
+    bit expected;
+    for (int e = first; e <= last; e++) begin
+      expected = grant_planned.exists(e - READY_LATENCY);
+      if (beat_seen[e] != expected)
+        fail($sformatf("ovq %s: %s sampled at edge %0d, the planned grants give %s", name,
+                       beat_seen[e] ? "a beat" : "no beat", e, expected ? "one" : "none"));
+    end
+  endfunction
+
+  task automatic ovq_quiet();
+    grant_pct = 0;
+    while (sb_count > 0 || op_pending.size() > 0 || opd_pending.size() > 0 || ovq_last_planned() + 8 > clk_edge)
+      @(posedge clk);
+    wait_clk(12);
+  endtask
+
+  task automatic ovq_wait(input int e);
+    while (clk_edge < e)
+      @(posedge clk);
+  endtask
+
+  // count lookups taken at consecutive edges from edge first, written at edges first+5 on. No
+  // lookup is issued behind them until the queue drains.
+  task automatic ovq_fill(input int count, output int first);
+    first = clk_edge + 1;
+    for (int i = 0; i < count; i++)
+      push_lookup(-1, 1'b1);
+    wait_sent();
+    for (int i = 0; i < count; i++)
+      if (acc_op_edge[ops_total - count + i] != first + i || acc_opd_edge[opds_total - count + i] != first + i)
+        fail($sformatf("bench: lookup %0d of a burst from edge %0d taken at edges %0d and %0d", i, first,
+                       acc_op_edge[ops_total - count + i], acc_opd_edge[opds_total - count + i]));
+    ovq_written = ovq_written + count;
+  endtask
+
+  // reads with entries queued after 24, 1, 2, 3 and 21 edges without an access
+  task automatic ovq_gaps_case();
+    int idle [0:4];
+    int first;
+    int read_edge;
+    idle = '{24, 1, 2, 3, 21};
+    ovq_fill(5, first);
+    read_edge = first + 9;
+    for (int i = 0; i < 5; i++) begin
+      read_edge = read_edge + idle[i] + 1;
+      ovq_read(read_edge);
+    end
+    ovq_wait(read_edge + 4);
+    ovq_check_beats("gaps", first, read_edge + 4);
+  endtask
+
+  // A write, a read of the entry it wrote at the next edge and a write at the edge after. Then a
+  // write, an edge without an access, a read and a write at the next edge. The second lookup of
+  // each pair is issued before the first is queued, so it is written although its grant is high.
+  task automatic ovq_adjacent_case();
+    int first;
+    int second;
+    for (int spacing = 2; spacing <= 3; spacing++) begin
+      first = clk_edge + 1;
+      push_lookup(-1, 1'b1);
+      wait_clk(spacing);
+      second = clk_edge + 1;
+      push_lookup(-1, 1'b1);
+      ovq_read(first + 4 + spacing);
+      ovq_read(second + 9);
+      ovq_wait(second + 16);
+      if (acc_opd_edge[opds_total - 2] != first || acc_opd_edge[opds_total - 1] != second
+          || acc_op_edge[ops_total - 2] != first || acc_op_edge[ops_total - 1] != second)
+        fail($sformatf("bench: lookups taken at edges %0d and %0d, expected %0d and %0d", acc_opd_edge[opds_total - 2],
+                       acc_opd_edge[opds_total - 1], first, second));
+      ovq_written = ovq_written + 2;
+      ovq_check_beats("adjacent", first, second + 16);
+      wait_clk(8);
+    end
+  endtask
+
+  // Rounds read back at adjacent edges until entry 61 is the next to be written, then entries 61
+  // to 63 and 0 to 1 read after 2, 3, 1 and 1 edges without an access and the last at the next edge.
+  task automatic ovq_wrap_case();
+    int idle [0:4];
+    int first;
+    int count;
+    int read_edge;
+    while (ovq_written % 64 != 61) begin
+      count = (61 - ovq_written % 64 + 64) % 64;
+      if (count > 5)
+        count = 5;
+      ovq_fill(count, first);
+      for (int i = 0; i < count; i++)
+        ovq_read(first + count + 6 + i);
+      ovq_wait(first + 2 * count + 10);
+      ovq_check_beats("wrap", first, first + 2 * count + 10);
+    end
+    note($sformatf("ovq wrap: %0d entries written since the reset, entries 61 to 1 next", ovq_written));
+    idle = '{2, 3, 1, 1, 0};
+    ovq_fill(5, first);
+    read_edge = first + 9;
+    for (int i = 0; i < 5; i++) begin
+      read_edge = read_edge + idle[i] + 1;
+      ovq_read(read_edge);
+    end
+    ovq_wait(read_edge + 4);
+    ovq_check_beats("wrap", first, read_edge + 4);
+  endtask
+
+  // Four entries are queued when rst_n falls, and the slices' first reset edge n0+3 still reads
+  // one of them, whose beat is dropped. Out of reset the first lookup is taken at edge n1+3, the
+  // first that can take one, written into entry 0 at edge n1+8 and read at the next edge.
+  task automatic ovq_reset_case();
+    int first;
+    int low_edge;
+    int high_edge;
+    ovq_fill(5, first);
+    ovq_read(first + 11);
+    ovq_wait(first + 16);
+    low_edge = clk_edge + 1;
+    ovq_read(low_edge + 3);
+    rst_request = 1'b0;
+    wait_clk(20);
+    ovq_check_beats("reset", first, low_edge + 2);
+    grant_planned.delete(low_edge + 1);
+    flush_sources();
+    plain_sources();
+    push_lookup(-1, 1'b1);
+    high_edge = clk_edge + 1;
+    rst_request = 1'b1;
+    ovq_wait(high_edge + 4);
+    push_lookup(-1, 1'b1);
+    ovq_written = 2;
+    ovq_read(high_edge + 9);
+    ovq_read(high_edge + 31);
+    ovq_wait(high_edge + 36);
+    if (reset_low_edge != low_edge || reset_high_edge != high_edge || acc_opd_edge[opds_total - 2] != high_edge + 3
+        || acc_opd_edge[opds_total - 1] != high_edge + 5 || acc_op_edge[ops_total - 2] != high_edge + 3
+        || acc_op_edge[ops_total - 1] != high_edge + 5)
+      fail($sformatf("bench: rst_n sampled low at edges %0d to %0d, lookups taken at edges %0d and %0d, expected %0d to %0d, %0d and %0d",
+                     reset_low_edge, reset_high_edge - 1, acc_opd_edge[opds_total - 2], acc_opd_edge[opds_total - 1],
+                     low_edge, high_edge - 1, high_edge + 3, high_edge + 5));
+    ovq_check_beats("reset", high_edge + 3, high_edge + 36);
+  endtask
+
+  // ring_rst_n alone with five entries queued: one read before the reset, two inside it and two
+  // from the first clk edge after ring edge m1+1, the last edge of the ring domain's reset
+  task automatic ovq_ring_reset_case();
+    int first;
+    int release_edge;
+    int after;
+    ovq_fill(5, first);
+    ovq_read(first + 11);
+    ovq_wait(first + 16);
+    while (!ring_idle())
+      @(posedge ring_clk);
+    @(posedge ring_clk);
+    ring_rst_request = 1'b0;
+    after = clk_edge;
+    while (edge_at(after) <= ring_time(ring_edge + 4))
+      after = after + 1;
+    ovq_read(after);
+    ovq_read(after + 14);
+    wait_ring(6);
+    ring_rst_request = 1'b1;
+    release_edge = ring_edge + 1;
+    after = clk_edge;
+    while (edge_at(after) <= ring_time(release_edge + 1))
+      after = after + 1;
+    ovq_read(after);
+    ovq_read(after + 2);
+    ovq_wait(after + 6);
+    wait_ring(3);
+    if (ring_high_edge != release_edge || ring_low_edge < 0 || !ring_dom_reset[release_edge + 1]
+        || ring_dom_reset[release_edge + 2])
+      fail($sformatf("bench: ring_rst_n sampled low at ring edges %0d to %0d, expected the release at %0d",
+                     ring_low_edge, ring_high_edge - 1, release_edge));
+    ovq_check_beats("ring_reset", first, after + 6);
+  endtask
+
+  task automatic ovq_case(input string name);
+    int errors;
+    if (ovq_only != "" && ovq_only != name)
+      return;
+    ovq_quiet();
+    errors = error_count;
+    note($sformatf("ovq %s: %0d entries written since the reset", name, ovq_written));
+    case (name)
+      "gaps": ovq_gaps_case();
+      "adjacent": ovq_adjacent_case();
+      "wrap": ovq_wrap_case();
+      "reset": ovq_reset_case();
+      default: ovq_ring_reset_case();
+    endcase
+    note($sformatf("ovq %s: %0d errors", name, error_count - errors));
+  endtask
+
+  task automatic run_ovq();
+    bring_up();
+    write_tables(1'b1);
+    ovq_written = 0;
+    ovq_case("gaps");
+    ovq_case("adjacent");
+    ovq_case("wrap");
+    ovq_case("reset");
+    ovq_case("ring_reset");
+    grant_planned.delete();
+  endtask
+
   // main
 
   task automatic finish_run();
@@ -3204,6 +3437,7 @@
     ring_case_length = 0;
     queue_gaps = 0;
     fault_planted = 1'b0;
+    ovq_written = 0;
   endtask
 
   initial begin
@@ -3220,6 +3454,9 @@
     fault = "";
     if (!$value$plusargs("fault=%s", fault))
       fault = "";
+    ovq_only = "";
+    if (!$value$plusargs("only=%s", ovq_only))
+      ovq_only = "";
     half_period = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
     ring_phase = 1.217 + 0.613 * (seed % 7);
     rng_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
@@ -3240,7 +3477,7 @@
     join_none
     if (test_name != "workload" && test_name != "function" && test_name != "grants" && test_name != "opq"
         && test_name != "ring" && test_name != "lanes" && test_name != "reset" && test_name != "ring_reset"
-        && test_name != "random") begin
+        && test_name != "random" && test_name != "ovq") begin
       fail($sformatf("unknown run %s", test_name));
       finish_run();
     end
@@ -3319,5 +3556,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (configured);
+    if (test_name == "ovq") begin
+      run_ovq();
+      finish_run();
+    end
+  end
 
 endmodule
