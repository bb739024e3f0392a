diff -ruN a/rtl/s2tlb_verdict_queue.v b/rtl/s2tlb_verdict_queue.v
--- a/rtl/s2tlb_verdict_queue.v
+++ b/rtl/s2tlb_verdict_queue.v
@@ -75,9 +75,12 @@
     // Everything but the final select comes from registered state, so the
     // late vrd_ready passes one gate and then fans out to the head. The data
     // bits have no reset to keep that gate off their D inputs, and vrd_data
-    // holds the last verdict while vrd_valid is low.
-    wire load_if_popped = fill_valid;
-    wire load_if_kept   = fill_valid && !head_valid;
+    // holds the last verdict while vrd_valid is low. The head loads nothing
+    // in a core reset, so a verdict pushed at the first edge of a reset does
+    // not change vrd_data either; the reset joins the registered terms ahead
+    // of the select, off the vrd_ready path.
+    wire load_if_popped = fill_valid && rst_n;
+    wire load_if_kept   = fill_valid && !head_valid && rst_n;
     wire head_load      = vrd_ready ? load_if_popped : load_if_kept;
 
     always @(posedge clk) begin
