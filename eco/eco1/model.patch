diff -ruN a/model/model.mk eco1/model/model.mk
--- a/model/model.mk
+++ eco1/model/model.mk
@@ -12,17 +12,19 @@
 model_set.eco1-ungated := VARIANT=1 ECO1_INSTALL_GATE=false
 model_set.eco2-ungated := VARIANT=2 ECO1_INSTALL_GATE=false
 model_set.replay-drops-entry := REPLAY_KEEPS_ENTRY=false
+model_set.eco1-port-ungated := ECO1_PORT_GATE=false
+model_set.failed-rearms := PARK_ON_FAILED=false
 
-model_runs := \
-  walker_messages.base walker_messages.eco1 walker_messages.eco2 \
-  walker_pipeline.base walker_pipeline.eco1 walker_pipeline.eco2
+# the models follow the eco1 revision
+model_runs := walker_messages.eco1 walker_pipeline.eco1
 
 # each of these must be reported as an error
 model_fault_runs := \
   walker_messages.fault1 walker_messages.fault2 \
-  walker_messages.eco1-ungated walker_messages.eco2-ungated \
+  walker_messages.eco1-ungated walker_messages.failed-rearms \
   walker_pipeline.fault1 walker_pipeline.fault2 walker_pipeline.fault3 \
-  walker_pipeline.eco1-ungated walker_pipeline.replay-drops-entry
+  walker_pipeline.eco1-ungated walker_pipeline.eco1-port-ungated \
+  walker_pipeline.replay-drops-entry walker_pipeline.failed-rearms
 
 # the verifier exits 0 with "No error found" on a pass and 1 with
 # "error(s) found" on a property failure; anything else, a time-out
diff -ruN a/model/walker_messages.m eco1/model/walker_messages.m
--- a/model/walker_messages.m
+++ eco1/model/walker_messages.m
@@ -6,12 +6,16 @@
   INVALIDATES: 2;
 
   -- 0 base, 1 eco 1, 2 eco 1 and eco 2
-  VARIANT: 0;
+  VARIANT: 1;
 
   -- eco 1 takes the update's way only when the update installs, false
   -- for the rule as first written
   ECO1_INSTALL_GATE: true;
 
+  -- a miss that matches an installed entry whose read failed parks until
+  -- the entry is freed, false for a miss that re-arms it
+  PARK_ON_FAILED: true;
+
   -- seeded faults, 0 for none: 1 a tag update installs without the stale
   -- check, 2 a miss may take a way that another entry reserves
   FAULT: 0;
@@ -41,6 +45,7 @@
     joined: boolean;
     entry: entry_t;
     eligible: boolean;
+    owed: boolean;
   end;
 
   way_r: record
@@ -157,10 +162,12 @@
   line[l].joined := false;
   undefine line[l].entry;
   undefine line[l].eligible;
+  line[l].owed := false;
 end;
 
 procedure complete_data(l: line_t; data: metadata_t);
 begin
+  assert !line[l].owed "waiter of a failed read used metadata";
   assert data.meta = line[l].meta "line used another metadata line";
   assert data.epoch >= line[l].epoch "line used metadata read before an invalidate";
   assert !(eco2() & data.failed) "eco 2 line used the data of an error fill";
@@ -224,9 +231,15 @@
   if update_busy & entry[update_entry].meta = m then
     cover "lookup meets its own tag update" true;
     update_installs := !entry[update_entry].stale & !(eco2() & entry[update_entry].failed);
-    if eco1() & (update_installs | !ECO1_INSTALL_GATE) then
+    -- a waiter is left out, since it would leave an entry that the same
+    -- update may re-arm
+    if eco1() & !line[l].joined & (update_installs | !ECO1_INSTALL_GATE) then
+      cover "lookup takes the way of its own tag update" true;
       complete_data(l, way[entry[update_entry].way].data);
     else
+      if eco1() then
+        cover "lookup meets a tag update that does not install" true;
+      end;
       line[l].state := LINE_WAIT;
       line[l].eligible := true;
     end;
@@ -255,6 +268,13 @@
     end;
   end;
   if found then
+    if PARK_ON_FAILED & entry[match].state = ENTRY_INSTALLED & entry[match].failed then
+      assert !line[l].joined "waiter parks on its own entry";
+      cover "miss parks on an entry whose read failed" true;
+      line[l].state := LINE_WAIT;
+      line[l].eligible := false;
+      return;
+    end;
     if line[l].epoch > 0 & entry[match].stale then
       cover "line after an invalidate joins a stale entry" true;
     end;
@@ -315,6 +335,7 @@
       undefine line[l];
       line[l].state := LINE_IDLE;
       line[l].joined := false;
