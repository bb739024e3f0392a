diff -ruN a/rtl/s2tlb.v b/rtl/s2tlb.v
--- a/rtl/s2tlb.v
+++ b/rtl/s2tlb.v
@@ -9,9 +9,7 @@
     input  wire        rst_n,
     input  wire        req_valid,
     output wire        req_ready,
-    // verilator lint_off UNUSEDSIGNAL
     input  wire [71:0] req_data,
-    // verilator lint_on UNUSEDSIGNAL
     output wire        vrd_valid,
     input  wire        vrd_ready,
     output wire [55:0] vrd_data,
@@ -87,6 +85,7 @@
     wire [3:0]       lookup_slot;
     wire [7:0]       lookup_set;
     wire [69:0]      lookup_request;
+    wire [1:0]       lookup_security;
     wire [15:0]      replay_candidates;
     wire [15:0]      retry_candidates;
     wire             grant_write;
@@ -99,6 +98,7 @@
     wire [69:0]      replay_request;
     wire [2:0]       replay_tracker;
     wire [69:0]      retry_request;
+    wire [1:0]       retry_security;
     wire [7:0]       retry_set;
     wire             requeued_any;
 
@@ -120,12 +120,14 @@
     wire             e2_sweep;
     wire [7:0]       e2_set;
     wire [48:0]      e2_key;
+    wire [1:0]       e2_security;
     wire [10:0]      e2_stage_one;
     wire [2:0]       e2_tracker;
     wire [2:0]       e3_kind;
     wire [3:0]       e3_slot;
     wire [7:0]       e3_set;
     wire [69:0]      e3_request;
+    wire [1:0]       e3_security;
     wire             e3_last;
 
     // valid bits
@@ -172,6 +174,7 @@
     wire [7:0]       tracker_waited;
     wire             tracker_free_any;
     wire [8*49-1:0]  tracker_keys;
+    wire [8*2-1:0]   tracker_securities;
     wire [8*46-1:0]  tracker_results;
     wire [4:0]       credits;
     wire [7:0]       stale_mark;
@@ -234,8 +237,7 @@
     // Request front end and slot arbitration
     // -------------------------------------------------------------------------
 
-    // req_data[71:70] carry the requester's security state, which only the
-    // security ECO reads.
+    // req_data[71:70] carry the requester's security state.
     s2tlb_front u_front (
         .clk               (clk),
         .rst_n             (core_rst_n),
@@ -243,10 +245,12 @@
         .req_valid         (req_valid),
         .req_ready         (req_ready),
         .req_data          (req_data[69:0]),
+        .req_security      (req_data[71:70]),
         .lookup_valid      (lookup_valid),
         .lookup_slot       (lookup_slot),
         .lookup_set        (lookup_set),
         .lookup_request    (lookup_request),
+        .lookup_security   (lookup_security),
         .replay_candidates (replay_candidates),
         .retry_candidates  (retry_candidates),
         .grant_replay      (grant_replay),
@@ -257,6 +261,7 @@
         .replay_request    (replay_request),
         .replay_tracker    (replay_tracker),
         .retry_request     (retry_request),
+        .retry_security    (retry_security),
         .retry_set         (retry_set),
         .write_request     (write_request),
         .sweep_request     (sweep_request),
@@ -286,6 +291,7 @@
         .lookup_slot       (lookup_slot),
         .lookup_set        (lookup_set),
         .lookup_request    (lookup_request),
+        .lookup_security   (lookup_security),
         .write_request     (write_request),
         .write_set         (write_set),
         .write_victim      (write_victim),
@@ -298,6 +304,7 @@
         .replay_request    (replay_request),
         .replay_tracker    (replay_tracker),
         .retry_request     (retry_request),
+        .retry_security    (retry_security),
         .retry_set         (retry_set),
         .grant_replay      (grant_replay),
         .grant_retry       (grant_retry),
@@ -321,12 +328,14 @@
         .e2_sweep          (e2_sweep),
         .e2_set            (e2_set),
         .e2_key            (e2_key),
+        .e2_security       (e2_security),
         .e2_stage_one      (e2_stage_one),
         .e2_tracker        (e2_tracker),
         .e3_kind           (e3_kind),
         .e3_slot           (e3_slot),
         .e3_set            (e3_set),
         .e3_request        (e3_request),
+        .e3_security       (e3_security),
         .e3_last           (e3_last)
     );
 
@@ -372,6 +381,7 @@
                 .read_e2               (e2_read),
                 .sweep_e2              (e2_sweep),
                 .key_e2                (e2_key),
+                .security_e2           (e2_security),
                 .stage_one_e2          (e2_stage_one),
                 .valid_e2              (valid_e2[way]),
                 .command_load          (command_accepted),
