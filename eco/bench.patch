diff -ruN a/model/s2tlb_ref.sv b/model/s2tlb_ref.sv
--- a/model/s2tlb_ref.sv
+++ b/model/s2tlb_ref.sv
@@ -9,7 +9,7 @@
     // Packed structures list fields from the most significant bit down.
 
     typedef struct packed {
-        logic [1:0]  reserved;
+        logic [1:0]  state;
         logic [9:0]  tag;
         logic [7:0]  s1_attr;
         logic [2:0]  s1_perm;
@@ -59,11 +59,28 @@
         logic [1:0]  kind;
     } packet_t;
 
-    // The lookup key is the low 49 bits of the request, sid first
-    typedef logic [48:0] key_t;
+    // The lookup key is sid, vmid, ipa_page and the security state, sid
+    // first. Its low 49 bits are the page that the walker sees.
+    typedef logic [50:0] key_t;
+
+    localparam int STATES = 4;
+
+    function automatic key_t make_key(logic [10:0] sid, logic [7:0] vmid, logic [29:0] ipa_page,
+                                      logic [1:0] state = 2'd0);
+        return {state, ipa_page, vmid, sid};
+    endfunction
+
+    function automatic logic [1:0] key_state(key_t key);
+        return key[50:49];
+    endfunction
+
+    function automatic key_t with_state(key_t key, logic [1:0] state);
+        return {state, key[48:0]};
+    endfunction
 
-    function automatic key_t make_key(logic [10:0] sid, logic [7:0] vmid, logic [29:0] ipa_page);
-        return {ipa_page, vmid, sid};
+    // The key as the walker sees it, without the state
+    function automatic key_t page_key(key_t key);
+        return {2'b00, key[48:0]};
     endfunction
 
     function automatic logic [10:0] key_sid(key_t key);
@@ -205,7 +222,7 @@
     endfunction
 
     function automatic logic [56:0] tag_payload(key_t key);
-        return {6'd0, 2'b00, key};
+        return {6'd0, key};
     endfunction
 
     function automatic logic [1:0] fault_kind(fill_t fill, key_t key);
@@ -244,7 +261,7 @@
     function automatic verdict_t expected_verdict(request_t request, fill_t fill);
         verdict_t verdict;
         key_t     key;
-        key           = make_key(request.sid, request.vmid, request.ipa_page);
+        key           = make_key(request.sid, request.vmid, request.ipa_page, request.state);
         verdict.tag   = request.tag;
         verdict.fault = fault_code(fill, key);
         if (verdict.fault != 5'd0) begin
@@ -306,7 +323,7 @@
 
         function new(request_t fields, longint accepted, longint serial);
             this.fields        = fields;
-            this.key           = make_key(fields.sid, fields.vmid, fields.ipa_page);
+            this.key           = make_key(fields.sid, fields.vmid, fields.ipa_page, fields.state);
             this.accepted      = accepted;
             this.offered       = -1;
             this.serial        = serial;
@@ -330,6 +347,8 @@
         longint superseded;       // a later walk of the key was sent here
         longint removed;          // the entry is gone for verdicts from here on
         longint replay_cut;       // replays of this result stop for verdicts from here on
+        logic [STATES-1:0] states;  // states that the walk may serve, one bit once known
+        bit     sent_enabled;
 
         function new(key_t key, int id, longint sent, bit cache_enabled);
             this.key           = key;
@@ -338,6 +357,8 @@
             this.filled        = -1;
             this.result        = '0;
             this.cache_enabled = cache_enabled;
+            this.sent_enabled  = cache_enabled;
+            this.states        = STATES'(1) << key_state(key);
             this.stale         = 1'b0;
             this.staled        = -1;
             this.maybe_stale   = 1'b0;
@@ -419,7 +440,7 @@
         int unsigned  generation[key_t];
         logic [3:0]   walk_fault_of[key_t];
         logic [1:0]   owner_fault_of[key_t];
-        logic [29:0]  page_of[key_t];      // output pages that a run sets by hand
+        logic [29:0]  page_of[key_t];      // output pages that a run sets by hand, by page key
 
         // ---------------------------------------------------------------------
         // History
@@ -466,7 +487,9 @@
             return result;
         endfunction
 
+        // The walker sees the page alone, so its table ignores the state
         function void remap(key_t key);
+            key = page_key(key);
             if (generation.exists(key))
                 generation[key] = generation[key] + 1;
             else
@@ -475,6 +498,7 @@
 
         // owner: 0 none, 1 granule owner differs, 2 stream owner differs, 3 both
         function void set_fault(key_t key, logic [3:0] walk_fault, logic [1:0] owner);
+            key = page_key(key);
             walk_fault_of[key]  = walk_fault;
             owner_fault_of[key] = owner;
         endfunction
@@ -483,8 +507,9 @@
             fill_t        fill;
             logic [63:0]  hash;
             int unsigned  count;
+            key   = page_key(key);
             count = generation.exists(key) ? generation[key] : 0;
-            hash  = mix({15'd0, key} ^ {count, table_seed});
+            hash  = mix({13'd0, key} ^ {count, table_seed});
             fill.id            = '0;
             fill.pa_page       = hash[29:0];
             fill.s2_perm       = hash[32:30];
@@ -528,18 +553,18 @@
             group.keys.push_back(key);
         endfunction
 
-        // Keys other than this one whose entry may still sit in the set
-        function int occupied_elsewhere(key_t key);
+        // Keys other than the walk's whose entry may still sit in the set
+        function int occupied_elsewhere(s2tlb_walk walk);
             int               set;
             int               count;
             s2tlb_set_members group;
-            set   = set_index(key);
+            set   = set_index(walk.key);
             count = 0;
             if (!members.exists(set))
                 return 0;
             group = members[set];
             foreach (group.keys[index])
-                if (group.keys[index] != key && key_maybe_present(group.keys[index]))
+                if (!walk_serves(walk, group.keys[index]) && key_maybe_present(group.keys[index]))
                     count++;
             return count;
         endfunction
@@ -572,26 +597,69 @@
             count(CNT_LOOKUPS, 1, 1);
         endfunction
 
-        // A miss left on mis. Returns an error text, empty when legal.
+        // A miss left on mis. Returns an error text, empty when legal. The miss
+        // carries the page alone, so the walk may serve any state that has a
+        // request waiting and neither an open walk nor an entry that must
+        // still be cached. When more than one state is left, the first verdict
+        // that only this walk explains decides it.
         function string miss_sent(key_t key, int id, longint cycle, output s2tlb_walk walk);
-            s2tlb_key_history entry;
-            string            problem;
-            problem = "";
-            entry   = history_of(key);
-            walk    = null;
+            logic [STATES-1:0] waiting;
+            logic [STATES-1:0] candidates;
+            logic [1:0]        first;
+            key_t              walk_key;
+            string             problem;
+            problem    = "";
+            waiting    = '0;
+            candidates = '0;
+            walk       = null;
 
-            foreach (entry.walks[index]) begin
-                s2tlb_walk earlier;
-                earlier = entry.walks[index];
-                if (earlier.filled < 0 && !earlier.stale && !earlier.maybe_stale)
-                    problem = $sformatf("key %h walked twice: walk on id %0d sent at %0d is still open",
-                                        key, earlier.id, earlier.sent);
-                else if (cache_enabled && earlier.surely_present())
-                    problem = $sformatf("key %h walked while its entry (filled at %0d) must still be cached",
-                                        key, earlier.filled);
+            for (int state = 0; state < STATES; state++) begin
+                key_t             state_key;
+                s2tlb_key_history entry;
+                string            reason;
+                state_key = with_state(key, 2'(state));
+                if (!history.exists(state_key) || history[state_key].unanswered == 0)
+                    continue;
+                waiting[state] = 1'b1;
+                entry  = history[state_key];
+                reason = "";
+                foreach (entry.walks[index]) begin
+                    s2tlb_walk earlier;
+                    earlier = entry.walks[index];
+                    if (earlier.states != (STATES'(1) << state))
+                        continue;
+                    if (earlier.filled < 0 && !earlier.stale && !earlier.maybe_stale)
+                        reason = $sformatf("key %h walked twice: walk on id %0d sent at %0d is still open",
+                                           state_key, earlier.id, earlier.sent);
+                    else if (cache_enabled && earlier.surely_present())
+                        reason = $sformatf("key %h walked while its entry (filled at %0d) must still be cached",
+                                           state_key, earlier.filled);
+                end
+                if (reason == "")
+                    candidates[state] = 1'b1;
+                else
+                    problem = reason;
             end
 
-            walk = new(key, id, cycle, cache_enabled);
+            if (waiting == '0) begin
+                problem  = $sformatf("page %h walked on id %0d with no request of it waiting", key, id);
+                waiting  = STATES'(1);
+            end
+            if (candidates == '0)
+                candidates = waiting;
+            else
+                problem = "";
+
+            first = '0;
+            for (int state = STATES - 1; state >= 0; state--)
+                if (candidates[state])
+                    first = 2'(state);
+
+            // The key is set aside before new(), because one simulator passes
+            // a function call there as zero.
+            walk_key    = with_state(key, first);
+            walk        = new(walk_key, id, cycle, cache_enabled);
+            walk.states = candidates;
 
             // A miss seen at the edge after acceptance left a tracker that was
             // busy at acceptance. One seen an edge later may have left before
@@ -608,14 +676,59 @@
                     walk.maybe_stale = 1'b1;
                 end
             end
-            if (cache_enabled)
-                foreach (entry.walks[index])
-                    if (entry.walks[index].filled >= 0 && entry.walks[index].superseded < 0)
-                        entry.walks[index].superseded = cycle;
-            entry.walks.push_back(walk);
+            for (int state = 0; state < STATES; state++)
+                if (candidates[state]) begin
+                    s2tlb_key_history entry;
+                    entry = history_of(with_state(key, 2'(state)));
+                    entry.walks.push_back(walk);
+                end
+            if ($countones(candidates) == 1)
+                supersede(walk);
             return problem;
         endfunction
 
+        // A new walk of a key shows that its earlier entries are gone. Only
+        // walks whose state is known take part, on both sides.
+        function void supersede(s2tlb_walk walk);
+            s2tlb_key_history entry;
+            entry = history_of(walk.key);
+            foreach (entry.walks[index]) begin
+                s2tlb_walk other;
+                other = entry.walks[index];
+                if (other == walk || $countones(other.states) != 1)
+                    continue;
+                if (walk.sent_enabled && other.filled >= 0 && other.filled < walk.sent
+                    && (other.superseded < 0 || other.superseded > walk.sent))
+                    other.superseded = walk.sent;
+                if (other.sent_enabled && walk.filled >= 0 && walk.filled < other.sent
+                    && (walk.superseded < 0 || walk.superseded > other.sent))
+                    walk.superseded = other.sent;
+            end
+        endfunction
+
+        // The walk serves this key: same page, and a state it may serve
+        function bit walk_serves(s2tlb_walk walk, key_t key);
+            return page_key(walk.key) == page_key(key) && walk.states[key_state(key)];
+        endfunction
+
+        // A verdict showed the state of a walk that could serve several
+        function void bind_walk(s2tlb_walk walk, logic [1:0] state);
+            for (int other = 0; other < STATES; other++) begin
+                s2tlb_key_history entry;
+                if (other == state || !walk.states[other])
+                    continue;
+                entry = history_of(with_state(walk.key, 2'(other)));
+                foreach (entry.walks[index])
+                    if (entry.walks[index] == walk) begin
+                        entry.walks.delete(index);
+                        break;
+                    end
+            end
+            walk.states = STATES'(1) << state;
+            walk.key    = with_state(walk.key, state);
+            supersede(walk);
+        endfunction
+
         // A fill arrived for an open walk
         function void fill_arrived(s2tlb_walk walk, fill_t result, longint cycle);
             walk.result = result;
@@ -632,16 +745,18 @@
             // Fill writes need not follow the order of the fills, so a fill of
             // the same set that arrived shortly before may still be written
             // after this one and evict it.
-            if (occupied_elsewhere(walk.key) >= ways) begin
+            if (occupied_elsewhere(walk) >= ways) begin
                 s2tlb_set_members group;
                 group = members[set_index(walk.key)];
                 foreach (group.keys[index])
-                    if (group.keys[index] != walk.key)
+                    if (!walk_serves(walk, group.keys[index]))
                         mark_evicted(history[group.keys[index]]);
-                if (recent_fill_in_set(walk.key, cycle))
+                if (recent_fill_in_set(walk, cycle))
                     walk.maybe_evicted = 1'b1;
             end
-            join_set(walk.key);
+            for (int state = 0; state < STATES; state++)
+                if (walk.states[state])
+                    join_set(with_state(walk.key, 2'(state)));
 
             if (active_command != null
                 && command_matches_entry(active_command.fields, walk.key, entry_page(result, walk.key)))
@@ -733,14 +848,14 @@
             log_free     = 1'b0;
         endfunction
 
-        function bit recent_fill_in_set(key_t key, longint cycle);
+        function bit recent_fill_in_set(s2tlb_walk walk, longint cycle);
             s2tlb_set_members group;
-            if (!members.exists(set_index(key)))
+            if (!members.exists(set_index(walk.key)))
                 return 1'b0;
-            group = members[set_index(key)];
+            group = members[set_index(walk.key)];
             foreach (group.keys[index]) begin
                 s2tlb_key_history entry;
-                if (group.keys[index] == key)
+                if (walk_serves(walk, group.keys[index]))
                     continue;
                 entry = history[group.keys[index]];
                 foreach (entry.walks[slot])
@@ -809,6 +924,7 @@
             bit        surely_hit;
             bit        near_walk;
             string     expected;
+            s2tlb_walk explained[$];
 
             entry = history_of(request.key);
             if (entry.unanswered > 0)
@@ -843,9 +959,10 @@
                     first_pass_hit = 1'b1;
                 if (from_array)
                     later_hit = 1'b1;
-                if (from_array || from_replay)
+                if (from_array || from_replay) begin
                     legal = 1'b1;
-                else
+                    explained.push_back(walk);
+                end else
                     expected = {expected, $sformatf(" [walk id %0d sent %0d filled %0d matches but may not be returned%s%s]",
                                                     walk.id, walk.sent, walk.filled,
                                                     walk.stale ? ", stale" : "",
@@ -860,6 +977,9 @@
                                  request.fields.tag, request.key, request.accepted, verdict, cycle, expected);
             end
 
+            if (explained.size() == 1 && $countones(explained[0].states) > 1)
+                bind_walk(explained[0], key_state(request.key));
+
             // counter bounds
             surely_hit      = first_pass_hit && !near_walk;
             last_surely_hit = surely_hit;
@@ -937,7 +1057,7 @@
         endfunction
 
         function logic [31:0] id_value();
-            return {16'h5332, 8'h01, ways[7:0]};
+            return {16'h5332, 8'h02, ways[7:0]};
         endfunction
 
     endclass
diff -ruN a/tb/s2tlb_tb.sv b/tb/s2tlb_tb.sv
--- a/tb/s2tlb_tb.sv
+++ b/tb/s2tlb_tb.sv
@@ -237,7 +237,7 @@
         request.s1_perm  = $urandom;
         request.s1_attr  = $urandom;
         request.tag      = '0;
-        request.reserved = $urandom;
+        request.state    = key_state(key);
         return request;
     endfunction
 
@@ -485,6 +485,8 @@
     bit      open_since_rise[8];     // independent record for the fill checker
     key_t    open_key[8];
     bit      walker_replay_old;      // answers a reused id with a walk cancelled by the link fall
+    bit      walker_remap_each;      // the table changes after every walk, so each walk has its own result
+    int      fill_order[$];          // ids whose fills go out next, in this order, held or not
     bit      fill_check_expected;    // the fill checker is expected to fire, once
     int      fill_check_fired;
 
@@ -522,6 +524,8 @@
         job.result.id  = miss.id;
         job.result_key = key;
         open_key[miss.id] = key;
+        if (walker_remap_each)
+            model.remap(key);
 
         // a walker that breaks the link rule answers with the old walk of the id
         if (walker_replay_old)
@@ -621,7 +625,7 @@
             int pick;
             pick = -1;
             foreach (walker_jobs[index])
-                if (walker_jobs[index].walk.key == script_fill_key[stamp])
+                if (model.walk_serves(walker_jobs[index].walk, script_fill_key[stamp]))
                     pick = index;
             if (pick < 0) begin
                 fail($sformatf("scripted fill for key %h has no open walk", script_fill_key[stamp]));
@@ -634,6 +638,23 @@
             end
         end
 
+        // fills in a chosen order of ids
+        if (fill_order.size() > 0) begin
+            int pick;
+            pick = -1;
+            foreach (walker_jobs[index])
+                if (walker_jobs[index].walk.id == fill_order[0])
+                    pick = index;
+            if (pick >= 0) begin
+                s2tlb_walk_job job;
+                job = walker_jobs[pick];
+                walker_jobs.delete(pick);
+                void'(fill_order.pop_front());
+                send_fill(job, stamp);
+                return;
+            end
+        end
+
         // fills, out of order
         if (!walker_hold && walker_jobs.size() > 0 && chance(walker_fill_percent)) begin
             int ready_jobs[$];
@@ -658,7 +679,7 @@
         id = job.result.id;
         if (job.walk.stale && check_requeue_hold)
             foreach (outstanding[tag])
-                if (outstanding[tag].key == job.walk.key
+                if (model.walk_serves(job.walk, outstanding[tag].key)
                     && outstanding[tag].accepted <= job.walk.staled - 3)
                     requeued_tags[tag] = stamp;
         if (!open_since_rise[id] || open_key[id] != job.result_key) begin
@@ -1317,6 +1338,7 @@
         walker_latency_low  = 2;
         walker_latency_high = 12;
         build_spread_pool(96);
+        pool_states(25);
         warm_pool();
 
         client_rate = 100;
@@ -1384,6 +1406,8 @@
         wait_idle(4000);
         review_nine_keys();
         full_set_refills();
+        states_misses();
+        hits_beside_fills();
         final_checks("misses");
     endtask
 
@@ -1567,6 +1591,7 @@
             wait_command_done(4000);
         end
         client_rate = 0;
+        states_commands();
         final_checks("invalidate");
     endtask
 
@@ -2105,6 +2130,7 @@
         check_counters("lookups and a sweep over old words");
         check_log("lookups and a sweep over old words");
 
+        states_tag_bits();
         final_checks("ecc");
     endtask
 
@@ -2677,6 +2703,7 @@
         bit stray_logged;
         stray_logged = 1'b0;
         build_pool(random_range(40, 200), random_range(8, 64), random_range(0, 255));
+        pool_states(30);
         for (int index = 0; index < pool.size() / 8; index++) begin
             int pick;
             pick = $urandom % pool.size();
@@ -2698,6 +2725,7 @@
                 sink_mode = 2;
             walker_latency_low  = random_range(0, 20);
             walker_latency_high = walker_latency_low + random_range(0, 200);
+            walker_remap_each   = chance(50);
             if (chance(40))
                 for (int index = 0; index < 8; index++)
                     model.remap(pool[$urandom % pool.size()]);
@@ -2976,26 +3004,438 @@
         for (int request_offset = -4; request_offset <= 6; request_offset++)
             trace_wake_up(request_offset);
         trace_old_fill();
+        states_traces();
         final_checks("traces");
     endtask
 
     // ---------------------------------------------------------------------
+    // Security state
+    // ---------------------------------------------------------------------
+    // Gives every pooled key a random state, and puts another state of some
+    // of its pages beside it
+    function automatic void pool_states(int pair_percent);
+        key_t keys[$];
+        keys = pool;
+        pool.delete();
+        foreach (keys[index]) begin
+            logic [1:0] state;
+            state = 2'($urandom);
+            pool.push_back(with_state(keys[index], state));
+            if (chance(pair_percent))
+                pool.push_back(with_state(keys[index], state + 2'(random_range(1, 3))));
+        end
+    endfunction
+
+    // Waits until the walker holds the given count of new walks, and a little
+    // longer to see that no more come
+    task automatic wait_walks(longint walks_before, int walks, string what);
+        int waited;
+        waited = 0;
+        while (misses_received - walks_before < walks && waited < 400) begin
+            wait_cycles(1);
+            waited++;
+        end
+        wait_cycles(40);
+        if (misses_received - walks_before != walks)
+            fail($sformatf("%s: %0d walks, expected %0d", what, misses_received - walks_before, walks));
+    endtask
+
+    // Each state of one page takes its own walk and way, and a lookup hits
+    // only the entry of its own state
+    task automatic states_held_apart();
+        int order[4];
+        walker_latency_low  = 2;
+        walker_latency_high = 10;
+        walker_capacity     = 15;
+        walker_remap_each   = 1'b1;
+        for (int round = 0; round < 2; round++) begin
+            key_t page;
+            page  = key_for_set(200 + round, 11'(1700 + round), 8'd180, 30'h71_0000);
+            order = round ? '{1, 3, 0, 2} : '{2, 0, 3, 1};
+            foreach (order[step]) begin
+                lookup_walks(with_state(page, 2'(order[step])), 1, "lookup beside entries of other states");
+                lookup_walks(with_state(page, 2'(order[step])), 0, "hit on the entry of its own state");
+            end
+            for (int state = 0; state < 4; state++)
+                lookup_walks(with_state(page, 2'(state)), 0, "four states of one page held apart");
+        end
+        walker_remap_each = 1'b0;
+        check_log("four states of one page");
+    endtask
+
+    // Misses of one page in two to four states are in flight together. Each
+    // state takes a tracker and a walk, a second request of a state waits on
+    // its tracker, and the fills return in the order of the misses and in the
+    // reverse order.
+    task automatic states_in_flight();
+        walker_latency_low  = 2;
+        walker_latency_high = 10;
+        walker_capacity     = 15;
+        walker_remap_each   = 1'b1;
+        for (int count = 2; count <= 4; count++)
+            for (int reverse = 0; reverse < 2; reverse++) begin
+                key_t   page;
+                longint walks_before;
+                int     ids[$];
+                page = key_for_set(204 + 2 * count + reverse, 11'(1710 + count), 8'd181, 30'h72_0000);
+                walker_hold  = 1'b1;
+                walks_before = misses_received;
+                for (int state = 0; state < count; state++) begin
+                    void'(issue(with_state(page, 2'(3 - state))));
+                    void'(issue(with_state(page, 2'(3 - state))));
+                end
+                wait_walks(walks_before, count, "one page missed in several states");
+                foreach (walker_jobs[index])
+                    ids.push_back(walker_jobs[index].walk.id);
+                if (reverse)
+                    ids.reverse();
+                fill_order  = ids;
+                walker_hold = 1'b0;
+                wait_idle(2000);
+                for (int state = 0; state < count; state++)
+                    lookup_walks(with_state(page, 2'(3 - state)), 0, "hit after the fills of several states");
+            end
+
+        // with the cache disabled a state still shares its tracker
+        ring_write(REG_CTRL, 32'd2);
+        begin
+            key_t   page;
+            longint walks_before;
+            page         = key_for_set(214, 11'd1720, 8'd182, 30'h73_0000);
+            walker_hold  = 1'b1;
+            walks_before = misses_received;
+            void'(issue(with_state(page, 2'd1)));
+            void'(issue(with_state(page, 2'd2)));
+            void'(issue(with_state(page, 2'd1)));
+            wait_walks(walks_before, 2, "two states with the cache disabled");
+            walker_hold = 1'b0;
+            wait_idle(2000);
+        end
+        ring_write(REG_CTRL, 32'd3);
+        walker_remap_each = 1'b0;
+    endtask
+
+    // With no tracker free the miss of a second state waits for one, and
+    // does not join the tracker of the first
+    task automatic states_tracker_wait();
+        key_t   page;
+        longint walks_before;
+        walker_latency_low  = 2;
+        walker_latency_high = 10;
+        walker_capacity     = 15;
+        walker_remap_each   = 1'b1;
+        walker_hold         = 1'b1;
+        walks_before        = misses_received;
+        for (int index = 0; index < TRACKERS - 1; index++)
+            void'(issue(key_for_set(216 + index, 11'(1730 + index), 8'd183, 30'h74_0000)));
+        wait_walks(walks_before, TRACKERS - 1, "seven trackers taken");
+        page = key_for_set(224, 11'd1740, 8'd183, 30'h75_0000);
+        void'(issue(with_state(page, 2'd0)));
+        void'(issue(with_state(page, 2'd3)));
+        wait_walks(walks_before, TRACKERS, "two states of one page with one tracker free");
+        walker_hold = 1'b0;
+        wait_idle(3000);
+        if (misses_received - walks_before != TRACKERS + 1)
+            fail($sformatf("two states of one page behind seven walks took %0d walks in all, expected %0d",
+                           misses_received - walks_before, TRACKERS + 1));
+        lookup_walks(with_state(page, 2'd0), 0, "state 0 after waiting for trackers");
+        lookup_walks(with_state(page, 2'd3), 0, "state 3 after waiting for a tracker");
+        walker_remap_each = 1'b0;
+    endtask
+
+    // A fill writes the state of its tracker while lookups of another state
+    // stream through the pipeline, and fault entries keep their state too
+    task automatic states_fill_under_traffic();
+        key_t   page;
+        key_t   hot[$];
+        walker_latency_low  = 2;
+        walker_latency_high = 10;
+        walker_capacity     = 15;
+        walker_remap_each   = 1'b1;
+        for (int index = 0; index < 16; index++)
+            hot.push_back(with_state(key_for_set(232 + index, 11'(1750 + index), 8'd184, 30'h76_0000), 2'd2));
+        pool = hot;
+        warm_pool();
+
+        for (int round = 0; round < 3; round++) begin
+            page = key_for_set(226 + round, 11'(1770 + round), 8'd185, 30'h77_0000);
+            start_held_walk(with_state(page, 2'(round)));
+            client_rate = 100;
+            wait_cycles(20);
+            walker_hold = 1'b0;
+            wait_cycles(40);
+            client_rate = 0;
+            wait_idle(2000);
+            lookup_walks(with_state(page, 2'(round)), 0, "hit in the state of the filling tracker");
+            lookup_walks(with_state(page, 2'd2), (round == 2) ? 0 : 1, "lookup in the state of the traffic");
+        end
+
+        // fault entries
+        page = key_for_set(229, 11'd1780, 8'd186, 30'h78_0000);
+        model.set_fault(page, 4'd0, 2'd1);
+        lookup_walks(with_state(page, 2'd1), 1, "ownership fault of state 1");
+        lookup_walks(with_state(page, 2'd1), 0, "fault entry hit in its own state");
+        lookup_walks(with_state(page, 2'd0), 1, "lookup beside a fault entry of another state");
+        model.set_fault(page, 4'd0, 2'd0);
+        lookup_walks(with_state(page, 2'd3), 1, "translation beside fault entries");
+        lookup_walks(with_state(page, 2'd1), 0, "fault entry of state 1 kept");
+        lookup_walks(with_state(page, 2'd3), 0, "translation of state 3 kept");
+        walker_remap_each = 1'b0;
+        pool.delete();
+    endtask
+
+    task automatic states_misses();
+        states_held_apart();
+        states_in_flight();
+        states_tracker_wait();
+        states_fill_under_traffic();
+    endtask
+
+    // A hit must leave its way valid while fill writes update other sets of
+    // its valid-bit group. Each set in turn takes a stream of hits while two
+    // new keys are filled beside it, and its key must hit again afterwards.
+    task automatic hits_beside_fills();
+        walker_latency_low  = 0;
+        walker_latency_high = 2;
+        walker_capacity     = 15;
+        for (int set = 0; set < SETS; set++) begin
+            key_t hot;
+            hot = key_for_set(set, 11'd1900, 8'd230, 30'h7d_0000);
+            lookup_walks(hot, 1, "key of the hit stream");
+            pool.delete();
+            pool.push_back(hot);
+            void'(issue(key_for_set(set ^ 1, 11'd1901, 8'd231, 30'h7e_0000 + 30'(set << 8))));
+            void'(issue(key_for_set(set ^ 8, 11'd1902, 8'd231, 30'h7e_0000 + 30'(set << 8))));
+            client_rate = 100;
+            wait_cycles(40);
+            client_rate = 0;
+            wait_idle(1000);
+            lookup_walks(hot, 0, "hit after fills beside its set");
+        end
+        pool.delete();
+    endtask
+
+    // Every op removes the entries of every state that it matches and keeps
+    // the others, and makes stale the walks of every state that it may cover
+    task automatic states_commands();
+        walker_latency_low  = 2;
+        walker_latency_high = 10;
+        walker_capacity     = 15;
+        walker_remap_each   = 1'b1;
+        wait_idle(3000);
+        send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
+        wait_command_done(1000);
+
+        for (int op = 0; op < 4; op++) begin
+            key_t covered;
+            key_t kept;
+            covered = key_for_set(20 + op, 11'(1800 + op), 8'(190 + op), 30'h79_0000 + 30'(op << 4));
+            kept    = key_for_set(20 + op, 11'(1810 + op), 8'(200 + op), 30'h7a_0000 + 30'(op << 4));
+            model.page_of[page_key(covered)] = 30'h2_0000 + 30'(op);
+            model.page_of[page_key(kept)]    = 30'h3_0000 + 30'(op);
+            for (int state = 0; state < 4; state++) begin
+                lookup_walks(with_state(covered, 2'(state)), 1, "entry of one state");
+                lookup_walks(with_state(kept, 2'(state)), 1, "entry of one state");
+            end
+            case (op)
+                0: send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
+                1: send_command(2'd1, key_vmid(covered), 11'd0, key_page(covered), key_page(covered));
+                2: send_command(2'd2, 8'd0, 11'd0, 30'h2_0000 + 30'(op), 30'h2_0000 + 30'(op));
+                3: send_command(2'd3, 8'd0, key_sid(covered), 30'd0, 30'd0);
+            endcase
+            wait_command_done(1000);
+            for (int state = 0; state < 4; state++) begin
+                lookup_walks(with_state(covered, 2'(state)), 1, $sformatf("op %0d on entries of every state", op));
+                lookup_walks(with_state(kept, 2'(state)), (op == 0) ? 1 : 0,
+                             $sformatf("op %0d beside entries of every state", op));
+            end
+        end
+
+        // walks of one page in every state, and one of another page, when
+        // the command is accepted
+        for (int op = 0; op < 4; op++) begin
+            key_t   covered;
+            key_t   other;
+            longint walks_before;
+            int     walks;
+            covered      = key_for_set(30 + op, 11'(1820 + op), 8'(210 + op), 30'h7b_0000);
+            other        = key_for_set(40 + op, 11'(1830 + op), 8'(220 + op), 30'h7c_0000);
+            walker_hold  = 1'b1;
+            walks_before = misses_received;
+            for (int state = 0; state < 4; state++)
+                void'(issue(with_state(covered, 2'(state))));
+            void'(issue(with_state(other, 2'd1)));
+            wait_walks(walks_before, 5, "five walks before a command");
+            case (op)
+                0: send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
+                1: send_command(2'd1, key_vmid(covered), 11'd0, key_page(covered), key_page(covered));
+                2: send_command(2'd2, 8'd0, 11'd0, 30'd0, 30'd0);
+                3: send_command(2'd3, 8'd0, key_sid(covered), 30'd0, 30'd0);
+            endcase
+            wait_command_accepted(400);
+            walker_hold = 1'b0;
+            wait_idle(3000);
+            walks = (op == 1 || op == 3) ? 9 : 10;
+            if (misses_received - walks_before != walks)
+                fail($sformatf("op %0d over walks of every state: %0d walks, expected %0d",
+                               op, misses_received - walks_before, walks));
+        end
+        walker_remap_each = 1'b0;
+    endtask
+
+    // Single errors in tag payload bits 49 and 50 are corrected before the
+    // state is compared, and a double error in them is uncorrectable. A tag
+    // written with the code word of another state's entry of the same key
+    // is a multi-hit of that state alone.
+    task automatic states_tag_bits();
+        walker_latency_low  = 2;
+        walker_latency_high = 10;
+        ring_write(REG_ERRLOG, 32'd0);
+
+        for (int bit_index = 49; bit_index <= 50; bit_index++)
+            for (int state = 0; state < 4; state++) begin
+                int         set;
+                int         position;
+                logic [1:0] flipped;
+                key_t       page;
+                set      = 100 + 4 * (bit_index - 49) + state;
+                position = payload_position(bit_index);
+                flipped  = 2'(state) ^ 2'(1 << (bit_index - 49));
+                page     = key_for_set(set, 11'(520 + set), 8'd100, 30'h10_0000);
+                inject(3'b001, 64'd1 << position);
+                lookup_walks(with_state(page, 2'(state)), 1, "fill with a state bit flipped");
+                lookup_walks(with_state(page, flipped), 1, "lookup of the state that the flipped bit shows");
+                model.expect_ecc(1'b0, 1);
+                model.log_event(model.log_word(ERROR_CORRECTED, 8'(set), 4'd0, 1'b0, {1'b1, 6'(position)}, 3'd0));
+                lookup_walks(with_state(page, 2'(state)), 0, "hit with a corrected state bit");
+                model.expect_ecc(1'b0, 1);
+                model.log_event(model.log_word(ERROR_CORRECTED, 8'(set), 4'd0, 1'b0, {1'b1, 6'(position)}, 3'd0));
+                check_log($sformatf("state %0d with tag bit %0d flipped", state, bit_index));
+                ring_write(REG_ERRLOG, 32'd0);
+            end
+        check_counters("corrected state bits");
+
+        // both state bits flipped
+        for (int state = 1; state <= 2; state++) begin
+            int          set;
+            logic [63:0] mask;
+            key_t        page;
+            set  = 108 + state;
+            mask = (64'd1 << payload_position(49)) | (64'd1 << payload_position(50));
+            page = key_for_set(set, 11'(520 + set), 8'd100, 30'h10_0000);
+            inject(3'b001, mask);
+            lookup_walks(with_state(page, 2'(state)), 1, "fill with both state bits flipped");
+            model.damage_set(set);
+            lookup_walks(with_state(page, 2'(3 - state)), 1, "lookup of the state that both flips show");
+            model.expect_ecc(1'b1, 1);
+            model.log_event(model.log_word(ERROR_UNCORRECTABLE, 8'(set), 4'd0, 1'b0, secded_syndrome(mask), 3'd0));
+            lookup_walks(with_state(page, 2'(state)), 1, "lookup after an uncorrectable state");
+            lookup_walks(with_state(page, 2'(state)), 0, "hit after the refill of the state");
+            lookup_walks(with_state(page, 2'(3 - state)), 0, "hit of the other state after the refill");
+            check_log($sformatf("state %0d with both state bits flipped", state));
+            ring_write(REG_ERRLOG, 32'd0);
+        end
+        check_counters("uncorrectable state bits");
+
+        // multi-hit of key and state
+        begin
+            key_t        page;
+            logic [63:0] swap;
+            page = key_for_set(111, 11'd631, 8'd100, 30'h10_0000);
+            lookup_walks(with_state(page, 2'd1), 1, "state 1 of the multi-hit page");
+            lookup_walks(with_state(page, 2'd2), 1, "state 2 of the multi-hit page");
+            lookup_walks(with_state(page, 2'd1), 0, "state 1 beside state 2");
+            lookup_walks(with_state(page, 2'd2), 0, "state 2 beside state 1");
+            check_log("two states of one page are no multi-hit");
+            swap = secded_encode(tag_payload(with_state(page, 2'd1))) ^ secded_encode(tag_payload(with_state(page, 2'd3)));
+            inject(3'b001, swap);
+            lookup_walks(with_state(page, 2'd3), 1, "state 3 written with the tag of state 1");
+            model.damage_set(111);
+            lookup_walks(with_state(page, 2'd2), 0, "state 2 beside two entries of state 1");
+            check_log("no multi-hit in another state");
+            lookup_walks(with_state(page, 2'd1), 1, "multi-hit of key and state");
+            model.log_event(model.log_word(ERROR_MULTI_HIT, 8'd111, 4'd0, 1'b0, 7'd0, 3'd0));
+            check_log("multi-hit of key and state");
+            ring_write(REG_ERRLOG, 32'd0);
+            lookup_walks(with_state(page, 2'd1), 0, "state 1 after the multi-hit");
+            lookup_walks(with_state(page, 2'd3), 1, "state 3 after the multi-hit");
+            lookup_walks(with_state(page, 2'd2), 0, "state 2 after the multi-hit");
+            check_counters("multi-hit of key and state");
+        end
+    endtask
+
+    // Two requests of one page in different states on nearby edges walk it
+    // twice, and a third request in the first state joins its tracker
+    task automatic trace_two_states(int gap);
+        key_t   key;
+        longint base;
+        longint walks_before;
+        key = with_state(trace_key(8'd167), 2'd1);
+        walks_before = misses_received;
+        base = cycle + 12;
+        script_request_key[base]           = key;
+        script_request_key[base + 1 + gap] = with_state(key, 2'd2);
+        script_request_key[base + 2 + gap] = key;
+        wait_cycles(20 + gap);
+        wait_idle(2000);
+        if (misses_received - walks_before != 2)
+            fail($sformatf("two states %0d edges apart walked a new page %0d times, expected 2",
+                           1 + gap, misses_received - walks_before));
+        settle(key);
+        settle(with_state(key, 2'd2));
+    endtask
+
+    // Lookups of another state and of the filling state reach the array
+    // around the fill write. The other state walks once, the filling state
+    // not at all.
+    task automatic trace_fill_other_state(int fill_offset);
+        key_t   key;
+        longint base;
+        longint walks_before;
+        key = with_state(trace_key(8'd168), 2'd1);
+        start_held_walk(key);
+        walks_before = misses_received;
+        base = cycle + 12;
+        script_request_key[base]            = with_state(key, 2'd3);
+        script_request_key[base + 1]        = key;
+        script_fill_key[base + fill_offset] = key;
+        wait_cycles(24);
+        walker_hold = 1'b0;
+        wait_cycles(16);
+        wait_idle(3000);
+        if (misses_received - walks_before != 1)
+            fail($sformatf("state 3 beside a fill of state 1 %0d edges away: %0d walks, expected 1",
+                           fill_offset, misses_received - walks_before));
+        settle(key);
+        settle(with_state(key, 2'd3));
+    endtask
+
+    task automatic states_traces();
+        walker_remap_each = 1'b1;
+        for (int gap = 0; gap <= 4; gap++)
+            trace_two_states(gap);
+        for (int fill_offset = -3; fill_offset <= 6; fill_offset++)
+            trace_fill_other_state(fill_offset);
+        walker_remap_each = 1'b0;
+    endtask
+
+    // ---------------------------------------------------------------------
     // Run selection
     // ---------------------------------------------------------------------
     task automatic run_test();
         case (test_name)
             "workload":     begin run_limit =  12000; run_workload();     end
-            "misses":       begin run_limit =  16000; run_misses();       end
+            "misses":       begin run_limit =  58000; run_misses();       end
             "faults":       begin run_limit =  16000; run_faults();       end
-            "invalidate":   begin run_limit = 160000; run_invalidate();   end
-            "ecc":          begin run_limit =  45000; run_ecc();          end
+            "invalidate":   begin run_limit = 180000; run_invalidate();   end
+            "ecc":          begin run_limit =  59000; run_ecc();          end
             "backpressure": begin run_limit =  14000; run_backpressure(); end
             "ring":         begin run_limit =  30000; run_ring();         end
             "reset_core":   begin run_limit =  14000; run_reset_core();   end
             "reset_ring":   begin run_limit =  14000; run_reset_ring();   end
             "review":       begin run_limit =  30000; run_review();       end
             "random":       begin run_limit =  24000; run_random();       end
-            "traces":       begin run_limit =  60000; run_traces();       end
+            "traces":       begin run_limit =  72000; run_traces();       end
             default:        fail($sformatf("unknown run %s", test_name));
         endcase
     endtask
@@ -3096,6 +3536,7 @@
             open_key[id]        = '0;
         end
         walker_replay_old   = 1'b0;
+        walker_remap_each   = 1'b0;
         fill_check_expected = 1'b0;
         fill_check_fired    = 0;
 
@@ -3156,7 +3597,7 @@
         begin
             logic [31:0] identity;
             ring_read(REG_ID, identity);
-            if (identity[31:8] != 24'h5332_01 || identity[7:0] < 7 || identity[7:0] > 10)
+            if (identity[31:8] != 24'h5332_02 || identity[7:0] < 7 || identity[7:0] > 10)
                 fail($sformatf("ID reads %h", identity));
             ways       = identity[7:0];
             model.ways = ways;
