diff -ruN a/model/s2tlb_ref.sv b/model/s2tlb_ref.sv
--- a/model/s2tlb_ref.sv
+++ b/model/s2tlb_ref.sv
@@ -460,18 +460,32 @@
         logic [31:0] log_expected;
         bit      log_free;            // any log value is accepted until the next clear
 
+        // Edge at which the walker took the miss of each id's open walk, -1 none
+        longint  transfer_edge[TRACKERS];
+
+        // Edge of the last stray fill that entered the one-entry holder
+        longint  stray_held_edge;
+
+        // Edge by which each tracker was seen waiting for a credit, -1 unknown
+        longint  waiting_since[TRACKERS];
+
         function new(int ways, int unsigned table_seed);
             this.ways             = ways;
             this.table_seed       = table_seed;
             this.cache_enabled    = 1'b1;
             this.counters_enabled = 1'b1;
             this.active_command   = null;
+            this.stray_held_edge  = -2;
             for (int index = 0; index < COUNTERS; index++) begin
                 counter_low[index]  = 0;
                 counter_high[index] = 0;
             end
             log_expected = '0;
             log_free     = 1'b0;
+            for (int id = 0; id < TRACKERS; id++) begin
+                transfer_edge[id] = -1;
+                waiting_since[id] = -1;
+            end
         endfunction
 
         // =====================================================================
@@ -519,9 +533,9 @@
             fill.stream_owner  = key_vmid(key);
             if (owner_fault_of.exists(key)) begin
                 if (owner_fault_of[key][0])
