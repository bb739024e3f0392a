// -----------------------------------------------------------------------------
// s2tlb_tb.sv  Self-checking top-level testbench of the s2tlb block
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module s2tlb_tb;

    import s2tlb_ref_pkg::*;

    // =========================================================================
    // Ports and the design
    // =========================================================================
    localparam logic [5:0] RING_NODE = 6'd21;

    logic        clk;
    logic        rst_n;
    logic        req_valid;
    wire         req_ready;
    logic [71:0] req_data;
    wire         vrd_valid;
    logic        vrd_ready;
    wire  [55:0] vrd_data;
    wire         mis_valid;
    wire  [51:0] mis_data;
    logic        mis_credit;
    wire         mis_link_up;
    logic        fil_valid;
    logic [63:0] fil_data;
    logic        inv_valid;
    wire         inv_ready;
    logic [95:0] inv_data;
    wire         inv_done;
    logic        ring_clk;
    logic        ring_rst_n;
    logic        ring_in_valid;
    logic [47:0] ring_in_data;
    wire         ring_out_valid;
    wire  [47:0] ring_out_data;
    logic        scan_mode;
    wire  [7:0]  scan_out;

    s2tlb dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .vrd_valid      (vrd_valid),
        .vrd_ready      (vrd_ready),
        .vrd_data       (vrd_data),
        .mis_valid      (mis_valid),
        .mis_data       (mis_data),
        .mis_credit     (mis_credit),
        .mis_link_up    (mis_link_up),
        .fil_valid      (fil_valid),
        .fil_data       (fil_data),
        .inv_valid      (inv_valid),
        .inv_ready      (inv_ready),
        .inv_data       (inv_data),
        .inv_done       (inv_done),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_node      (RING_NODE),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_mode      (scan_mode),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // =========================================================================
    // Run state
    // =========================================================================
    s2tlb_ref model;

    string   test_name;
    int      seed;
    real     period_ns;
    real     ring_period_ns;
    bit      running;
    longint  cycle;
    longint  ring_cycle;
    longint  run_limit;
    int      errors;
    int      ways;

    function automatic void fail(string text);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        if (errors >= 5) begin
            $display("BENCH FAIL %0d errors, run %s stopped", errors, test_name);
            $finish;
        end
    endfunction

    function automatic void note(string text);
        $display("[%0d] %s", cycle, text);
    endfunction

    bit verbose;

    function automatic void trace(string text);
        if (verbose)
            $display("[%0d] %s", cycle, text);
    endfunction

    function automatic int unsigned random_range(int unsigned low, int unsigned high);
        if (high <= low)
            return low;
        return low + ($urandom % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return ($urandom % 100) < percent;
    endfunction

    // =========================================================================
    // Clocks
    // =========================================================================
    always @(posedge clk)
        if (running)
            cycle <= cycle + 1;

    always @(posedge ring_clk)
        if (running)
            ring_cycle <= ring_cycle + 1;

    // =========================================================================
    // Reset edges
    // =========================================================================
    // pin holds a reset pin at edge k (bit 0) and the two edges before. Edge k
    // is in reset when the pin was low at edge k-1 or k-2, and in scan mode
    // also when it is low at edge k, because scan_mode asserts the reset
    // without a clock.
    function automatic bit edge_in_reset(bit [2:0] pin, bit scan);
        return !pin[1] || !pin[2] || (scan && !pin[0]);
    endfunction

    // =========================================================================
    // Core reset
    // =========================================================================
    bit       core_reset_hold;
    int       core_reset_edges;     // clk edges seen with rst_n low
    longint   core_release_stamp;
    bit       core_reset_acted;     // the first reset has reached the outputs
    bit       link_seen;
    bit [3:0] core_pin;             // rst_n at the coming edge and the three before
    bit       core_blocked;         // the coming edge is in reset, so nothing transfers
    bit       core_outputs_reset;   // the outputs seen now were set by an edge in reset
    bit       core_reset_active;

    // From an unknown start the first synchronizer flop may clear only at the
    // first edge, so the power-up reset is judged from the third edge, as for
    // a pin that falls close to an edge.
    always @(posedge clk)
        if (running) begin
            if (!rst_n)
                core_reset_edges <= core_reset_edges + 1;
            else
                core_reset_edges <= 0;
            if (!rst_n && core_reset_edges >= 2)
                core_reset_acted <= 1'b1;
        end

    // Command source state, read by the client for the sweep share
    command_t command_queue[$];
    bit       command_pending;
    command_t command_current;
    bit       command_open;
    longint   command_accept_stamp;
    longint   commands_done;
    longint   commands_accepted;
    int       command_bound;          // cycles from acceptance to inv_done, 0 unchecked
    bit       command_ready_all;      // vrd_ready stayed high since acceptance
    bit       done_last;
    longint   sweep_offered;
    longint   sweep_accepted;
    int       command_withdraw_percent;
    bit       check_requeue_hold;     // directed cases: every waiter of a stale tracker is known
    longint   requeued_tags[int];     // tag, and the edge its stale fill arrived
    longint   hold_broken[int];       // tag, and the cycle inv_ready rose before its verdict was offered

    // With no command since the core left reset there is nothing to hold
    // inv_ready low.
    bit command_since_reset;

    // Scripted events, keyed by the edge at which they take place
    key_t     script_request_key[longint];
    longint   script_request_serial[longint];
    key_t     script_fill_key[longint];
    int       script_stray_id[longint];
    command_t script_command[longint];

    // =========================================================================
    // Client: requests
    // =========================================================================
    s2tlb_request outstanding[int];
    bit           tag_busy[1024];
    request_t     directed_requests[$];
    longint       directed_serials[$];
    key_t         pool[$];
    int           client_rate;          // percent of cycles that offer a pooled request
    int           client_hot_percent;   // share of requests to the first hot_keys of the pool
    int           client_hot_keys;
    bit           request_pending;
    request_t     request_current;
    longint       request_serial;
    longint       serial_counter;
    longint       accepted_count;
    longint       request_timeout;
    verdict_t     verdict_of_serial[longint];
    longint       verdict_cycle_of_serial[longint];
    longint       accept_cycle_of_serial[longint];
    longint       offer_cycle_of_serial[longint];
    key_t         after_done_keys[$];
    int           client_withdraw_percent;   // pooled requests withdrawn or changed while req_ready is low
    bit           request_directed;
    bit           junk_in_reset;              // offer junk requests and commands while rst_n is low
    longint       last_hit_accept;

    // Window figures
    bit           window_open;
    bit           window_serial[longint];
    longint       window_accepted;
    longint       window_cycles;
    int           window_latency_max;
    longint       window_verdicts;

    function automatic request_t random_request(key_t key);
        request_t request;
        request.sid      = key_sid(key);
        request.vmid     = key_vmid(key);
        request.ipa_page = key_page(key);
        request.s1_perm  = $urandom;
        request.s1_attr  = $urandom;
        request.tag      = '0;
        request.reserved = $urandom;
        return request;
    endfunction

    function automatic int free_tag();
        int start;
        start = $urandom % 1024;
        for (int step = 0; step < 1024; step++) begin
            int tag;
            tag = (start + step) % 1024;
            if (!tag_busy[tag])
                return tag;
        end
        return -1;
    endfunction

    function automatic key_t pool_pick();
        if (client_hot_keys > 0 && chance(client_hot_percent))
            return pool[$urandom % ((client_hot_keys < pool.size()) ? client_hot_keys : pool.size())];
        return pool[$urandom % pool.size()];
    endfunction

    // Queues a request for a key; the serial names its verdict
    function automatic longint issue(key_t key);
        request_t request;
        request = random_request(key);
        serial_counter++;
        directed_requests.push_back(request);
        directed_serials.push_back(serial_counter);
        return serial_counter;
    endfunction

    function automatic longint issue_first(key_t key);
        request_t request;
        request = random_request(key);
        serial_counter++;
        directed_requests.push_front(request);
        directed_serials.push_front(serial_counter);
        return serial_counter;
    endfunction

    function automatic void client_step(longint stamp, bit resetting);
        if (resetting && !rst_n) begin
            if (request_pending)
                tag_busy[request_current.tag] = 1'b0;
            request_pending = 1'b0;
        end

        // the block does not require a request to be held
        if (request_pending && !request_directed && req_ready !== 1'b1 && chance(client_withdraw_percent)) begin
            tag_busy[request_current.tag] = 1'b0;
            request_pending = 1'b0;
        end

        if (!request_pending && rst_n) begin
            int tag;
            tag = free_tag();
            if (tag >= 0 && script_request_key.exists(stamp)) begin
                serial_counter++;
                request_current     = random_request(script_request_key[stamp]);
                request_serial      = serial_counter;
                request_current.tag = tag;
                request_pending     = 1'b1;
                request_directed    = 1'b1;
                script_request_serial[stamp] = serial_counter;
            end else if (tag >= 0 && directed_requests.size() > 0) begin
                request_current     = directed_requests.pop_front();
                request_serial      = directed_serials.pop_front();
                request_current.tag = tag;
                request_pending     = 1'b1;
                request_directed    = 1'b1;
            end else if (tag >= 0 && pool.size() > 0 && chance(client_rate)) begin
                serial_counter++;
                request_current     = random_request(pool_pick());
                request_serial      = serial_counter;
                request_current.tag = tag;
                request_pending     = 1'b1;
                request_directed    = 1'b0;
            end
            if (request_pending)
                tag_busy[tag] = 1'b1;
        end

        req_valid = request_pending || (!rst_n && junk_in_reset && chance(50));
        req_data  = request_pending ? request_current : {$urandom, $urandom, $urandom};

        // share of lookups during a sweep
        if (command_open && request_pending) begin
            sweep_offered++;
            if (req_ready === 1'b1)
                sweep_accepted++;
        end

        if (request_pending && req_ready === 1'b1 && !resetting) begin
            s2tlb_request record;
            record = new(request_current, stamp, request_serial);
            record.cache_enabled = model.cache_enabled;
            outstanding[request_current.tag] = record;
            model.request_accepted(record);
            accept_cycle_of_serial[request_serial] = stamp;
            accepted_count++;
            trace($sformatf("accept tag %0d key %h", request_current.tag, record.key));
            if (window_open) begin
                window_accepted++;
                window_serial[request_serial] = 1'b1;
            end
            request_pending = 1'b0;
            if (outstanding.size() > REQUEST_SLOTS)
                fail($sformatf("%0d requests accepted and unanswered, more than the %0d request slots",
                               outstanding.size(), REQUEST_SLOTS));
        end
    endfunction

    // =========================================================================
    // Verdict sink
    // =========================================================================
    // vrd_ready modes: 0 always high, 1 random, 2 single-cycle drops,
    // 3 held low, 4 long drops
    int       sink_mode;
    int       sink_percent;
    bit       sink_ready_all_window;
    bit       verdict_held;
    verdict_t verdict_last;
    bit       verdict_offered;        // a verdict has been offered since power-up
    verdict_t verdict_offered_last;
    longint   verdict_count;

    function automatic bit sink_choice();
        case (sink_mode)
            0:       return 1'b1;
            1:       return chance(sink_percent);
            2:       return (cycle % 5) != 3;
            3:       return 1'b0;
            default: return (cycle % 97) >= 40;
        endcase
    endfunction

    function automatic void sink_step(longint stamp, bit resetting);
        bit       valid_now;
        verdict_t verdict;

        valid_now = (vrd_valid === 1'b1);
        verdict   = vrd_data;

        if (core_reset_acted && $isunknown(vrd_valid))
            fail("vrd_valid is unknown");
        if (valid_now && $isunknown(vrd_data))
            fail($sformatf("vrd_data %h is unknown while vrd_valid", vrd_data));

        if (verdict_held) begin
            if (!valid_now)
                fail("vrd_valid fell before vrd_ready took the verdict");
            else if (verdict !== verdict_last)
                fail($sformatf("vrd_data changed from %h to %h before vrd_ready", verdict_last, verdict));
        end

        // vrd_data has no reset and keeps the last verdict offered
        if (!valid_now && verdict_offered && core_reset_acted && vrd_data !== verdict_offered_last)
            fail($sformatf("vrd_data changed from %h to %h while vrd_valid is low", verdict_offered_last, vrd_data));
        if (valid_now) begin
            verdict_offered      = 1'b1;
            verdict_offered_last = verdict;
        end

        vrd_ready = resetting ? 1'b0 : sink_choice();
        if (!vrd_ready)
            sink_ready_all_window = 1'b0;

        if (valid_now && !resetting) begin
            int tag;
            tag = verdict.tag;
            if (!outstanding.exists(tag)) begin
                if (!verdict_held)
                    fail($sformatf("verdict %h for tag %0d, which has no accepted request", verdict, tag));
            end else begin
                s2tlb_request record;
                record = outstanding[tag];
                if (record.offered < 0) begin
                    record.offered = cycle;
                    offer_cycle_of_serial[record.serial] = cycle;
                    if (hold_broken.exists(tag) && cycle - hold_broken[tag] > 16)
                        fail($sformatf("inv_ready rose at %0d while tag %0d, sent back by a stale tracker, had no verdict in the queue",
                                       hold_broken[tag], tag));
                end
                if (vrd_ready) begin
                    string problem;
                    problem = model.verdict_left(record, verdict, stamp);
                    if (problem != "")
                        fail(problem);
                    if (model.last_surely_hit) begin
                        if (record.accepted < last_hit_accept)
                            fail($sformatf("first-pass hit of tag %0d accepted at %0d left after one accepted at %0d",
                                           tag, record.accepted, last_hit_accept));
                        else
                            last_hit_accept = record.accepted;
                    end
                    trace($sformatf("verdict tag %0d %h", tag, verdict));
                    if (requeued_tags.exists(tag))
                        requeued_tags.delete(tag);
                    if (hold_broken.exists(tag))
                        hold_broken.delete(tag);
                    verdict_of_serial[record.serial]       = verdict;
                    verdict_cycle_of_serial[record.serial] = stamp;
                    if (window_serial.exists(record.serial)) begin
                        int latency;
                        latency = record.offered - record.accepted;
                        if (latency > window_latency_max)
                            window_latency_max = latency;
                        window_verdicts++;
                    end
                    outstanding.delete(tag);
                    tag_busy[tag] = 1'b0;
                    verdict_count++;
                end
            end
        end

        verdict_held = valid_now && !vrd_ready && !resetting;
        verdict_last = verdict;
    endfunction

    // =========================================================================
    // Walker model
    // =========================================================================
    class s2tlb_walk_job;
        s2tlb_walk walk;
        fill_t     result;
        key_t      result_key;
        longint    due;
    endclass

    s2tlb_walk_job walker_jobs[$];
    s2tlb_walk_job walker_cancelled[$];
    int      walker_capacity;
    int      walker_latency_low;
    int      walker_latency_high;
    bit      walker_hold;
    bit      walker_misbehave;       // keeps sending fills and credits while rst_n is low
    int      walker_fill_percent;
    int      dut_credits;            // granted since the link rose, less misses received
    longint  misses_received;
    longint  fills_sent;
    bit      link_up;
    bit      stray_fill_request;
    int      stray_fill_id;
    bit      open_since_rise[8];     // independent record for the fill checker
    key_t    open_key[8];
    bit      walker_replay_old;      // answers a reused id with a walk cancelled by the link fall
    bit      fill_check_expected;    // the fill checker is expected to fire, once
    int      fill_check_fired;

    function automatic bit id_open(int id);
        foreach (walker_jobs[index])
            if (walker_jobs[index].walk.id == id)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void walker_receive(miss_t miss, longint stamp);
        s2tlb_walk_job job;
        s2tlb_walk     walk;
        string         problem;
        key_t          key;

        misses_received++;
        key = make_key(miss.sid, miss.vmid, miss.ipa_page);
        if (!link_up)
            fail($sformatf("miss for id %0d sent while mis_link_up is low", miss.id));
        if (dut_credits <= 0)
            fail($sformatf("miss for id %0d key %h sent without a credit", miss.id, key));
        else
            dut_credits--;
        if (id_open(miss.id))
            fail($sformatf("miss reuses id %0d, whose walk is still open", miss.id));

        problem = model.miss_sent(key, miss.id, stamp, walk);
        if (problem != "")
            fail(problem);

        job            = new();
        job.walk       = walk;
        job.result     = model.walk_result(key);
        job.result.id  = miss.id;
        job.result_key = key;
        open_key[miss.id] = key;

        // a walker that breaks the link rule answers with the old walk of the id
        if (walker_replay_old)
            foreach (walker_cancelled[index])
                if (walker_cancelled[index].result.id == miss.id) begin
                    job.result        = walker_cancelled[index].result;
                    job.result_key    = walker_cancelled[index].result_key;
                    walker_replay_old = 1'b0;
                    break;
                end
        job.due    = stamp + random_range(walker_latency_low, walker_latency_high);
        walker_jobs.push_back(job);
        trace($sformatf("miss id %0d key %h due %0d", miss.id, key, job.due));
        open_since_rise[miss.id] = 1'b1;
    endfunction

    function automatic void walker_step(longint stamp, bit resetting);
        bit link_now;

        mis_credit = 1'b0;
        fil_valid  = 1'b0;
        fil_data   = {$urandom, $urandom};

        link_now = (mis_link_up === 1'b1);
        if (core_reset_acted && $isunknown(mis_link_up))
            fail("mis_link_up is unknown");

        // link fall: every walk is forgotten
        if (link_up && !link_now) begin
            if (!core_outputs_reset)
                fail("mis_link_up fell at an edge that is not in reset");
            foreach (walker_jobs[index])
                walker_cancelled.push_back(walker_jobs[index]);
            walker_jobs.delete();
            dut_credits = 0;
            for (int id = 0; id < 8; id++)
                open_since_rise[id] = 1'b0;
        end
        if (!link_up && link_now) begin
            link_seen       = 1'b1;
            if (rst_n && core_reset_acted && (cycle - core_release_stamp < 5 || cycle - core_release_stamp > 8))
                fail($sformatf("mis_link_up rose %0d edges after rst_n release, expected four cycles after the core leaves reset",
                               cycle - core_release_stamp));
            for (int id = 0; id < 8; id++)
                open_since_rise[id] = 1'b0;
        end
        link_up = link_now;

        // misses
        if (core_reset_acted && $isunknown(mis_valid))
            fail("mis_valid is unknown");
        if (mis_valid === 1'b1 && !resetting) begin
            if ($isunknown(mis_data))
                fail($sformatf("mis_data %h is unknown while mis_valid", mis_data));
            else
                walker_receive(mis_data, stamp);
        end

        // a misbehaving walker while the core is in reset
        if (resetting && walker_misbehave) begin
            mis_credit = chance(50);
            if (walker_cancelled.size() > 0 && chance(40)) begin
                s2tlb_walk_job job;
                job       = walker_cancelled[$urandom % walker_cancelled.size()];
                fil_valid = 1'b1;
                fil_data  = job.result;
            end
            return;
        end

        if (!link_now || resetting)
            return;

        // credits
        if (dut_credits + walker_jobs.size() < walker_capacity && dut_credits < CREDITS_MAX) begin
            mis_credit = 1'b1;
            dut_credits++;
        end

        // a fill for an id that has no walk
        if (script_stray_id.exists(stamp)) begin
            stray_fill_id      = script_stray_id[stamp];
            stray_fill_request = 1'b1;
        end
        if (stray_fill_request && !id_open(stray_fill_id)) begin
            fill_t stray;
            stray              = model.walk_result(pool.size() > 0 ? pool[0] : '0);
            stray.id           = stray_fill_id;
            fil_valid          = 1'b1;
            fil_data           = stray;
            stray_fill_request = 1'b0;
            return;
        end

        // a scripted fill goes out at its edge, held or not
        if (script_fill_key.exists(stamp)) begin
            int pick;
            pick = -1;
            foreach (walker_jobs[index])
                if (walker_jobs[index].walk.key == script_fill_key[stamp])
                    pick = index;
            if (pick < 0) begin
                fail($sformatf("scripted fill for key %h has no open walk", script_fill_key[stamp]));
            end else begin
                s2tlb_walk_job job;
                job = walker_jobs[pick];
                walker_jobs.delete(pick);
                send_fill(job, stamp);
                return;
            end
        end

        // fills, out of order
        if (!walker_hold && walker_jobs.size() > 0 && chance(walker_fill_percent)) begin
            int ready_jobs[$];
            foreach (walker_jobs[index])
                if (walker_jobs[index].due <= stamp)
                    ready_jobs.push_back(index);
            if (ready_jobs.size() > 0) begin
                int            pick;
                s2tlb_walk_job job;
                pick = ready_jobs[$urandom % ready_jobs.size()];
                job  = walker_jobs[pick];
                walker_jobs.delete(pick);
                send_fill(job, stamp);
            end
        end
    endfunction

    // The walker's own rule: a fill answers a walk of its id, for that key,
    // sent since the link rose.
    function automatic void send_fill(s2tlb_walk_job job, longint stamp);
        int id;
        id = job.result.id;
        if (job.walk.stale && check_requeue_hold)
            foreach (outstanding[tag])
                if (outstanding[tag].key == job.walk.key
                    && outstanding[tag].accepted <= job.walk.staled - 3)
                    requeued_tags[tag] = stamp;
        if (!open_since_rise[id] || open_key[id] != job.result_key) begin
            if (fill_check_expected) begin
                fill_check_fired++;
                fill_check_expected = 1'b0;
                note($sformatf("walker fill check fired as expected for id %0d", id));
            end else begin
                fail($sformatf("walker fill for id %0d carries a walk of key %h, not one sent since the link rose",
                               id, job.result_key));
            end
        end
        open_since_rise[id] = 1'b0;
        fil_valid = 1'b1;
        fil_data  = job.result;
        fills_sent++;
        model.fill_arrived(job.walk, job.result, stamp);
        trace($sformatf("fill id %0d key %h result %h", id, job.walk.key, job.result));
    endfunction

    // =========================================================================
    // Command source
    // =========================================================================

    function automatic void command_step(longint stamp, bit resetting);
        if (core_reset_acted && ($isunknown(inv_ready) || $isunknown(inv_done)))
            fail("inv_ready or inv_done is unknown");
        if (command_open && inv_ready === 1'b1)
            fail("inv_ready high while a command is in progress");
        // The hold ends when the verdict enters the queue. With vrd_ready high
        // it is offered within 16 cycles of that.
        foreach (requeued_tags[tag])
            if (cycle >= requeued_tags[tag] + 4 && inv_ready === 1'b1 && outstanding.exists(tag)
                && outstanding[tag].offered < 0 && !hold_broken.exists(tag))
                hold_broken[tag] = cycle;

        // completion
        if (inv_done === 1'b1 && !resetting) begin
            if (done_last)
                fail("inv_done high for more than one cycle");
            else if (!command_open)
                fail("inv_done with no command accepted");
            else begin
                longint latency;
                latency = stamp - command_accept_stamp;
                if (command_bound > 0 && command_ready_all && latency > command_bound)
                    fail($sformatf("inv_done first sampled high %0d edges after acceptance, more than %0d",
                                   latency, command_bound));
                void'(model.command_done(stamp));
                trace($sformatf("inv_done %0d cycles after acceptance", latency));
                command_open       = 1'b0;
                commands_done++;
                while (after_done_keys.size() > 0)
                    void'(issue_first(after_done_keys.pop_back()));
            end
        end
        done_last = (inv_done === 1'b1);

        if (command_open && !sink_ready_all_window)
            command_ready_all = 1'b0;

        if (resetting && !rst_n)
            command_pending = 1'b0;

        // the block does not require a command to be held
        if (command_pending && inv_ready !== 1'b1 && chance(command_withdraw_percent))
            command_pending = 1'b0;

        if (!command_pending && rst_n && script_command.exists(stamp)) begin
            command_current = script_command[stamp];
            command_pending = 1'b1;
        end else if (!command_pending && rst_n && command_queue.size() > 0) begin
            command_current = command_queue.pop_front();
            command_pending = 1'b1;
        end

        inv_valid = command_pending || (!rst_n && junk_in_reset && chance(50));
        inv_data  = command_pending ? command_current : {$urandom, $urandom, $urandom};

        if (command_pending && inv_ready === 1'b1 && !resetting) begin
            model.command_accepted(command_current, stamp);
            command_since_reset = 1'b1;
            trace($sformatf("command %h accepted", command_current));
            command_open         = 1'b1;
            command_accept_stamp = stamp;
            commands_accepted++;
            command_pending      = 1'b0;
            command_ready_all    = 1'b1;
            sink_ready_all_window = 1'b1;
        end
    endfunction

    // =========================================================================
    // Core-side checks
    // =========================================================================
    longint request_timeout_reported;

    function automatic void reset_output_checks();
        if (!core_outputs_reset || !core_reset_acted)
            return;
        if (req_ready !== 1'b0)
            fail("req_ready is not low while the core is in reset");
        if (inv_ready !== 1'b0)
            fail("inv_ready is not low while the core is in reset");
        if (vrd_valid !== 1'b0)
            fail("vrd_valid is not low while the core is in reset");
        if (mis_valid !== 1'b0)
            fail("mis_valid is not low while the core is in reset");
        if (inv_done !== 1'b0)
            fail("inv_done is not low while the core is in reset");
        if (mis_link_up !== 1'b0)
            fail("mis_link_up is not low while the core is in reset");
    endfunction

    function automatic void liveness_checks();
        if (rst_n && core_reset_acted && !command_since_reset && cycle >= core_release_stamp + 8
            && inv_ready !== 1'b1)
            fail("inv_ready low with no command accepted since rst_n was released");
        if (core_reset_acted && $isunknown(req_ready))
            fail("req_ready is unknown");
        foreach (outstanding[tag])
            if (cycle - outstanding[tag].accepted > request_timeout
                && outstanding[tag].serial != request_timeout_reported) begin
                request_timeout_reported = outstanding[tag].serial;
                fail($sformatf("tag %0d key %h accepted at %0d has no verdict after %0d cycles",
                               tag, outstanding[tag].key, outstanding[tag].accepted, request_timeout));
            end
        if (rst_n && link_seen == 1'b0 && core_release_stamp > 0 && cycle == core_release_stamp + 16)
            fail("mis_link_up did not rise within 16 cycles of rst_n release");
    endfunction

    // =========================================================================
    // Core cycle
    // =========================================================================
    // Inputs change at the falling edge and outputs are sampled there, so every
    // transfer decided here takes place at the next rising edge (its stamp).
    always @(negedge clk) begin
        if (running) begin
            longint stamp;
            bit     resetting;
            stamp = cycle + 1;

            if (core_reset_hold && rst_n) begin
                rst_n = 1'b0;
                note("rst_n asserted");
            end else if (!core_reset_hold && !rst_n) begin
                rst_n               = 1'b1;
                command_since_reset = 1'b0;
                core_release_stamp = stamp;
                link_seen          = 1'b0;
            end

            // A transfer at the edge after the pin falls still takes place,
            // and the block loses it with its other state at the next edge.
            core_pin           = {core_pin[2:0], rst_n};
            core_blocked       = edge_in_reset(core_pin[2:0], scan_mode);
            core_outputs_reset = edge_in_reset(core_pin[3:1], scan_mode);
            if (core_blocked && !core_reset_active)
                core_reset_started(stamp);
            core_reset_active = core_blocked;
            resetting         = core_blocked;

            reset_output_checks();
            sink_step(stamp, resetting);
            walker_step(stamp, resetting);
            command_step(stamp, resetting);
            client_step(stamp, resetting);
            liveness_checks();

            if (window_open)
                window_cycles++;
            if (cycle > run_limit) begin
                fail($sformatf("watchdog: run %s passed %0d cycles", test_name, run_limit));
                $finish;
            end
        end
    end

    function automatic void core_reset_started(longint stamp);
        foreach (outstanding[tag])
            tag_busy[tag] = 1'b0;
        outstanding.delete();
        model.core_reset(stamp);
        command_open = 1'b0;
        requeued_tags.delete();
        hold_broken.delete();
        note($sformatf("core in reset from edge %0d", stamp));
    endfunction

    // =========================================================================
    // Ring master
    // =========================================================================
    class s2tlb_ring_op;
        packet_t request;
        packet_t reply;
        bit      answered;
        bit      lost;
        bit      probe;
        bit      after_reset;
        longint  sent;
        int      occupied;       // slots taken by passed packets and busy answers while it waited
    endclass

    s2tlb_ring_op ring_queue[$];
    s2tlb_ring_op ring_active;
    s2tlb_ring_op ring_probe;
    packet_t      pass_expect[longint];
    packet_t      busy_expect[longint];
    bit           ring_reset_hold;
    int           ring_reset_edges;
    bit           ring_reset_acted;
    int           ring_pass_percent;
    int           ring_latency;          // ring cycles from driving a packet to seeing it passed
    bit           ring_probe_request;
    int           ring_probe_delay;      // ring cycles from the request to the second one
    longint       ring_passed;
    longint       ring_release_cycle;
    bit           ring_drop_probe;       // drive packets while the node is in reset; all must vanish
    bit           ring_flood;            // those packets are all passing packets, one every cycle
    bit [3:0]     ring_pin;              // ring_rst_n at the coming edge and the three before
    bit           ring_blocked;
    bit           ring_outputs_reset;
    bit           ring_reset_active;
    bit           ring_first_after_reset;
    longint       ring_dropped;

    always @(posedge ring_clk)
        if (running) begin
            if (!ring_rst_n)
                ring_reset_edges <= ring_reset_edges + 1;
            else
                ring_reset_edges <= 0;
            if (!ring_rst_n && ring_reset_edges >= 2)
                ring_reset_acted <= 1'b1;
        end

    function automatic packet_t pass_packet();
        packet_t packet;
        packet.data = $urandom;
        packet.addr = $urandom;
        if (chance(50)) begin
            packet.kind = $urandom % 2;
            packet.node = RING_NODE ^ (6'd1 + ($urandom % 63));
        end else begin
            packet.kind = 2'd2 + ($urandom % 2);
            packet.node = chance(50) ? RING_NODE : 6'($urandom);
        end
        return packet;
    endfunction

    function automatic void ring_step();
        bit      resetting;
        bit      valid_now;
        packet_t seen;
        packet_t drive;
        bit      drive_valid;

        if (ring_reset_hold && ring_rst_n) begin
            ring_rst_n = 1'b0;
        end else if (!ring_reset_hold && !ring_rst_n) begin
            ring_rst_n             = 1'b1;
            ring_release_cycle     = ring_cycle;
            ring_first_after_reset = 1'b1;
        end
        ring_pin           = {ring_pin[2:0], ring_rst_n};
        ring_blocked       = edge_in_reset(ring_pin[2:0], scan_mode);
        ring_outputs_reset = edge_in_reset(ring_pin[3:1], scan_mode);

        // The first edge in reset drops the request and its answers. A packet
        // taken at an earlier edge is still passed on, though no edge in
        // reset transfers it.
        if (ring_blocked && !ring_reset_active) begin
            if (ring_active != null) begin
                ring_active.lost = 1'b1;
                ring_active      = null;
            end
            if (ring_probe != null) begin
                ring_probe.lost = 1'b1;
                ring_probe      = null;
            end
            busy_expect.delete();
        end
        ring_reset_active = ring_blocked;

        // The master stops at the pin, and its first packet after a release
        // reaches the node at the fourth rising edge.
        resetting = !ring_rst_n || ring_cycle < ring_release_cycle + 3;

        valid_now = (ring_out_valid === 1'b1);
        seen      = ring_out_data;

        if (ring_reset_acted && $isunknown(ring_out_valid))
            fail("ring_out_valid is unknown");
        if (valid_now && $isunknown(ring_out_data))
            fail($sformatf("ring_out_data %h is unknown while ring_out_valid", ring_out_data));
        if (ring_outputs_reset && ring_reset_acted && ring_out_valid !== 1'b0)
            fail("ring_out_valid is not low while the ring node is in reset");

        // passed packets and busy answers hold their slot
        if (pass_expect.exists(ring_cycle)) begin
            if (!valid_now || seen !== pass_expect[ring_cycle])
                fail($sformatf("ring packet %h not passed on after one cycle (out valid %b data %h)",
                               pass_expect[ring_cycle], valid_now, seen));
            pass_expect.delete(ring_cycle);
            ring_passed++;
            if (ring_active != null)
                ring_active.occupied++;
        end else if (busy_expect.exists(ring_cycle)) begin
            if (!valid_now || seen !== busy_expect[ring_cycle])
                fail($sformatf("second request not answered busy in its own slot: expected %h, out valid %b data %h",
                               busy_expect[ring_cycle], valid_now, seen));
            if (ring_probe != null) begin
                ring_probe.reply    = seen;
                ring_probe.answered = 1'b1;
                ring_probe          = null;
            end
            busy_expect.delete(ring_cycle);
            if (ring_active != null)
                ring_active.occupied++;
        end else if (valid_now && !ring_blocked) begin
            if (ring_active == null)
                fail($sformatf("ring response %h with no request outstanding", seen));
            else if (seen.node != RING_NODE || seen.addr != ring_active.request.addr || seen.kind < 2'd2)
                fail($sformatf("ring response %h does not answer request %h", seen, ring_active.request));
            else begin
                int latency;
                latency = ring_cycle - ring_active.sent;
                if (latency < 5 || (!ring_active.after_reset && latency > 6 + ring_active.occupied))
                    fail($sformatf("ring response %0d edges after the request, expected 5 or 6 plus %0d taken slots",
                                   latency, ring_active.occupied));
                ring_active.reply    = seen;
                ring_active.answered = 1'b1;
                ring_active          = null;
            end
        end

        if (ring_active != null && ring_cycle - ring_active.sent > 400) begin
            fail($sformatf("ring request %h has no response after 400 ring cycles", ring_active.request));
            ring_active.lost = 1'b1;
            ring_active      = null;
        end

        // next packet
        drive_valid = 1'b0;
        drive       = {$urandom, 16'($urandom)};
        if (!resetting) begin
            if (ring_probe_request && ring_active != null && ring_active.sent + ring_probe_delay <= ring_cycle + 1) begin
                s2tlb_ring_op probe;
                probe               = new();
                probe.request.kind  = PACKET_READ;
                probe.request.node  = RING_NODE;
                probe.request.addr  = REG_CTRL;
                probe.request.data  = $urandom;
                probe.sent          = ring_cycle + 1;
                probe.probe         = 1'b1;
                drive               = probe.request;
                drive_valid         = 1'b1;
                busy_expect[ring_cycle + ring_latency] = {STATUS_BUSY, REG_CTRL, RING_NODE, PACKET_ERROR};
                ring_probe          = probe;
                ring_probe_request  = 1'b0;
            end else if (ring_active == null && ring_queue.size() > 0) begin
                ring_active             = ring_queue.pop_front();
                ring_active.sent        = ring_cycle + 1;
                ring_active.occupied    = 0;
                ring_active.after_reset = ring_first_after_reset;
                ring_first_after_reset  = 1'b0;
                drive            = ring_active.request;
                drive_valid      = 1'b1;
            end else if (chance(ring_pass_percent)) begin
                drive       = pass_packet();
                drive_valid = 1'b1;
                pass_expect[ring_cycle + ring_latency] = drive;
            end
        end
        if ((!ring_rst_n || ring_cycle < ring_release_cycle + 2) && ring_drop_probe && (ring_flood || chance(60))) begin
            if (ring_flood || chance(50)) begin
                drive = pass_packet();
                if (!ring_blocked)
                    pass_expect[ring_cycle + ring_latency] = drive;
            end else begin
                drive = {32'($urandom), 8'($urandom), RING_NODE, 2'($urandom % 2)};
            end
            drive_valid = 1'b1;
            ring_dropped++;
        end
        ring_in_valid = drive_valid;
        ring_in_data  = drive;
    endfunction

    always @(negedge ring_clk)
        if (running)
            ring_step();

    // =========================================================================
    // Test helpers
    // =========================================================================
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_serial(longint serial, int limit);
        int waited;
        waited = 0;
        while (!verdict_of_serial.exists(serial) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!verdict_of_serial.exists(serial))
            fail($sformatf("request %0d has no verdict after %0d cycles", serial, limit));
    endtask

    task automatic lookup(key_t key, output verdict_t verdict);
        longint serial;
        serial = issue(key);
        wait_serial(serial, 4000);
        verdict = verdict_of_serial.exists(serial) ? verdict_of_serial[serial] : '0;
    endtask

    // Waits until every request has its verdict and every command is done
    task automatic wait_idle(int limit);
        int waited;
        waited = 0;
        while ((outstanding.size() > 0 || request_pending || directed_requests.size() > 0
                || command_pending || command_open || command_queue.size() > 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("not idle after %0d cycles: %0d requests outstanding, command open %b",
                           limit, outstanding.size(), command_open));
    endtask

    task automatic wait_walker_empty(int limit);
        int waited;
        waited = 0;
        while (walker_jobs.size() > 0 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (walker_jobs.size() > 0)
            fail($sformatf("walker still holds %0d walks after %0d cycles", walker_jobs.size(), limit));
    endtask

    task automatic send_command(logic [1:0] op, logic [7:0] vmid, logic [10:0] sid,
                                logic [29:0] first_page, logic [29:0] last_page);
        command_t command;
        command.op         = op;
        command.vmid       = vmid;
        command.sid        = sid;
        command.first_page = first_page;
        command.last_page  = last_page;
        command.reserved   = $urandom;
        command_queue.push_back(command);
    endtask

    task automatic wait_command_accepted(int limit);
        int waited;
        waited = 0;
        while ((command_queue.size() > 0 || command_pending) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (command_queue.size() > 0 || command_pending)
            fail($sformatf("command not accepted after %0d cycles", limit));
    endtask

    task automatic wait_command_done(int limit);
        int waited;
        waited = 0;
        while ((command_queue.size() > 0 || command_pending || command_open) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (command_open || command_pending)
            fail($sformatf("no inv_done after %0d cycles", limit));
    endtask

    task automatic wait_link(int limit);
        int waited;
        waited = 0;
        while (!(link_up && dut_credits > 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!link_up)
            fail($sformatf("mis_link_up not high after %0d cycles", limit));
    endtask

    // ---------------------------------------------------------------------
    // Ring access
    // ---------------------------------------------------------------------
    task automatic ring_access(logic [1:0] kind, logic [7:0] addr, logic [31:0] data,
                               output packet_t reply, output bit lost);
        s2tlb_ring_op operation;
        int           waited;
        operation              = new();
        operation.request.kind = kind;
        operation.request.node = RING_NODE;
        operation.request.addr = addr;
        operation.request.data = data;
        ring_queue.push_back(operation);
        waited = 0;
        while (!operation.answered && !operation.lost && waited < 600) begin
            @(posedge ring_clk);
            waited++;
        end
        if (!operation.answered && !operation.lost) begin
            fail($sformatf("ring access %h not answered", operation.request));
            operation.lost = 1'b1;
        end
        reply = operation.reply;
        lost  = operation.lost;
    endtask

    task automatic ring_read(logic [7:0] addr, output logic [31:0] value);
        packet_t reply;
        bit      lost;
        ring_access(PACKET_READ, addr, $urandom, reply, lost);
        value = reply.data;
        if (lost)
            fail($sformatf("ring read of %h lost", addr));
        else if (reply.kind != PACKET_OK)
            fail($sformatf("ring read of %h answered %h", addr, reply));
    endtask

    task automatic ring_write(logic [7:0] addr, logic [31:0] value);
        packet_t reply;
        bit      lost;
        ring_access(PACKET_WRITE, addr, value, reply, lost);
        if (lost)
            fail($sformatf("ring write of %h lost", addr));
        else if (reply.kind != PACKET_OK || reply.data != value)
            fail($sformatf("ring write of %h to %h answered %h", value, addr, reply));
        if (addr >= REG_LOOKUPS && addr <= REG_ECC_UNCORRECTABLE)
            model.counter_written(addr - REG_LOOKUPS, value);
        if (addr == REG_ERRLOG)
            model.log_cleared();
        if (addr == REG_CTRL) begin
            model.cache_enabled    = value[0];
            model.counters_enabled = value[1];
        end
    endtask

    task automatic ring_expect(logic [7:0] addr, logic [31:0] expected, string what);
        logic [31:0] value;
        ring_read(addr, value);
        if (value !== expected)
            fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
    endtask

    task automatic check_counters(string what);
        for (int index = 0; index < COUNTERS; index++) begin
            logic [31:0] value;
            string       problem;
            ring_read(REG_LOOKUPS + index, value);
            problem = model.counter_check(index, value);
            if (problem != "")
                fail({what, ": ", problem});
        end
    endtask

    task automatic check_log(string what);
        logic [31:0] value;
        string       problem;
        ring_read(REG_ERRLOG, value);
        problem = model.log_check(value);
        if (problem != "")
            fail({what, ": ", problem});
    endtask

    task automatic check_status(string what);
        logic [31:0] value;
        ring_read(REG_STATUS, value);
        if (value[0] !== 1'b0)
            fail($sformatf("%s: STATUS %h shows a sweep when none is active", what, value));
        if (value[1] !== 1'b1)
            fail($sformatf("%s: STATUS %h shows the link down", what, value));
        if (value[11:4] !== 8'd0)
            fail($sformatf("%s: STATUS %h shows busy trackers with no walk open", what, value));
        if (value[16:12] != dut_credits)
            fail($sformatf("%s: STATUS %h shows %0d credits held, the walker granted %0d unused",
                           what, value, value[16:12], dut_credits));
    endtask

    // ---------------------------------------------------------------------
    // Keys
    // ---------------------------------------------------------------------
    function automatic key_t key_for_set(int set, logic [10:0] sid, logic [7:0] vmid, logic [29:0] page);
        logic [7:0] rest;
        rest = page[15:8] ^ page[23:16] ^ {2'b00, page[29:24]} ^ sid[7:0] ^ {5'b00000, sid[10:8]};
        page[7:0] = set[7:0] ^ rest;
        return make_key(sid, vmid, page);
    endfunction

    function automatic bit in_pool(key_t key);
        foreach (pool[index])
            if (pool[index] == key)
                return 1'b1;
        return 1'b0;
    endfunction

    // count keys over the given sets, with few VMIDs and streams so that commands cover several
    function automatic void build_pool(int count, int set_count, int first_set);
        pool.delete();
        while (pool.size() < count) begin
            key_t key;
            key = key_for_set((first_set + pool.size() % set_count) % SETS,
                              11'(16 + $urandom % 12), 8'(3 + $urandom % 4), 30'($urandom % 4096) << 8);
            if (!in_pool(key))
                pool.push_back(key);
        end
    endfunction

    // keys in distinct sets, so that no set ever holds more than one of them
    function automatic void build_spread_pool(int count);
        pool.delete();
        for (int index = 0; index < count; index++)
            pool.push_back(key_for_set((index * 37 + 11) % SETS, 11'(100 + index % 9),
                                       8'(40 + index % 5), 30'($urandom)));
    endfunction

    task automatic warm_pool();
        foreach (pool[index])
            void'(issue(pool[index]));
        wait_idle(20000);
    endtask

    // ---------------------------------------------------------------------
    // End of a run
    // ---------------------------------------------------------------------
    task automatic quiesce(int limit);
        client_rate = 0;
        walker_hold = 1'b0;
        sink_mode   = 0;
        wait_idle(limit);
        wait_walker_empty(limit);
        wait_cycles(40);
    endtask

    task automatic final_checks(string what);
        quiesce(20000);
        check_status(what);
        check_counters(what);
        check_log(what);
    endtask

    // =========================================================================
    // Runs
    // =========================================================================
    // ---------------------------------------------------------------------
    // workload: sustained all-hit window
    // ---------------------------------------------------------------------
    task automatic run_workload();
        real rate;

        walker_latency_low  = 2;
        walker_latency_high = 12;
        build_spread_pool(96);
        warm_pool();

        client_rate = 100;
        sink_mode   = 0;
        wait_cycles(40);

        window_accepted    = 0;
        window_cycles      = 0;
        window_latency_max = 0;
        window_verdicts    = 0;
        window_open        = 1'b1;
        wait_cycles(2200);
        window_open = 1'b0;
        client_rate = 0;
        wait_idle(2000);

        rate = 100.0 * window_accepted / window_cycles;
        if (window_accepted == window_cycles)
            $display("FIGURE lookup_rate_pct 100");
        else
            $display("FIGURE lookup_rate_pct %0.2f", rate);
        $display("FIGURE hit_latency_max_cycles %0d", window_latency_max);
        note($sformatf("window of %0d cycles: %0d lookups accepted, %0d hit verdicts",
                       window_cycles, window_accepted, window_verdicts));

        if (window_accepted != window_cycles)
            fail($sformatf("all-hit window accepted %0d lookups in %0d cycles, not one a cycle",
                           window_accepted, window_cycles));
        if (window_latency_max > 7)
            fail($sformatf("hit verdict offered %0d cycles after acceptance, more than 7", window_latency_max));
        if (window_verdicts != window_accepted)
            fail($sformatf("%0d window requests but %0d window verdicts", window_accepted, window_verdicts));

        final_checks("workload");
    endtask

    // ---------------------------------------------------------------------
    // misses: crowded sets, out-of-order walker, few then many credits
    // ---------------------------------------------------------------------
    task automatic run_misses();
        build_pool(160, 12, 7);
        client_hot_keys     = 24;
        client_hot_percent  = 50;
        walker_capacity     = 3;
        walker_latency_low  = 5;
        walker_latency_high = 150;
        client_rate         = 60;
        sink_mode           = 1;
        sink_percent        = 85;
        wait_cycles(3000);

        walker_capacity     = 15;
        walker_latency_low  = 1;
        walker_latency_high = 30;
        client_rate         = 90;
        wait_cycles(3000);

        walker_latency_low  = 0;
        walker_latency_high = 2;
        sink_mode           = 0;
        client_rate         = 100;
        wait_cycles(1500);

        client_rate = 0;
        wait_idle(4000);
        review_nine_keys();
        full_set_refills();
        final_checks("misses");
    endtask

    // ---------------------------------------------------------------------
    // faults: walk faults, ownership and stream failures, fault-entry hits
    // ---------------------------------------------------------------------
    task automatic run_faults();
        logic [31:0] value;
        verdict_t    verdict;
        longint      walks_before;

        build_pool(48, 40, 60);
        for (int index = 0; index < 32; index++) begin
            case (index / 4)
                0, 1:    model.set_fault(pool[index], 4'(1 + $urandom % 15), 2'd0);
                2, 3:    model.set_fault(pool[index], 4'd0, 2'd1);
                4, 5:    model.set_fault(pool[index], 4'd0, 2'd2);
                6:       model.set_fault(pool[index], 4'd0, 2'd3);
                default: model.set_fault(pool[index], 4'(1 + $urandom % 15), 2'd3);
            endcase
        end
        client_hot_keys     = 12;
        client_hot_percent  = 40;
        client_rate         = 70;
        sink_mode           = 1;
        sink_percent        = 90;
        walker_latency_low  = 3;
        walker_latency_high = 60;
        wait_cycles(4000);
        quiesce(6000);

        // a cached fault entry answers without a walk
        walks_before = misses_received;
        lookup(pool[8], verdict);
        lookup(pool[8], verdict);
        if (verdict.fault != FAULT_OWNERSHIP)
            fail($sformatf("ownership entry answered fault %0d", verdict.fault));
        if (misses_received - walks_before > 1)
            fail("a cached ownership entry was walked again");

        // a walk fault is never cached
        walks_before = misses_received;
        lookup(pool[0], verdict);
        lookup(pool[0], verdict);
        if (misses_received - walks_before != 2)
            fail($sformatf("two lookups of a walk-faulting key sent %0d walks, expected 2",
                           misses_received - walks_before));

        // op 2 over page 0 removes the fault entries
        send_command(2'd2, 8'd0, 11'd0, 30'd0, 30'd0);
        wait_command_done(2000);
        walks_before = misses_received;
        lookup(pool[8], verdict);
        if (misses_received - walks_before != 1)
            fail("a fault entry survived an op 2 command over page 0");

        // a fill for an id with no walk is dropped and logged
        check_log("faults before the stray fill");
        stray_fill_id      = 5;
        stray_fill_request = 1'b1;
        wait_cycles(20);
        model.log_event(model.log_word(ERROR_STRAY_FILL, 8'd0, 4'd0, 1'b0, 7'd0, 3'd5));
        check_log("stray fill");
        ring_write(REG_ERRLOG, 32'hffff_ffff);
        ring_read(REG_ERRLOG, value);
        if (value != 32'd0)
            fail($sformatf("ERRLOG reads %h after a write, expected 0", value));
        model.log_cleared();

        review_faulting_client();
        final_checks("faults");
    endtask

    // ---------------------------------------------------------------------
    // invalidate: four ops, bounds, a lookup right after inv_done
    // ---------------------------------------------------------------------
    task automatic run_invalidate();
        key_t   covered[$];
        logic [7:0]  vmid;
        logic [29:0] low_page;
        logic [29:0] high_page;

        // uncontended op 1 after a remap
        build_pool(64, 32, 0);
        walker_latency_low  = 2;
        walker_latency_high = 20;
        warm_pool();
        foreach (pool[index])
            model.remap(pool[index]);
        vmid      = key_vmid(pool[0]);
        low_page  = 30'h0;
        high_page = 30'h7_ffff;
        foreach (pool[index])
            if (key_vmid(pool[index]) == vmid && key_page(pool[index]) <= high_page)
                covered.push_back(pool[index]);
        after_done_keys.push_back(covered[0]);
        if (covered.size() > 1)
            after_done_keys.push_back(covered[1]);
        command_bound = 262;
        send_command(2'd1, vmid, 11'd0, low_page, high_page);
        wait_command_done(1000);
        wait_idle(3000);
        foreach (covered[index])
            void'(issue(covered[index]));
        wait_idle(3000);

        // op 3 contended by a full-rate hit stream
        build_spread_pool(48);
        warm_pool();
        client_rate   = 100;
        wait_cycles(20);
        sweep_offered  = 0;
        sweep_accepted = 0;
        command_bound  = 520;
        send_command(2'd3, 8'd0, 11'h7ff, 30'd0, 30'd0);
        wait_command_done(1200);
        if (sweep_accepted * 2 < sweep_offered - 4)
            fail($sformatf("lookups took %0d of %0d offered slots during a sweep, less than half",
                           sweep_accepted, sweep_offered));
        note($sformatf("sweep under lookups: %0d of %0d offered lookups accepted", sweep_accepted, sweep_offered));
        client_rate = 0;
        wait_idle(2000);

        // op 0 under full-rate hits to the last sets swept, after a remap
        pool.delete();
        for (int index = 0; index < 48; index++)
            pool.push_back(key_for_set(SETS - 1 - index % 6, 11'(400 + index), 8'd77, 30'($urandom)));
        warm_pool();
        foreach (pool[index])
            model.remap(pool[index]);
        client_rate   = 100;
        command_bound = 0;
        wait_cycles(20);
        send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
        wait_command_done(1200);
        client_rate = 0;
        wait_idle(3000);

        // every tracker busy and covered, for alternating VMID and stream bits
        stale_every_tracker(2'd1, 8'h55, 11'd0);
        stale_every_tracker(2'd1, 8'haa, 11'd0);
        stale_every_tracker(2'd3, 8'd0, 11'h555);
        stale_every_tracker(2'd3, 8'd0, 11'h2aa);

        // a fill into every set of every valid-bit group
        fill_every_set();

        // every way at both bounds of ops 1 and 2, and the fields of ops 1 and 3
        range_bounds();
        command_fields();

        // a 600-cycle walk outstanding at acceptance
        review_slow_walk_and_invalidation();

        // commands offered back to back while walks are outstanding
        review_back_to_back_op2();

        // all four ops mid-traffic, with walks outstanding at acceptance
        command_bound       = 0;
        build_pool(96, 48, 100);
        walker_latency_low  = 10;
        walker_latency_high = 300;
        request_timeout     = 6000;
        client_rate         = 60;
        sink_mode           = 1;
        sink_percent        = 90;
        for (int op = 0; op < 4; op++) begin
            key_t target;
            wait_cycles(400);
            target = pool[$urandom % pool.size()];
            for (int index = 0; index < 16; index++)
                model.remap(pool[$urandom % pool.size()]);
            model.remap(target);
            after_done_keys.push_back(target);
            case (op)
                0: send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
                1: send_command(2'd1, key_vmid(target), 11'd0, key_page(target) - 30'h800, key_page(target) + 30'h800);
                2: send_command(2'd2, 8'd0, 11'd0, 30'd0, 30'h1fff_ffff);
                3: send_command(2'd3, 8'd0, key_sid(target), 30'd0, 30'd0);
            endcase
            wait_command_done(4000);
        end
        client_rate = 0;
        final_checks("invalidate");
    endtask

    // Eight keys of one VMID or stream hold every tracker while a command that
    // covers them all is accepted, after a remap.
    task automatic stale_every_tracker(logic [1:0] op, logic [7:0] vmid, logic [10:0] sid);
        key_t   keys[$];
        longint walks_before;
        int     waited;
        for (int index = 0; index < TRACKERS; index++)
            keys.push_back(key_for_set(16 + index * 29, (op == 2'd3) ? sid : 11'(800 + index),
                                       (op == 2'd1) ? vmid : 8'(130 + index), 30'h10_0000 + 30'(index << 12)));
        walker_latency_low  = 20;
        walker_latency_high = 60;
        walker_hold         = 1'b1;
        walks_before        = misses_received;
        foreach (keys[index])
            void'(issue(keys[index]));
        waited = 0;
        while (misses_received - walks_before < TRACKERS && waited < 400) begin
            wait_cycles(1);
            waited++;
        end
        foreach (keys[index])
            model.remap(keys[index]);
        send_command(op, vmid, sid, 30'h10_0000, 30'h10_0000 + 30'((TRACKERS - 1) << 12));
        wait_command_accepted(400);
        walker_hold = 1'b0;
        wait_idle(4000);
        foreach (keys[index])
            void'(issue(keys[index]));
        wait_idle(4000);
    endtask

    // Every set takes a fill while the other sets of its group hold removed
    // entries in the way that is written. The valid bits are clocked by group
    // of 16 sets, so a set that also took the write would show its removed
    // entry again. The first set filled in a group can't show it, so the
    // positions are filled in rising order in one pass and falling in another.
    task automatic fill_every_set();
        localparam logic [10:0] SID_REMOVED = 11'h3c5;
        key_t kept[$];
        key_t removed[$];
        key_t fresh[$];
        walker_latency_low  = 1;
        walker_latency_high = 8;
        walker_capacity     = 15;

        // rest of the set clear, removed key in way 0
        for (int pass = 0; pass < 2; pass++) begin
            removed.delete();
            send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
            wait_command_done(1000);
            for (int set = 0; set < SETS; set++) begin
                removed.push_back(key_for_set(set, 11'(1000 + set % 7), 8'(140 + pass), 30'h20_0000 + 30'(set << 10)));
                void'(issue(removed[set]));
            end
            wait_idle(6000);
            send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
            wait_command_done(1000);
            fill_by_position(pass == 1, 11'd1010, 8'(142 + pass), fresh);
            expect_walks(fresh, 0, "keys written into empty sets");
            expect_walks(removed, SETS, "keys removed by op 0");
        end

        // rest of the set full, way (group mod WAYS) removed by stream
        kept.delete();
        removed.delete();
        send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
        wait_command_done(1000);
        for (int way = 0; way < ways; way++) begin
            for (int set = 0; set < SETS; set++) begin
                key_t key;
                if (way == (set / 16) % ways) begin
                    key = key_for_set(set, SID_REMOVED, 8'd144, 30'h40_0000);
                    removed.push_back(key);
                end else begin
                    key = key_for_set(set, 11'(1100 + way), 8'd144, 30'h40_0000);
                    kept.push_back(key);
                end
                void'(issue(key));
            end
            wait_idle(8000);
        end
        send_command(2'd3, 8'd0, SID_REMOVED, 30'd0, 30'd0);
        wait_command_done(1000);
        fill_by_position(1'b1, 11'd1020, 8'd145, fresh);
        expect_walks(fresh, 0, "keys written into the one free way");
        expect_walks(kept, 0, "entries beside the written way");
        expect_walks(removed, SETS, "keys removed by op 3");
    endtask

    // One new key into each set, a position of all 16 groups at a time
    task automatic fill_by_position(bit falling, logic [10:0] sid, logic [7:0] vmid, output key_t keys[$]);
        keys.delete();
        for (int step = 0; step < 16; step++) begin
            int position;
            position = falling ? 15 - step : step;
            for (int group = 0; group < SETS / 16; group++) begin
                keys.push_back(key_for_set(group * 16 + position, sid, vmid, 30'h30_0000));
                void'(issue(keys[$]));
            end
            wait_idle(2000);
        end
    endtask

    // Looks every key up once and expects the given count of walks
    task automatic expect_walks(key_t keys[$], longint walks, string what);
        longint walks_before;
        walks_before = misses_received;
        foreach (keys[index])
            void'(issue(keys[index]));
        wait_idle(3 * keys.size() + 2000);
        if (misses_received - walks_before != walks)
            fail($sformatf("%s: %0d of %0d keys walked, expected %0d", what, misses_received - walks_before,
                           keys.size(), walks));
    endtask

    // Key of a given set, page and VMID, with the stream chosen to reach the
    // set. Variants 0 to 7 give distinct keys of one page in one set.
    function automatic key_t key_in_set(int set, logic [29:0] page, logic [7:0] vmid, int variant);
        logic [7:0] fold;
        fold = page[7:0] ^ page[15:8] ^ page[23:16] ^ {2'b00, page[29:24]};
        return make_key({3'(variant), fold ^ set[7:0] ^ 8'(variant)}, vmid, page);
    endfunction

    // Bounds that end in ones or in zeros up to bit d, so that the page one
    // below or one above a bound differs from it first at bit d or at bit 0.
    // Every d from 0 to 29 is taken with both kinds at each bound, and the
    // bits above d alternate. Each range takes 12 empty sets.
    task automatic range_bounds();
        localparam logic [29:0] LOW  = 30'h1555_5555;
        localparam logic [29:0] HIGH = 30'h2aaa_aaaa;
        logic [29:0] firsts[$];
        logic [29:0] lasts[$];
        int          next_set;

        for (int d = 0; d < 30; d++) begin
            logic [29:0] bit_d;
            logic [29:0] ones;
            logic [29:0] above;
            bit_d = 30'd1 << d;
            ones  = bit_d - 30'd1;
            above = ~(ones | bit_d);

            // first ends 0 then ones, last ends 1 then zeros
            firsts.push_back((LOW & above) | ones);
            lasts.push_back((HIGH & above) | bit_d);

            // first ends 1 then zeros, last ends 0 then ones; at bit 29 one
            // bound at a time, since no higher bit keeps first below last
            if (d < 29) begin
                firsts.push_back((LOW & above) | bit_d);
                lasts.push_back((HIGH & above) | ones);
            end else begin
                firsts.push_back(bit_d);
                lasts.push_back(30'h3fff_ffff);
                firsts.push_back(30'd0);
                lasts.push_back(ones);
            end
        end

        walker_latency_low  = 1;
        walker_latency_high = 8;
        walker_capacity     = 15;
        next_set            = SETS;
        foreach (firsts[index]) begin
            if (next_set + 12 > SETS) begin
                send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
                wait_command_done(1000);
                next_set = 0;
            end
            bound_pages(firsts[index], lasts[index], next_set);
            next_set += 12;
        end
    endtask

    // Entries in every way at first - 1, first, first + 1, last - 1, last and
    // last + 1, in six sets for op 1 by input page and six for op 2 by output
    // page. Way w of row r holds page (r + w) mod 6, and its other page is
    // taken three places on, so that an op that compares the wrong page is
    // seen. The op 2 entries have another VMID, so that op 1 keeps them.
    task automatic bound_pages(logic [29:0] first, logic [29:0] last, int first_set);
        localparam logic [7:0] VMID       = 8'h5a;
        localparam logic [7:0] VMID_OTHER = 8'h5b;
        logic [29:0] pages[6];
        key_t        keys[2][$];
        pages = '{first - 30'd1, first, first + 30'd1, last - 30'd1, last, last + 30'd1};

        // the lowest invalid way is the victim, so round w fills way w
        for (int way = 0; way < ways; way++) begin
            for (int row = 0; row < 12; row++) begin
                int          op;
                logic [29:0] compared;
                logic [29:0] other;
                key_t        key;
                op       = (row < 6) ? 1 : 2;
                compared = pages[(row + way) % 6];
                other    = pages[(row + way + 3) % 6];
                key      = key_in_set(first_set + row, (op == 1) ? compared : other,
                                      (op == 1) ? VMID : VMID_OTHER, way / 6);
                model.page_of[key] = (op == 2) ? compared : other;
                keys[op - 1].push_back(key);
                void'(issue(key));
            end
            wait_idle(2000);
        end

        for (int op = 1; op <= 2; op++) begin
            send_command(2'(op), VMID, 11'd0, first, last);
            wait_command_done(1000);
            foreach (keys[op - 1][index])
                void'(issue(keys[op - 1][index]));
            wait_idle(4000);
        end
    endtask

    // Streams and VMIDs one bit away from the command's, in every way
    task automatic command_fields();
        localparam logic [7:0]  VMID = 8'h5a;
        localparam logic [10:0] SID  = 11'h4d3;
        key_t keys[$];
        walker_latency_low  = 1;
        walker_latency_high = 8;
        walker_capacity     = 15;

        send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
        wait_command_done(1000);
        for (int k = -1; k < 11; k++)
            for (int way = 0; way < ways; way++)
                keys.push_back(key_for_set(60 + k + 1, (k < 0) ? SID : SID ^ 11'(1 << k), 8'h11, 30'h4000 + 30'(way << 12)));
        for (int k = -1; k < 8; k++)
            for (int way = 0; way < ways; way++)
                keys.push_back(key_for_set(80 + k + 1, 11'(1200 + way), (k < 0) ? VMID : VMID ^ 8'(1 << k),
                                           30'h1555_5555 + 30'(way << 12)));
        foreach (keys[index])
            void'(issue(keys[index]));
        wait_idle(20000);

        send_command(2'd1, VMID, 11'd0, 30'd0, 30'h3fff_ffff);
        wait_command_done(1000);
        foreach (keys[index])
            void'(issue(keys[index]));
        wait_idle(20000);

        send_command(2'd3, 8'd0, SID, 30'd0, 30'd0);
        wait_command_done(1000);
        foreach (keys[index])
            void'(issue(keys[index]));
        wait_idle(20000);
    endtask

    // ---------------------------------------------------------------------
    // ecc: injected errors, counters and the log
    // ---------------------------------------------------------------------
    typedef struct {
        int         set;
        int         way;
        bit         macro;
        logic [6:0] syndrome;
    } corrected_entry_t;

    corrected_entry_t corrected_entries[$];

    task automatic inject(logic [2:0] target, logic [63:0] mask);
        ring_write(REG_INJECT_MASK_LO, mask[31:0]);
        ring_write(REG_INJECT_MASK_HI, mask[63:32]);
        ring_write(REG_INJECT, {29'd0, target});
    endtask

    // Expects one walk for each lookup in the list of keys
    task automatic lookup_walks(key_t key, int walks, string what);
        verdict_t verdict;
        longint   walks_before;
        walks_before = misses_received;
        lookup(key, verdict);
        if (misses_received - walks_before != walks)
            fail($sformatf("%s: lookup sent %0d walks, expected %0d", what, misses_received - walks_before, walks));
    endtask

    // Every set holds an entry while a fill into one set of its group of 16
    // carries a valid parity flip. The group's valid bits share one clock,
    // so only the set written may report the error and lose its entries.
    task automatic parity_in_every_group();
        key_t resident[$];
        for (int set = 0; set < SETS; set++) begin
            resident.push_back(key_for_set(set, 11'd520, 8'd99, 30'h9_0000));
            void'(issue(resident[set]));
        end
        wait_idle(6000);

        for (int position = 0; position < 16; position += 15) begin
            for (int group = 0; group < SETS / 16; group++) begin
                int target;
                target = group * 16 + position;
                ring_write(REG_ERRLOG, 32'd0);
                inject(3'b100, 64'd0);
                lookup_walks(key_for_set(target, 11'd521, 8'd99, 30'h9_1000), 1, "fill with a parity flip");
                model.damage_set(target);

                // The target is read last, because its parity clear rewrites
                // the stored parity of the whole group.
                for (int set = group * 16; set < group * 16 + 16; set++)
                    if (set != target)
                        lookup_walks(resident[set], 0, $sformatf("set %0d after a parity flip in set %0d", set, target));
                lookup_walks(resident[target], 1, $sformatf("set %0d after its parity flip", target));
                model.log_event(model.log_word(ERROR_PARITY, 8'(target), 4'd0, 1'b0, 7'd0, 3'd0));
                check_log($sformatf("parity flip in set %0d", target));
            end
        end
        ring_write(REG_ERRLOG, 32'd0);

        // the later cases expect their entries in way 0
        send_command(2'd3, 8'd0, 11'd520, 30'd0, 30'd0);
        wait_command_done(1000);
    endtask

    function automatic logic [31:0] corrected_log(corrected_entry_t entry);
        return model.log_word(ERROR_CORRECTED, 8'(entry.set), 4'(entry.way), entry.macro, entry.syndrome, 3'd0);
    endfunction

    task automatic run_ecc();
        key_t             key;
        logic [63:0]      mask;
        int               position;
        corrected_entry_t entry;

        walker_latency_low  = 2;
        walker_latency_high = 10;

        // Fill, invalidate and refill way 0 of one set, with the counters at
        // zero. The refills write a new data word, then a new tag word as
        // well, so that a macro that merged writes would show an error.
        key = key_for_set(10, 11'd500, 8'd90, 30'h12345);
        lookup_walks(key, 1, "first fill");
        lookup_walks(key, 0, "hit after the first fill");
        send_command(2'd3, 8'd0, 11'd500, 30'd0, 30'd0);
        wait_command_done(1000);
        model.remap(key);
        lookup_walks(key, 1, "refill after invalidation");
        lookup_walks(key, 0, "hit after the refill");
        send_command(2'd3, 8'd0, 11'd500, 30'd0, 30'd0);
        wait_command_done(1000);
        key = key_for_set(10, 11'd1234, 8'd165, 30'h2a_cb6a);
        lookup_walks(key, 1, "refill with another key");
        lookup_walks(key, 0, "hit on the other key");
        check_counters("refill of one way");
        check_log("refill of one way");

        // a parity flip on a fill into the first and the last set of every
        // group, before any entry holds a corrected word
        parity_in_every_group();

        // single error in a tag word, on an ipa_page bit
        key      = key_for_set(20, 11'd501, 8'd91, 30'h2_3456);
        position = payload_position(30);
        inject(3'b001, 64'd1 << position);
        lookup_walks(key, 1, "fill with a tag error");
        ring_expect(REG_INJECT, 32'd0, "INJECT after use");
        lookup_walks(key, 0, "hit with a corrected tag");
        entry = '{20, 0, 1'b0, {1'b1, 6'(position)}};
        corrected_entries.push_back(entry);
        model.expect_ecc(1'b0, 1);
        model.log_event(corrected_log(entry));
        check_counters("corrected tag");
        check_log("corrected tag");
        lookup_walks(key, 0, "second hit with a corrected tag");
        model.expect_ecc(1'b0, 1);
        model.log_event(corrected_log(entry));
        check_counters("second corrected tag");
        check_log("log overflow");
        ring_write(REG_ERRLOG, 32'd0);
        check_log("log cleared");

        // single error in a data word
        key = key_for_set(30, 11'd502, 8'd92, 30'h3_4567);
        inject(3'b010, 64'd1 << 40);
        lookup_walks(key, 1, "fill with a data error");
        lookup_walks(key, 0, "hit with corrected data");
        entry = '{30, 0, 1'b1, {1'b1, 6'd40}};
        corrected_entries.push_back(entry);
        model.expect_ecc(1'b0, 1);
        model.log_event(corrected_log(entry));
        check_counters("corrected data");
        check_log("corrected data");
        ring_write(REG_ERRLOG, 32'd0);

        // double error in a tag word: the way misses and is refilled
        key  = key_for_set(40, 11'd503, 8'd93, 30'h4_5678);
        mask = (64'd1 << 9) | (64'd1 << 22);
        inject(3'b001, mask);
        lookup_walks(key, 1, "fill with a double tag error");
        model.damage_set(40);
        lookup_walks(key, 1, "lookup of an uncorrectable tag");
        model.expect_ecc(1'b1, 1);
        model.log_event(model.log_word(ERROR_UNCORRECTABLE, 8'd40, 4'd0, 1'b0, secded_syndrome(mask), 3'd0));
        lookup_walks(key, 0, "hit after the refill");
        check_counters("uncorrectable tag");
        check_log("uncorrectable tag");
        ring_write(REG_ERRLOG, 32'd0);

        // double error in a data word, one flip on the overall parity bit
        key  = key_for_set(50, 11'd504, 8'd94, 30'h5_6789);
        mask = (64'd1 << 0) | (64'd1 << 33);
        inject(3'b010, mask);
        lookup_walks(key, 1, "fill with a double data error");
        model.damage_set(50);
        lookup_walks(key, 1, "lookup of uncorrectable data");
        model.expect_ecc(1'b1, 1);
        model.log_event(model.log_word(ERROR_UNCORRECTABLE, 8'd50, 4'd0, 1'b1, secded_syndrome(mask), 3'd0));
        lookup_walks(key, 0, "hit after the data refill");
        check_counters("uncorrectable data");
        check_log("uncorrectable data");
        ring_write(REG_ERRLOG, 32'd0);

        // valid-bit parity: both entries of the set are dropped
        begin
            key_t first_key;
            key_t second_key;
            first_key  = key_for_set(60, 11'd505, 8'd95, 30'h6_0001);
            second_key = key_for_set(60, 11'd506, 8'd95, 30'h6_0002);
            lookup_walks(first_key, 1, "first entry of the parity set");
            inject(3'b100, 64'd0);
            lookup_walks(second_key, 1, "second entry with a parity flip");
            model.damage_set(60);
            lookup_walks(first_key, 1, "lookup after a parity error");
            lookup_walks(second_key, 1, "second key after a parity error");
            lookup_walks(first_key, 0, "first key refilled");
            lookup_walks(second_key, 0, "second key refilled");
            model.log_event(model.log_word(ERROR_PARITY, 8'd60, 4'd0, 1'b0, 7'd0, 3'd0));
            check_counters("valid parity");
            check_log("valid parity");
            ring_write(REG_ERRLOG, 32'd0);
        end

        // a sweep read counts each set with a corrected word once
        key      = key_for_set(70, 11'd507, 8'd96, 30'h7_0000);
        position = payload_position(3);
        inject(3'b001, 64'd1 << position);
        lookup_walks(key, 1, "fill for the sweep case");
        entry = '{70, 0, 1'b0, {1'b1, 6'(position)}};
        corrected_entries.push_back(entry);
        send_command(2'd3, 8'd0, 11'd2047, 30'd0, 30'd0);
        wait_command_done(1000);
        model.expect_ecc(1'b0, corrected_entries.size());
        foreach (corrected_entries[index])
            model.log_event(corrected_log(corrected_entries[index]));
        check_counters("sweep over corrected words");
        check_log("sweep over corrected words");

        // both words of one entry corrected in one pass count once
        ring_write(REG_ERRLOG, 32'd0);
        key = key_for_set(80, 11'd508, 8'd97, 30'h8_0000);
        inject(3'b011, 64'd1 << 17);
        lookup_walks(key, 1, "fill with tag and data errors");
        lookup_walks(key, 0, "hit with both words corrected");
        model.expect_ecc(1'b0, 1);
        model.log_event(model.log_word(ERROR_CORRECTED, 8'd80, 4'd0, 1'b0, {1'b1, 6'd17}, 3'd0));
        check_counters("two corrected words in one pass");
        check_log("two corrected words in one pass");

        // A stray fill at each edge around a pass that corrects a word. The
        // holder keeps the fill while the pass error is reported, so both
        // errors reach the log, whichever comes first.
        for (int offset = -2; offset <= 10; offset++) begin
            longint      start;
            int          id;
            logic [31:0] value;
            logic [31:0] corrected_word;
            logic [31:0] stray_word;
            logic [31:0] corrected_mask;
            logic [31:0] stray_mask;
            ring_write(REG_ERRLOG, 32'd0);
            id    = (offset + 8) % 8;
            start = cycle + 12;
            script_request_key[start]       = key;
            script_stray_id[start + offset] = id;
            wait_cycles(24);
            wait_idle(2000);
            model.expect_ecc(1'b0, 1);
            ring_read(REG_ERRLOG, value);
            corrected_word = model.log_word(ERROR_CORRECTED, 8'd80, 4'd0, 1'b0, {1'b1, 6'd17}, 3'd0) | 32'h10;
            stray_word     = model.log_word(ERROR_STRAY_FILL, 8'd0, 4'd0, 1'b0, 7'd0, 3'(id)) | 32'h10;
            corrected_mask = model.log_mask(ERROR_CORRECTED) | 32'hf000_0000;
            stray_mask     = model.log_mask(ERROR_STRAY_FILL) | 32'hf000_0000;
            if (((value ^ corrected_word) & corrected_mask) != 0 && ((value ^ stray_word) & stray_mask) != 0)
                fail($sformatf("stray fill %0d edges after a corrected lookup: ERRLOG reads %h, expected %h or %h with overflow",
                               offset, value, corrected_word, stray_word));
        end
        ring_write(REG_ERRLOG, 32'd0);
        check_counters("stray fills around corrected passes");

        // a tag code word turned into another key's makes a multi-hit
        begin
            key_t        first_key;
            key_t        second_key;
            logic [63:0] swap;
            ring_write(REG_ERRLOG, 32'd0);
            first_key  = key_for_set(90, 11'd509, 8'd98, 30'hA_0001);
            second_key = key_for_set(90, 11'd510, 8'd98, 30'hA_0002);
            swap = secded_encode(tag_payload(first_key)) ^ secded_encode(tag_payload(second_key));
            lookup_walks(first_key, 1, "first key of the multi-hit set");
            inject(3'b001, swap);
            lookup_walks(second_key, 1, "second key written with the first key's tag");
            model.damage_set(90);

            // with the cache disabled no hit and no multi-hit is judged
            ring_write(REG_CTRL, 32'd2);
            lookup_walks(first_key, 1, "multi-hit key with the cache disabled");
            check_log("no multi-hit with the cache disabled");
            ring_write(REG_CTRL, 32'd3);

            lookup_walks(first_key, 1, "multi-hit lookup");
            model.log_event(model.log_word(ERROR_MULTI_HIT, 8'd90, 4'd0, 1'b0, 7'd0, 3'd0));
            check_log("multi-hit");
            lookup_walks(first_key, 0, "first key after the multi-hit");
            lookup_walks(second_key, 1, "second key after the multi-hit");
            check_counters("multi-hit");
        end

        // a core reset leaves the damaged words in the macros, which no pass may judge
        core_reset_hold = 1'b1;
        wait_cycles(10);
        core_reset_hold = 1'b0;
        wait_link(64);
        check_counters("after a core reset");
        check_log("after a core reset");
        for (int set = 10; set <= 80; set += 10) begin
            key_t other;
            other = key_for_set(set, 11'd600, 8'd99, 30'h9_0000);
            lookup_walks(other, 1, "fill over old words");
            lookup_walks(other, 0, "hit over old words");
        end
        send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
        wait_command_done(1000);
        check_counters("lookups and a sweep over old words");
        check_log("lookups and a sweep over old words");

        final_checks("ecc");
    endtask

    // ---------------------------------------------------------------------
    // backpressure: vrd_ready dropped for one cycle and longer
    // ---------------------------------------------------------------------
    task automatic run_backpressure();
        build_spread_pool(48);
        warm_pool();
        for (int index = 0; index < 24; index++)
            pool.push_back(key_for_set((index * 53 + 5) % SETS, 11'(300 + index), 8'd60, 30'($urandom)));
        walker_latency_low      = 2;
        walker_latency_high     = 30;
        client_rate             = 100;
        client_withdraw_percent = 30;

        sink_mode = 2;
        wait_cycles(1500);
        sink_mode = 4;
        wait_cycles(2000);
        sink_mode    = 1;
        sink_percent = 50;
        wait_cycles(1500);
        sink_mode = 3;
        wait_cycles(200);
        note($sformatf("%0d requests held with vrd_ready low", outstanding.size()));
        if (outstanding.size() == 0)
            fail("no request accepted while vrd_ready was held low");
        sink_mode = 0;
        final_checks("backpressure");
    endtask

    // ---------------------------------------------------------------------
    // ring: register map, reset values, busy answer, unknown address
    // ---------------------------------------------------------------------
    task automatic run_ring();
        logic [31:0] value;
        packet_t     reply;
        bit          lost;

        ring_pass_percent = 30;

        // reset values
        ring_expect(REG_ID,             model.id_value(), "ID");
        ring_expect(REG_CTRL,           32'h0000_0003, "CTRL reset value");
        ring_expect(REG_ERRLOG,         32'd0,         "ERRLOG reset value");
        ring_expect(REG_INJECT,         32'd0,         "INJECT reset value");
        ring_expect(REG_INJECT_MASK_LO, 32'd0,         "INJECT_MASK_LO reset value");
        ring_expect(REG_INJECT_MASK_HI, 32'd0,         "INJECT_MASK_HI reset value");
        check_status("after reset");
        check_counters("after reset");

        // read and write
        ring_write(REG_INJECT_MASK_LO, 32'ha5a5_5a5a);
        ring_write(REG_INJECT_MASK_HI, 32'h0f0f_f0f0);
        ring_expect(REG_INJECT_MASK_LO, 32'ha5a5_5a5a, "INJECT_MASK_LO");
        ring_expect(REG_INJECT_MASK_HI, 32'h0f0f_f0f0, "INJECT_MASK_HI");
        ring_write(REG_INJECT_MASK_LO, 32'd0);
        ring_write(REG_INJECT_MASK_HI, 32'd0);
        ring_write(REG_INJECT, 32'd7);
        ring_expect(REG_INJECT, 32'd7, "INJECT");
        ring_write(REG_INJECT, 32'd0);
        ring_expect(REG_INJECT, 32'd0, "INJECT cleared");
        for (int index = 0; index < COUNTERS; index++) begin
            logic [31:0] pattern;
            pattern = 32'ha5c3_5a3c ^ (32'h0101_0101 * index);
            ring_write(REG_LOOKUPS + index, pattern);
            ring_expect(REG_LOOKUPS + index, pattern, counter_name(index));
            ring_write(REG_LOOKUPS + index, ~pattern);
            ring_expect(REG_LOOKUPS + index, ~pattern, counter_name(index));
        end

        // read-only registers ignore writes, unused bits read 0
        ring_access(PACKET_WRITE, REG_ID, 32'h1234_5678, reply, lost);
        if (lost || reply.kind != PACKET_OK || reply.data != 32'h1234_5678)
            fail($sformatf("write to ID answered %h", reply));
        ring_expect(REG_ID, model.id_value(), "ID after a write");
        ring_access(PACKET_WRITE, REG_STATUS, 32'hffff_ffff, reply, lost);
        if (lost || reply.kind != PACKET_OK || reply.data != 32'hffff_ffff)
            fail($sformatf("write to STATUS answered %h", reply));
        check_status("STATUS after a write");
        ring_write(REG_CTRL, 32'hffff_ffff);
        ring_expect(REG_CTRL, 32'h0000_0003, "CTRL unused bits");
        ring_write(REG_INJECT, 32'hffff_fff8);
        ring_expect(REG_INJECT, 32'd0, "INJECT unused bits");

        // counting from a written value, across the wrap
        ring_write(REG_LOOKUPS, 32'hffff_fffe);
        build_spread_pool(16);
        warm_pool();
        check_counters("after traffic");

        // unknown addresses
        for (int index = 0; index < 5; index++) begin
            logic [7:0] addr;
            case (index)
                0: addr = 8'h03;
                1: addr = 8'h08;
                2: addr = 8'h19;
                3: addr = 8'h80;
                default: addr = 8'hff;
            endcase
            ring_access(PACKET_READ, addr, $urandom, reply, lost);
            if (lost || reply.kind != PACKET_ERROR || reply.data != STATUS_NO_REG)
                fail($sformatf("read of unknown address %h answered %h", addr, reply));
            ring_access(PACKET_WRITE, addr, $urandom, reply, lost);
            if (lost || reply.kind != PACKET_ERROR || reply.data != STATUS_NO_REG)
                fail($sformatf("write of unknown address %h answered %h", addr, reply));
        end

        // a second request while one is unanswered
        for (int index = 0; index < 8; index++) begin
            ring_probe_delay   = 1 + index % 4;
            ring_probe_request = 1'b1;
            ring_read(REG_ID, value);
            if (value != model.id_value())
                fail($sformatf("ID reads %h beside a busy answer", value));
            wait_cycles(20);
            if (ring_probe_request)
                fail("busy probe was never sent");
        end

        // counter enable off
        ring_write(REG_CTRL, 32'd1);
        foreach (pool[index])
            void'(issue(pool[index]));
        wait_idle(2000);
        check_counters("counters disabled");
        ring_write(REG_CTRL, 32'd3);

        // cache enable off: every lookup walks
        ring_write(REG_CTRL, 32'd2);
        for (int index = 0; index < 4; index++)
            lookup_walks(pool[index], 1, "cache disabled");
        ring_write(REG_CTRL, 32'd3);
        for (int index = 0; index < 4; index++)
            lookup_walks(pool[index], 0, "cache enabled again");

        // a log write clears it
        stray_fill_id      = 2;
        stray_fill_request = 1'b1;
        wait_cycles(20);
        model.log_event(model.log_word(ERROR_STRAY_FILL, 8'd0, 4'd0, 1'b0, 7'd0, 3'd2));
        check_log("stray fill");
        ring_write(REG_ERRLOG, 32'd1);
        check_log("log cleared by a write");

        final_checks("ring");
    endtask

    // ---------------------------------------------------------------------
    // reset_core: rst_n alone in mid-traffic
    // ---------------------------------------------------------------------
    task automatic run_reset_core();
        longint      walks_before;
        longint      serial;
        key_t        first_key;
        int          waited;
        packet_t     reply;
        bit          lost;

        build_pool(40, 20, 90);
        for (int index = 0; index < 20; index++)
            void'(issue(pool[index]));
        wait_idle(3000);

        // six walks held by the walker
        walker_hold = 1'b1;
        walks_before      = misses_received;
        for (int index = 20; index < 26; index++)
            void'(issue(pool[index]));
        waited = 0;
        while (misses_received - walks_before < 6 && waited < 500) begin
            wait_cycles(1);
            waited++;
        end
        if (misses_received - walks_before != 6)
            fail($sformatf("%0d walks in flight before the reset, expected 6", misses_received - walks_before));

        // every slot full and a sweep running
        sink_mode       = 3;
        client_rate     = 100;
        client_hot_keys = 20;
        client_hot_percent = 100;
        send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
        wait_command_accepted(500);
        waited = 0;
        while (outstanding.size() < REQUEST_SLOTS && waited < 500) begin
            wait_cycles(1);
            waited++;
        end
        note($sformatf("%0d requests outstanding, command open %b, %0d walks held",
                       outstanding.size(), command_open, walker_jobs.size()));
        ring_access(PACKET_READ, REG_STATUS, 32'd0, reply, lost);
        if (lost || reply.kind != PACKET_OK || reply.data[0] !== 1'b1 || reply.data[11:4] == 8'd0)
            fail($sformatf("STATUS %h during a sweep with walks held", reply.data));

        // reset held 30 cycles while the walker keeps sending
        fork
            begin
                packet_t write_reply;
                bit      write_lost;
                ring_access(PACKET_WRITE, REG_CTRL, 32'd3, write_reply, write_lost);
                if (!write_lost && !(write_reply.kind == PACKET_OK && write_reply.data == 32'd3)
                    && !(write_reply.kind == PACKET_ERROR && write_reply.data == STATUS_IN_RESET))
                    fail($sformatf("CTRL write across rst_n answered %h", write_reply));
            end
        join_none
        wait_cycles(2);
        walker_misbehave = 1'b1;
        junk_in_reset    = 1'b1;
        client_rate      = 0;
        core_reset_hold  = 1'b1;
        wait_cycles(30);

        // request, command and ring access in the first cycle after release
        walker_hold      = 1'b0;
        sink_mode        = 0;
        first_key        = pool[30];
        serial           = issue(first_key);
        send_command(2'd3, 8'd0, 11'd2047, 30'd0, 30'd0);
        core_reset_hold  = 1'b0;
        @(negedge clk);
        walker_misbehave = 1'b0;
        junk_in_reset    = 1'b0;
        ring_access(PACKET_READ, REG_CTRL, 32'd0, reply, lost);
        if (lost || reply.kind != PACKET_OK || reply.data != 32'd3)
            fail($sformatf("CTRL read sent in the first cycle after rst_n release answered %h", reply));
        wait_serial(serial, 2000);
        wait_command_done(2000);

        // traffic again
        client_hot_keys = 0;
        client_rate     = 70;
        wait_cycles(1500);
        client_rate = 0;
        wait_idle(4000);

        // a ring access that the ring side sees during a core reset
        core_reset_hold = 1'b1;
        wait_cycles(20);
        ring_access(PACKET_READ, REG_LOOKUPS, 32'd0, reply, lost);
        if (lost || reply.kind != PACKET_ERROR || reply.data != STATUS_IN_RESET)
            fail($sformatf("ring read during a core reset answered %h, expected status 1", reply));
        ring_access(PACKET_WRITE, 8'h19, 32'd5, reply, lost);
        if (lost || reply.kind != PACKET_ERROR || reply.data != STATUS_IN_RESET)
            fail($sformatf("unknown address during a core reset answered %h, expected status 1", reply));
        wait_cycles(10);
        core_reset_hold = 1'b0;
        wait_link(64);
        client_rate = 50;
        wait_cycles(300);
        client_rate = 0;
        wait_idle(4000);

        scan_mode_resets();
        final_checks("reset_core");
    endtask

    // With scan_mode high each reset pin acts at the first edge after it
    // falls, one edge earlier than in func mode. The edge checks of both
    // domains follow scan_mode; the direct checks below make sure that the
    // outputs were high up to that edge, so the case cannot pass idle.
    task automatic scan_mode_resets();
        int pass_percent;

        wait_link(64);
        wait_cycles(8);
        scan_mode = 1'b1;
        wait_cycles(4);

        // core: idle, so the readies and the link are high up to the pin
        if (req_ready !== 1'b1 || inv_ready !== 1'b1 || mis_link_up !== 1'b1)
            fail($sformatf("scan-mode reset: req_ready %b, inv_ready %b, mis_link_up %b before the pin falls",
                           req_ready, inv_ready, mis_link_up));
        core_reset_hold = 1'b1;
        @(posedge clk);
        #(period_ns / 4.0);
        if (req_ready !== 1'b0 || inv_ready !== 1'b0 || mis_link_up !== 1'b0)
            fail($sformatf("scan-mode reset: req_ready %b, inv_ready %b, mis_link_up %b after the first edge in reset",
                           req_ready, inv_ready, mis_link_up));
        wait_cycles(6);
        core_reset_hold = 1'b0;
        wait_link(64);

        // ring: a packet to pass arrives at every edge
        pass_percent      = ring_pass_percent;
        ring_pass_percent = 100;
        ring_drop_probe   = 1'b1;
        ring_flood        = 1'b1;
        repeat (4) @(posedge ring_clk);
        if (ring_out_valid !== 1'b1)
            fail("scan-mode reset: ring_out_valid low with a packet passing every cycle");
        ring_reset_hold = 1'b1;
        @(posedge ring_clk);
        #(ring_period_ns / 4.0);
        if (ring_out_valid !== 1'b0)
            fail("scan-mode reset: ring_out_valid high after the first ring_clk edge in reset");
        repeat (5) @(posedge ring_clk);
        ring_reset_hold = 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_drop_probe   = 1'b0;
        ring_flood        = 1'b0;
        ring_pass_percent = pass_percent;
        repeat (4) @(posedge ring_clk);

        scan_mode = 1'b0;
        wait_cycles(4);
        ring_expect(REG_ID, model.id_value(), "ID after the scan-mode resets");
    endtask

    // ---------------------------------------------------------------------
    // reset_ring: ring_rst_n alone in mid-access while lookups go on
    // ---------------------------------------------------------------------
    task automatic run_reset_ring();
        logic [31:0] value;
        packet_t     reply;
        bit          lost;

        build_spread_pool(32);
        client_rate       = 70;
        sink_mode         = 1;
        sink_percent      = 90;
        ring_pass_percent = 20;
        wait_cycles(300);

        for (int round = 0; round < 3; round++) begin
            fork
                begin
                    packet_t early_reply;
                    bit      early_lost;
                    ring_access(PACKET_READ, REG_LOOKUPS, 32'd0, early_reply, early_lost);
                    if (!early_lost && early_reply.kind != PACKET_OK)
                        fail($sformatf("ring read before ring_rst_n answered %h", early_reply));
                end
            join_none
            repeat (1 + round) @(posedge ring_clk);
            ring_drop_probe = 1'b1;
            ring_reset_hold = 1'b1;
            repeat (6) @(posedge ring_clk);
            ring_reset_hold = 1'b0;
            ring_access(PACKET_READ, REG_ID, 32'd0, reply, lost);
            if (lost || reply.kind != PACKET_OK || reply.data != model.id_value())
                fail($sformatf("ID read in the first ring cycle after ring_rst_n answered %h", reply));
            ring_drop_probe = 1'b0;
            wait_cycles(200);
        end

        client_rate = 0;
        final_checks("reset_ring");
    endtask

    // ---------------------------------------------------------------------
    // review: directed cases of the design review
    // ---------------------------------------------------------------------
    longint fill_on_accept;

    task automatic review_fill_on_every_acceptance();
        build_pool(220, 110, 3);
        walker_capacity     = 15;
        walker_latency_low  = 0;
        walker_latency_high = 3;
        client_rate         = 100;
        sink_mode           = 0;
        fill_on_accept      = 0;
        fork
            begin
                repeat (1500) begin
                    @(negedge clk);
                    #0.01;
                    if (fil_valid && req_valid && req_ready === 1'b1)
                        fill_on_accept++;
                end
            end
        join_none
        wait_cycles(300);
        send_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0);
        wait_cycles(1200);
        client_rate = 0;
        wait_idle(4000);
        note($sformatf("%0d acceptance edges with a fill", fill_on_accept));
        if (fill_on_accept < 100)
            fail($sformatf("only %0d acceptance edges carried a fill", fill_on_accept));
    endtask

    // A full set takes each new key in a random victim way, and the new key
    // must hit at once
    task automatic full_set_refills();
        key_t keys[$];
        walker_latency_low  = 2;
        walker_latency_high = 10;
        for (int index = 0; index < ways + 16; index++)
            keys.push_back(key_for_set(150, 11'(1300 + index), 8'd150, 30'h50_0000 + 30'(index << 9)));
        for (int index = 0; index < ways; index++)
            lookup_walks(keys[index], 1, "filling a set");
        for (int index = 0; index < ways; index++)
            lookup_walks(keys[index], 0, "hit in a full set");
        for (int index = ways; index < ways + 16; index++) begin
            lookup_walks(keys[index], 1, "fill into a full set");
            lookup_walks(keys[index], 0, "hit right after a fill into a full set");
        end

        // one key, then a burst of WAYS more whose fill writes follow closely
        for (int round = 0; round < 4; round++) begin
            keys.delete();
            for (int index = 0; index <= ways; index++)
                keys.push_back(key_for_set(160 + round, 11'(1400 + index), 8'd151, 30'h60_0000 + 30'(index << 9)));
            walker_latency_low  = 1;
            walker_latency_high = 8;
            lookup_walks(keys[0], 1, "first key of a burst set");
            for (int index = 1; index <= ways; index++)
                void'(issue(keys[index]));
            wait_idle(2000);
            for (int index = 1; index <= ways; index++)
                void'(issue(keys[index]));
            wait_idle(2000);
        end
    endtask

    task automatic review_nine_keys();
        longint walks_before;
        key_t   ninth;
        build_pool(9, 9, 180);
        walker_latency_low  = 2;
        walker_latency_high = 10;
        walker_hold         = 1'b1;
        walks_before              = misses_received;
        for (int index = 0; index < 8; index++)
            void'(issue(pool[index]));
        wait_cycles(60);
        ninth = pool[8];
        for (int index = 0; index < 4; index++)
            void'(issue(ninth));
        wait_cycles(60);
        if (misses_received - walks_before != 8)
            fail($sformatf("%0d walks with eight trackers busy, expected 8", misses_received - walks_before));
        begin
            logic [31:0] status;
            ring_read(REG_STATUS, status);
            if (status[11:4] != 8'hff || status[16:12] != dut_credits || status[1:0] != 2'b10)
                fail($sformatf("STATUS %h with eight walks held and %0d credits unused", status, dut_credits));
        end
        walker_hold = 1'b0;
        wait_idle(3000);
        if (misses_received - walks_before != 9)
            fail($sformatf("nine keys took %0d walks, expected 9", misses_received - walks_before));
    endtask

    task automatic review_slow_walk_and_invalidation();
        key_t        key;
        longint      serial;
        longint      after;
        verdict_t    verdict;

        key = key_for_set(200, 11'd700, 8'd120, 30'h1_2000);
        check_requeue_hold  = 1'b1;
        walker_latency_low  = 600;
        walker_latency_high = 600;
        request_timeout     = 3000;
        serial = issue(key);
        wait_cycles(30);
        model.remap(key);
        after_done_keys.push_back(key);
        command_bound = 262;
        send_command(2'd1, 8'd120, 11'd0, key_page(key), key_page(key));
        wait_command_done(1000);
        command_bound = 0;
        after = serial_counter;
        wait_idle(3000);
        verdict = verdict_of_serial[after];
        if (verdict.pa_page != model.walk_result(key).pa_page)
            fail($sformatf("lookup after inv_done returned page %h, the new translation is %h",
                           verdict.pa_page, model.walk_result(key).pa_page));
        check_requeue_hold  = 1'b0;
        walker_latency_low  = 2;
        walker_latency_high = 20;
        wait_walker_empty(2000);
    endtask

    task automatic review_faulting_client();
        key_t     key;
        verdict_t verdict;
        longint   done_at;
        int       waited;
        bit       translated;

        key = key_for_set(210, 11'd710, 8'd121, 30'h2_2000);
        model.set_fault(key, 4'd9, 2'd0);
        walker_latency_low  = 20;
        walker_latency_high = 60;
        for (int round = 0; round < 5; round++) begin
            for (int index = 0; index < 3; index++)
                void'(issue(key));
            wait_idle(2000);
        end

        // the walker now translates it; the retries go on across an op 1
        model.set_fault(key, 4'd0, 2'd0);
        model.remap(key);
        for (int index = 0; index < 3; index++)
            void'(issue(key));
        send_command(2'd1, 8'd121, 11'd0, key_page(key), key_page(key));
        wait_command_done(2000);
        done_at    = cycle;
        translated = 1'b0;
        waited     = 0;
        while (!translated && waited < 20) begin
            lookup(key, verdict);
            translated = (verdict.fault == 5'd0);
            waited++;
        end
        if (!translated || cycle - done_at > 400)
            fail($sformatf("no translation for the key %0d cycles after inv_done", cycle - done_at));
        wait_idle(2000);
    endtask

    task automatic review_miss_under_hits();
        key_t   cold;
        longint serial;
        build_spread_pool(32);
        warm_pool();
        walker_latency_low  = 20;
        walker_latency_high = 20;
        client_rate         = 100;
        wait_cycles(100);
        cold   = key_for_set(220, 11'd720, 8'd122, 30'h3_3000);
        serial = issue_first(cold);
        wait_serial(serial, 400);
        if (verdict_cycle_of_serial.exists(serial)
            && verdict_cycle_of_serial[serial] - accept_cycle_of_serial[serial] > 20 + 64)
            fail($sformatf("miss under a full-rate hit stream took %0d cycles",
                           verdict_cycle_of_serial[serial] - accept_cycle_of_serial[serial]));
        client_rate = 0;
        wait_idle(2000);
    endtask

    task automatic review_back_to_back_op2();
        longint walks_before;
        build_pool(6, 6, 230);
        check_requeue_hold  = 1'b1;
        walker_latency_low  = 250;
        walker_latency_high = 350;
        request_timeout     = 6000;
        walks_before              = misses_received;
        foreach (pool[index])
            void'(issue(pool[index]));
        wait_cycles(40);
        for (int index = 0; index < 4; index++)
            send_command(2'd2, 8'd0, 11'd0, 30'($urandom), 30'h3fff_ffff);
        wait_idle(8000);
        check_requeue_hold  = 1'b0;
        walker_latency_low  = 2;
        walker_latency_high = 20;
    endtask

    task automatic run_review();
        review_fill_on_every_acceptance();
        review_nine_keys();
        review_slow_walk_and_invalidation();
        review_faulting_client();
        review_miss_under_hits();
        review_back_to_back_op2();
        final_checks("review");
    endtask

    // ---------------------------------------------------------------------
    // random: constrained-random mix
    // ---------------------------------------------------------------------
    task automatic run_random();
        bit stray_logged;
        stray_logged = 1'b0;
        build_pool(random_range(40, 200), random_range(8, 64), random_range(0, 255));
        for (int index = 0; index < pool.size() / 8; index++) begin
            int pick;
            pick = $urandom % pool.size();
            model.set_fault(pool[pick], chance(50) ? 4'(1 + $urandom % 15) : 4'd0, 2'($urandom));
        end
        client_withdraw_percent  = random_range(0, 20);
        command_withdraw_percent = random_range(0, 10);
        client_hot_keys    = random_range(4, 32);
        client_hot_percent = random_range(0, 80);
        walker_capacity    = random_range(2, 15);
        ring_pass_percent  = 20;
        request_timeout    = 6000;

        for (int phase = 0; phase < 16; phase++) begin
            client_rate         = random_range(30, 100);
            sink_mode           = chance(50) ? 1 : random_range(0, 4);
            sink_percent        = random_range(40, 100);
            if (sink_mode == 3)
                sink_mode = 2;
            walker_latency_low  = random_range(0, 20);
            walker_latency_high = walker_latency_low + random_range(0, 200);
            if (chance(40))
                for (int index = 0; index < 8; index++)
                    model.remap(pool[$urandom % pool.size()]);
            if (chance(50)) begin
                key_t target;
                target = pool[$urandom % pool.size()];
                send_command(2'($urandom), key_vmid(target), key_sid(target),
                             key_page(target) - 30'($urandom % 4096), key_page(target) + 30'($urandom % 4096));
            end
            if (chance(15) && !stray_fill_request) begin
                int id;
                id = $urandom % 8;
                if (!id_open(id)) begin
                    stray_fill_id      = id;
                    stray_fill_request = 1'b1;
                    wait_cycles(2);
                    if (!stray_fill_request)
                        model.log_event(model.log_word(ERROR_STRAY_FILL, 8'd0, 4'd0, 1'b0, 7'd0, 3'(id)));
                    else
                        stray_fill_request = 1'b0;
                end
            end
            wait_cycles(500);
        end
        client_rate = 0;
        final_checks("random");
    endtask

    // ---------------------------------------------------------------------
    // traces: counterexamples of the protocol models
    // ---------------------------------------------------------------------
    int trace_set;

    // A key in a set that no earlier trace used
    function automatic key_t trace_key(logic [7:0] vmid);
        trace_set = (trace_set + 7) % SETS;
        return key_for_set(trace_set, 11'(1500 + trace_set), vmid, 30'h70_0000 + 30'(trace_set << 11));
    endfunction

    function automatic command_t make_command(logic [1:0] op, logic [7:0] vmid, logic [10:0] sid,
                                              logic [29:0] first_page, logic [29:0] last_page);
        command_t command;
        command.op         = op;
        command.vmid       = vmid;
        command.sid        = sid;
        command.first_page = first_page;
        command.last_page  = last_page;
        command.reserved   = '0;
        return command;
    endfunction

    // Starts one walk of a new key and holds it in the walker
    task automatic start_held_walk(key_t key);
        longint walks_before;
        int     waited;
        walker_hold  = 1'b1;
        walks_before = misses_received;
        void'(issue(key));
        waited = 0;
        while (misses_received == walks_before && waited < 200) begin
            wait_cycles(1);
            waited++;
        end
        if (misses_received == walks_before)
            fail($sformatf("no walk for key %h", key));
    endtask

    // An op 2 range that holds no page of the key's translations
    function automatic command_t op2_off(key_t key);
        logic [29:0] page;
        page = model.walk_result(key).pa_page;
        return make_command(2'd2, 8'd0, 11'd0, page + 30'd1, page + 30'd1);
    endfunction

    // Looks a key up a few times, one at a time; a second way for the key
    // shows as a multi-hit in the log and as a walk of a cached key
    task automatic settle(key_t key);
        verdict_t verdict;
        for (int index = 0; index < 3; index++)
            lookup(key, verdict);
    endtask

    // A1 and B5: a second request of the key reaches the array as the fill
    // arrives, and an op 2 off the key's page is accepted around the fill
    // write, after a remap
    task automatic trace_stale_write(bit with_command, int fill_offset, int command_offset);
        key_t   key;
        longint base;
        longint walks_before;
        key = trace_key(8'd160);
        start_held_walk(key);
        if (with_command)
            model.remap(key);
        walks_before = misses_received;
        base = cycle + 12;
        script_request_key[base]        = key;
        script_fill_key[base + fill_offset] = key;
        if (with_command)
            script_command[base + fill_offset + command_offset] = op2_off(key);
        wait_cycles(24);
        walker_hold = 1'b0;
        wait_cycles(16);
        wait_idle(3000);
        if (!with_command && misses_received != walks_before)
            fail($sformatf("key walked again with a request %0d edges before its fill", fill_offset));
        settle(key);
    endtask

    // B1: the fill is written and an op 0 or op 2 comes before the replay
    task automatic trace_sent_back(logic [1:0] op, int command_offset);
        key_t   key;
        longint base;
        key = trace_key(8'd161);
        start_held_walk(key);
        model.remap(key);
        base = cycle + 12;
        script_fill_key[base] = key;
        script_command[base + command_offset] =
            (op == 2'd0) ? make_command(2'd0, 8'd0, 11'd0, 30'd0, 30'd0) : op2_off(key);
        wait_cycles(24);
        walker_hold = 1'b0;
        for (int index = 0; index < 8; index++) begin
            wait_cycles(30);
            void'(issue(key));
        end
        wait_idle(3000);
        settle(key);
    endtask

    // B2: op 2 commands offered back to back, a walker slower than a sweep;
    // the second is taken only once the sent-back request has its verdict
    task automatic trace_requeue_hold(int command_offset);
        key_t   key;
        longint base;
        longint serial;
        longint second;
        longint accepted_before;
        int     waited;
        key = trace_key(8'd162);
        start_held_walk(key);
        serial = serial_counter;
        base   = cycle + 12;
        script_fill_key[base] = key;
        script_command[base + command_offset] = op2_off(key);
        walker_latency_low  = 300;
        walker_latency_high = 300;
        request_timeout     = 4000;
        wait_cycles(command_offset + 14);
        walker_hold = 1'b0;
        accepted_before = commands_accepted;
        for (int index = 0; index < 3; index++)
            command_queue.push_back(op2_off(key));
        waited = 0;
        while (commands_accepted == accepted_before && waited < 3000) begin
            wait_cycles(1);
            waited++;
        end
        second = command_accept_stamp;
        wait_idle(6000);
        if (!verdict_of_serial.exists(serial))
            fail("the sent-back request has no verdict");
        else if (second < offer_cycle_of_serial[serial] - 1)
            fail($sformatf("second op 2 accepted at %0d, before the sent-back request's verdict at %0d",
                           second, offer_cycle_of_serial[serial]));
        walker_latency_low  = 2;
        walker_latency_high = 12;
    endtask

    // B3: after a core reset the walker answers a reused id with a walk from
    // before the reset; the fill checker must fire
    task automatic trace_old_fill();
        key_t old_key;
        key_t new_key;
        old_key = trace_key(8'd163);
        new_key = trace_key(8'd163);
        core_reset_hold = 1'b1;
        wait_cycles(8);
        core_reset_hold = 1'b0;
        wait_link(64);
        start_held_walk(old_key);
        core_reset_hold = 1'b1;
        wait_cycles(8);
        core_reset_hold = 1'b0;
        wait_link(64);
        walker_replay_old   = 1'b1;
        fill_check_expected = 1'b1;
        start_held_walk(new_key);
        walker_hold = 1'b0;
        wait_idle(2000);
        if (fill_check_fired != 1)
            fail("the walker fill check did not fire on a fill from before the reset");
        walker_replay_old   = 1'b0;
        fill_check_expected = 1'b0;
        walker_cancelled.delete();
    endtask

    // B4: two requests of a new key on nearby edges walk it once
    task automatic trace_two_misses(int gap);
        key_t   key;
        longint base;
        longint walks_before;
        key = trace_key(8'd164);
        walks_before = misses_received;
        base = cycle + 12;
        script_request_key[base]           = key;
        script_request_key[base + 1 + gap] = key;
        wait_cycles(20 + gap);
        wait_idle(2000);
        if (misses_received - walks_before != 1)
            fail($sformatf("two requests %0d edges apart walked a new key %0d times",
                           1 + gap, misses_received - walks_before));
    endtask

    // B6: a walk fault closes the tracker, so a request near the fill walks again
    task automatic trace_fault_reopen(int request_offset);
        key_t   key;
        longint base;
        key = trace_key(8'd165);
        model.set_fault(key, 4'd6, 2'd0);
        start_held_walk(key);
        base = cycle + 12;
        script_fill_key[base] = key;
        script_request_key[base + request_offset] = key;
        wait_cycles(24);
        walker_hold = 1'b0;
        wait_cycles(6);
        wait_idle(2000);
    endtask

    // C3: a tracker is released in the cycle a request starts to wait for one
    task automatic trace_wake_up(int request_offset);
        key_t   keys[$];
        key_t   last;
        longint base;
        longint walks_before;
        for (int index = 0; index < TRACKERS; index++)
            keys.push_back(trace_key(8'd166));
        last = trace_key(8'd166);
        walker_hold  = 1'b1;
        walks_before = misses_received;
        foreach (keys[index])
            void'(issue(keys[index]));
        for (int waited = 0; waited < 400 && misses_received - walks_before < TRACKERS; waited++)
            wait_cycles(1);
        base = cycle + 12;
        script_fill_key[base] = keys[0];
        script_request_key[base + request_offset] = last;
        wait_cycles(30);
        walker_hold = 1'b0;
        wait_idle(3000);
        if (misses_received - walks_before != TRACKERS + 1)
            fail($sformatf("nine keys took %0d walks around a release", misses_received - walks_before));
    endtask

    task automatic run_traces();
        walker_latency_low  = 2;
        walker_latency_high = 12;
        walker_capacity     = 15;
        trace_set           = 3;

        for (int fill_offset = -2; fill_offset <= 4; fill_offset++)
            for (int command_offset = 0; command_offset <= 3; command_offset++)
                trace_stale_write(1'b1, fill_offset, command_offset);
        for (int fill_offset = -3; fill_offset <= 6; fill_offset++)
            trace_stale_write(1'b0, fill_offset, 0);
        for (int command_offset = 1; command_offset <= 6; command_offset++) begin
            trace_sent_back(2'd0, command_offset);
            trace_sent_back(2'd2, command_offset);
        end
        for (int command_offset = 0; command_offset <= 2; command_offset++)
            trace_requeue_hold(command_offset);
        for (int gap = 0; gap <= 4; gap++)
            trace_two_misses(gap);
        for (int request_offset = -2; request_offset <= 3; request_offset++)
            trace_fault_reopen(request_offset);
        for (int request_offset = -4; request_offset <= 6; request_offset++)
            trace_wake_up(request_offset);
        trace_old_fill();
        final_checks("traces");
    endtask

    // ---------------------------------------------------------------------
    // Run selection
    // ---------------------------------------------------------------------
    task automatic run_test();
        case (test_name)
            "workload":     begin run_limit =  12000; run_workload();     end
            "misses":       begin run_limit =  16000; run_misses();       end
            "faults":       begin run_limit =  16000; run_faults();       end
            "invalidate":   begin run_limit = 160000; run_invalidate();   end
            "ecc":          begin run_limit =  45000; run_ecc();          end
            "backpressure": begin run_limit =  14000; run_backpressure(); end
            "ring":         begin run_limit =  30000; run_ring();         end
            "reset_core":   begin run_limit =  14000; run_reset_core();   end
            "reset_ring":   begin run_limit =  14000; run_reset_ring();   end
            "review":       begin run_limit =  30000; run_review();       end
            "random":       begin run_limit =  24000; run_random();       end
            "traces":       begin run_limit =  60000; run_traces();       end
            default:        fail($sformatf("unknown run %s", test_name));
        endcase
    endtask

    // =========================================================================
    // Start
    // =========================================================================
    initial begin
        running          = 1'b0;
        clk              = 1'b0;
        ring_clk         = 1'b0;
        rst_n            = 1'b0;
        ring_rst_n       = 1'b0;
        scan_mode        = 1'b0;
        req_valid        = 1'b0;
        req_data         = '0;
        vrd_ready        = 1'b0;
        mis_credit       = 1'b0;
        fil_valid        = 1'b0;
        fil_data         = '0;
        inv_valid        = 1'b0;
        inv_data         = '0;
        ring_in_valid    = 1'b0;
        ring_in_data     = '0;
        cycle            = 0;
        ring_cycle       = 0;
        errors           = 0;
        ways             = 8;
        run_limit        = 100000;

        core_reset_hold    = 1'b1;
        core_reset_edges   = 0;
        core_release_stamp = 0;
        core_reset_acted   = 1'b0;
        link_seen          = 1'b0;
        core_pin           = '0;
        core_blocked       = 1'b1;
        core_outputs_reset = 1'b1;
        core_reset_active  = 1'b0;

        foreach (tag_busy[index])
            tag_busy[index] = 1'b0;
        client_rate        = 0;
        client_hot_percent = 0;
        client_hot_keys    = 0;
        request_pending    = 1'b0;
        request_current    = '0;
        request_serial     = 0;
        serial_counter     = 0;
        accepted_count     = 0;
        request_timeout    = 3000;
        request_timeout_reported = -1;
        client_withdraw_percent  = 0;
        request_directed         = 1'b0;
        junk_in_reset            = 1'b0;
        last_hit_accept          = 0;
        command_withdraw_percent = 0;
        check_requeue_hold       = 1'b0;
        command_since_reset      = 1'b0;
        ring_release_cycle       = 0;
        ring_drop_probe          = 1'b0;
        ring_flood               = 1'b0;
        ring_pin                 = '0;
        ring_blocked             = 1'b1;
        ring_outputs_reset       = 1'b1;
        ring_reset_active        = 1'b0;
        ring_first_after_reset   = 1'b0;
        ring_dropped             = 0;
        window_open        = 1'b0;
        window_accepted    = 0;
        window_cycles      = 0;
        window_latency_max = 0;
        window_verdicts    = 0;

        sink_mode             = 0;
        sink_percent          = 100;
        sink_ready_all_window = 1'b1;
        verdict_held          = 1'b0;
        verdict_last          = '0;
        verdict_offered       = 1'b0;
        verdict_offered_last  = '0;
        verdict_count         = 0;

        walker_capacity     = 8;
        walker_latency_low  = 4;
        walker_latency_high = 40;
        walker_hold         = 1'b0;
        walker_misbehave    = 1'b0;
        walker_fill_percent = 100;
        dut_credits         = 0;
        misses_received     = 0;
        fills_sent          = 0;
        link_up             = 1'b0;
        stray_fill_request  = 1'b0;
        stray_fill_id       = 0;
        for (int id = 0; id < 8; id++) begin
            open_since_rise[id] = 1'b0;
            open_key[id]        = '0;
        end
        walker_replay_old   = 1'b0;
        fill_check_expected = 1'b0;
        fill_check_fired    = 0;

        command_pending      = 1'b0;
        command_current      = '0;
        command_open         = 1'b0;
        command_accept_stamp = 0;
        commands_done        = 0;
        commands_accepted    = 0;
        command_bound        = 0;
        command_ready_all    = 1'b0;
        done_last            = 1'b0;
        sweep_offered        = 0;
        sweep_accepted       = 0;

        ring_active        = null;
        ring_probe         = null;
        ring_reset_hold    = 1'b1;
        ring_reset_edges   = 0;
        ring_reset_acted   = 1'b0;
        ring_pass_percent  = 0;
        ring_latency       = 1;
        ring_probe_request = 1'b0;
        ring_probe_delay   = 1;
        ring_passed        = 0;

        verbose = $test$plusargs("verbose");
        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        period_ns = 0.8888;
        void'($value$plusargs("period_ns=%f", period_ns));
        ring_period_ns = 5.0;

        void'($urandom(seed));
        model = new(ways, 32'h5a17_0000 ^ seed);

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(ring_period_ns * 0.37);
                forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
            end
        join_none

        running = 1'b1;
        note($sformatf("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));

        // first reset, both domains, with three ring_clk edges
        wait_cycles(20);
        ring_reset_hold = 1'b0;
        wait_cycles(4);
        core_reset_hold = 1'b0;
        wait_link(64);

        // WAYS from the ID register
        begin
            logic [31:0] identity;
            ring_read(REG_ID, identity);
            if (identity[31:8] != 24'h5332_01 || identity[7:0] < 7 || identity[7:0] > 10)
                fail($sformatf("ID reads %h", identity));
            ways       = identity[7:0];
            model.ways = ways;
        end

        run_test();

        if (errors == 0) begin
            note($sformatf("%0d requests, %0d verdicts, %0d misses, %0d fills, %0d commands, %0d ring packets passed",
                           accepted_count, verdict_count, misses_received, fills_sent, commands_done, ring_passed));
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