@@ -476,6 +486,8 @@
         .mis_link_up           (mis_link_up),
         .e2_key                (e2_key),
         .e3_key                (e3_request[48:0]),
+        .e2_security           (e2_security),
+        .e3_security           (e3_security),
         .outcome_miss          (outcome_miss),
         .outcome_attach        (outcome_attach),
         .outcome_tracker       (outcome_tracker),
@@ -497,6 +509,7 @@
         .tracker_write_pending (tracker_write_pending),
         .tracker_free_any      (tracker_free_any),
         .tracker_keys          (tracker_keys),
+        .tracker_securities    (tracker_securities),
         .tracker_results       (tracker_results),
         .credits               (credits)
     );
@@ -513,6 +526,7 @@
         .tracker_walking       (tracker_walking),
         .tracker_write_pending (tracker_write_pending),
         .tracker_keys          (tracker_keys),
+        .tracker_securities    (tracker_securities),
         .tracker_results       (tracker_results),
         .store_valid           (store_valid),
         .store_id              (store_id),
diff -ruN a/rtl/s2tlb_core_regs.v b/rtl/s2tlb_core_regs.v
--- a/rtl/s2tlb_core_regs.v
+++ b/rtl/s2tlb_core_regs.v
@@ -63,7 +63,7 @@
     localparam [7:0] ADDR_COUNTER_FIRST  = 8'h10;
     localparam       COUNTERS            = 9;
 
-    localparam [31:0] ID_VALUE = 32'h5332_0100 | WAYS;
+    localparam [31:0] ID_VALUE = 32'h5332_0200 | WAYS;
 
     wire write_strobe = access && access_write;
 
diff -ruN a/rtl/s2tlb_fill.v b/rtl/s2tlb_fill.v
--- a/rtl/s2tlb_fill.v
+++ b/rtl/s2tlb_fill.v
@@ -17,6 +17,7 @@
     input  wire [7:0]       tracker_walking,
     input  wire [7:0]       tracker_write_pending,
     input  wire [8*49-1:0]  tracker_keys,
+    input  wire [8*2-1:0]   tracker_securities,
     input  wire [8*46-1:0]  tracker_results,
     output wire             store_valid,
     output wire [2:0]       store_id,
@@ -163,6 +164,7 @@
     wire        load        = !buffer_live && (|tracker_write_pending);
 
     wire [48:0] pending_key    = tracker_keys[49*pending_index +: 49];
+    wire [1:0]  pending_security = tracker_securities[2*pending_index +: 2];
     wire [45:0] pending_result = tracker_results[46*pending_index +: 46];
     wire [4:0]  pending_fault  = pending_result[45:41];
     wire [1:0]  fault_kind     = {pending_fault == 5'd17, pending_fault == 5'd16};