-                    fill.granule_owner = key_vmid(key) ^ hash[48:41] ^ 8'h01;
+                    fill.granule_owner = key_vmid(key) ^ (hash[48:41] | 8'h01);
                 if (owner_fault_of[key][1])
-                    fill.stream_owner = key_vmid(key) ^ hash[56:49] ^ 8'h80;
+                    fill.stream_owner = key_vmid(key) ^ (hash[56:49] | 8'h80);
             end
             if (page_of.exists(key))
                 fill.pa_page = page_of[key];
@@ -564,11 +578,23 @@
                 return 0;
             group = members[set];
             foreach (group.keys[index])
-                if (!walk_serves(walk, group.keys[index]) && key_maybe_present(group.keys[index]))
+                if (walk_serves(walk, group.keys[index]) ? other_walk_present(walk, group.keys[index])
+                                                         : key_maybe_present(group.keys[index]))
                     count++;
             return count;
         endfunction
 
+        // A walk that may serve several states fills one of them, so the
+        // entries of the others still hold ways of the set.
+        function bit other_walk_present(s2tlb_walk walk, key_t key);
+            if ($countones(walk.states) == 1 || !history.exists(key))
+                return 1'b0;
+            foreach (history[key].walks[index])
+                if (history[key].walks[index] != walk && history[key].walks[index].maybe_present())
+                    return 1'b1;
+            return 1'b0;
+        endfunction
+
         function bit key_maybe_present(key_t key);
             s2tlb_key_history entry;
             if (!history.exists(key))
@@ -660,22 +686,27 @@
             walk_key    = with_state(key, first);
             walk        = new(walk_key, id, cycle, cache_enabled);
             walk.states = candidates;
+            transfer_edge[id] = cycle;
 
             // A miss seen at the edge after acceptance left a tracker that was
-            // busy at acceptance. One seen an edge later may have left before
-            // the stale mark took effect.
+            // busy at acceptance. One seen an edge later left at the edge at
+            // which the stale mark takes effect, so it walks stale when its
+            // tracker was known to wait before acceptance. Otherwise the
+            // tracker may have been taken at the acceptance edge itself.
             foreach (commands[index]) begin
                 s2tlb_command command;
                 command = commands[index];
                 if (cycle > command.accepted + 2 || !command_covers_walk(command.fields, key))
                     continue;
-                if (cycle <= command.accepted + 1) begin
+                if (cycle <= command.accepted + 1
+                    || (waiting_since[id] >= 0 && waiting_since[id] < command.accepted)) begin
                     walk.stale  = 1'b1;
                     walk.staled = command.accepted;
                 end else begin
                     walk.maybe_stale = 1'b1;
                 end
             end
+            waiting_since[id] = -1;
             for (int state = 0; state < STATES; state++)
                 if (candidates[state]) begin
                     s2tlb_key_history entry;
@@ -687,6 +718,11 @@
             return problem;
         endfunction
 
+        // A directed case saw the tracker busy, with no credit held, by this edge
+        function void tracker_waiting(int id, longint cycle);
+            waiting_since[id] = cycle;
+        endfunction
+
         // A new walk of a key shows that its earlier entries are gone. Only
         // walks whose state is known take part, on both sides.
         function void supersede(s2tlb_walk walk);
@@ -729,6 +765,27 @@
             supersede(walk);
         endfunction
 
+        // A fill sampled at an edge is the result of its id's walk only when
+        // the walker took that walk's miss at this edge or earlier, so a fill
+        // at the edge that sends the miss is stray. A stray fill is logged
+        // with its id. At an edge in reset every fill is dropped unlogged.
+        function bit fill_seen(int id, longint fill_edge, bit in_reset);
+            if (in_reset)
+                return 1'b0;
+            if (transfer_edge[id] >= 0 && transfer_edge[id] <= fill_edge) begin
+                transfer_edge[id] = -1;
+                return 1'b1;
+            end
+            // The holder is full at the edge after a stray fill, so a stray
+            // fill at that edge is lost without a log entry (design review,
+            // finding E10).
+            if (fill_edge == stray_held_edge + 1)
+                return 1'b0;
+            stray_held_edge = fill_edge;
+            log_event(log_word(ERROR_STRAY_FILL, 8'd0, 4'd0, 1'b0, 7'd0, 3'(id)));
+            return 1'b0;
+        endfunction
+
         // A fill arrived for an open walk
         function void fill_arrived(s2tlb_walk walk, fill_t result, longint cycle);
             walk.result = result;
@@ -749,8 +806,8 @@
                 s2tlb_set_members group;
                 group = members[set_index(walk.key)];
                 foreach (group.keys[index])
-                    if (!walk_serves(walk, group.keys[index]))
-                        mark_evicted(history[group.keys[index]]);
+                    if (!walk_serves(walk, group.keys[index]) || $countones(walk.states) > 1)
+                        mark_evicted(history[group.keys[index]], walk);
                 if (recent_fill_in_set(walk, cycle))
                     walk.maybe_evicted = 1'b1;
             end
@@ -846,6 +903,10 @@
             end
             log_expected = '0;
             log_free     = 1'b0;
+            for (int id = 0; id < TRACKERS; id++) begin
+                transfer_edge[id] = -1;
+                waiting_since[id] = -1;
+            end
         endfunction
 
         function bit recent_fill_in_set(s2tlb_walk walk, longint cycle);
@@ -865,9 +926,10 @@
             return 1'b0;
         endfunction
 
-        function void mark_evicted(s2tlb_key_history entry);
+        function void mark_evicted(s2tlb_key_history entry, s2tlb_walk spared);
             foreach (entry.walks[index])
-                entry.walks[index].maybe_evicted = 1'b1;
+                if (entry.walks[index] != spared)
+                    entry.walks[index].maybe_evicted = 1'b1;
         endfunction
 
         // An injected error may drop every entry of the set
@@ -1057,7 +1119,7 @@
         endfunction
 
         function logic [31:0] id_value();
-            return {16'h5332, 8'h02, ways[7:0]};
+            return {16'h5332, 8'h03, ways[7:0]};
         endfunction
 
     endclass
diff -ruN a/tb/s2tlb_tb.sv b/tb/s2tlb_tb.sv
--- a/tb/s2tlb_tb.sv
+++ b/tb/s2tlb_tb.sv
@@ -478,6 +478,8 @@
     int      walker_fill_percent;
     int      dut_credits;            // granted since the link rose, less misses received
     longint  misses_received;
+    int      last_miss_id;
+    longint  last_miss_edge;         // edge at which the walker took the last miss
     longint  fills_sent;
     bit      link_up;
     bit      stray_fill_request;
@@ -487,6 +489,13 @@
     bit      walker_replay_old;      // answers a reused id with a walk cancelled by the link fall
     bit      walker_remap_each;      // the table changes after every walk, so each walk has its own result
     int      fill_order[$];          // ids whose fills go out next, in this order, held or not
+    bit      credit_scripted;        // credits go out only at the edges of script_credit
+    bit      script_credit[longint];
+    int      script_id_fill[longint];      // a fill for this id at this edge, the walk's own if open
+    int      script_reset_fill[longint];   // the same, sent only at an edge in reset
+    fill_t   scripted_stray;               // result carried by those fills when no walk is open
+    longint  scripted_stray_edges[$];
+    int      reset_fills_sent;
     bit      fill_check_expected;    // the fill checker is expected to fire, once
     int      fill_check_fired;
 
@@ -504,6 +513,8 @@
         key_t          key;
 
         misses_received++;
+        last_miss_id   = miss.id;
+        last_miss_edge = stamp;
         key = make_key(miss.sid, miss.vmid, miss.ipa_page);
         if (!link_up)
             fail($sformatf("miss for id %0d sent while mis_link_up is low", miss.id));
@@ -584,6 +595,17 @@
                 walker_receive(mis_data, stamp);
         end
 
+        // fills at edges in reset are dropped without a log entry
+        if (resetting && script_reset_fill.exists(stamp)) begin
+            fill_t stray;
+            stray     = scripted_stray;
+            stray.id  = script_reset_fill[stamp];
+            fil_valid = 1'b1;
+            fil_data  = stray;
+            reset_fills_sent++;
+            void'(model.fill_seen(stray.id, stamp, 1'b1));
+        end
+
         // a misbehaving walker while the core is in reset
         if (resetting && walker_misbehave) begin
             mis_credit = chance(50);
@@ -592,6 +614,7 @@
                 job       = walker_cancelled[$urandom % walker_cancelled.size()];
                 fil_valid = 1'b1;
                 fil_data  = job.result;
+                void'(model.fill_seen(job.result.id, stamp, 1'b1));
             end
             return;
         end
