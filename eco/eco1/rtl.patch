--- a/rtl/svx_walker.sv
+++ b/rtl/svx_walker.sv
@@ -119,6 +119,7 @@
   logic [1:0]         update_way;
   logic [20:0]        update_tag;
   logic               update_install;
+  logic               update_match;
   logic               update_read;
   logic               update_write;
   logic               fill_valid;
@@ -242,6 +243,7 @@
     .update_way      (update_way),
     .update_tag      (update_tag),
     .update_install  (update_install),
+    .update_match    (update_match),
     .update_read     (update_read),
     .update_write    (update_write),
     .meta_valid      (meta_valid),
@@ -304,6 +306,7 @@
     .update_way      (update_way),
     .update_tag      (update_tag),
     .update_install  (update_install),
+    .update_match    (update_match),
     .fill_valid      (fill_valid),
     .fill_entry      (fill_entry),
     .fill_resp       (fill_resp),
--- a/rtl/svx_walker_lookup.sv
+++ b/rtl/svx_walker_lookup.sv
@@ -38,6 +38,7 @@
   input  logic [1:0]          update_way,
   input  logic [20:0]         update_tag,
   input  logic                update_install,
+  input  logic                update_match,
   output logic                update_read,
   output logic                update_write,
 
@@ -116,6 +117,10 @@
   logic         s1_hit;
   logic [1:0]   s1_way;
   logic         s1_port_lost;
+  (* keep *) logic tag_hit;
+  (* keep *) logic [1:0] tag_way;
+  (* keep *) logic [1:0] tag_read;
+  logic         update_way_hit;
   logic [1:0]   s2_way;
 
   logic [127:0] valid_bits;
@@ -251,9 +256,23 @@
   end
 
   assign s1_set_valid = valid_bits[{s1_meta[4:0], 2'b00} +: 4];
-  assign s1_hit = s1_lookup & (way_hit != 4'd0);
-  assign s1_way[1] = way_hit[2] | way_hit[3];
-  assign s1_way[0] = way_hit[1] | way_hit[3];
+
+  // A new line that meets the tag update of its own metadata line hits on
+  // the update's way, which the fill has written. A waiter is left out,
+  // because an invalidate can make the same update re-arm the entry it
+  // would leave.
+  assign update_way_hit = s1_lookup & !s1_member & update_read & update_match;
+
+  // The tag compare's hit, way and pair read are kept as in the base, so
+  // that the layout's ECO reuses their gates. The update's hit is ORed in
+  // after them, beside the fill at the data pairs' enable. The two never hit
+  // together (update_alone below).
+  assign tag_hit = s1_lookup & (way_hit != 4'd0);
+  assign tag_way[1] = way_hit[2] | way_hit[3];
+  assign tag_way[0] = way_hit[1] | way_hit[3];
+
+  assign s1_hit = tag_hit | update_way_hit;
+  assign s1_way = tag_way | (update_way & {2{update_way_hit}});
 
   // S2 line register; misses are resolved in S2 against the current tables
   always_ff @(posedge core_clk) begin
@@ -346,7 +365,8 @@
   always_comb begin
     for (int p = 0; p < 2; p++) begin
       pair_fill[p] = fill_valid & (fill_way[1] == p[0]);
-      pair_read[p] = s1_hit & (s1_way[1] == p[0]);
+      tag_read[p] = tag_hit & (tag_way[1] == p[0]);
+      pair_read[p] = tag_read[p] | update_way_hit & (update_way[1] == p[0]);
     end
   end
 
@@ -388,6 +408,7 @@
   always_ff @(posedge core_clk) begin
     if (core_rst_n && checks_on) begin
       one_way_hit : assert (!s1_lookup || (way_hit & (way_hit - 4'd1)) == 4'd0);
+      update_alone : assert (!update_way_hit || way_hit == 4'd0);
       credit_in_flight : assert (!credit_reg || flight_count != 9'd0);
     end
   end
--- a/rtl/svx_walker_miss.sv
+++ b/rtl/svx_walker_miss.sv
@@ -27,6 +27,7 @@
   output logic [1:0]          update_way,
   output logic [20:0]         update_tag,
   output logic                update_install,
+  output logic                update_match,
 
   input  logic                fill_valid,
   input  logic [2:0]          fill_entry,
@@ -74,7 +75,8 @@
   logic [25:0]       update_meta;
   logic              update_rearm;
 
-  logic [7:0]        compare_line;
+  // kept, so that the layout ECO of ECO 1 finds the base compare that S1 registers
+  (* keep *) logic [7:0] compare_line;
   logic [7:0]        compare_set;
   logic [7:0]        earlier_line;
   logic [7:0]        earlier_set;
@@ -237,6 +239,9 @@
   assign update_install = ((entry_stale & update_onehot) == 8'd0) & !invalidate;
   assign update_rearm = update_write & !update_install;
 
+  // S1 compare against the update's entry, if that entry will install
+  assign update_match = (compare_line & update_onehot & ~entry_stale) != 8'd0;
+
   assign fill_set = 5'(entry_meta[fill_entry]);
   assign fill_way = entry_way[fill_entry];
 
