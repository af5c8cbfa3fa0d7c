--- a/tb/svx_ref_model.sv
+++ b/tb/svx_ref_model.sv
@@ -30,6 +30,9 @@
   // 0 base, 1 eco1, 2 eco2
   int revision;
 
+  // sticky flag of STATUS bit 1 in eco2, as it reads with nothing in flight
+  bit meta_error;
+
   typedef struct {
     bit [7:0] id;
     bit last;
@@ -54,13 +57,14 @@
   // lines of ARs accepted before an invalidate is reported done may use old or new metadata, so both are allowed
   bit [511:0] old_metadata[bit [25:0]];
 
-  function new(int revision = 1);
+  function new(int revision = 2);
     this.revision = revision;
     reset_registers();
   endfunction
 
   function void reset_registers();
     enable = 1'b0;
+    meta_error = 1'b0;
     for (int view = 0; view < 4; view++) begin
       shadow_base[view] = '0;
       view_length[view] = '0;
@@ -89,6 +93,8 @@
     int view = (int'(number) - 16) / 8;
     if (number == 8'h01)
       enable = value[0];
+    if (number == 8'h02 && revision >= 2 && value[1])
+      meta_error = 1'b0;
     if (number < 8'h10 || number >= 8'h30)
       return;
     case (number[2:0])
@@ -108,6 +114,8 @@
       return 32'h5356_5801;
     if (number == 8'h01)
       return {31'b0, enable};
+    if (number == 8'h02)
+      return {30'b0, meta_error, 1'b0};
     if (number < 8'h10 || number >= 8'h30)
       return '0;
     case (number[2:0])
@@ -183,9 +191,19 @@
     beat.count++;
   endfunction
 
+  // In eco2 a failed metadata line is never installed, so every line of it
+  // waits for a failed read and returns zeros with OKAY, whatever the policy.
+  // The flag assumes the line was not cached before its error was set.
   function void add_line_outcomes(ref beat_t beat);
     bit [511:0] metadata = svx_memory_image::read(beat.meta_address);
     bit error = svx_memory_image::is_error(beat.meta_address);
+    if (error && revision >= 2) begin
+      meta_error = 1'b1;
+      add_alternative(beat, '0, OKAY, 3'(KIND_META_ERROR));
+      if (old_metadata.exists(beat.meta_address[31:6]))
+        add_outcome(beat, old_metadata[beat.meta_address[31:6]]);
+      return;
+    end
     if (!error || beat.policy != META_ERROR_WAITING) begin
       add_outcome(beat, metadata);
       if (old_metadata.exists(beat.meta_address[31:6]))
@@ -259,7 +277,7 @@
   function int resolve_lookup(bit hit, bit [1:0] hit_way, bit meets_update, bit [1:0] update_way,
                               bit update_stale, bit update_failed, bit fill, bit [1:0] fill_way,
                               bit waiter = 1'b0);
-    bit update_hit = revision >= 1 && meets_update && !waiter && !update_stale;
+    bit update_hit = revision >= 1 && meets_update && !waiter && !update_stale && !(revision >= 2 && update_failed);
     bit [1:0] read_way = update_hit ? update_way : hit_way;
     if (!hit && !update_hit)
       return meets_update ? LOOKUP_REPLAY : LOOKUP_MISS;
--- a/tb/svx_ref_model_check.sv
+++ b/tb/svx_ref_model_check.sv
@@ -129,10 +129,22 @@
     model.predict(48'h0001_1000_0080, 8'h10, 8'd0, 3'd6, 2'd1, svx_ref_model::META_ERROR_INSTALLED, beats);
     model.predict(48'h0001_1000_0080, 8'h11, 8'd0, 3'd6, 2'd1, svx_ref_model::META_ERROR_EITHER, beats);
     expect_beat("fetch error", 0, 2'd2, '0, 1'b1);
-    expect_beat("metadata error", 1, 2'd2, '0, 1'b1);
-    expect_beat("metadata installed", 2, 2'd0, at(32'hffff_ffc0), 1'b1);
-    if (beats[3].count != 2)
-      failures++;
+
+    // the failed line is never installed: its waiters and later lines get zeros with OKAY
+    expect_beat("metadata error", 1, 2'd0, '0, 1'b1);
+    expect_beat("metadata not installed", 2, 2'd0, '0, 1'b1);
+    expect_beat("metadata error either", 3, 2'd0, '0, 1'b1);
+
+    // the flag is sticky until a write of 1, and the core reset clears it
+    expect_register(8'h02, 32'h0000_0002);
+    model.write_register(8'h02, 32'hffff_fffd);
+    expect_register(8'h02, 32'h0000_0002);
+    model.write_register(8'h02, 32'h0000_0002);
+    expect_register(8'h02, 32'h0000_0000);
+    model.predict(48'h0001_1000_0080, 8'h12, 8'd0, 3'd6, 2'd1, 0, beats);
+    expect_register(8'h02, 32'h0000_0002);
+    model.reset_registers();
+    expect_register(8'h02, 32'h0000_0000);
 
     // a lookup that meets its own tag update, which reserves way 2 in pair 1
     expect_lookup("update installs", model.resolve_lookup(0, 0, 1, 2'd2, 0, 0, 0, 0),
@@ -146,7 +158,7 @@
     expect_lookup("waiter", model.resolve_lookup(0, 0, 1, 2'd2, 0, 0, 0, 0, 1),
                   svx_ref_model::LOOKUP_REPLAY);
     expect_lookup("error update", model.resolve_lookup(0, 0, 1, 2'd2, 0, 1, 0, 0),
-                  svx_ref_model::LOOKUP_UPDATE_HIT);
+                  svx_ref_model::LOOKUP_REPLAY);
 
     // register fields
     model.write_register(8'h28, 32'hffff_ffff);
