eco/tb.patch : written by eco/refresh_patches.sh from an edited copy
diff -ruN -x rsq_ref_model.sv a/tb/rsq_tb.sv b/tb/rsq_tb.sv
--- a/tb/rsq_tb.sv
+++ b/tb/rsq_tb.sv
@@ -281,9 +281,14 @@
     scan_in   = '0;
     apply();
     $display("rsq_tb: test %s, seed %0d", test, seed);
+    rsq_tb_eco_tests::install(env);
     fork
       cycle_loop();
-      run_test(test);
+      if (rsq_tb_eco_tests::owns(test)) begin
+        rsq_tb_eco_tests::start(env, test);
+      end else begin
+        run_test(test);
+      end
     join_none
   end
 
diff -ruN -x rsq_ref_model.sv a/tb/rsq_tb_ready.sv b/tb/rsq_tb_ready.sv
--- a/tb/rsq_tb_ready.sv
+++ b/tb/rsq_tb_ready.sv
@@ -66,7 +66,7 @@
     return 1'b0;
   endfunction
 
-  function logic next(int cycle);
+  virtual function logic next(int cycle);
     logic ready;
     for (int i = low_first.size() - 1; i >= 0; i--) begin
       if (cycle > low_last[i]) begin
diff -ruN -x rsq_ref_model.sv a/tb/rsq_tb_traffic_tests.sv b/tb/rsq_tb_traffic_tests.sv
--- a/tb/rsq_tb_traffic_tests.sv
+++ b/tb/rsq_tb_traffic_tests.sv
@@ -581,8 +581,9 @@
       env.wait_consumed(flag_store, 200);
       env.cycles(20);
       foreach (data_store[i]) begin
-        if (data_store[i].consumed) begin
-          model.fail($sformatf("%s to a fill-pending line left before its FILL", data_store[i].describe()));
+        if (!data_store[i].consumed || !model.merged[data_store[i].uid]) begin
+          model.fail($sformatf("%s to a fill-pending line whose ALLOC ACK had left did not leave as a MERGE",
+                               data_store[i].describe()));
         end
       end
       l2.hold_fills = 1'b0;