@@ -177,7 +179,7 @@
     );
 
     s2tlb_secded_enc u_tag_encoder (
-        .payload   ({8'd0, pending_key}),
+        .payload   ({6'd0, pending_security, pending_key}),
         .code_word (tag_code)
     );
 
diff -ruN a/rtl/s2tlb_front.v b/rtl/s2tlb_front.v
--- a/rtl/s2tlb_front.v
+++ b/rtl/s2tlb_front.v
@@ -10,12 +10,14 @@
     input  wire          req_valid,
     output wire          req_ready,
     input  wire [69:0]   req_data,
+    input  wire [1:0]    req_security,
 
     // lookup pass offered to the slot arbiter
     output wire          lookup_valid,
     output wire [3:0]    lookup_slot,
     output wire [7:0]    lookup_set,
     output wire [69:0]   lookup_request,
+    output wire [1:0]    lookup_security,
 
     // replay and retry passes
     output wire [15:0]   replay_candidates,
@@ -28,6 +30,7 @@
     output wire [69:0]   replay_request,
     output wire [2:0]    replay_tracker,
     output wire [69:0]   retry_request,
+    output wire [1:0]    retry_security,
     output wire [7:0]    retry_set,
 
     // work that waits for an unreserved slot
@@ -69,6 +72,7 @@
     // -------------------------------------------------------------------------
 
     reg  [69:0] request_q;
+    reg  [1:0]  security_q;
     reg         accept_q;
     reg         ready_q;
 
@@ -77,6 +81,10 @@
     end
 
     always @(posedge clk) begin
+        security_q <= req_security;
+    end
+
+    always @(posedge clk) begin
         if (!rst_n)
             accept_q <= 1'b0;
         else
@@ -86,6 +94,7 @@
     assign req_ready      = ready_q;
     assign lookup_valid   = accept_q;
     assign lookup_request = request_q;
+    assign lookup_security = security_q;
 
     s2tlb_set_hash u_hash (
         .sid       (request_q[10:0]),
@@ -100,6 +109,7 @@
     wire [15:0]      slot_free;
     wire [15:0]      slot_requeued;
     wire [16*70-1:0] request_bus;
+    wire [16*2-1:0]  security_bus;
     wire [16*8-1:0]  set_bus;
     wire [16*3-1:0]  tracker_bus;
     wire [16*3-1:0]  state_bus;
@@ -125,6 +135,7 @@
             reg  [2:0]  tracker;
             reg         requeued;
             reg  [69:0] request;
+            reg  [1:0]  security;
             reg  [7:0]  request_set;
             wire        request_clk;
 
@@ -147,6 +158,10 @@
                 request_set <= lookup_set;
             end
 
+            always @(posedge request_clk) begin
+                security <= security_q;
+            end
+
             always @(posedge clk) begin
                 if (!rst_n) begin
                     state    <= SLOT_FREE;
@@ -188,6 +203,7 @@
             assign replay_candidates[s] = (state == SLOT_WAIT_FILL) && tracker_filled[tracker] && !tracker_dropped[tracker];
             assign retry_candidates[s]  = (state == SLOT_RETRY);
             assign request_bus[70*s +: 70] = request;
+            assign security_bus[2*s +: 2]  = security;
             assign set_bus[8*s +: 8]       = request_set;
             assign tracker_bus[3*s +: 3]   = tracker;
             assign state_bus[3*s +: 3]     = state;
@@ -199,6 +215,7 @@
     assign replay_request = request_bus[70*replay_slot +: 70];
     assign replay_tracker = tracker_bus[3*replay_slot +: 3];
     assign retry_request  = request_bus[70*retry_slot +: 70];
+    assign retry_security = security_bus[2*retry_slot +: 2];
     assign retry_set      = set_bus[8*retry_slot +: 8];
     assign requeued_any   = |slot_requeued;
 
diff -ruN a/rtl/s2tlb_slot_arbiter.v b/rtl/s2tlb_slot_arbiter.v
--- a/rtl/s2tlb_slot_arbiter.v
+++ b/rtl/s2tlb_slot_arbiter.v
@@ -12,6 +12,7 @@
     input  wire [3:0]      lookup_slot,
     input  wire [7:0]      lookup_set,
     input  wire [69:0]     lookup_request,
+    input  wire [1:0]      lookup_security,
 
     // fill write
     input  wire            write_request,
@@ -28,6 +29,7 @@
     input  wire [69:0]     replay_request,
     input  wire [2:0]      replay_tracker,
     input  wire [69:0]     retry_request,
+    input  wire [1:0]      retry_security,
     input  wire [7:0]      retry_set,
     output wire            grant_replay,
     output wire            grant_retry,
@@ -59,6 +61,7 @@
     output wire            e2_sweep,
     output reg  [7:0]      e2_set,
     output wire [48:0]     e2_key,
+    output reg  [1:0]      e2_security,
     output wire [10:0]     e2_stage_one,
     output reg  [2:0]      e2_tracker,
 
@@ -67,6 +70,7 @@
     output reg  [3:0]      e3_slot,
     output reg  [7:0]      e3_set,
     output reg  [69:0]     e3_request,
+    output reg  [1:0]      e3_security,
     output reg             e3_last
 );
 
@@ -173,6 +177,7 @@
 
     reg  [3:0]  e1_slot;
     reg  [69:0] e1_request;
+    reg  [1:0]  e1_security;
     reg  [2:0]  e1_tracker;
     reg         e1_last;
     reg  [3:0]  e2_slot;
@@ -202,6 +207,13 @@
         e1_inject  <= write_inject;
     end
 
+    // A replay does not read the array or miss, so its state is not carried.
+    always @(posedge clk) begin
+        e1_security <= lookup_valid ? lookup_security : retry_security;
+        e2_security <= e1_security;
+        e3_security <= e2_security;
+    end
+
     // E2
     always @(posedge clk) begin
         e2_set     <= e1_set;
diff -ruN a/rtl/s2tlb_trackers.v b/rtl/s2tlb_trackers.v
--- a/rtl/s2tlb_trackers.v
+++ b/rtl/s2tlb_trackers.v
@@ -15,6 +15,8 @@
     // miss check, compared at E3 and decided at E4
     input  wire [48:0]      e2_key,
     input  wire [48:0]      e3_key,
+    input  wire [1:0]       e2_security,
+    input  wire [1:0]       e3_security,
     input  wire             outcome_miss,
     output wire             outcome_attach,
     output wire [2:0]       outcome_tracker,
@@ -44,6 +46,7 @@
     output wire [7:0]       tracker_write_pending,
     output wire             tracker_free_any,
     output wire [8*49-1:0]  tracker_keys,
+    output wire [8*2-1:0]   tracker_securities,
     output wire [8*46-1:0]  tracker_results,
     output wire [4:0]       credits
 );
@@ -83,7 +86,7 @@
 
     always @(posedge clk) begin
         match_e3           <= match_now;
-        previous_key_equal <= (e2_key == e3_key);
+        previous_key_equal <= (e2_key == e3_key) && (e2_security == e3_security);
     end
 
     // The pass one ahead may have taken a tracker at the edge that registered
@@ -196,6 +199,7 @@
             reg         write_pending;
             reg  [1:0]  hold;
             reg  [48:0] key;
+            reg  [1:0]  security;
             reg  [45:0] result;
             wire        key_clk;
             wire        result_clk;
@@ -230,6 +234,10 @@
                 key <= e3_key;
             end
 
+            always @(posedge key_clk) begin
+                security <= e3_security;
+            end
+
             always @(posedge result_clk) begin
                 result <= store_result;
             end
@@ -272,7 +280,7 @@
 
             assign open[n]                  = busy && !closed;
             assign recent_write[n]          = (hold != 2'd0);
-            assign match_now[n]             = busy && (key == e2_key);
+            assign match_now[n]             = busy && (key == e2_key) && (security == e2_security);
             assign send_ready[n]            = (state == STATE_WAIT_CREDIT) && !stale;
             assign tracker_busy[n]          = busy;
             assign tracker_walking[n]       = (state == STATE_WALKING);
@@ -280,6 +288,7 @@
             assign tracker_dropped[n]       = busy && stale && (state != STATE_WALKING);
             assign tracker_write_pending[n] = write_pending;
             assign tracker_keys[49*n +: 49]    = key;
+            assign tracker_securities[2*n +: 2] = security;
             assign tracker_results[46*n +: 46] = result;
         end
     endgenerate
@@ -294,7 +303,8 @@
         for (first = 0; first < 8; first = first + 1) begin : g_check
             for (second = first + 1; second < 8; second = second + 1) begin : g_pair
                 assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-                    !(open[first] && open[second] && (g_tracker[first].key == g_tracker[second].key)));
+                    !(open[first] && open[second] && (g_tracker[first].key == g_tracker[second].key)
+                      && (g_tracker[first].security == g_tracker[second].security)));
             end
         end
     endgenerate
diff -ruN a/rtl/s2tlb_way.v b/rtl/s2tlb_way.v
--- a/rtl/s2tlb_way.v
+++ b/rtl/s2tlb_way.v
@@ -17,6 +17,7 @@
     input  wire        read_e2,
     input  wire        sweep_e2,
     input  wire [48:0] key_e2,
+    input  wire [1:0]  security_e2,
     input  wire [10:0] stage_one_e2,
     input  wire        valid_e2,
 
@@ -93,9 +94,9 @@
         .syndrome      (data_syndrome)
     );
 
-    // The spare security bits and the zero fields are not judged until the
-    // security ECO makes the compare use them.
+    // The zero fields are not judged.
     reg [48:0] stored_key_e2;
+    reg [1:0]  stored_security_e2;
     reg [42:0] data_e2;
     reg        corrected_tag_e2;
     reg        corrected_data_e2;
@@ -115,12 +116,17 @@
         syndrome_data_e2      <= data_syndrome;
     end
 
+    always @(posedge clk) begin
+        stored_security_e2 <= tag_payload[50:49];
+    end
+
     // -------------------------------------------------------------------------
     // Compare stage
     // -------------------------------------------------------------------------
 
     wire        uncorrectable = uncorrectable_tag_e2 | uncorrectable_data_e2;
     wire        key_equal     = (stored_key_e2 == key_e2);
+    wire        security_equal = (stored_security_e2 == security_e2);
 
     // Each way combines its own entry with the stage-one fields, so that the
     // select after the wire from the far column pair is only an OR of the
@@ -147,7 +153,7 @@
     // hit_e3 is qualified by a lookup or retry, so that no other pass drives
     // the select.
     always @(posedge clk) begin
-        hit_e3                <= search & valid_e2 & ~uncorrectable & key_equal;
+        hit_e3                <= search & valid_e2 & ~uncorrectable & key_equal & security_equal;
         corrected_tag_e3      <= valid_e2 & corrected_tag_e2;
         corrected_data_e3     <= valid_e2 & corrected_data_e2;
         uncorrectable_tag_e3  <= valid_e2 & uncorrectable_tag_e2;
