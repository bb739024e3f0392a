diff -ruN a/model/s2tlb_ref.sv b/model/s2tlb_ref.sv
--- a/model/s2tlb_ref.sv
+++ b/model/s2tlb_ref.sv
@@ -102,6 +102,7 @@
     localparam int TRACKERS        = 8;
     localparam int REQUEST_SLOTS   = 16;
     localparam int CREDITS_MAX     = 15;
+    localparam int RETRY_CYCLES    = 51;      // reservation to the E4 of its retry pass
 
     localparam logic [1:0] PACKET_READ     = 2'd0;
     localparam logic [1:0] PACKET_WRITE    = 2'd1;
@@ -321,13 +322,25 @@
         longint   serial;
         bit       cache_enabled;
 
+        // Wait for a tracker, seen at the ports
+        longint   wait_start;
+        longint   wait_refusals;
+        bit       wait_restarted;
+        bit       wait_exempt;
+        bit       wait_reported;
+
         function new(request_t fields, longint accepted, longint serial);
-            this.fields        = fields;
-            this.key           = make_key(fields.sid, fields.vmid, fields.ipa_page, fields.state);
-            this.accepted      = accepted;
-            this.offered       = -1;
-            this.serial        = serial;
-            this.cache_enabled = 1'b1;
+            this.fields         = fields;
+            this.key            = make_key(fields.sid, fields.vmid, fields.ipa_page, fields.state);
+            this.accepted       = accepted;
+            this.offered        = -1;
+            this.serial         = serial;
+            this.cache_enabled  = 1'b1;
+            this.wait_start     = accepted;
+            this.wait_refusals  = 0;
+            this.wait_restarted = 1'b0;
+            this.wait_exempt    = 1'b0;
+            this.wait_reported  = 1'b0;
         endfunction
     endclass
 
@@ -469,6 +482,17 @@
         // Edge by which each tracker was seen waiting for a credit, -1 unknown
         longint  waiting_since[TRACKERS];
 
+        // A stray fill that found the holder full, not yet shown as overflow
+        bit      stray_lost;
+
+        // ---------------------------------------------------------------------
+        // Wait for a tracker
+        // ---------------------------------------------------------------------
+        s2tlb_request tracker_waits[$];    // requests with no miss of their key and no verdict yet
+        bit      waits_unbounded;          // the walker breaks the bound's terms, set by the bench
+        longint  wait_max;                 // the largest wait that has ended
+        longint  waits_ended;
+
         function new(int ways, int unsigned table_seed);
             this.ways             = ways;
             this.table_seed       = table_seed;
@@ -482,10 +506,14 @@
             end
             log_expected = '0;
             log_free     = 1'b0;
+            stray_lost   = 1'b0;
             for (int id = 0; id < TRACKERS; id++) begin
                 transfer_edge[id] = -1;
                 waiting_since[id] = -1;
             end
+            waits_unbounded = 1'b0;
+            wait_max        = 0;
+            waits_ended     = 0;
         endfunction
 
         // =====================================================================
@@ -621,6 +649,8 @@
             entry = history_of(request.key);
             entry.unanswered++;
             count(CNT_LOOKUPS, 1, 1);
+            request.wait_exempt = waits_unbounded;
+            tracker_waits.push_back(request);
         endfunction
 
         // A miss left on mis. Returns an error text, empty when legal. The miss
@@ -715,6 +745,7 @@
                 end
             if ($countones(candidates) == 1)
                 supersede(walk);
+            misses_of_page(key, candidates, cycle - 1);
             return problem;
         endfunction
 
@@ -777,10 +808,12 @@
                 return 1'b1;
             end
             // The holder is full at the edge after a stray fill, so a stray
-            // fill at that edge is lost without a log entry (design review,
-            // finding E10).
-            if (fill_edge == stray_held_edge + 1)
+            // fill at that edge is not held (design review, finding E10). It
+            // is counted in the log's overflow bit.
+            if (fill_edge == stray_held_edge + 1) begin
+                log_lost();
                 return 1'b0;
