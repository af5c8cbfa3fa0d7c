diff -ruN eco1/model/model.mk eco2/model/model.mk
--- eco1/model/model.mk
+++ eco2/model/model.mk
@@ -15,15 +15,15 @@
 model_set.eco1-port-ungated := ECO1_PORT_GATE=false
 model_set.failed-rearms := PARK_ON_FAILED=false
 
-# the models follow the eco1 revision
-model_runs := walker_messages.eco1 walker_pipeline.eco1
+# the models follow the eco2 revision
+model_runs := walker_messages.eco2 walker_pipeline.eco2
 
 # each of these must be reported as an error
 model_fault_runs := \
   walker_messages.fault1 walker_messages.fault2 \
-  walker_messages.eco1-ungated walker_messages.failed-rearms \
+  walker_messages.eco2-ungated walker_messages.failed-rearms \
   walker_pipeline.fault1 walker_pipeline.fault2 walker_pipeline.fault3 \
-  walker_pipeline.eco1-ungated walker_pipeline.eco1-port-ungated \
+  walker_pipeline.eco2-ungated walker_pipeline.eco1-port-ungated \
   walker_pipeline.replay-drops-entry walker_pipeline.failed-rearms
 
 # the verifier exits 0 with "No error found" on a pass and 1 with
diff -ruN eco1/model/walker_messages.m eco2/model/walker_messages.m
--- eco1/model/walker_messages.m
+++ eco2/model/walker_messages.m
@@ -6,7 +6,7 @@
   INVALIDATES: 2;
 
   -- 0 base, 1 eco 1, 2 eco 1 and eco 2
-  VARIANT: 1;
+  VARIANT: 2;
 
   -- eco 1 takes the update's way only when the update installs, false
   -- for the rule as first written
@@ -412,6 +412,12 @@
     if entry[e].stale then
       cover "metadata fill in flight at an invalidate" true;
     end;
+    if eco2() & failed then
+      sticky := true;
+      if entry[e].stale then
+        cover "error beat meets an invalidate" true;
+      end;
+    end;
     w := entry[e].way;
     way[w].valid := false;
     undefine way[w].tag;
@@ -460,7 +466,6 @@
     rearm(e);
   elsif eco2() & entry[e].failed then
     entry[e].state := ENTRY_INSTALLED;
-    sticky := true;
   else
     way[w].valid := true;
     way[w].tag := entry[e].meta;
diff -ruN eco1/model/walker_pipeline.m eco2/model/walker_pipeline.m
--- eco1/model/walker_pipeline.m
+++ eco2/model/walker_pipeline.m
@@ -7,7 +7,7 @@
   INVALIDATES: 1;
 
   -- 0 base, 1 eco 1, 2 eco 1 and eco 2
-  VARIANT: 1;
+  VARIANT: 2;
 
   -- eco 1 takes the update's way only when the update installs, false
   -- for the rule as first written
@@ -74,6 +74,7 @@
     failed: boolean;
     result_epoch: epoch_t;
     stale: boolean;
+    rearmed: boolean;
   end;
 
   read_r: record
@@ -387,6 +388,7 @@
         cover "replay misses and re-arms its own entry" true;
       end;
       rearm(match);
+      entry[match].rearmed := line[l].joined;
     end;
     wait_for(l, match);
     return;
@@ -429,6 +431,7 @@
     entry[free].way := victim;
     entry[free].count := 0;
     entry[free].stale := false;
+    entry[free].rearmed := false;
     undefine entry[free].failed;
     undefine entry[free].result_epoch;
     issue_read(free);
@@ -566,7 +569,6 @@
         rearm(u);
       elsif eco2() & entry[u].failed then
         entry[u].state := ENTRY_INSTALLED;
-        sticky := true;
       else
         way[w].valid := true;
         way[w].tag := entry[u].meta;
@@ -583,11 +585,20 @@
       undefine update_entry;
     end;
 
-    -- fill write
+    -- fill write; in eco 2 every error beat sets the flag, wanted or not
     if fill != ENTRIES then
       if entry[f].stale then
         cover "metadata fill in flight at an invalidate" true;
       end;
+      if eco2() & failed then
+        sticky := true;
+        if entry[f].stale | invalidate then
+          cover "error beat meets an invalidate" true;
+        end;
+        if entry[f].rearmed then
+          cover "error beat for an entry that a replay re-armed" true;
+        end;
+      end;
       way[fill_way].valid := false;
       undefine way[fill_way].tag;
       way[fill_way].data := fill_data;
