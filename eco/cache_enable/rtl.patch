diff -ruN a/rtl/s2tlb.v b/rtl/s2tlb.v
--- a/rtl/s2tlb.v
+++ b/rtl/s2tlb.v
@@ -487,6 +487,7 @@
         .clk                   (clk),
         .rst_n                 (core_rst_n),
         .scan_en               (scan_en),
+        .cache_enable          (cache_enable),
         .mis_valid             (mis_valid),
         .mis_data              (mis_data),
         .mis_credit            (mis_credit),
diff -ruN a/rtl/s2tlb_trackers.v b/rtl/s2tlb_trackers.v
--- a/rtl/s2tlb_trackers.v
+++ b/rtl/s2tlb_trackers.v
@@ -5,6 +5,7 @@
     input  wire             clk,
     input  wire             rst_n,
     input  wire             scan_en,
+    input  wire             cache_enable,
 
     // walker link
     output wire             mis_valid,
@@ -201,6 +202,7 @@
             reg         closed;
             reg         write_pending;
             reg  [1:0]  hold;
+            reg         hit_checked;
             reg  [48:0] key;
             reg  [1:0]  security;
             reg  [45:0] result;
@@ -211,6 +213,7 @@
             wire store   = store_valid && (store_id == n);
             wire written = written_valid && (written_id == n);
             wire mark    = stale_mark[n] && busy;
+            wire kept    = store_written && hit_checked;
 
             // A written tracker stays open for two edges after its write, so a
             // pass that read the set before the write still finds it. It is
@@ -259,6 +262,14 @@
                 end
             end
 
+            // A pass judges hits only while the cache is enabled, so a key
+            // taken without that check may be cached already. Its result is
+            // written only if the cache was enabled at the allocation too.
+            always @(posedge clk) begin
+                if (allocation[n])
+                    hit_checked <= cache_enable;
+            end
+
             always @(posedge clk) begin
                 if (!rst_n || allocation[n]) begin
                     stale         <= 1'b0;
@@ -268,12 +279,12 @@
                 end else begin
                     if (mark)
                         stale <= 1'b1;
-                    if (mark || (store && !store_written) || (hold == 2'd1))
+                    if (mark || (store && !kept) || (hold == 2'd1))
                         closed <= 1'b1;
                     if (mark || stale || written)
                         write_pending <= 1'b0;
                     else if (store)
-                        write_pending <= store_written;
+                        write_pending <= kept;
                     if (written)
                         hold <= 2'd2;
                     else if (hold != 2'd0)
