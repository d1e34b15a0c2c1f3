eco/rtl.patch : written by eco/refresh_patches.sh from an edited copy
diff -ruN a/rtl/rsq_probe.sv b/rtl/rsq_probe.sv
--- a/rtl/rsq_probe.sv
+++ b/rtl/rsq_probe.sv
@@ -621,8 +621,8 @@
   moves_agree: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
     p3_moves == (r3_valid && (go_wait_way || go_wait_behind || take_store || take_miss)));
 
-  no_merge_in_base: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
-    !go_merge);
+  merge_after_alloc_ack: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
+    r3_valid && go_merge |-> !alloc_ack_outstanding[decided_way]);
 
   update_way_agrees: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
     r3_valid && (go_write || go_wait_way) |-> decided_update_way == (decided_way == pipe_way));
diff -ruN a/rtl/rsq_probe_hit_select.sv b/rtl/rsq_probe_hit_select.sv
--- a/rtl/rsq_probe_hit_select.sv
+++ b/rtl/rsq_probe_hit_select.sv
@@ -19,28 +19,28 @@
   output logic             way_is_update
 );
 
-  // This revision never merges. The outstanding ALLOC acknowledgements are
-  // kept at this boundary for the revision that merges on a fill-pending hit.
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) logic [WAYS-1:0] merge_blocked;
-  /* verilator lint_on UNUSEDSIGNAL */
-
   logic [WAYS-1:0] write_ways;
   logic [WAYS-1:0] pending_ways;
+  logic [WAYS-1:0] merge_ways;
   logic            write_hit;
   logic            pending_hit;
+  logic            merge_hit;
 
-  assign merge_blocked = alloc_ack_outstanding;
+  // A valid, fill-pending way takes a MERGE only after the L2 has accepted
+  // its ALLOC ACK. A MERGE ahead of that ACK on the in-order channel would
+  // wait for a fill that the L2 starts only after the ACK.
   assign write_ways    = tag_equal & way_valid & ~way_pending;
   assign pending_ways  = tag_equal & way_pending;
+  assign merge_ways    = pending_ways & way_valid & ~alloc_ack_outstanding;
   assign write_hit     = |write_ways;
   assign pending_hit   = |pending_ways;
+  assign merge_hit     = |merge_ways;
 
   // An older store of the line in the wait queue goes first, whatever the tags
   assign go_wait_behind = line_behind;
   assign go_write       = !line_behind && write_hit;
-  assign go_merge       = 1'b0;
-  assign go_wait_way    = !line_behind && !write_hit && pending_hit;
+  assign go_merge       = !line_behind && !write_hit && merge_hit;
+  assign go_wait_way    = !line_behind && !write_hit && pending_hit && !merge_hit;
   assign go_miss        = !line_behind && !write_hit && !pending_hit;
 
   // Lowest matching way, found by a tree of pairs rather than a chain, and
@@ -62,7 +62,9 @@
     return index[0];
   endfunction
 
-  assign way = write_hit ? lowest_way(write_ways) : lowest_way(pending_ways);
+  assign way = write_hit ? lowest_way(write_ways)
+             : merge_hit ? lowest_way(merge_ways)
+             : lowest_way(pending_ways);
 
   // Whether that way is the update's, for a store that matches some way,
   // without waiting for the way number: the update's way matches and no
diff -ruN a/rtl/rsq_probe_output.sv b/rtl/rsq_probe_output.sv
--- a/rtl/rsq_probe_output.sv
+++ b/rtl/rsq_probe_output.sv
@@ -55,9 +55,8 @@
   assign take_miss  = mem_free && miss_pending;
 
   // ---- write-update register -----------------------------------------------
-  // op[1] only becomes 1 for a merge, which the hit select of this revision
-  // never asks for. The register is kept so that the output keeps its flop
-  // and timing arc for the revision that sends merges.
+  // op[1] is 1 for a merge. The register is kept, so that both revisions
+  // have the same output flops and timing arcs.
   (* keep *) logic [1:0] op_q;
   (* keep *) logic       l2_valid_port;
   logic                  alloc_q;
