--- a/rtl/svx_walker.sv
+++ b/rtl/svx_walker.sv
@@ -172,7 +172,7 @@
     .view_meta         (view_meta),
     .view_packed       (view_packed),
     .status_busy       (status_busy),
-    .status_meta_error (1'b0),
+    .status_meta_error (fill_valid & (fill_resp != 2'd0)),
     .count_line        (count_line),
     .count_hit         (count_hit),
     .count_miss        (count_miss),
--- a/rtl/svx_walker_miss.sv
+++ b/rtl/svx_walker_miss.sv
@@ -237,7 +237,9 @@
   assign update_tag = update_meta[25:5];
   assign update_way = entry_way[update_entry];
   assign update_install = ((entry_stale & update_onehot) == 8'd0) & !invalidate;
-  assign update_rearm = update_write & !update_install;
+  // a failed read is held in the stale bit too, but only a stale entry with
+  // its result clear reads again
+  assign update_rearm = update_write & (((entry_stale & ~entry_result & update_onehot) != 8'd0) | invalidate);
 
   // S1 compare against the update's entry, if that entry will install
   assign update_match = (compare_line & update_onehot & ~entry_stale) != 8'd0;
@@ -290,16 +292,24 @@
         entry_state[i] <= FILLED;
       else if (update_write && update_onehot[i])
         entry_state[i] <= INSTALLED;
+      // A failed read is marked stale at its fill, so that its update installs
+      // nothing through the same term as a stale one.
       if (restart[i])
         entry_stale[i] <= 1'b0;
-      else if (invalidate && entry_used[i] && !entry_asked[i])
+      else if ((invalidate && entry_used[i] && !entry_asked[i]) || (fill_valid && fill_entry == i[2:0] && fill_resp != 2'd0))
         entry_stale[i] <= 1'b1;
     end
   end
 
   always_ff @(posedge core_clk) begin
-    if (fill_valid)
-      entry_result[fill_entry] <= fill_resp != 2'd0;
+    // The result is cleared for an entry that an invalidate has made stale
+    // before its update, which tells a stale entry from a failed one.
+    for (int i = 0; i < 8; i++) begin
+      if (fill_valid && fill_entry == i[2:0])
+        entry_result[i] <= (fill_resp != 2'd0) & !entry_stale[i] & !invalidate;
+      else if (invalidate && entry_state[i] != INSTALLED)
+        entry_result[i] <= 1'b0;
+    end
     for (int i = 0; i < 8; i++) begin
       if (allocate && free_onehot[i])
         entry_count[i] <= 6'd1;
--- a/rtl/svx_walker_offset.sv
+++ b/rtl/svx_walker_offset.sv
@@ -92,7 +92,7 @@
     end
   end
 
-  // S3 register; a replay of a failed metadata read returns SLVERR
+  // S3 register; a replay of a failed metadata read returns a zero line
   always_ff @(posedge core_clk) begin
     if (!core_rst_n)
       s3_valid <= 1'b0;
@@ -101,9 +101,9 @@
   end
 
   always_ff @(posedge core_clk) begin
-    s3_error <= s2_error | s2_error_replay;
+    s3_error <= s2_error;
     s3_resp <= s2_error ? s2_resp : RESP_SLVERR;
-    s3_zero <= !group_bits[s2_bit[2:0]];
+    s3_zero <= !group_bits[s2_bit[2:0]] | s2_error_replay;
     s3_bits <= group_bits & below;
     s3_packed_high <= view_base[25:9];
     s3_base_high <= line[25:9];
--- a/rtl/svx_walker_regs.sv
+++ b/rtl/svx_walker_regs.sv
@@ -150,6 +150,19 @@
     end
   end
 
+  // metadata read error flag; a set wins over a clear in the same cycle
+  logic meta_error;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      meta_error <= 1'b0;
+    end else if (status_meta_error) begin
+      meta_error <= 1'b1;
+    end else if (reg_valid && reg_write && (reg_addr == ADDR_STATUS) && reg_wdata[1]) begin
+      meta_error <= 1'b0;
+    end
+  end
+
   // read data
   logic [31:0] read_data;
 
@@ -160,7 +173,7 @@
     end else if (reg_addr == ADDR_CONTROL) begin
       read_data = {31'd0, enable};
     end else if (reg_addr == ADDR_STATUS) begin
-      read_data = {30'd0, status_meta_error, status_busy};
+      read_data = {30'd0, meta_error, status_busy};
     end else if (view_mapped) begin
       case (view_field)
         FIELD_SHADOW_LO: read_data = {view_shadow[view_select][25:0], 6'd0};