@@ -600,11 +623,42 @@
             return;
 
         // credits
-        if (dut_credits + walker_jobs.size() < walker_capacity && dut_credits < CREDITS_MAX) begin
+        if (credit_scripted) begin
+            if (script_credit.exists(stamp) && dut_credits < CREDITS_MAX) begin
+                mis_credit = 1'b1;
+                dut_credits++;
+            end
+        end else if (dut_credits + walker_jobs.size() < walker_capacity && dut_credits < CREDITS_MAX) begin
             mis_credit = 1'b1;
             dut_credits++;
         end
 
+        // a fill for an id at an edge of the script, whatever its tracker does
+        if (script_id_fill.exists(stamp)) begin
+            int pick;
+            pick = -1;
+            foreach (walker_jobs[index])
+                if (walker_jobs[index].walk.id == script_id_fill[stamp])
+                    pick = index;
+            if (pick >= 0) begin
+                s2tlb_walk_job job;
+                job = walker_jobs[pick];
+                walker_jobs.delete(pick);
+                send_fill(job, stamp);
+            end else begin
+                fill_t stray;
+                stray         = scripted_stray;
+                stray.id      = script_id_fill[stamp];
+                stray.pa_page = stray.pa_page ^ 30'(stamp);
+                fil_valid     = 1'b1;
+                fil_data      = stray;
+                scripted_stray_edges.push_back(stamp);
+                void'(model.fill_seen(stray.id, stamp, 1'b0));
+                trace($sformatf("stray fill id %0d", stray.id));
+            end
+            return;
+        end
+
         // a fill for an id that has no walk
         if (script_stray_id.exists(stamp)) begin
             stray_fill_id      = script_stray_id[stamp];
@@ -617,6 +671,7 @@
             fil_valid          = 1'b1;
             fil_data           = stray;
             stray_fill_request = 1'b0;
+            void'(model.fill_seen(stray.id, stamp, 1'b0));
             return;
         end
 
@@ -696,6 +751,8 @@
         fil_valid = 1'b1;
         fil_data  = job.result;
         fills_sent++;