+      line[l].owed := false;
     end;
     line[0].meta := 0;
     line[1].meta := second;
@@ -445,6 +466,13 @@
     way[w].tag := entry[e].meta;
     entry[e].state := ENTRY_INSTALLED;
   end;
+  if entry[e].state = ENTRY_INSTALLED & entry[e].failed then
+    for l: line_t do
+      if line[l].joined & line[l].entry = e then
+        line[l].owed := true;
+      end;
+    end;
+  end;
   update_busy := false;
   undefine update_entry;
 end;
@@ -487,6 +515,7 @@
   undefine line[drained];
   line[drained].state := LINE_DONE;
   line[drained].joined := false;
+  line[drained].owed := false;
   drained := drained + 1;
 end;
 
diff -ruN a/model/walker_pipeline.m eco1/model/walker_pipeline.m
--- a/model/walker_pipeline.m
+++ eco1/model/walker_pipeline.m
@@ -7,12 +7,20 @@
   INVALIDATES: 1;
 
   -- 0 base, 1 eco 1, 2 eco 1 and eco 2
-  VARIANT: 0;
+  VARIANT: 1;
 
   -- eco 1 takes the update's way only when the update installs, false
   -- for the rule as first written
   ECO1_INSTALL_GATE: true;
 
+  -- eco 1's hit gives up the data port to a fill, false for a hit that
+  -- reads the pair whatever the fill
+  ECO1_PORT_GATE: true;
+
+  -- a miss that matches an installed entry whose read failed parks until
+  -- the entry is freed, false for a miss that re-arms it
+  PARK_ON_FAILED: true;
+
   -- a waiter sent back by a lost data port or its own tag update keeps its
   -- entry, false for the rule as first written
   REPLAY_KEEPS_ENTRY: true;
@@ -49,6 +57,7 @@
     joined: boolean;
     entry: entry_t;
     eligible: boolean;
+    owed: boolean;
   end;
 
   way_r: record
@@ -238,10 +247,12 @@
   line[l].state := LINE_DONE;
   line[l].buffered := false;
   line[l].joined := false;
+  line[l].owed := false;
 end;
 
 procedure complete_data(l: line_t; data: metadata_t);
 begin
+  assert !line[l].owed "waiter of a failed read used metadata";
   assert data.meta = line[l].meta "line used another metadata line";
   assert data.epoch >= line[l].epoch "line used metadata read before an invalidate";
   assert !(eco2() & data.failed) "eco 2 line used the data of an error fill";
@@ -303,9 +314,25 @@
   if update_read & entry[update].meta = m then
     cover "lookup meets its own tag update" true;
     installs := !entry[update].stale & !(eco2() & entry[update].failed);
-    if eco1() & (installs | !ECO1_INSTALL_GATE) & !fill then
-      complete_data(l, way[entry[update].way].data);
+    -- a waiter is left out, since it would leave an entry that the same
+    -- update may re-arm
+    if eco1() & !line[l].joined & (installs | !ECO1_INSTALL_GATE) then
+      if fill & ECO1_PORT_GATE then
+        cover "hit on the update's way loses the data port" true;
+        send_back(l);
+      elsif fill then
+        complete_data(l, fill_data);
+      else
+        cover "lookup takes the way of its own tag update" true;
+        if WAYS = 2 then
+          lru := 1 - entry[update].way;
+        end;
+        complete_data(l, way[entry[update].way].data);
+      end;
     else
+      if eco1() then
+        cover "lookup meets a tag update that does not install" true;
+      end;
       send_back(l);
     end;
     return;
@@ -349,6 +376,12 @@
     end;
   end;
   if found then
+    if PARK_ON_FAILED & entry[match].state = ENTRY_INSTALLED & entry[match].failed then
+      assert !line[l].joined "waiter parks on its own entry";
+      cover "miss parks on an entry whose read failed" true;
+      to_buffer(l, false);
+      return;
+    end;
     if entry[match].state = ENTRY_INSTALLED then
       if line[l].joined then
         cover "replay misses and re-arms its own entry" true;
@@ -421,6 +454,7 @@
       line[l].state := LINE_IDLE;
       line[l].buffered := false;
       line[l].joined := false;
+      line[l].owed := false;
     end;
     line[0].meta := 0;
     line[1].meta := second;
@@ -538,6 +572,13 @@
         way[w].tag := entry[u].meta;
         entry[u].state := ENTRY_INSTALLED;
       end;
+      if entry[u].state = ENTRY_INSTALLED & entry[u].failed then
+        for l: line_t do
+          if line[l].joined & line[l].entry = u then
+            line[l].owed := true;
+          end;
+        end;
+      end;
       update_writing := false;
       undefine update_entry;
     end;
