--- a/tb/svx_slice_tb.sv
+++ b/tb/svx_slice_tb.sv
@@ -1667,6 +1667,77 @@
     end
   endtask
 
+  // The metadata beat of one coalescing entry and line fetches seen at the master port, by core edge.
+  // The first line fetch after that beat is recorded, with the edges between them.
+  int watch_entry = -1;
+  longint meta_beat_edge = -1;
+  longint fetch_after_meta = -1;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n && m_axi_rvalid && m_axi_rready && m_axi_rid[8] && int'(m_axi_rid[2:0]) == watch_entry
+        && meta_beat_edge < 0)
+      meta_beat_edge = core_edges;
+    if (core_rst_n && m_axi_arvalid && m_axi_arready && !m_axi_arid[8] && meta_beat_edge >= 0
+        && fetch_after_meta < 0)
+      fetch_after_meta = core_edges - meta_beat_edge;
+  end
+
+  // Lines of count metadata lines of view 0 other than skip each take a coalescing entry, from entry
+  // 0 up, and their metadata reads are held for 200 cycles, so that the next miss takes entry count.
+  task automatic occupy_entries(input int count, input int skip);
+    int meta = 0;
+    memory.out_of_order = 1'b1;
+    memory.latency_min = 200;
+    memory.latency_max = 200;
+    for (int i = 0; i < count; i++) begin
+      if (meta == skip)
+        meta++;
+      read_at(0, 480 * meta + $urandom_range(479), 0);
+      meta++;
+    end
+    while (memory.outstanding_meta() < count)
+      cycles(1);
+    memory.latency_min = 4;
+    memory.latency_max = 4;
+  endtask
+
+  // A stream of lines of one metadata line misses on a cold cache, and the splitter is still issuing
+  // when the metadata beat arrives. The line issued in the cycle of the fill is in S1 while the tag
+  // update reads its word and hits on the update's way, so its fetch is the first after the beat and
+  // leaves a fixed number of edges after it. A replay would put it behind the waiters' replays. Round
+  // k puts the stream's read in coalescing entry k.
+  localparam int UPDATE_HIT_FETCH_EDGES = 10;
+
+  task automatic update_hit_rounds();
+    bit [31:0] address = VIEW_META[0] + 32'd64;
+    svx_memory_image::write(address, svx_memory_image::metadata(32'h1000, '1));
+    for (int round = 0; round < 8; round++) begin
+      int reads;
+      invalidate();
+      occupy_entries(round, 1);
+      reads = memory.meta_reads;
+      watch_entry = round;
+      meta_beat_edge = -1;
+      fetch_after_meta = -1;
+      for (int burst = 0; burst < 3; burst++)
+        read_at(0, 480 + 16 * burst + 48 * round, 15);
+      wait_quiet();
+      if (memory.meta_reads - reads != 1)
+        fail($sformatf("round %0d: %0d metadata reads for one metadata line", round, memory.meta_reads - reads));
+      if (fetch_after_meta != UPDATE_HIT_FETCH_EDGES)
+        fail($sformatf("round %0d: the first line fetch left %0d edges after the metadata beat, expected %0d",
+                       round, fetch_after_meta, UPDATE_HIT_FETCH_EDGES));
+      $display("round %0d: first line fetch %0d edges after the metadata beat", round, fetch_after_meta);
+    end
+    watch_entry = -1;
+    check_counters();
+  endtask
+
+  task automatic run_update_hit();
+    bring_up(1'b1, 4'b0001);
+    update_hit_rounds();
+  endtask
+
   initial begin
     model = new();
     noc.model = model;
@@ -1701,10 +1772,14 @@
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
       "both_reset": run_both_reset();
-      "invalidate": run_invalidate();
+      "invalidate": begin
+        run_invalidate();
+        update_hit_rounds();
+      end
       "first_cycle": run_first_cycle();
       "random": run_random();
       "view_move": run_view_move();
+      "update_hit": run_update_hit();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
