diff -ruN a/rtl/s2tlb.v b/rtl/s2tlb.v
--- a/rtl/s2tlb.v
+++ b/rtl/s2tlb.v
@@ -524,6 +524,8 @@
         .fil_valid             (fil_valid),
         .fil_data              (fil_data),
         .tracker_walking       (tracker_walking),
+        .miss_valid            (mis_valid),
+        .miss_id               (mis_data[2:0]),
         .tracker_write_pending (tracker_write_pending),
         .tracker_keys          (tracker_keys),
         .tracker_securities    (tracker_securities),
diff -ruN a/rtl/s2tlb_core_regs.v b/rtl/s2tlb_core_regs.v
--- a/rtl/s2tlb_core_regs.v
+++ b/rtl/s2tlb_core_regs.v
@@ -63,7 +63,7 @@
     localparam [7:0] ADDR_COUNTER_FIRST  = 8'h10;
     localparam       COUNTERS            = 9;
 
-    localparam [31:0] ID_VALUE = 32'h5332_0200 | WAYS;
+    localparam [31:0] ID_VALUE = 32'h5332_0300 | WAYS;
 
     wire write_strobe = access && access_write;
 
diff -ruN a/rtl/s2tlb_fill.v b/rtl/s2tlb_fill.v
--- a/rtl/s2tlb_fill.v
+++ b/rtl/s2tlb_fill.v
@@ -15,6 +15,8 @@
 
     // trackers
     input  wire [7:0]       tracker_walking,
+    input  wire             miss_valid,
+    input  wire [2:0]       miss_id,
     input  wire [7:0]       tracker_write_pending,
     input  wire [8*49-1:0]  tracker_keys,
     input  wire [8*2-1:0]   tracker_securities,
@@ -85,7 +87,10 @@
     wire [7:0]  stream_owner   = fill_data_q[63:56];
 
     wire [7:0]  key_vmid       = tracker_keys[49*fill_id + 11 +: 8];
-    wire        accepted       = fill_q && tracker_walking[fill_id];
+    // A tracker whose miss leaves at the edge that brought the fill was not
+    // walking yet when the walker sent it, so that fill is stray.
+    wire        miss_same_edge = miss_valid && (miss_id == fill_id);
+    wire        accepted       = fill_q && tracker_walking[fill_id] && !miss_same_edge;
 
     wire        walk_failed    = (walk_fault != 4'd0);
     wire        owner_failed   = (granule_owner != key_vmid);
@@ -128,7 +133,7 @@
         end else if (stray_valid) begin
             if (stray_taken)
                 stray_valid <= 1'b0;
-        end else if (fill_q && !tracker_walking[fill_id]) begin
+        end else if (fill_q && !accepted) begin
             stray_valid <= 1'b1;
         end
     end
