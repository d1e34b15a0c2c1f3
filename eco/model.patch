eco/model.patch : written by eco/refresh_patches.sh from an edited copy
--- a/tb/rsq_ref_model.sv
+++ b/tb/rsq_ref_model.sv
@@ -108,6 +108,8 @@
   update_t      unanswered [$];
   update_t      ack_events [$];
   int           ack_latency_max;
+  int           alloc_ack_cycle [256][16];
+  bit           merged [int];
 
   // ---- tag copy of the block -----------------------------------------------------
   copy_word_t   copy_word [256][16];
@@ -495,6 +497,7 @@
       store.consumed     = 1'b1;
       store.output_cycle = cycle;
       store.to_memory    = to_memory;
+      merged[store.uid]  = port.substr(0, 4) == "MERGE";
       golden_apply(store);
       for (int j = 0; j < list.size(); j++) begin
         if (list[j] == store) begin
@@ -591,7 +594,7 @@
     end
     writes_seen++;
     if (!(state == WAY_VALID || (state == WAY_EVICT_SENT && !way_bogus[set][way])
-          || (name == "MERGE" && (state == WAY_ALLOC_SENT || state == WAY_ALLOC_ACKED)))) begin
+          || (name == "MERGE" && state == WAY_ALLOC_ACKED))) begin
       fail($sformatf("%s to set %0d way %0d, which the L2 holds as %s (line %08h)%s",
                      name, set, way, state_name(state), line, pending_summary(line)));
       return;
@@ -742,6 +745,10 @@
   // transferred up to o-4 and none later
   function void write_offered(logic [1:0] op, logic [7:0] set, logic [3:0] way);
     copy_word_t word;
+    if (op == WU_MERGE) begin
+      merge_offered(set, way);
+      return;
+    end
     if (op != WU_WRITE) begin
       return;
     end
@@ -752,6 +759,28 @@
     end
   endfunction
 
+  // A MERGE first offered in cycle o was decided in o-1, on a valid and
+  // pending way whose ALLOC ACK the L2 had accepted by the end of o-2
+  function void merge_offered(logic [7:0] set, logic [3:0] way);
+    copy_word_t word;
+    word = copy_seen(set, way, cycle - 4);
+    if (!word.valid || !word.pending || word.uncorrectable) begin
+      fail($sformatf("MERGE to set %0d way %0d offered in cycle %0d, but the way was valid %0d pending %0d uncorrectable %0d at its lookup",
+                     set, way, cycle, word.valid, word.pending, word.uncorrectable));
+    end
+    foreach (unanswered[i]) begin
+      if (unanswered[i].op == TU_ALLOC && unanswered[i].set == set && unanswered[i].way == way) begin
+        fail($sformatf("MERGE to set %0d way %0d offered in cycle %0d ahead of the ACK of its ALLOC of cycle %0d",
+                       set, way, cycle, unanswered[i].cycle));
+        return;
+      end
+    end
+    if (alloc_ack_cycle[set][way] > cycle - 2) begin
+      fail($sformatf("MERGE to set %0d way %0d offered in cycle %0d was decided while the ACK of its ALLOC, accepted in cycle %0d, still stood at the port",
+                     set, way, cycle, alloc_ack_cycle[set][way]));
+    end
+  endfunction
+
   function void memory_offered(logic [31:0] line);
     copy_word_t word;
     for (int w = 0; w < 16; w++) begin
@@ -799,6 +828,7 @@
     line = {update.tag, update.set};
     case (update.op)
       TU_ALLOC: begin
+        alloc_ack_cycle[set][way] = cycle;
         if (way_state[set][way] == WAY_ALLOC_SENT && way_tag[set][way] == update.tag) begin
           way_state[set][way] = WAY_ALLOC_ACKED;
           way_data[set][way]  = memory_read(line);
