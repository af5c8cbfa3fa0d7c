--- a/tb/svx_ref_model.sv
+++ b/tb/svx_ref_model.sv
@@ -17,9 +17,19 @@
   localparam int META_ERROR_WAITING = 1;
   localparam int META_ERROR_INSTALLED = 2;
 
+  // how a lookup in S1 ends
+  localparam int LOOKUP_MISS = 0;
+  localparam int LOOKUP_HIT = 1;
+  localparam int LOOKUP_UPDATE_HIT = 2;
+  localparam int LOOKUP_PORT_LOST = 3;
+  localparam int LOOKUP_REPLAY = 4;
+
   localparam int LINES_PER_META = 480;
   localparam int MAX_OUTCOMES = 6;
 
+  // 0 base, 1 eco1, 2 eco2
+  int revision;
+
   typedef struct {
     bit [7:0] id;
     bit last;
@@ -44,7 +54,8 @@
   // lines of ARs accepted before an invalidate is reported done may use old or new metadata, so both are allowed
   bit [511:0] old_metadata[bit [25:0]];
 
-  function new();
+  function new(int revision = 1);
+    this.revision = revision;
     reset_registers();
   endfunction
 
@@ -240,6 +251,23 @@
     old_metadata.delete();
   endfunction
 
+  // Lookup in S1. A hit, an update hit and a lost port count in HITS, and
+  // a lost port or a replay sends the line back at once. The update is a
+  // tag update of the line's own metadata line in its read cycle, and the
+  // fill a metadata beat written in the same cycle. A waiter of an entry
+  // gets no update hit.
+  function int resolve_lookup(bit hit, bit [1:0] hit_way, bit meets_update, bit [1:0] update_way,
+                              bit update_stale, bit update_failed, bit fill, bit [1:0] fill_way,
+                              bit waiter = 1'b0);
+    bit update_hit = revision >= 1 && meets_update && !waiter && !update_stale;
+    bit [1:0] read_way = update_hit ? update_way : hit_way;
+    if (!hit && !update_hit)
+      return meets_update ? LOOKUP_REPLAY : LOOKUP_MISS;
+    if (fill && fill_way[1] == read_way[1])
+      return LOOKUP_PORT_LOST;
+    return update_hit ? LOOKUP_UPDATE_HIT : LOOKUP_HIT;
+  endfunction
+
   function int match(beat_t beat, bit [511:0] data, bit [1:0] resp);
     for (int i = 0; i < beat.count; i++)
       if (beat.data[i] == data && beat.resp[i] == resp)
--- a/tb/svx_ref_model_check.sv
+++ b/tb/svx_ref_model_check.sv
@@ -27,6 +27,13 @@
     end
   endfunction
 
+  function automatic void expect_lookup(string name, int outcome, int expected);
+    if (outcome != expected) begin
+      $display("BENCH FAIL lookup %s: outcome %0d, expected %0d", name, outcome, expected);
+      failures++;
+    end
+  endfunction
+
   function automatic bit [511:0] at(bit [31:0] address);
     return svx_memory_image::read(address);
   endfunction
@@ -127,6 +134,20 @@
     if (beats[3].count != 2)
       failures++;
 
+    // a lookup that meets its own tag update, which reserves way 2 in pair 1
+    expect_lookup("update installs", model.resolve_lookup(0, 0, 1, 2'd2, 0, 0, 0, 0),
+                  svx_ref_model::LOOKUP_UPDATE_HIT);
+    expect_lookup("fill of the same pair", model.resolve_lookup(0, 0, 1, 2'd2, 0, 0, 1, 2'd3),
+                  svx_ref_model::LOOKUP_PORT_LOST);
+    expect_lookup("fill of the other pair", model.resolve_lookup(0, 0, 1, 2'd2, 0, 0, 1, 2'd1),
+                  svx_ref_model::LOOKUP_UPDATE_HIT);
+    expect_lookup("stale update", model.resolve_lookup(0, 0, 1, 2'd2, 1, 0, 0, 0),
+                  svx_ref_model::LOOKUP_REPLAY);
+    expect_lookup("waiter", model.resolve_lookup(0, 0, 1, 2'd2, 0, 0, 0, 0, 1),
+                  svx_ref_model::LOOKUP_REPLAY);
+    expect_lookup("error update", model.resolve_lookup(0, 0, 1, 2'd2, 0, 1, 0, 0),
+                  svx_ref_model::LOOKUP_UPDATE_HIT);
+
     // register fields
     model.write_register(8'h28, 32'hffff_ffff);
     model.write_register(8'h29, 32'hffff_1234);