+        if (!model.fill_seen(id, stamp, 1'b0))
+            fail($sformatf("walker fill for id %0d at edge %0d answers no miss that the model saw by then", id, stamp));
         model.fill_arrived(job.walk, job.result, stamp);
         trace($sformatf("fill id %0d key %h result %h", id, job.walk.key, job.result));
     endfunction
@@ -1469,7 +1526,6 @@
         stray_fill_id      = 5;
         stray_fill_request = 1'b1;
         wait_cycles(20);
-        model.log_event(model.log_word(ERROR_STRAY_FILL, 8'd0, 4'd0, 1'b0, 7'd0, 3'd5));
         check_log("stray fill");
         ring_write(REG_ERRLOG, 32'hffff_ffff);
         ring_read(REG_ERRLOG, value);
@@ -1478,10 +1534,441 @@
         model.log_cleared();
 
         review_faulting_client();
+        fill_phases();
+        stale_send_edge();
         final_checks("faults");
     endtask
 
     // ---------------------------------------------------------------------
+    // Fills at each phase of a tracker's life
+    // ---------------------------------------------------------------------
+    int     phase_key_count;
+    int     credit_lead;            // edges from a credit to the edge that sends the miss
+
+    // A new key, in sets that the faults pool does not use
+    function automatic key_t phase_key(logic [1:0] state, logic [10:0] sid);
+        phase_key_count++;
+        return with_state(key_for_set(150 + phase_key_count % 100, sid, 8'd77,
+                                      30'h5_0000 + 30'(phase_key_count << 8)), state);
+    endfunction
+
+    // The stray fills of a case carry the key's page inverted, each XORed with
+    // its edge, so that a verdict shows which fill it was taken from.
+    function automatic void stray_for(key_t key);
+        scripted_stray         = model.walk_result(key);
+        scripted_stray.pa_page = ~scripted_stray.pa_page;
+        scripted_stray_edges.delete();
+    endfunction
+
+    task automatic wait_miss(longint walks_before, string what);
+        int waited;
+        waited = 0;
+        while (misses_received == walks_before && waited < 200) begin
+            wait_cycles(1);
+            waited++;
+        end
+        if (misses_received == walks_before)
+            fail($sformatf("%s: no miss sent", what));
+    endtask
+
+    task automatic check_trackers(logic [7:0] busy, string what);
+        logic [31:0] value;
+        ring_read(REG_STATUS, value);
+        if (value[11:4] !== busy)
+            fail($sformatf("%s: STATUS %h shows busy trackers %b, expected %b", what, value, value[11:4], busy));
+        if (value[16:12] != dut_credits)
+            fail($sformatf("%s: STATUS %h shows %0d credits held, the walker granted %0d unused",
+                           what, value, value[16:12], dut_credits));
+    endtask
+
+    task automatic check_fills(string what);
+        logic [31:0] value;
+        string       problem;
+        ring_read(REG_FILLS, value);
+        problem = model.counter_check(CNT_FILLS, value);
+        if (problem != "")
+            fail({what, ": ", problem});
+    endtask
+
+    // The verdict must carry the walk's page and no stray fill's
+    task automatic check_phase_verdict(longint serial, key_t key, int id, string what);
+        verdict_t verdict;
+        fill_t    walk;
+        wait_serial(serial, 3000);
+        if (!verdict_of_serial.exists(serial))
+            return;
+        verdict = verdict_of_serial[serial];
+        walk    = model.walk_result(key);
+        foreach (scripted_stray_edges[index]) begin
+            longint stray_edge;
+            string  phase;
+            stray_edge = scripted_stray_edges[index];
+            if (verdict.pa_page != (scripted_stray.pa_page ^ 30'(stray_edge)))
+                continue;
+            if (stray_edge == last_miss_edge - 1)
+                phase = "the edge that sent the miss";
+            else if (stray_edge < last_miss_edge - 1)
+                phase = "an edge before the miss";
+            else
+                phase = "an edge after the miss";
+            fail($sformatf("%s: verdict page %h came from the stray fill at edge %0d, %s; expected the walk's page %h",
+                           what, verdict.pa_page, stray_edge, phase, walk.pa_page));
+            return;
+        end
+        if (verdict.fault != 5'd0 || verdict.pa_page != walk.pa_page)
+            fail($sformatf("%s: verdict %h does not carry the walk's page %h", what, verdict, walk.pa_page));
+    endtask
+
+    task automatic fill_phases();
+        key_t   key;
+        longint serial;
+        longint base;
+        longint walks_before;
+
+        quiesce(4000);
+        request_timeout = 6000;
+        ring_write(REG_ERRLOG, 32'd0);
+
+        // the walker grants no credit unless scripted, and the ones held are used up
+        credit_scripted = 1'b1;
+        while (dut_credits > 0) begin
+            void'(issue(phase_key(2'd0, 11'h640)));
+            wait_idle(2000);
+            wait_walker_empty(2000);
+        end
+
+        // edges from a credit to the miss, from one walk
+        key = phase_key(2'd0, 11'h641);
+        walks_before = misses_received;
+        serial = issue(key);
+        wait_cycles(20);
+        base = cycle + 4;
+        script_credit[base] = 1'b1;
+        wait_miss(walks_before, "fill phases, credit lead");
+        credit_lead = last_miss_edge - 1 - base;
+        note($sformatf("a credit at edge %0d sent its miss at edge %0d", base, last_miss_edge - 1));
+        if (credit_lead < 1 || credit_lead > 8)
+            fail($sformatf("fill phases: a miss left %0d edges after its credit", credit_lead));
+        script_id_fill[cycle + 3] = last_miss_id;
+        wait_serial(serial, 2000);
+
+        for (int state = 0; state < 2; state++)
+            for (int id = 0; id < 8; id++)
+                fill_phases_of(id, 2'(state));
+
+        credit_scripted = 1'b0;
+        walker_hold     = 1'b0;
+        script_credit.delete();
+        script_id_fill.delete();
+        request_timeout = 3000;
+    endtask
+
+    task automatic fill_phases_of(int id, logic [1:0] state);
+        string      what;
+        key_t       key;
+        longint     serial;
+        longint     base;
+        longint     walks_before;
+        logic [7:0] fillers;
+
+        what    = $sformatf("fill phases, id %0d state %0d", id, state);
+        fillers = 8'((1 << id) - 1);
+        walker_hold = 1'b1;
+
+        // the trackers below the id walk, held by the walker
+        for (int index = 0; index < id; index++) begin
+            walks_before = misses_received;
+            void'(issue(phase_key(2'd1 - state, 11'h600 + 11'(index))));
+            script_credit[cycle + 3] = 1'b1;
+            wait_miss(walks_before, what);
+            if (last_miss_id != index)
+                fail($sformatf("%s: filler walk took id %0d, expected %0d", what, last_miss_id, index));
+        end
+
+        // free, then waiting for a credit; the second stray only sets overflow
+        key = phase_key(state, 11'h680 + 11'(id));
+        stray_for(key);
+        script_id_fill[cycle + 3] = id;
+        wait_cycles(6);
+        check_log({what, ", stray fill for a free tracker"});
+        serial = issue(key);
+        wait_cycles(20);
+        script_id_fill[cycle + 3] = id;
+        wait_cycles(6);
+        check_trackers(fillers | 8'(1 << id), {what, ", stray fill while waiting for a credit"});
+        check_log({what, ", stray fill with the log full"});
+        ring_write(REG_ERRLOG, 32'd0);
+
+        // strays two edges before the miss and at its edge, the walk's own
+        // fill at the transfer edge
+        walks_before = misses_received;
+        base = cycle + 4;
+        script_credit[base] = 1'b1;
+        script_id_fill[base + credit_lead - 2] = id;
+        script_id_fill[base + credit_lead]     = id;
+        script_id_fill[base + credit_lead + 1] = id;
+        wait_miss(walks_before, what);
+        if (last_miss_id != id)
+            fail($sformatf("%s: the walk took id %0d", what, last_miss_id));
+        if (last_miss_edge != base + credit_lead + 1)
+            fail($sformatf("%s: miss taken at edge %0d, expected %0d, so no fill met the edge that sent it",
+                           what, last_miss_edge, base + credit_lead + 1));
+        wait_cycles(6);
+        if (id_open(id)) begin
+            script_id_fill[cycle + 3] = id;
+            wait_cycles(6);
+        end
+        check_phase_verdict(serial, key, id, what);
+        wait_cycles(8);
+        check_log({what, ", stray fills before and at the edge that sent the miss"});
+        check_fills(what);
+        check_trackers(fillers, {what, ", after the walk's fill"});
+        ring_write(REG_ERRLOG, 32'd0);
+
+        // walking, then filled: the walk's fill and a stray at the next edge
+        key = phase_key(state, 11'h690 + 11'(id));
+        stray_for(key);
+        walks_before = misses_received;
+        serial = issue(key);
+        script_credit[cycle + 3] = 1'b1;
+        wait_miss(walks_before, what);
+        if (last_miss_id != id)
+            fail($sformatf("%s: the walk after a filled one took id %0d, expected the freed id %0d",
+                           what, last_miss_id, id));
+        base = cycle + 6;
+        script_id_fill[base]     = id;
+        script_id_fill[base + 1] = id;
+        wait_cycles(10);
+        check_phase_verdict(serial, key, id, what);
+        check_log({what, ", stray fill at the edge after the walk's fill"});
+        ring_write(REG_ERRLOG, 32'd0);
+
+        // stale: the fill of a walk that a command covers is taken and
+        // written nowhere, and the waiter walks again
+        key = phase_key(state, 11'h6a0 + 11'(id));
+        stray_for(key);
+        walks_before = misses_received;
+        serial = issue(key);
+        script_credit[cycle + 3] = 1'b1;
+        wait_miss(walks_before, what);
+        send_command(2'd3, 8'd0, key_sid(key), 30'd0, 30'd0);
+        wait_command_accepted(500);
+        walks_before = misses_received;
+        script_id_fill[cycle + 3] = id;
+        script_credit[cycle + 3]  = 1'b1;
+        wait_miss(walks_before, {what, ", walk after the stale fill"});
+        script_id_fill[cycle + 3] = last_miss_id;
+        check_phase_verdict(serial, key, id, what);
+        wait_command_done(2000);
+        check_log({what, ", fill of a stale walk"});
+
+        // stale before its miss was sent: the tracker never walks, so fills
+        // for its id at two successive edges are both stray, and the second
+        // is lost because the holder is still full
+        key = phase_key(state, 11'h6c0 + 11'(id));
+        stray_for(key);
+        serial = issue(key);
+        wait_cycles(20);
+        base = cycle + 4;
+        script_command[base]     = make_command(2'd3, 8'd0, key_sid(key), 30'd0, 30'd0);
+        script_id_fill[base + 2] = id;
+        script_id_fill[base + 3] = id;
+        wait_cycles(10);
+        walks_before = misses_received;
+        script_credit[cycle + 3] = 1'b1;
+        wait_miss(walks_before, {what, ", walk after a stale wait"});
+        script_id_fill[cycle + 3] = last_miss_id;
+        check_phase_verdict(serial, key, id, what);
+        wait_command_done(2000);
+        check_log({what, ", stray fills at successive edges, stale before the miss"});
+        check_fills(what);
+        ring_write(REG_ERRLOG, 32'd0);
+
+        // core reset: fills at edges in reset leave no log entry
+        key = phase_key(state, 11'h6b0 + 11'(id));
+        stray_for(key);
+        walks_before = misses_received;
+        void'(issue(key));
+        script_credit[cycle + 3] = 1'b1;
+        wait_miss(walks_before, what);
+        check_fills(what);
+        check_trackers(fillers | 8'(1 << id), {what, ", walking before a core reset"});
+        base = cycle + 2;
+        for (int offset = 0; offset < 16; offset++)
+            script_reset_fill[base + offset] = id;
+        reset_fills_sent = 0;
+        core_reset_hold  = 1'b1;
+        wait_cycles(10);
+        core_reset_hold  = 1'b0;
+        wait_link(64);
+        script_reset_fill.delete();
+        if (reset_fills_sent < 8)
+            fail($sformatf("%s: %0d fills sent in the core reset, expected one at each edge in reset",
+                           what, reset_fills_sent));
+        check_log({what, ", fills in a core reset"});
+        check_trackers(8'd0, {what, ", after a core reset"});
+    endtask
+
+    // ---------------------------------------------------------------------
+    // Stale mark at the edge that sends the miss
+    // ---------------------------------------------------------------------
+    // A command accepted one edge before the miss leaves marks the tracker at
+    // the send edge M. The miss still leaves and spends the credit, the fill
+    // at M + 1 is handled as stale, and the waiter is walked again.
+    task automatic stale_send_edge();
+        int ids[3] = '{0, 3, 7};
+
+        quiesce(4000);
+        request_timeout    = 6000;
+        check_requeue_hold = 1'b1;
+        ring_write(REG_ERRLOG, 32'd0);
+
+        credit_scripted = 1'b1;
+        while (dut_credits > 0) begin
+            void'(issue(phase_key(2'd0, 11'h640)));
+            wait_idle(2000);
+            wait_walker_empty(2000);
+        end
+
+        for (int state = 0; state < 2; state++)
+            foreach (ids[index])
+                stale_send_edge_of(ids[index], 2'(state), 1'b0);
+        stale_send_edge_of(7, 2'd1, 1'b1);
+
+        credit_scripted    = 1'b0;
+        walker_hold        = 1'b0;
+        check_requeue_hold = 1'b0;
+        script_credit.delete();
+        script_id_fill.delete();
+        request_timeout = 3000;
+    endtask
+
+    task automatic stale_send_edge_of(int id, logic [1:0] state, bit stray_at_send);
+        string       what;
+        key_t        key;
+        fill_t       stale_result;
+        verdict_t    verdict;
+        longint      serial;
+        longint      base;
+        longint      send_edge;
+        longint      second_fill;
+        longint      walks_before;
+        longint      accepted_before;
+        logic [1:0]  op;
+        logic [7:0]  fillers;
+        logic [31:0] fills_before;
+        logic [31:0] value;
+
+        what    = $sformatf("stale at the miss edge, id %0d state %0d%s", id, state,
+                            stray_at_send ? ", stray fill at that edge" : "");
+        fillers = 8'((1 << id) - 1);
+        walker_hold = 1'b1;
+
+        // the trackers below the id walk, held by the walker
+        for (int index = 0; index < id; index++) begin
+            walks_before = misses_received;
+            void'(issue(phase_key(2'd1 - state, 11'h600 + 11'(index))));
+            script_credit[cycle + 3] = 1'b1;
+            wait_miss(walks_before, what);
+            if (last_miss_id != index)
+                fail($sformatf("%s: filler walk took id %0d, expected %0d", what, last_miss_id, index));
+        end
+
+        // op 0 covers every busy tracker, so it is used only without fillers
+        key = phase_key(state, 11'h6d0 + 11'(id));
+        op  = (id == 0) ? 2'd0 : 2'd3;
+        stray_for(key);
+        stale_result = model.walk_result(key);
+        ring_write(REG_ERRLOG, 32'd0);
+        ring_read(REG_FILLS, fills_before);
+        serial = issue(key);
+        wait_cycles(20);
+        check_trackers(fillers | 8'(1 << id), {what, ", waiting for a credit"});
+        model.tracker_waiting(id, cycle);
+
+        // credit, command one edge before the send edge, walk's fill at M + 1
+        base            = cycle + 4;
+        send_edge       = base + credit_lead;
+        accepted_before = commands_accepted;
+        walks_before    = misses_received;
+        script_credit[base]           = 1'b1;
+        script_command[send_edge - 1] = make_command(op, 8'd0, key_sid(key), 30'd0, 30'd0);
+        if (stray_at_send)
+            script_id_fill[send_edge] = id;
+        script_id_fill[send_edge + 1] = id;
+        wait_miss(walks_before, what);
+        model.remap(key);
+        wait_cycles(6);
+        if (commands_accepted != accepted_before + 1 || command_accept_stamp != send_edge - 1
+            || last_miss_id != id || last_miss_edge != send_edge + 1)
+            fail($sformatf("%s: alignment not reached: %0d commands accepted, the last at edge %0d, miss of id %0d sent at edge %0d; expected the command at %0d and the miss of id %0d at %0d",
+                           what, commands_accepted - accepted_before, command_accept_stamp,
+                           last_miss_id, last_miss_edge - 1, send_edge - 1, id, send_edge));
+        note($sformatf("%s: command accepted at edge %0d, miss of id %0d sent at edge %0d",
+                       what, command_accept_stamp, last_miss_id, last_miss_edge - 1));
+        if (misses_received != walks_before + 1)
+            fail($sformatf("%s: %0d misses sent for one credit", what, misses_received - walks_before));
+
+        // the stale fill is counted and not logged, a stray at M is logged
+        check_log({what, ", after the fill at the edge after the miss"});
+        ring_read(REG_FILLS, value);
+        if (value - fills_before != 32'd1)
+            fail($sformatf("%s: FILLS rose by %0d, expected 1 for the stale walk's fill", what, value - fills_before));
+        check_fills(what);
+        if (verdict_of_serial.exists(serial))
+            fail($sformatf("%s: verdict %h taken at edge %0d from the stale walk's fill, before any second walk",
+                           what, verdict_of_serial[serial], verdict_cycle_of_serial[serial]));
+
+        // the waiter was sent back, so inv_ready stays low after inv_done
+        wait_command_done(2000);
+        for (int step = 0; step < 16; step++) begin
+            @(negedge clk);
+            if (inv_ready === 1'b1) begin
+                fail($sformatf("%s: inv_ready high %0d cycles after inv_done, while the waiter sent back by the stale tracker has no verdict",
+                               what, step));
+                break;
+            end
+        end
+        check_trackers(fillers | 8'(1 << id), {what, ", retry waiting for a credit after inv_done"});
+        if (misses_received != walks_before + 1)
+            fail($sformatf("%s: %0d misses sent for one credit", what, misses_received - walks_before));
+
+        // the second walk answers the waiter
+        walks_before = misses_received;
+        script_credit[cycle + 3] = 1'b1;
+        wait_miss(walks_before, {what, ", second walk"});
+        if (open_key[last_miss_id] != page_key(key))
+            fail($sformatf("%s: second miss of id %0d carries key %h, expected %h", what, last_miss_id,
+                           open_key[last_miss_id], page_key(key)));
+        second_fill = cycle + 3;
+        script_id_fill[second_fill] = last_miss_id;
+        check_phase_verdict(serial, key, id, what);
+        if (verdict_of_serial.exists(serial)) begin
+            if (verdict_cycle_of_serial[serial] <= second_fill)
+                fail($sformatf("%s: verdict taken at edge %0d, not after the second walk's fill at %0d",
+                               what, verdict_cycle_of_serial[serial], second_fill));
+            if (verdict_of_serial[serial].pa_page == stale_result.pa_page)
+                fail($sformatf("%s: verdict %h carries the stale walk's page", what, verdict_of_serial[serial]));
+        end
+
+        // only the second walk was written
+        walks_before = misses_received;
+        lookup(key, verdict);
+        if (misses_received != walks_before)
+            fail($sformatf("%s: a lookup after the second fill was walked again", what));
+        if (verdict.pa_page == stale_result.pa_page)
+            fail($sformatf("%s: lookup hit %h with the stale walk's page", what, verdict));
+
+        check_log({what, ", end"});
+        check_fills(what);
+        ring_write(REG_ERRLOG, 32'd0);
+        walker_hold = 1'b0;
+        wait_walker_empty(2000);
+        wait_idle(2000);
+        check_trackers(8'd0, {what, ", fillers filled"});
+    endtask
+
+    // ---------------------------------------------------------------------
     // invalidate: four ops, bounds, a lookup right after inv_done
     // ---------------------------------------------------------------------
     task automatic run_invalidate();
@@ -2273,7 +2760,6 @@
         stray_fill_id      = 2;
         stray_fill_request = 1'b1;
         wait_cycles(20);
-        model.log_event(model.log_word(ERROR_STRAY_FILL, 8'd0, 4'd0, 1'b0, 7'd0, 3'd2));
         check_log("stray fill");
         ring_write(REG_ERRLOG, 32'd1);
         check_log("log cleared by a write");
@@ -2742,10 +3228,7 @@
                     stray_fill_id      = id;
                     stray_fill_request = 1'b1;
                     wait_cycles(2);
-                    if (!stray_fill_request)
-                        model.log_event(model.log_word(ERROR_STRAY_FILL, 8'd0, 4'd0, 1'b0, 7'd0, 3'(id)));
-                    else
-                        stray_fill_request = 1'b0;
+                    stray_fill_request = 1'b0;
                 end
             end
             wait_cycles(500);
@@ -3426,7 +3909,7 @@
         case (test_name)
             "workload":     begin run_limit =  12000; run_workload();     end
             "misses":       begin run_limit =  58000; run_misses();       end
-            "faults":       begin run_limit =  16000; run_faults();       end
+            "faults":       begin run_limit =  40000; run_faults();       end
             "invalidate":   begin run_limit = 180000; run_invalidate();   end
             "ecc":          begin run_limit =  59000; run_ecc();          end
             "backpressure": begin run_limit =  14000; run_backpressure(); end
@@ -3537,6 +4020,9 @@
         end
         walker_replay_old   = 1'b0;
         walker_remap_each   = 1'b0;
+        credit_scripted     = 1'b0;
+        scripted_stray      = '0;
+        reset_fills_sent    = 0;
         fill_check_expected = 1'b0;
         fill_check_fired    = 0;
 
@@ -3597,7 +4083,7 @@
         begin
             logic [31:0] identity;
             ring_read(REG_ID, identity);
-            if (identity[31:8] != 24'h5332_02 || identity[7:0] < 7 || identity[7:0] > 10)
+            if (identity[31:8] != 24'h5332_03 || identity[7:0] < 7 || identity[7:0] > 10)
                 fail($sformatf("ID reads %h", identity));
             ways       = identity[7:0];
             model.ways = ways;