+            end
             stray_held_edge = fill_edge;
             log_event(log_word(ERROR_STRAY_FILL, 8'd0, 4'd0, 1'b0, 7'd0, 3'(id)));
             return 1'b0;
@@ -825,6 +858,7 @@
             command = new(fields, cycle);
             commands.push_back(command);
             active_command = command;
+            restart_waits(fields, cycle);
 
             foreach (history[key]) begin
                 s2tlb_key_history entry;
@@ -903,10 +937,12 @@
             end
             log_expected = '0;
             log_free     = 1'b0;
+            stray_lost   = 1'b0;
             for (int id = 0; id < TRACKERS; id++) begin
                 transfer_edge[id] = -1;
                 waiting_since[id] = -1;
             end
+            tracker_waits.delete();
         endfunction
 
         function bit recent_fill_in_set(s2tlb_walk walk, longint cycle);
@@ -1053,6 +1089,93 @@
         endfunction
 
         // =====================================================================
+        // Wait for a tracker
+        // =====================================================================
+        // Wait bound in cycles for a walker that keeps the given number of
+        // walks and credits outstanding and answers each miss within the
+        // given latency
+        function int tracker_wait_bound(int walks, int latency);
+            int rounds;
+            rounds = (walks >= TRACKERS) ? 1 : (TRACKERS + walks - 1) / walks;
+            return 3 * rounds * (latency + 4) + 2 * latency + 886;
+        endfunction
+
+        function void wait_ended(s2tlb_request request, longint ended_at);
+            foreach (tracker_waits[index])
+                if (tracker_waits[index] == request) begin
+                    tracker_waits.delete(index);
+                    if (!request.wait_exempt) begin
+                        waits_ended++;
+                        if (ended_at - request.wait_start > wait_max)
+                            wait_max = ended_at - request.wait_start;
+                    end
+                    return;
+                end
+        endfunction
+
+        // mis_data carries no state, so a miss of a page whose requests wait
+        // in two or more states cannot be told apart. It ends the wait of
+        // every request of the page in a state that the walk may serve, which
+        // can leave a long wait of another state unmeasured but never fails a
+        // request on a guess.
+        function void misses_of_page(key_t key, logic [STATES-1:0] states, longint sent);
+            s2tlb_request ended[$];
+            foreach (tracker_waits[index])
+                if (page_key(tracker_waits[index].key) == page_key(key)
+                    && states[key_state(tracker_waits[index].key)]
+                    && tracker_waits[index].wait_start <= sent)
+                    ended.push_back(tracker_waits[index]);
+            foreach (ended[index])
+                wait_ended(ended[index], sent);
+        endfunction
+
+        function void verdict_offered(s2tlb_request request, longint cycle);
+            wait_ended(request, cycle);
+        endfunction
+
+        // A request may wait on a tracker that the command marks stale before
+        // its miss is sent. It then gets a retry pass and may wait for a
+        // tracker again, which the bound from acceptance does not cover, so
+        // its wait starts again at the command and allows one retry term more.
+        function void restart_waits(command_t fields, longint cycle);
+            foreach (tracker_waits[index])
+                if (command_covers_walk(fields, tracker_waits[index].key)) begin
+                    tracker_waits[index].wait_start     = cycle;
+                    tracker_waits[index].wait_restarted = 1'b1;
+                end
+        endfunction
+
+        // The walker has left the bound's terms, for instance by granting
+        // credits only at chosen edges
+        function void waits_without_bound();
+            waits_unbounded = 1'b1;
+            foreach (tracker_waits[index])
+                tracker_waits[index].wait_exempt = 1'b1;
+        endfunction
+
+        // Returns the first wait over its bound that was not reported yet, or
+        // an empty text. Each verdict offer that vrd_ready refused adds one
+        // cycle, because a replay can wait for room in the verdict queue.
+        function string wait_check(longint cycle, int walks, int latency, longint refusals);
+            foreach (tracker_waits[index]) begin
+                s2tlb_request request;
+                longint       bound;
+                request = tracker_waits[index];
+                if (request.wait_exempt || request.wait_reported)
+                    continue;
+                bound = tracker_wait_bound(walks, latency) + (refusals - request.wait_refusals)
+                      + (request.wait_restarted ? RETRY_CYCLES : 0);
+                if (cycle - request.wait_start > bound) begin
+                    request.wait_reported = 1'b1;
+                    return $sformatf("tracker wait: tag %0d key %h accepted at %0d has waited %0d cycles%s with no miss of its key, over the bound of %0d (walks %0d, latency %0d)",
+                                     request.fields.tag, request.key, request.accepted, cycle - request.wait_start,
+                                     request.wait_restarted ? " since a command" : "", bound, walks, latency);
+                end
+            end
+            return "";
+        endfunction
+
+        // =====================================================================
         // Registers
         // =====================================================================
         function void counter_written(int index, logic [31:0] value);
@@ -1088,11 +1211,23 @@
                 log_expected[4] = 1'b1;
             else
                 log_expected = word;
+            if (stray_lost)
+                log_expected[4] = 1'b1;
+            stray_lost = 1'b0;
+        endfunction
+
+        // A lost stray fill sets overflow once the log holds an event
+        function void log_lost();
+            if (log_expected[0])
+                log_expected[4] = 1'b1;
+            else
+                stray_lost = 1'b1;
         endfunction
 
         function void log_cleared();
             log_expected = '0;
             log_free     = 1'b0;
+            stray_lost   = 1'b0;
         endfunction
 
         // Fields that the logged kind does not use hold no defined value. Which
@@ -1119,7 +1254,7 @@
         endfunction
 
         function logic [31:0] id_value();
-            return {16'h5332, 8'h03, ways[7:0]};
+            return {16'h5332, 8'h04, ways[7:0]};
         endfunction
 
     endclass
diff -ruN a/tb/s2tlb_tb.sv b/tb/s2tlb_tb.sv
--- a/tb/s2tlb_tb.sv
+++ b/tb/s2tlb_tb.sv
@@ -128,6 +128,12 @@
         if (running)
             ring_cycle <= ring_cycle + 1;
 
+    // time of the last rising clk edge, for the phase of a ring edge
+    realtime clk_rise_time;
+
+    always @(posedge clk)
+        clk_rise_time = $realtime;
+
     // =========================================================================
     // Reset edges
     // =========================================================================
@@ -193,6 +199,7 @@
     key_t     script_fill_key[longint];
     int       script_stray_id[longint];
     command_t script_command[longint];
+    bit       script_core_reset[longint];   // rst_n is first low at this edge
 
     // =========================================================================
     // Client: requests
@@ -220,6 +227,7 @@
     bit           request_directed;
     bit           junk_in_reset;              // offer junk requests and commands while rst_n is low
     longint       last_hit_accept;
+    longint       verdict_refusals;           // cycles out of reset with a verdict offered and vrd_ready low
 
     // Window figures
     bit           window_open;
@@ -334,6 +342,7 @@
             s2tlb_request record;
             record = new(request_current, stamp, request_serial);
             record.cache_enabled = model.cache_enabled;
+            record.wait_refusals = verdict_refusals;
             outstanding[request_current.tag] = record;
             model.request_accepted(record);
             accept_cycle_of_serial[request_serial] = stamp;
@@ -358,6 +367,7 @@
     int       sink_mode;
     int       sink_percent;
     bit       sink_ready_all_window;
+    bit       sink_ready_in_reset;    // vrd_ready follows the sink mode at edges in reset too
     bit       verdict_held;
     verdict_t verdict_last;
     bit       verdict_offered;        // a verdict has been offered since power-up
@@ -401,9 +411,11 @@
             verdict_offered_last = verdict;
         end
 
-        vrd_ready = resetting ? 1'b0 : sink_choice();
+        vrd_ready = (resetting && !sink_ready_in_reset) ? 1'b0 : sink_choice();
         if (!vrd_ready)
             sink_ready_all_window = 1'b0;
+        if (valid_now && !vrd_ready && !resetting)
+            verdict_refusals++;
 
         if (valid_now && !resetting) begin
             int tag;
@@ -417,6 +429,7 @@
                 if (record.offered < 0) begin
                     record.offered = cycle;
                     offer_cycle_of_serial[record.serial] = cycle;
+                    model.verdict_offered(record, cycle);
                     if (hold_broken.exists(tag) && cycle - hold_broken[tag] > 16)
                         fail($sformatf("inv_ready rose at %0d while tag %0d, sent back by a stale tracker, had no verdict in the queue",
                                        hold_broken[tag], tag));
@@ -466,6 +479,8 @@
         fill_t     result;
         key_t      result_key;
         longint    due;
+        longint    received;
+        longint    deadline;
     endclass
 
     s2tlb_walk_job walker_jobs[$];
@@ -498,6 +513,8 @@
     int      reset_fills_sent;
     bit      fill_check_expected;    // the fill checker is expected to fire, once
     int      fill_check_fired;
+    int      walker_latency_max;     // largest miss-to-fill latency given in the run
+    bit      walker_on_time;         // no fill later than walker_latency_high
 
     function automatic bit id_open(int id);
         foreach (walker_jobs[index])
@@ -547,7 +564,9 @@
                     walker_replay_old = 1'b0;
                     break;
                 end
-        job.due    = stamp + random_range(walker_latency_low, walker_latency_high);
+        job.due      = stamp + random_range(walker_latency_low, walker_latency_high);
+        job.received = stamp;
+        job.deadline = stamp + walker_latency_high;
         walker_jobs.push_back(job);
         trace($sformatf("miss id %0d key %h due %0d", miss.id, key, job.due));
         open_since_rise[miss.id] = 1'b1;
@@ -718,8 +737,18 @@
                     ready_jobs.push_back(index);
             if (ready_jobs.size() > 0) begin
                 int            pick;
+                int            late;
                 s2tlb_walk_job job;
                 pick = ready_jobs[$urandom % ready_jobs.size()];
+
+                // A walk at its deadline goes first, the oldest on a tie
+                late = -1;
+                foreach (ready_jobs[index])
+                    if (walker_on_time && walker_jobs[ready_jobs[index]].deadline <= stamp
+                        && (late < 0 || walker_jobs[ready_jobs[index]].deadline < walker_jobs[late].deadline))
+                        late = ready_jobs[index];
+                if (late >= 0)
+                    pick = late;
                 job  = walker_jobs[pick];
                 walker_jobs.delete(pick);
                 send_fill(job, stamp);
@@ -751,6 +780,8 @@
         fil_valid = 1'b1;
         fil_data  = job.result;
         fills_sent++;
+        if (stamp - job.received > walker_latency_max)
+            walker_latency_max = stamp - job.received;
         if (!model.fill_seen(id, stamp, 1'b0))
             fail($sformatf("walker fill for id %0d at edge %0d answers no miss that the model saw by then", id, stamp));
         model.fill_arrived(job.walk, job.result, stamp);
@@ -868,6 +899,43 @@
             fail("mis_link_up did not rise within 16 cycles of rst_n release");
     endfunction
 
+    // ---------------------------------------------------------------------
+    // Wait for a tracker
+    // ---------------------------------------------------------------------
+    int wait_walks_floor;     // fewest walks and credits kept since the block was last idle
+
+    // A walk that is still open has given at least its age so far
+    function automatic int walker_latency_bound();
+        int latency;
+        latency = walker_latency_max;
+        foreach (walker_jobs[index])
+            if (cycle + 1 - walker_jobs[index].received > latency)
+                latency = cycle + 1 - walker_jobs[index].received;
+        return latency;
+    endfunction
+
+    // With no request in the block and no walk open, no earlier walker
+    // setting can delay a later request, so the walks start from the current
+    // setting again. Scripted credits break the bound's credit term, and the
+    // requests that overlap them are not judged.
+    function automatic void tracker_wait_checks();
+        string problem;
+        if (outstanding.size() == 0 && walker_jobs.size() == 0) begin
+            wait_walks_floor = walker_capacity;
+            if (!credit_scripted)
+                model.waits_unbounded = 1'b0;
+        end else if (walker_capacity < wait_walks_floor) begin
+            wait_walks_floor = walker_capacity;
+        end
+        if (credit_scripted && !model.waits_unbounded)
+            model.waits_without_bound();
+        problem = model.wait_check(cycle, wait_walks_floor, walker_latency_bound(), verdict_refusals);
+        while (problem != "") begin
+            fail(problem);
+            problem = model.wait_check(cycle, wait_walks_floor, walker_latency_bound(), verdict_refusals);
+        end
+    endfunction
+
     // =========================================================================
     // Core cycle
     // =========================================================================
@@ -879,6 +947,8 @@
             bit     resetting;
             stamp = cycle + 1;
 
+            if (script_core_reset.exists(stamp))
+                core_reset_hold = 1'b1;
             if (core_reset_hold && rst_n) begin
                 rst_n = 1'b0;
                 note("rst_n asserted");
@@ -905,6 +975,7 @@
             command_step(stamp, resetting);
             client_step(stamp, resetting);
             liveness_checks();
+            tracker_wait_checks();
 
             if (window_open)
                 window_cycles++;
@@ -1436,6 +1507,8 @@
     // misses: crowded sets, out-of-order walker, few then many credits
     // ---------------------------------------------------------------------
     task automatic run_misses();
+        // The wait figure is judged against the bound for a latency of 150
+        walker_on_time      = 1'b1;
         build_pool(160, 12, 7);
         client_hot_keys     = 24;
         client_hot_percent  = 50;
@@ -1461,11 +1534,250 @@
 
         client_rate = 0;
         wait_idle(4000);
+        crowded_trackers();
+        note($sformatf("walker latency at most %0d cycles before the cases that hold walks", walker_latency_max));
+        trackers_shared_by_slots();
+        freed_tracker_to_oldest();
         review_nine_keys();
         full_set_refills();
         states_misses();
         hits_beside_fills();
         final_checks("misses");
+
+        if (model.waits_ended == 0)
+            fail("no wait for a tracker was measured");
+        $display("FIGURE tracker_wait_max_cycles %0d", model.wait_max);
+        note($sformatf("%0d waits measured, walker latency at most %0d cycles",
+                       model.waits_ended, walker_latency_max));
+    endtask
+
+    // ---------------------------------------------------------------------
+    // Every request slot waiting behind busy trackers
+    // ---------------------------------------------------------------------
+    // One round for each walker size from 1 to 8 walks and credits, in a
+    // random order
+    task automatic crowded_trackers();
+        int sizes[TRACKERS];
+        for (int index = 0; index < TRACKERS; index++)
+            sizes[index] = index + 1;
+        for (int index = TRACKERS - 1; index > 0; index--) begin
+            int other;
+            int size;
+            other        = $urandom % (index + 1);
+            size         = sizes[index];
+            sizes[index] = sizes[other];
+            sizes[other] = size;
+        end
+
+        request_timeout = 6000;
+        foreach (sizes[round])
+            crowded_round(round, sizes[round]);
+        request_timeout = 3000;
+        walker_capacity = 15;
+    endtask
+
+    task automatic crowded_round(int round, int walks);
+        string       what;
+        key_t        keys[$];
+        logic [31:0] status;
+        logic [10:0] sid;
+        int          waited;
+
+        what                = $sformatf("crowded trackers, %0d walks", walks);
+        sid                 = 11'(1960 + round);
+        walker_capacity     = walks;
+        walker_latency_low  = random_range(10, 60);
+        walker_latency_high = random_range(walker_latency_low + 20, 150);
+        sink_mode           = chance(50) ? 0 : 1;
+        sink_percent        = 90;
+
+        // new pages, a third of them in two states, and some keys twice
+        for (int index = 0; index < 20; index++) begin
+            key_t key;
+            key = with_state(key_for_set((index * 13 + round * 31 + 3) % SETS, sid, 8'(200 + index % 3),
+                                         30'h60_0000 + 30'(index << 8)), 2'($urandom));
+            keys.push_back(key);
+            if (index % 3 == 0)
+                keys.push_back(with_state(key, key_state(key) + 2'(random_range(1, 3))));
+            if (index % 5 == 2)
+                keys.push_back(key);
+        end
+
+        // all slots taken while the walker holds its walks
+        walker_hold = 1'b1;
+        foreach (keys[index])
+            void'(issue(keys[index]));
+        waited = 0;
+        while ((outstanding.size() < REQUEST_SLOTS || walker_jobs.size() < walks) && waited < 400) begin
+            wait_cycles(1);
+            waited++;
+        end
+        if (outstanding.size() < REQUEST_SLOTS || walker_jobs.size() < walks)
+            fail($sformatf("%s: %0d requests in the block and %0d walks held", what, outstanding.size(),
+                           walker_jobs.size()));
+        ring_read(REG_STATUS, status);
+        if (status[11:4] !== 8'hff || status[16:12] != dut_credits)
+            fail($sformatf("%s: STATUS %h with every slot taken and %0d credits unused", what, status, dut_credits));
+        if (outstanding.size() != REQUEST_SLOTS)
+            fail($sformatf("%s: %0d requests in the block while the walks are held", what, outstanding.size()));
+
+        // a command while the queue is full, then the walker runs
+        walker_hold = 1'b0;
+        wait_cycles(random_range(20, 200));
+        case ($urandom % 3)
+            0:       send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
+            1:       send_command(2'd1, 8'(200 + $urandom % 3), 11'd0, 30'h60_0000, 30'h60_0000 + 30'(random_range(1, 20) << 8));
+            default: send_command(2'd3, 8'd0, sid, 30'd0, 30'd0);
+        endcase
+        wait_command_done(2000);
+        wait_cycles(random_range(0, 100));
+
+        // core reset while the walker holds its walks
+        walker_hold = 1'b1;
+        waited = 0;
+        while (walker_jobs.size() < walks && directed_requests.size() > 0 && waited < 400) begin
+            wait_cycles(1);
+            waited++;
+        end
+        wait_cycles(random_range(0, 20));
+        core_reset_hold = 1'b1;
+        wait_cycles(random_range(4, 24));
+        core_reset_hold = 1'b0;
+        walker_hold     = 1'b0;
+        wait_link(64);
+
+        wait_idle(20000);
+        wait_walker_empty(2000);
+        sink_mode = 0;
+    endtask
+
+    // Each tracker in turn is shared by the requests of every slot from its
+    // number up, while the slots below hold the walks of the lower trackers.
+    // Once all are answered every tracker must be free again.
+    task automatic trackers_shared_by_slots();
+        walker_capacity     = 15;
+        walker_latency_low  = 2;
+        walker_latency_high = 10;
+        for (int id = 0; id < TRACKERS; id++) begin
+            string  what;
+            key_t   key;
+            longint walks_before;
+            int     waited;
+
+            what         = $sformatf("tracker %0d shared by %0d slots", id, REQUEST_SLOTS - id);
+            walker_hold  = 1'b1;
+            walks_before = misses_received;
+            for (int index = 0; index < id; index++)
+                void'(issue(key_for_set(40 + 8 * id + index, 11'd1990, 8'(210 + id), 30'h68_0000 + 30'(index << 8))));
+            wait_walks(walks_before, id, what);
+            key = key_for_set(110 + id, 11'd1991, 8'd218, 30'h69_0000 + 30'(id << 8));
+            repeat (REQUEST_SLOTS - id)
+                void'(issue(key));
+            waited = 0;
+            while (outstanding.size() < REQUEST_SLOTS && waited < 200) begin
+                wait_cycles(1);
+                waited++;
+            end
+            wait_walks(walks_before, id + 1, what);
+            if (outstanding.size() != REQUEST_SLOTS || last_miss_id != id)
+                fail($sformatf("%s: %0d requests in the block, shared walk on id %0d", what, outstanding.size(),
+                               last_miss_id));
+
+            walker_hold = 1'b0;
+            wait_idle(2000);
+            wait_walker_empty(2000);
+            wait_cycles(8);
+            check_trackers(8'd0, what);
+        end
+    endtask
+
+    // Each tracker in turn is the only one freed while requests wait for a
+    // tracker, and the oldest of them must take it within the bound while
+    // the other walks are held.
+    int freed_latency_max;
+
+    task automatic freed_tracker_to_oldest();
+        freed_latency_max = 0;
+        for (int id = 0; id < TRACKERS; id++)
+            freed_tracker_round(id, 2'(id % 2));
+        note($sformatf("a freed tracker sent the oldest waiter's miss at most %0d cycles after its fill",
+                       freed_latency_max));
+    endtask
+
+    task automatic freed_tracker_round(int id, logic [1:0] state);
+        // Fill to release takes at most 18 + 51 cycles, the front request
+        // leaves the queue at the next edge and its retry pass reaches E4
+        // within 45, and with a credit held the miss is sent at the edge
+        // after E4 and taken one edge later.
+        localparam int RELEASE_BOUND = 18 + 51 + 1 + 45 + 2;
+        localparam int HOLD          = 3 * RELEASE_BOUND;
+        string         what;
+        key_t          waiters[3];
+        longint        walks_before;
+        longint        fill_edge;
+        int            waited;
+        s2tlb_walk_job job;
+
+        what                = $sformatf("tracker %0d freed alone, oldest waiter in state %0d", id, state);
+        walker_capacity     = 15;
+        walker_latency_low  = 2;
+        walker_latency_high = 10;
+        walker_hold         = 1'b1;
+
+        // every tracker walks, held by the walker
+        walks_before = misses_received;
+        for (int index = 0; index < TRACKERS; index++)
+            void'(issue(with_state(key_for_set(30 + 8 * id + index, 11'(1520 + id), 8'd190,
+                                               30'h6a_0000 + 30'(index << 8)), 2'(index % 2))));
+        wait_walks(walks_before, TRACKERS, what);
+        if (!id_open(id))
+            fail($sformatf("%s: no walk held on id %0d", what, id));
+
+        // three requests wait for a tracker, in both states
+        walks_before = misses_received;
+        foreach (waiters[index]) begin
+            waiters[index] = with_state(key_for_set(96 + 3 * id + index, 11'd1530, 8'd191,
+                                                    30'h6b_0000 + 30'((8 * id + index) << 8)),
+                                        state ^ 2'(index % 2));
+            void'(issue(waiters[index]));
+        end
+        wait_cycles(30);
+        if (outstanding.size() != TRACKERS + 3 || misses_received != walks_before || dut_credits == 0)
+            fail($sformatf("%s: %0d requests in the block, %0d misses and %0d credits unused with every tracker busy",
+                           what, outstanding.size(), misses_received - walks_before, dut_credits));
+
+        // only the walk of this tracker is answered
+        fill_edge = cycle + 3;
+        script_id_fill[fill_edge] = id;
+        waited = 0;
+        while (misses_received == walks_before && waited < RELEASE_BOUND + 8) begin
+            wait_cycles(1);
+            waited++;
+        end
+        if (misses_received == walks_before) begin
+            fail($sformatf("%s: no miss within %0d cycles of the fill at edge %0d", what, waited, fill_edge));
+        end else begin
+            job = walker_jobs[$];
+            if (last_miss_edge - fill_edge > freed_latency_max)
+                freed_latency_max = last_miss_edge - fill_edge;
+            if (page_key(job.result_key) != page_key(waiters[0]))
+                fail($sformatf("%s: the miss after the fill is for page %h, the oldest waiting request has %h",
+                               what, page_key(job.result_key), page_key(waiters[0])));
+            else if (last_miss_id != id)
+                fail($sformatf("%s: the oldest waiting request took id %0d", what, last_miss_id));
+            if (last_miss_edge - fill_edge > RELEASE_BOUND)
+                fail($sformatf("%s: miss taken %0d edges after the fill, more than %0d",
+                               what, last_miss_edge - fill_edge, RELEASE_BOUND));
+        end
+
+        // the other walks stay held well past the bound
+        wait_cycles(HOLD - waited);
+        if (misses_received - walks_before != 1)
+            fail($sformatf("%s: %0d misses with one tracker freed, expected 1", what, misses_received - walks_before));
+
+        walker_hold = 1'b0;
+        wait_idle(3000);
+        wait_walker_empty(2000);
     endtask
 
     // ---------------------------------------------------------------------
@@ -1764,7 +2076,7 @@
 
         // stale before its miss was sent: the tracker never walks, so fills
         // for its id at two successive edges are both stray, and the second
-        // is lost because the holder is still full
+        // finds the holder full and sets overflow
         key = phase_key(state, 11'h6c0 + 11'(id));
         stray_for(key);
         serial = issue(key);
@@ -2400,6 +2712,112 @@
         return model.log_word(ERROR_CORRECTED, 8'(entry.set), 4'(entry.way), entry.macro, entry.syndrome, 3'd0);
     endfunction
 
+    // ---------------------------------------------------------------------
+    // Lost stray fill against an ERRLOG write
+    // ---------------------------------------------------------------------
+    // The clk edge at which a ring write arrives is not seen at the ports. The
+    // simulation repeats exactly, though, so a write sent from a ring edge at
+    // one phase of clk arrives at one edge relative to that ring edge.
+    task automatic wait_ring_phase(realtime phase);
+        realtime distance;
+        int      waited;
+        waited = 0;
+        do begin
+            @(posedge ring_clk);
+            distance = $realtime - clk_rise_time - phase;
+            waited++;
+        end while ((distance > 0.0005 || distance < -0.0005) && waited < 1000);
+        if (distance > 0.0005 || distance < -0.0005)
+            fail($sformatf("no ring edge %0.4f ns after a clk edge within 1000 ring cycles", phase));
+    endtask
+
+    // Fill 1 is logged, fills 2 and 3 come at successive edges, so 3 finds
+    // the holder full, and the write is sent from a ring edge of the phase.
+    task automatic lost_stray_trial(realtime phase, int offset, output logic [31:0] value);
+        longint base;
+        ring_write(REG_ERRLOG, 32'd0);
+        script_stray_id[cycle + 3] = 1;
+        wait_cycles(12);
+        wait_ring_phase(phase);
+        base = cycle;
+        script_stray_id[base + offset]     = 2;
+        script_stray_id[base + offset + 1] = 3;
+        ring_write(REG_ERRLOG, 32'd0);
+        wait_cycles(12);
+        ring_read(REG_ERRLOG, value);
+    endtask
+
+    // Later fills meet an earlier write. The log must go from empty (fill 2
+    // logged and cleared), to fill 2 without overflow (the flag went with fill
+    // 1 before the write), to fill 2 with overflow (the flag outlived the
+    // write), and never back, whatever the edge of the write.
+    task automatic lost_stray_at_write();
+        realtime     phase;
+        int          last_outcome;
+        int          last_offset;
+        logic [31:0] last_value;
+        int          overflow_run;
+        bit          broken;
+        logic [31:0] stray_word;
+        logic [31:0] stray_mask;
+        string       outcomes;
+
+        // the ring edge nearest the middle of a clk cycle, so that no clk edge meets it
+        phase = 0.0;
+        for (int waited = 0; waited < 250 && (phase < 0.3 * period_ns || phase > 0.7 * period_ns); waited++) begin
+            realtime candidate;
+            @(posedge ring_clk);
+            candidate = $realtime - clk_rise_time;
+            if (waited == 0 || (candidate - 0.5 * period_ns) ** 2 < (phase - 0.5 * period_ns) ** 2)
+                phase = candidate;
+        end
+
+        stray_word   = model.log_word(ERROR_STRAY_FILL, 8'd0, 4'd0, 1'b0, 7'd0, 3'd2);
+        stray_mask   = model.log_mask(ERROR_STRAY_FILL) | 32'hf000_0000;
+        last_outcome = 0;
+        last_offset  = 0;
+        last_value   = 32'd0;
+        overflow_run = 0;
+        broken       = 1'b0;
+        outcomes     = "";
+        for (int offset = 2; offset <= 40 && overflow_run < 3 && !broken; offset++) begin
+            logic [31:0] value;
+            int          outcome;
+            lost_stray_trial(phase, offset, value);
+            if (value == 32'd0)
+                outcome = 0;
+            else if (((value ^ stray_word) & stray_mask) == 0)
+                outcome = 1;
+            else if (((value ^ stray_word ^ 32'h10) & stray_mask) == 0)
+                outcome = 2;
+            else
+                outcome = -1;
+
+            broken = 1'b1;
+            if (outcome < 0)
+                fail($sformatf("lost stray fill at an ERRLOG write, fills %0d edges after its ring edge: ERRLOG reads %h, expected 0 or fill 2 (%h) with or without overflow",
+                               offset, value, stray_word));
+            else if (offset == 2 && outcome != 0)
+                fail($sformatf("lost stray fill at an ERRLOG write: ERRLOG reads %h with fills 2 edges after the ring edge, so the sweep starts after the write",
+                               value));
+            else if (outcome < last_outcome)
+                fail($sformatf("lost stray fill at an ERRLOG write: ERRLOG reads %h with fills %0d edges after the ring edge, but %h with fills at %0d edges, where the write came later against them",
+                               value, offset, last_value, last_offset));
+            else
+                broken = 1'b0;
+            outcomes     = {outcomes, $sformatf("%0d", outcome)};
+            overflow_run = (outcome == 2) ? overflow_run + 1 : 0;
+            last_outcome = outcome;
+            last_offset  = offset;
+            last_value   = value;
+        end
+        if (overflow_run < 3 && !broken)
+            fail("lost stray fill at an ERRLOG write: the write came after the fills at every offset up to 40 edges");
+        note($sformatf("lost stray fill at an ERRLOG write, fills from 2 edges after the ring edge: log %s (0 empty, 1 fill 2, 2 fill 2 with overflow)",
+                       outcomes));
+        ring_write(REG_ERRLOG, 32'd0);
+    endtask
+
     task automatic run_ecc();
         key_t             key;
         logic [63:0]      mask;
@@ -2570,6 +2988,7 @@
         end
         ring_write(REG_ERRLOG, 32'd0);
         check_counters("stray fills around corrected passes");
+        lost_stray_at_write();
 
         // a tag code word turned into another key's makes a multi-hit
         begin
@@ -2872,10 +3291,66 @@
         client_rate = 0;
         wait_idle(4000);
 
+        reset_meets_push();
         scan_mode_resets();
         final_checks("reset_core");
     endtask
 
+    // A hit accepted at E0 into an idle block is pushed into the empty
+    // verdict queue at E5. The first edge in reset is swept from E2 to E8, once
+    // with vrd_ready high at the edges in reset and once with it low, so that
+    // both head selects meet the reset at the push.
+    task automatic reset_meets_push();
+        key_t key;
+
+        key       = pool[0];
+        sink_mode = 0;
+        for (int level = 1; level >= 0; level--) begin
+            sink_ready_in_reset = level;
+            for (int offset = -3; offset <= 3; offset++)
+                reset_push_trial(key, offset);
+        end
+        sink_ready_in_reset = 1'b0;
+    endtask
+
+    task automatic reset_push_trial(key_t key, int offset);
+        verdict_t filled;
+        longint   accept_edge;
+        longint   push_edge;
+        longint   serial;
+
+        // key filled again after the last reset
+        lookup(key, filled);
+        wait_walker_empty(200);
+        wait_cycles(8);
+
+        // The fill's tag stays busy until the hit is accepted, so the hit
+        // verdict differs from the one that vrd_data holds.
+        accept_edge = cycle + 4;
+        push_edge   = accept_edge + 5;
+        script_request_key[accept_edge]           = key;
+        script_core_reset[push_edge + offset - 1] = 1'b1;
+        tag_busy[filled.tag]                      = 1'b1;
+        while (cycle <= push_edge + ((offset > 0) ? offset : 0) + 3)
+            wait_cycles(1);
+        tag_busy[filled.tag] = 1'b0;
+        core_reset_hold      = 1'b0;
+        wait_link(64);
+
+        // hit accepted at its edge and offered only before the reset
+        serial = script_request_serial.exists(accept_edge) ? script_request_serial[accept_edge] : -1;
+        if (!accept_cycle_of_serial.exists(serial) || accept_cycle_of_serial[serial] != accept_edge)
+            fail($sformatf("reset %0d edges from the push: hit not accepted at edge %0d", offset, accept_edge));
+        else if (offset > 0 && verdict_offered_last === filled)
+            fail($sformatf("reset %0d edges from the push: hit accepted at %0d not offered at %0d",
+                           offset, accept_edge, push_edge));
+        else if (offset <= 0 && verdict_offered_last !== filled)
+            fail($sformatf("reset %0d edges from the push: verdict %h offered from an edge in reset",
+                           offset, verdict_offered_last));
+        script_request_key.delete(accept_edge);
+        script_core_reset.delete(push_edge + offset - 1);
+    endtask
+
     // With scan_mode high each reset pin acts at the first edge after it
     // falls, one edge earlier than in func mode. The edge checks of both
     // domains follow scan_mode; the direct checks below make sure that the
@@ -3908,10 +4383,10 @@
     task automatic run_test();
         case (test_name)
             "workload":     begin run_limit =  12000; run_workload();     end
-            "misses":       begin run_limit =  58000; run_misses();       end
+            "misses":       begin run_limit =  90000; run_misses();       end
             "faults":       begin run_limit =  40000; run_faults();       end
             "invalidate":   begin run_limit = 180000; run_invalidate();   end
-            "ecc":          begin run_limit =  59000; run_ecc();          end
+            "ecc":          begin run_limit = 120000; run_ecc();          end
             "backpressure": begin run_limit =  14000; run_backpressure(); end
             "ring":         begin run_limit =  30000; run_ring();         end
             "reset_core":   begin run_limit =  14000; run_reset_core();   end
@@ -3996,6 +4471,7 @@
         sink_mode             = 0;
         sink_percent          = 100;
         sink_ready_all_window = 1'b1;
+        sink_ready_in_reset   = 1'b0;
         verdict_held          = 1'b0;
         verdict_last          = '0;
         verdict_offered       = 1'b0;
@@ -4008,6 +4484,10 @@
         walker_hold         = 1'b0;
         walker_misbehave    = 1'b0;
         walker_fill_percent = 100;
+        walker_latency_max  = 0;
+        walker_on_time      = 1'b0;
+        wait_walks_floor    = 8;
+        verdict_refusals    = 0;
         dut_credits         = 0;
         misses_received     = 0;
         fills_sent          = 0;
@@ -4083,7 +4563,7 @@
         begin
             logic [31:0] identity;
             ring_read(REG_ID, identity);
-            if (identity[31:8] != 24'h5332_03 || identity[7:0] < 7 || identity[7:0] > 10)
+            if (identity[31:8] != 24'h5332_04 || identity[7:0] < 7 || identity[7:0] > 10)
                 fail($sformatf("ID reads %h", identity));
             ways       = identity[7:0];
             model.ways = ways;
