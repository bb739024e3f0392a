diff -ruN a/rtl/s2tlb.v b/rtl/s2tlb.v
--- a/rtl/s2tlb.v
+++ b/rtl/s2tlb.v
@@ -116,6 +116,7 @@
     wire [WAYS-1:0]  e1_way;
     wire             e1_inject;
     wire [2:0]       e2_kind;
+    wire [3:0]       e2_slot;
     wire             e2_read;
     wire             e2_sweep;
     wire [7:0]       e2_set;
@@ -173,6 +174,7 @@
     wire [7:0]       tracker_write_pending;
     wire [7:0]       tracker_waited;
     wire             tracker_free_any;
+    wire             allocation_allowed;
     wire [8*49-1:0]  tracker_keys;
     wire [8*2-1:0]   tracker_securities;
     wire [8*46-1:0]  tracker_results;
@@ -195,6 +197,7 @@
     wire             stray_valid;
     wire [2:0]       stray_id;
     wire             stray_taken;
+    wire             stray_lost;
 
     // sweep
     wire [1:0]       command_op;
@@ -267,8 +270,11 @@
         .sweep_request     (sweep_request),
         .tracker_filled    (tracker_filled),
         .tracker_dropped   (tracker_dropped),
-        .tracker_free_any  (tracker_free_any),
+        .tracker_busy      (tracker_busy),
         .tracker_waited    (tracker_waited),
+        .allocation_allowed (allocation_allowed),
+        .e2_kind           (e2_kind),
+        .e2_slot           (e2_slot),
         .outcome_valid     (outcome_valid),
         .outcome_slot      (outcome_slot),
         .outcome_push      (outcome_push),
@@ -324,6 +330,7 @@
         .e1_way            (e1_way),
         .e1_inject         (e1_inject),
         .e2_kind           (e2_kind),
+        .e2_slot           (e2_slot),
         .e2_read           (e2_read),
         .e2_sweep          (e2_sweep),
         .e2_set            (e2_set),
@@ -489,6 +496,7 @@
         .e2_security           (e2_security),
         .e3_security           (e3_security),
         .outcome_miss          (outcome_miss),
+        .allocation_allowed    (allocation_allowed),
         .outcome_attach        (outcome_attach),
         .outcome_tracker       (outcome_tracker),
         .outcome_wait          (outcome_wait),
@@ -556,7 +564,8 @@
         .event_walk_fault      (event_walk_fault),
         .stray_valid           (stray_valid),
         .stray_id              (stray_id),
-        .stray_taken           (stray_taken)
+        .stray_taken           (stray_taken),
+        .stray_lost            (stray_lost)
     );
 
     // inv_data[95:81] is reserved and ignored.
@@ -627,6 +636,7 @@
         .error_macro             (error_macro),
         .error_syndrome          (error_syndrome),
         .error_fill_id           (error_fill_id),
+        .stray_lost              (stray_lost),
         .status_sweep_active     (sweep_active),
         .status_link_up          (mis_link_up),
         .status_trackers_busy    (tracker_busy),
diff -ruN a/rtl/s2tlb_core_regs.v b/rtl/s2tlb_core_regs.v
--- a/rtl/s2tlb_core_regs.v
+++ b/rtl/s2tlb_core_regs.v
@@ -35,6 +35,7 @@
     input  wire        error_macro,
     input  wire [6:0]  error_syndrome,
     input  wire [2:0]  error_fill_id,
+    input  wire        stray_lost,
 
     // status
     input  wire        status_sweep_active,
@@ -63,7 +64,7 @@
     localparam [7:0] ADDR_COUNTER_FIRST  = 8'h10;
     localparam       COUNTERS            = 9;
 
-    localparam [31:0] ID_VALUE = 32'h5332_0300 | WAYS;
+    localparam [31:0] ID_VALUE = 32'h5332_0400 | WAYS;
 
     wire write_strobe = access && access_write;
 
@@ -76,16 +77,19 @@
     reg [COUNTERS-1:0] event_q;
     reg                error_valid_q;
     reg [25:0]         error_fields_q;
