--- a/tb/svx_noc_master.sv
+++ b/tb/svx_noc_master.sv
@@ -267,7 +267,9 @@
       // a failed packed fetch is answered by the bank and is not the walker's error line
       if (rresp != 2'd0 && beat.kind[outcome] != 3'(svx_ref_model::KIND_FETCH_ERROR))
         error_lines++;
-      if (beat.kind[outcome] == 3'(svx_ref_model::KIND_ZERO))
+      // a waiter of a failed metadata read returns a zero line
+      if (beat.kind[outcome] == 3'(svx_ref_model::KIND_ZERO)
+          || (beat.kind[outcome] == 3'(svx_ref_model::KIND_META_ERROR) && rresp == 2'd0))
         zero_lines++;
       if (beat.kind[outcome] inside {3'(svx_ref_model::KIND_ZERO), 3'(svx_ref_model::KIND_FETCH),
                                      3'(svx_ref_model::KIND_FETCH_ERROR)})
--- a/tb/svx_slice_tb.sv
+++ b/tb/svx_slice_tb.sv
@@ -551,8 +551,9 @@
     bit [31:0] value;
     wait_quiet();
     read_register(STATUS, value);
-    if (value != 32'd0)
-      fail($sformatf("STATUS reads %h with nothing in flight", value));
+    if (value != {30'd0, model.meta_error, 1'b0})
+      fail($sformatf("STATUS reads %h with nothing in flight, expected %h", value,
+                     {30'd0, model.meta_error, 1'b0}));
     read_register(LINES, value);
     if (value != 32'(noc.beats))
       fail($sformatf("LINES reads %0d, %0d beats were returned", value, noc.beats));
@@ -827,7 +828,7 @@
         high = way == 2;
     endfunction
 
-    // a failed read installs its line without a hit, since its waiters replay as error lines
+    // a failed read leaves its way invalid and the bits unchanged
     function bit access(int meta, bit read_fails = 1'b0);
       int way;
       foreach (line[w])
@@ -835,10 +836,11 @@
           touch(w);
           return 1'b0;
         end
+      if (read_fails)
+        return 1'b1;
       way = victim();
       line[way] = meta;
-      if (!read_fails)
-        touch(way);
+      touch(way);
       return 1'b1;
     endfunction
   endclass
@@ -1733,6 +1735,86 @@
     check_counters();
   endtask
 
+  // Two bursts wait on a metadata read that returns SLVERR. Every waiter returns zeros with OKAY and
+  // counts as a zero line, no lookup hits, and a later line reads the metadata line again. STATUS
+  // bit 1 is clear before the error, set after it, kept by a write of 0 and cleared by a write of 1.
+  // Then a stream meets the error update with the failed read in each coalescing entry in turn, and
+  // the line in S1 during its read cycle must not take the update's way.
+  task automatic meta_error_steps();
+    bit [31:0] meta_address = VIEW_META[0] + 32'd128;
+    bit [31:0] value;
+    bit [31:0] hits;
+    int reads;
+    int zero_lines;
+    write_register(STATUS, 32'h0000_0002);
+    read_register(STATUS, value);
+    if (value != 32'd0)
+      fail($sformatf("STATUS reads %h before the metadata error", value));
+
+    svx_memory_image::set_error(meta_address, 1'b1);
+    invalidate();
+    memory.out_of_order = 1'b0;
+    memory.latency_min = 30;
+    memory.latency_max = 30;
+    read_register(HITS, hits);
+    reads = memory.meta_reads;
+    zero_lines = noc.zero_lines;
+    for (int burst = 0; burst < 2; burst++)
+      read_at(0, 960 + 16 * burst, 15, svx_ref_model::META_ERROR_WAITING);
+    wait_quiet();
+    if (noc.zero_lines - zero_lines != 32)
+      fail($sformatf("%0d of the 32 waiters of a failed metadata read returned zero lines",
+                     noc.zero_lines - zero_lines));
+    if (memory.meta_reads - reads != 1)
+      fail($sformatf("%0d metadata reads for the waiters of one metadata line", memory.meta_reads - reads));
+
+    // the failed line is not installed, so a later line reads it again
+    read_at(0, 960 + 200, 3);
+    wait_quiet();
+    if (memory.meta_reads - reads != 2)
+      fail($sformatf("a later line of the failed metadata line gave %0d metadata reads, expected 2",
+                     memory.meta_reads - reads));
+    read_register(HITS, value);
+    if (value != hits)
+      fail($sformatf("HITS went from %0d to %0d over lines of a failed metadata line", hits, value));
+
+    read_register(STATUS, value);
+    if (value != 32'd2)
+      fail($sformatf("STATUS reads %h after a failed metadata read, expected 2", value));
+    write_register(STATUS, 32'hffff_fffd);
+    read_register(STATUS, value);
+    if (value != 32'd2)
+      fail($sformatf("STATUS reads %h after a write with bit 1 clear, expected 2", value));
+    write_register(STATUS, 32'h0000_0002);
+    read_register(STATUS, value);
+    if (value != 32'd0)
+      fail($sformatf("STATUS reads %h after the flag was cleared", value));
+
+    for (int entry = 0; entry < 8; entry++) begin
+      invalidate();
+      occupy_entries(entry, 2);
+      zero_lines = noc.zero_lines;
+      for (int burst = 0; burst < 3; burst++)
+        read_at(0, 960 + 16 * burst + 48 * entry, 15);
+      wait_quiet();
+      if (noc.zero_lines - zero_lines < 48)
+        fail($sformatf("entry %0d: %0d of the 48 lines of a failed metadata line returned zero lines",
+                       entry, noc.zero_lines - zero_lines));
+    end
+
+    // the line read without the error
+    svx_memory_image::set_error(meta_address, 1'b0);
+    invalidate();
+    read_at(0, 960 + 5, 15);
+    wait_quiet();
+    check_counters();
+  endtask
+
+  task automatic run_meta_error();
+    bring_up(1'b1, 4'b0001);
+    meta_error_steps();
+  endtask
+
   task automatic run_update_hit();
     bring_up(1'b1, 4'b0001);
     update_hit_rounds();
@@ -1764,7 +1846,10 @@
       "backpressure": run_backpressure();
       "reorder": run_reorder();
       "miss_storm": run_miss_storm();
-      "errors": run_errors();
+      "errors": begin
+        run_errors();
+        meta_error_steps();
+      end
       "ring": begin
         run_ring();
         view_move_steps();
@@ -1780,6 +1865,7 @@
       "random": run_random();
       "view_move": run_view_move();
       "update_hit": run_update_hit();
+      "meta_error": run_meta_error();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