+    reg                stray_lost_q;
 
     always @(posedge clk) begin
         if (!rst_n) begin
             event_q       <= {COUNTERS{1'b0}};
             error_valid_q <= 1'b0;
+            stray_lost_q  <= 1'b0;
         end else begin
             event_q       <= {event_ecc_uncorrectable, event_ecc_corrected, event_invalidation,
                               event_fault_hit, event_walk_fault, event_fill, event_miss, event_hit,
                               event_lookup};
             error_valid_q <= error_valid;
+            stray_lost_q  <= stray_lost;
         end
     end
 
@@ -169,11 +173,19 @@
     wire        errlog_write = write_strobe && access_addr == ADDR_ERRLOG;
     wire        errlog_clk;
     reg  [27:0] errlog;
-    wire [27:0] errlog_entry = {error_fields_q[25:3], 1'b0, error_fields_q[2:0], 1'b1};
+    reg         lost_flag;
+
+    // A stray fill that the holder could not take leaves the lost flag, which
+    // sets overflow as soon as the log holds or takes an event. A write does
+    // not clear it, because the held fill that came before the lost one may
+    // still be on its way to the log.
+    wire        lost_any       = lost_flag || stray_lost_q;
+    wire        lost_applied   = error_valid_q || (errlog[0] && !errlog_write);
+    wire [27:0] errlog_entry   = {error_fields_q[25:3], lost_any, error_fields_q[2:0], 1'b1};
 
     s2tlb_clock_gate u_errlog_gate (
         .clk       (clk),
-        .enable    (!rst_n || errlog_write || error_valid_q),
+        .enable    (!rst_n || errlog_write || error_valid_q || lost_any),
         .scan_en   (scan_en),
         .gated_clk (errlog_clk)
     );
@@ -185,10 +197,17 @@
             errlog <= errlog_entry;
         else if (errlog_write)
             errlog <= 28'd0;
-        else
+        else if (errlog[0])
             errlog[4] <= 1'b1;
     end
 
+    always @(posedge clk) begin
+        if (!rst_n)
+            lost_flag <= 1'b0;
+        else
+            lost_flag <= lost_any && !lost_applied;
+    end
+
     // ========================================================================
     // Event counters
     // ========================================================================
diff -ruN a/rtl/s2tlb_fill.v b/rtl/s2tlb_fill.v
--- a/rtl/s2tlb_fill.v
+++ b/rtl/s2tlb_fill.v
@@ -53,7 +53,8 @@
     output reg              event_walk_fault,
     output reg              stray_valid,
     output reg  [2:0]       stray_id,
-    input  wire             stray_taken
+    input  wire             stray_taken,
+    output wire             stray_lost
 );
 
     // -------------------------------------------------------------------------
@@ -143,6 +144,10 @@
             stray_id <= fill_id;
     end
 
+    // A stray fill that finds the holder full, also at the edge at which the
+    // holder hands its fill over, is counted as overflow by the error log.
+    assign stray_lost = stray_valid && fill_q && !accepted;
+
     // -------------------------------------------------------------------------
     // Write buffer
     // -------------------------------------------------------------------------
diff -ruN a/rtl/s2tlb_front.v b/rtl/s2tlb_front.v
--- a/rtl/s2tlb_front.v
+++ b/rtl/s2tlb_front.v
@@ -40,8 +40,13 @@
     // trackers
     input  wire [7:0]    tracker_filled,
     input  wire [7:0]    tracker_dropped,
-    input  wire          tracker_free_any,
+    input  wire [7:0]    tracker_busy,
     output reg  [7:0]    tracker_waited,
+    output wire          allocation_allowed,
+
+    // pass at E2
+    input  wire [2:0]    e2_kind,
+    input  wire [3:0]    e2_slot,
 
     // outcome of the pass at E4
     input  wire          outcome_valid,
@@ -67,6 +72,8 @@
     localparam SLOT_WAIT_TRACKER = 3'd4;
     localparam SLOT_RETRY        = 3'd5;
 
+    localparam KIND_RETRY        = 3'd2;
+
     // -------------------------------------------------------------------------
     // West port flops
     // -------------------------------------------------------------------------
@@ -108,6 +115,12 @@
 
     wire [15:0]      slot_free;
     wire [15:0]      slot_requeued;
+    wire [15:0]      queue_released;
+    wire [15:0]      slot_reserved;
+    wire [15:0]      slot_awaiting;
+    wire [15:0]      awaiting_first;
+    wire [15:0]      awaiting_retry;
+    wire             awaiting_retry_any = |awaiting_retry;
     wire [16*70-1:0] request_bus;
     wire [16*2-1:0]  security_bus;
     wire [16*8-1:0]  set_bus;
@@ -134,6 +147,8 @@
             reg  [2:0]  state;
             reg  [2:0]  tracker;
             reg         requeued;
+            reg         reserved;
+            reg         awaiting;
             reg  [69:0] request;
             reg  [1:0]  security;
             reg  [7:0]  request_set;
@@ -144,7 +159,8 @@
             wire retry    = grant_retry && (grant_slot == s);
             wire outcome  = outcome_valid && (outcome_slot == s);
             wire dropped  = (state == SLOT_WAIT_FILL) && tracker_dropped[tracker];
-            wire released = (state == SLOT_WAIT_TRACKER) && tracker_free_any;
+            wire released = (state == SLOT_WAIT_TRACKER) && queue_released[s];
+            wire turn     = (state == SLOT_WAIT_TRACKER) && awaiting && awaiting_first[s] && !awaiting_retry_any;
 
             s2tlb_clock_gate u_gate (
                 .clk       (clk),
@@ -188,7 +204,7 @@
                 end else if (dropped) begin
                     state    <= SLOT_RETRY;
                     requeued <= 1'b1;
-                end else if (released) begin
+                end else if (turn) begin
                     state <= SLOT_RETRY;
                 end
             end
@@ -198,8 +214,31 @@
                     tracker <= outcome_tracker;
             end
 
+            always @(posedge clk) begin
+                if (!rst_n)
+                    reserved <= 1'b0;
+                else if (released)
+                    reserved <= 1'b1;
+                else if (outcome && (outcome_push || outcome_attach))
+                    reserved <= 1'b0;
+            end
+
+            // reserved and not yet granted its first retry pass, which waits
+            // for its turn in the order of reservation
+            always @(posedge clk) begin
+                if (!rst_n)
+                    awaiting <= 1'b0;
+                else if (released)
+                    awaiting <= 1'b1;
+                else if (retry)
+                    awaiting <= 1'b0;
+            end
+
             assign slot_free[s]         = (state == SLOT_FREE);
             assign slot_requeued[s]     = requeued;
+            assign slot_reserved[s]     = reserved;
+            assign slot_awaiting[s]     = awaiting;
+            assign awaiting_retry[s]    = awaiting && (state == SLOT_RETRY);
             assign replay_candidates[s] = (state == SLOT_WAIT_FILL) && tracker_filled[tracker] && !tracker_dropped[tracker];
             assign retry_candidates[s]  = (state == SLOT_RETRY);
             assign request_bus[70*s +: 70] = request;
@@ -235,6 +274,100 @@
     end
 
     // -------------------------------------------------------------------------
+    // Wait queue
+    // -------------------------------------------------------------------------
+
+    // Slots that wait for a tracker, in the order in which they began to wait.
+    // While more trackers are free than are reserved, the front slot leaves
+    // the queue with a reservation and gets its retry pass. Other misses take
+    // a tracker only when it is needed by no waiting or reserved slot.
+    reg  [3:0]  queue_slot [0:15];
+    reg  [3:0]  grant_head;
+    reg  [4:0]  awaiting_count;
+    reg  [3:0]  queue_head;
+    reg  [3:0]  queue_tail;
+    reg  [4:0]  queue_count;
+    reg  [4:0]  reserved_count;
+    reg         e3_reserved;
+    reg         queue_surplus;
+
+    reg  [3:0]  free_count;
+    integer     busy_index;
+
+    always @* begin
+        free_count = 4'd0;
+        for (busy_index = 0; busy_index < 8; busy_index = busy_index + 1)
+            free_count = free_count + {3'd0, !tracker_busy[busy_index]};
+    end
+
+    wire        queue_busy    = (queue_count != 5'd0);
+    wire [3:0]  queue_front   = queue_slot[queue_head];
+    wire        queue_release = queue_busy && ({1'b0, free_count} > reserved_count);
+    wire        queue_join    = outcome_valid && outcome_wait;
+    wire        reserve_end   = outcome_valid && e3_reserved && (outcome_push || outcome_attach);
+
+    // Reserved slots get their first retry pass one at a time, in the order
+    // of reservation. They stay in the queue's entries between grant_head and
+    // queue_head until then.
+    wire        awaiting_busy  = (awaiting_count != 5'd0);
+    wire [3:0]  awaiting_front = queue_slot[grant_head];
+    wire        awaiting_grant = grant_retry && slot_awaiting[grant_slot];
+
+    always @(posedge clk) begin
+        if (queue_join)
+            queue_slot[queue_tail] <= outcome_slot;
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            grant_head     <= 4'd0;
+            awaiting_count <= 5'd0;
+            queue_head     <= 4'd0;
+            queue_tail     <= 4'd0;
+            queue_count    <= 5'd0;
+            reserved_count <= 5'd0;
+        end else begin
+            if (queue_join)
+                queue_tail <= queue_tail + 4'd1;
+            if (queue_release)
+                queue_head <= queue_head + 4'd1;
+            if (awaiting_grant)
+                grant_head <= grant_head + 4'd1;
+            awaiting_count <= awaiting_count + {4'd0, queue_release} - {4'd0, awaiting_grant};
+            queue_count    <= queue_count + {4'd0, queue_join} - {4'd0, queue_release};
+            reserved_count <= reserved_count + {4'd0, queue_release} - {4'd0, reserve_end};
+        end
+    end
+
+    // The miss check of the pass at E3 needs to know whether it holds a
+    // reservation, so that is looked up one edge earlier.
+    always @(posedge clk) begin
+        if (!rst_n)
+            e3_reserved <= 1'b0;
+        else
+            e3_reserved <= (e2_kind == KIND_RETRY) && slot_reserved[e2_slot];
+    end
+
+    // The count is taken one edge early, and one allocation or one join can
+    // come in between, so the surplus keeps a margin of one.
+    always @(posedge clk) begin
+        if (!rst_n)
+            queue_surplus <= 1'b0;
+        else
+            queue_surplus <= ({1'b0, free_count} > queue_count + reserved_count + 5'd1);
+    end
+
+    genvar q;
+    generate
+        for (q = 0; q < 16; q = q + 1) begin : g_release
+            assign queue_released[q] = queue_release && (queue_front == q);
+            assign awaiting_first[q] = awaiting_busy && (awaiting_front == q);
+        end
+    endgenerate
+
+    assign allocation_allowed = (!queue_busy && (reserved_count == 5'd0)) || e3_reserved || queue_surplus;
+
+    // -------------------------------------------------------------------------
     // req_ready
     // -------------------------------------------------------------------------
 
@@ -245,6 +378,9 @@
     wire [5:0] held = {1'b0, pending} + {1'b0, occupancy} + {5'd0, accept_q} + {5'd0, ready_q};
     wire       room = (held <= 6'd15);
 
+    // While a reserved retry pass waits for its slot no lookup is accepted,
+    // so that fill writes and replays, which rank above retries, run out and
+    // leave it a slot. Fast walks could otherwise keep them pending.
     wire       other_work = write_request
                           | (|replay_candidates)
                           | (|retry_candidates)
@@ -255,7 +391,7 @@
             ready_q <= 1'b0;
             pending <= 5'd0;
         end else begin
-            ready_q <= room & ~(ready_q & other_work);
+            ready_q <= room & ~(ready_q & other_work) & ~awaiting_retry_any;
             pending <= pending + {4'd0, accept_q} - {4'd0, push_valid};
         end
     end
@@ -265,6 +401,10 @@
     // -------------------------------------------------------------------------
 
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !accept_q || (slot_free != 16'd0));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_join && (queue_count == 5'd16)));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_join && e3_reserved));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !awaiting_grant || (grant_slot == awaiting_front));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_release && (state_bus[3*queue_front +: 3] != SLOT_WAIT_TRACKER)));
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !outcome_valid
         || (state_bus[3*outcome_slot +: 3] == SLOT_PASS)
         || (state_bus[3*outcome_slot +: 3] == SLOT_REPLAYING));
diff -ruN a/rtl/s2tlb_regs.v b/rtl/s2tlb_regs.v
--- a/rtl/s2tlb_regs.v
+++ b/rtl/s2tlb_regs.v
@@ -36,6 +36,7 @@
     input  wire        error_macro,
     input  wire [6:0]  error_syndrome,
     input  wire [2:0]  error_fill_id,
+    input  wire        stray_lost,
 
     // status
     input  wire        status_sweep_active,
@@ -172,6 +173,7 @@
         .error_macro             (error_macro),
         .error_syndrome          (error_syndrome),
         .error_fill_id           (error_fill_id),
+        .stray_lost              (stray_lost),
         .status_sweep_active     (status_sweep_active),
         .status_link_up          (status_link_up),
         .status_trackers_busy    (status_trackers_busy),
diff -ruN a/rtl/s2tlb_slot_arbiter.v b/rtl/s2tlb_slot_arbiter.v
--- a/rtl/s2tlb_slot_arbiter.v
+++ b/rtl/s2tlb_slot_arbiter.v
@@ -57,6 +57,7 @@
 
     // passes at E2
     output reg  [2:0]      e2_kind,
+    output reg  [3:0]      e2_slot,
     output wire            e2_read,
     output wire            e2_sweep,
     output reg  [7:0]      e2_set,
@@ -180,7 +181,6 @@
     reg  [1:0]  e1_security;
     reg  [2:0]  e1_tracker;
     reg         e1_last;
-    reg  [3:0]  e2_slot;
     reg  [69:0] e2_request;
     reg         e2_last;
 
diff -ruN a/rtl/s2tlb_trackers.v b/rtl/s2tlb_trackers.v
--- a/rtl/s2tlb_trackers.v
+++ b/rtl/s2tlb_trackers.v
@@ -18,6 +18,7 @@
     input  wire [1:0]       e2_security,
     input  wire [1:0]       e3_security,
     input  wire             outcome_miss,
+    input  wire             allocation_allowed,
     output wire             outcome_attach,
     output wire [2:0]       outcome_tracker,
     output wire             outcome_wait,
@@ -113,15 +114,17 @@
         end
     end
 
-    wire       allocate     = outcome_miss & ~attach_any & ~recent_any & tracker_free_any;
+    // While requests wait for a tracker, a free one is held for the oldest.
+    wire       takes_free   = tracker_free_any & allocation_allowed;
+    wire       allocate     = outcome_miss & ~attach_any & ~recent_any & takes_free;
     wire [7:0] allocation   = {8{allocate}} & (8'd1 << free_index);
 
     assign tracker_free_any = |free;
-    assign outcome_attach   = outcome_miss & (attach_any | (~recent_any & tracker_free_any));
+    assign outcome_attach   = outcome_miss & (attach_any | (~recent_any & takes_free));
     assign outcome_tracker  = attach_any ? attach_index : free_index;
     assign outcome_retry    = outcome_miss & ~attach_any & recent_any;
     assign outcome_requeue  = outcome_retry;
-    assign outcome_wait     = outcome_miss & ~attach_any & ~recent_any & ~tracker_free_any;
+    assign outcome_wait     = outcome_miss & ~attach_any & ~recent_any & ~takes_free;
 
     always @(posedge clk) begin
         if (!rst_n)
