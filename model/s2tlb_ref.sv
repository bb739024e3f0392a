// -----------------------------------------------------------------------------
// s2tlb_ref.sv  Transaction-level reference model of the s2tlb block
// -----------------------------------------------------------------------------
package s2tlb_ref_pkg;

    // =========================================================================
    // Message layouts
    // =========================================================================
    // Packed structures list fields from the most significant bit down.

    typedef struct packed {
        logic [1:0]  reserved;
        logic [9:0]  tag;
        logic [7:0]  s1_attr;
        logic [2:0]  s1_perm;
        logic [29:0] ipa_page;
        logic [7:0]  vmid;
        logic [10:0] sid;
    } request_t;

    typedef struct packed {
        logic [9:0]  tag;
        logic [4:0]  fault;
        logic [7:0]  attr;
        logic [2:0]  perm;
        logic [29:0] pa_page;
    } verdict_t;

    typedef struct packed {
        logic [29:0] ipa_page;
        logic [7:0]  vmid;
        logic [10:0] sid;
        logic [2:0]  id;
    } miss_t;

    typedef struct packed {
        logic [7:0]  stream_owner;
        logic [7:0]  granule_owner;
        logic [7:0]  s2_attr;
        logic [2:0]  s2_perm;
        logic [29:0] pa_page;
        logic [3:0]  walk_fault;
        logic [2:0]  id;
    } fill_t;

    typedef struct packed {
        logic [14:0] reserved;
        logic [29:0] last_page;
        logic [29:0] first_page;
        logic [10:0] sid;
        logic [7:0]  vmid;
        logic [1:0]  op;
    } command_t;

    typedef struct packed {
        logic [31:0] data;
        logic [7:0]  addr;
        logic [5:0]  node;
        logic [1:0]  kind;
    } packet_t;

    // The lookup key is the low 49 bits of the request, sid first
    typedef logic [48:0] key_t;

    function automatic key_t make_key(logic [10:0] sid, logic [7:0] vmid, logic [29:0] ipa_page);
        return {ipa_page, vmid, sid};
    endfunction

    function automatic logic [10:0] key_sid(key_t key);
        return key[10:0];
    endfunction

    function automatic logic [7:0] key_vmid(key_t key);
        return key[18:11];
    endfunction

    function automatic logic [29:0] key_page(key_t key);
        return key[48:19];
    endfunction

    // =========================================================================
    // Constants
    // =========================================================================
    localparam int SETS            = 256;
    localparam int TRACKERS        = 8;
    localparam int REQUEST_SLOTS   = 16;
    localparam int CREDITS_MAX     = 15;

    localparam logic [1:0] PACKET_READ     = 2'd0;
    localparam logic [1:0] PACKET_WRITE    = 2'd1;
    localparam logic [1:0] PACKET_OK       = 2'd2;
    localparam logic [1:0] PACKET_ERROR    = 2'd3;

    localparam logic [31:0] STATUS_IN_RESET  = 32'd1;
    localparam logic [31:0] STATUS_BUSY      = 32'd2;
    localparam logic [31:0] STATUS_NO_REG    = 32'd3;

    // Register addresses
    localparam logic [7:0] REG_ID                = 8'h00;
    localparam logic [7:0] REG_CTRL              = 8'h01;
    localparam logic [7:0] REG_STATUS            = 8'h02;
    localparam logic [7:0] REG_ERRLOG            = 8'h04;
    localparam logic [7:0] REG_INJECT            = 8'h05;
    localparam logic [7:0] REG_INJECT_MASK_LO    = 8'h06;
    localparam logic [7:0] REG_INJECT_MASK_HI    = 8'h07;
    localparam logic [7:0] REG_LOOKUPS           = 8'h10;
    localparam logic [7:0] REG_HITS              = 8'h11;
    localparam logic [7:0] REG_MISSES            = 8'h12;
    localparam logic [7:0] REG_FILLS             = 8'h13;
    localparam logic [7:0] REG_WALK_FAULTS       = 8'h14;
    localparam logic [7:0] REG_FAULT_HITS        = 8'h15;
    localparam logic [7:0] REG_INVALIDATIONS     = 8'h16;
    localparam logic [7:0] REG_ECC_CORRECTED     = 8'h17;
    localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h18;

    localparam int COUNTERS = 9;

    // Counter index, in address order from LOOKUPS
    localparam int CNT_LOOKUPS           = 0;
    localparam int CNT_HITS              = 1;
    localparam int CNT_MISSES            = 2;
    localparam int CNT_FILLS             = 3;
    localparam int CNT_WALK_FAULTS       = 4;
    localparam int CNT_FAULT_HITS        = 5;
    localparam int CNT_INVALIDATIONS     = 6;
    localparam int CNT_ECC_CORRECTED     = 7;
    localparam int CNT_ECC_UNCORRECTABLE = 8;

    // Error kinds
    localparam logic [2:0] ERROR_CORRECTED     = 3'd1;
    localparam logic [2:0] ERROR_UNCORRECTABLE = 3'd2;
    localparam logic [2:0] ERROR_PARITY        = 3'd3;
    localparam logic [2:0] ERROR_MULTI_HIT     = 3'd4;
    localparam logic [2:0] ERROR_STRAY_FILL    = 3'd5;

    // Fault codes
    localparam logic [4:0] FAULT_OWNERSHIP = 5'd16;
    localparam logic [4:0] FAULT_STREAM    = 5'd17;

    function automatic string counter_name(int index);
        case (index)
            CNT_LOOKUPS:           return "LOOKUPS";
            CNT_HITS:              return "HITS";
            CNT_MISSES:            return "MISSES";
            CNT_FILLS:             return "FILLS";
            CNT_WALK_FAULTS:       return "WALK_FAULTS";
            CNT_FAULT_HITS:        return "FAULT_HITS";
            CNT_INVALIDATIONS:     return "INVALIDATIONS";
            CNT_ECC_CORRECTED:     return "ECC_CORRECTED";
            default:               return "ECC_UNCORRECTABLE";
        endcase
    endfunction

    // =========================================================================
    // Cache index and words
    // =========================================================================
    function automatic logic [7:0] set_index(key_t key);
        logic [29:0] page;
        logic [10:0] sid;
        page = key_page(key);
        sid  = key_sid(key);
        return page[7:0] ^ page[15:8] ^ page[23:16] ^ {2'b00, page[29:24]}
             ^ sid[7:0] ^ {5'b00000, sid[10:8]};
    endfunction

    // Hamming position of each payload bit, skipping powers of two
    function automatic int payload_position(int index);
        int position;
        int count;
        position = 0;
        count    = -1;
        while (count < index) begin
            position = position + 1;
            if ((position & (position - 1)) != 0)
                count = count + 1;
        end
        return position;
    endfunction

    function automatic logic [63:0] secded_encode(logic [56:0] payload);
        logic [63:0] word;
        logic [5:0]  check;
        word = '0;
        for (int index = 0; index < 57; index++)
            word[payload_position(index)] = payload[index];
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            check[bit_index] = 1'b0;
            for (int position = 1; position < 64; position++)
                if (((position >> bit_index) & 1) != 0)
                    check[bit_index] = check[bit_index] ^ word[position];
            word[1 << bit_index] = check[bit_index];
        end
        word[0] = ^word[63:1];
        return word;
    endfunction

    // {overall parity, Hamming syndrome} of a code word or of a flip mask
    function automatic logic [6:0] secded_syndrome(logic [63:0] word);
        logic [5:0] syndrome;
        syndrome = '0;
        for (int position = 1; position < 64; position++)
            if (word[position])
                syndrome = syndrome ^ position[5:0];
        return {^word, syndrome};
    endfunction

    function automatic logic [56:0] tag_payload(key_t key);
        return {6'd0, 2'b00, key};
    endfunction

    function automatic logic [1:0] fault_kind(fill_t fill, key_t key);
        if (fill.granule_owner != key_vmid(key))
            return 2'd1;
        if (fill.stream_owner != key_vmid(key))
            return 2'd2;
        return 2'd0;
    endfunction

    // =========================================================================
    // Combine and fault rules
    // =========================================================================
    function automatic logic [7:0] combine_attr(logic [7:0] stage1, logic [7:0] stage2);
        logic [7:0] attr;
        attr[2:0] = (stage1[2:0] < stage2[2:0]) ? stage1[2:0] : stage2[2:0];
        attr[3]   = stage1[3] | stage2[3];
        attr[4]   = stage1[4] | stage2[4];
        attr[5]   = stage1[5] & stage2[5];
        attr[6]   = stage1[6] & stage2[6];
        attr[7]   = stage1[7] | stage2[7];
        return attr;
    endfunction

    function automatic logic [4:0] fault_code(fill_t fill, key_t key);
        if (fill.walk_fault != 4'd0)
            return {1'b0, fill.walk_fault};
        if (fill.granule_owner != key_vmid(key))
            return FAULT_OWNERSHIP;
        if (fill.stream_owner != key_vmid(key))
            return FAULT_STREAM;
        return 5'd0;
    endfunction

    // Verdict that a request gets from one walk result, by hit or by replay
    function automatic verdict_t expected_verdict(request_t request, fill_t fill);
        verdict_t verdict;
        key_t     key;
        key           = make_key(request.sid, request.vmid, request.ipa_page);
        verdict.tag   = request.tag;
        verdict.fault = fault_code(fill, key);
        if (verdict.fault != 5'd0) begin
            verdict.pa_page = '0;
            verdict.perm    = '0;
            verdict.attr    = '0;
        end else begin
            verdict.pa_page = fill.pa_page;
            verdict.perm    = request.s1_perm & fill.s2_perm;
            verdict.attr    = combine_attr(request.s1_attr, fill.s2_attr);
        end
        return verdict;
    endfunction

    // Output page held in the data word; fault entries store page 0
    function automatic logic [29:0] entry_page(fill_t fill, key_t key);
        if (fault_kind(fill, key) != 2'd0)
            return '0;
        return fill.pa_page;
    endfunction

    // =========================================================================
    // Invalidation match rules
    // =========================================================================
    function automatic bit page_in_range(command_t command, logic [29:0] page);
        return (command.first_page <= page) && (page <= command.last_page);
    endfunction

    // Sweep match of a valid way
    function automatic bit command_matches_entry(command_t command, key_t key, logic [29:0] pa_page);
        case (command.op)
            2'd0:    return 1'b1;
            2'd1:    return (command.vmid == key_vmid(key)) && page_in_range(command, key_page(key));
            2'd2:    return page_in_range(command, pa_page);
            default: return command.sid == key_sid(key);
        endcase
    endfunction

    // Trackers that a command marks stale at acceptance
    function automatic bit command_covers_walk(command_t command, key_t key);
        case (command.op)
            2'd0:    return 1'b1;
            2'd1:    return (command.vmid == key_vmid(key)) && page_in_range(command, key_page(key));
            2'd2:    return 1'b1;
            default: return command.sid == key_sid(key);
        endcase
    endfunction

    // =========================================================================
    // Transaction records
    // =========================================================================
    class s2tlb_request;
        request_t fields;
        key_t     key;
        longint   accepted;
        longint   offered;
        longint   serial;
        bit       cache_enabled;

        function new(request_t fields, longint accepted, longint serial);
            this.fields        = fields;
            this.key           = make_key(fields.sid, fields.vmid, fields.ipa_page);
            this.accepted      = accepted;
            this.offered       = -1;
            this.serial        = serial;
            this.cache_enabled = 1'b1;
        endfunction
    endclass

    class s2tlb_walk;
        key_t   key;
        int     id;
        longint sent;
        longint filled;
        fill_t  result;
        bit     cache_enabled;
        bit     stale;            // marked at a command's acceptance: never written or delivered
        longint staled;
        bit     maybe_stale;      // sent in the cycle in which a command marks trackers
        bit     maybe_evicted;
        bit     maybe_removed;
        bit     damaged;          // an injected error may have dropped the entry
        longint superseded;       // a later walk of the key was sent here
        longint removed;          // the entry is gone for verdicts from here on
        longint replay_cut;       // replays of this result stop for verdicts from here on

        function new(key_t key, int id, longint sent, bit cache_enabled);
            this.key           = key;
            this.id            = id;
            this.sent          = sent;
            this.filled        = -1;
            this.result        = '0;
            this.cache_enabled = cache_enabled;
            this.stale         = 1'b0;
            this.staled        = -1;
            this.maybe_stale   = 1'b0;
            this.maybe_evicted = 1'b0;
            this.maybe_removed = 1'b0;
            this.damaged       = 1'b0;
            this.superseded    = -1;
            this.removed       = -1;
            this.replay_cut    = -1;
        endfunction

        function bit cacheable();
            return (filled >= 0) && (result.walk_fault == 4'd0);
        endfunction

        function bit maybe_written();
            return cacheable() && cache_enabled && !stale;
        endfunction

        function bit surely_present();
            return maybe_written() && !maybe_stale && !maybe_evicted && !maybe_removed && !damaged
                && (superseded < 0) && (removed < 0);
        endfunction

        function bit maybe_present();
            return maybe_written() && (superseded < 0) && (removed < 0);
        endfunction
    endclass

    class s2tlb_command;
        command_t fields;
        longint   accepted;
        longint   done;

        function new(command_t fields, longint accepted);
            this.fields   = fields;
            this.accepted = accepted;
            this.done     = -1;
        endfunction
    endclass

    class s2tlb_key_history;
        key_t       key;
        s2tlb_walk  walks[$];
        int         unanswered;

        function new(key_t key);
            this.key        = key;
            this.unanswered = 0;
        endfunction
    endclass

    class s2tlb_set_members;
        key_t keys[$];
    endclass

    // =========================================================================
    // Reference model
    // =========================================================================
    class s2tlb_ref;

        int ways;

        // Slack, in cycles, for the block's own registering of port events.
        // A request reads the array up to E3, and a tracker that was filled
        // shortly before a request can still take it as a waiter until the
        // fill has been written.
        int read_edge   = 3;
        int replay_lead = 32;
        int fault_lead  = 0;

        // Set by each judged verdict: it surely came from a first-pass hit
        bit last_surely_hit;

        // ---------------------------------------------------------------------
        // Translation table of the walker
        // ---------------------------------------------------------------------
        int unsigned  table_seed;
        int unsigned  generation[key_t];
        logic [3:0]   walk_fault_of[key_t];
        logic [1:0]   owner_fault_of[key_t];
        logic [29:0]  page_of[key_t];      // output pages that a run sets by hand

        // ---------------------------------------------------------------------
        // History
        // ---------------------------------------------------------------------
        s2tlb_key_history  history[key_t];
        s2tlb_set_members  members[int];
        s2tlb_command      commands[$];
        s2tlb_command      active_command;
        bit                cache_enabled;
        bit                counters_enabled;

        // ---------------------------------------------------------------------
        // Register model
        // ---------------------------------------------------------------------
        longint  counter_low[COUNTERS];
        longint  counter_high[COUNTERS];
        logic [31:0] log_expected;
        bit      log_free;            // any log value is accepted until the next clear

        function new(int ways, int unsigned table_seed);
            this.ways             = ways;
            this.table_seed       = table_seed;
            this.cache_enabled    = 1'b1;
            this.counters_enabled = 1'b1;
            this.active_command   = null;
            for (int index = 0; index < COUNTERS; index++) begin
                counter_low[index]  = 0;
                counter_high[index] = 0;
            end
            log_expected = '0;
            log_free     = 1'b0;
        endfunction

        // =====================================================================
        // Translation table
        // =====================================================================
        function automatic logic [63:0] mix(logic [63:0] value);
            logic [63:0] result;
            result = value ^ (value >> 31);
            result = result * 64'h7fb5_d329_728e_a185;
            result = result ^ (result >> 27);
            result = result * 64'h81da_def4_bc2d_d44d;
            result = result ^ (result >> 33);
            return result;
        endfunction

        function void remap(key_t key);
            if (generation.exists(key))
                generation[key] = generation[key] + 1;
            else
                generation[key] = 1;
        endfunction

        // owner: 0 none, 1 granule owner differs, 2 stream owner differs, 3 both
        function void set_fault(key_t key, logic [3:0] walk_fault, logic [1:0] owner);
            walk_fault_of[key]  = walk_fault;
            owner_fault_of[key] = owner;
        endfunction

        function fill_t walk_result(key_t key);
            fill_t        fill;
            logic [63:0]  hash;
            int unsigned  count;
            count = generation.exists(key) ? generation[key] : 0;
            hash  = mix({15'd0, key} ^ {count, table_seed});
            fill.id            = '0;
            fill.pa_page       = hash[29:0];
            fill.s2_perm       = hash[32:30];
            fill.s2_attr       = {hash[40:36], (hash[35:33] == 3'd7) ? 3'd6 : hash[35:33]};
            fill.walk_fault    = walk_fault_of.exists(key) ? walk_fault_of[key] : 4'd0;
            fill.granule_owner = key_vmid(key);
            fill.stream_owner  = key_vmid(key);
            if (owner_fault_of.exists(key)) begin
                if (owner_fault_of[key][0])
                    fill.granule_owner = key_vmid(key) ^ hash[48:41] ^ 8'h01;
                if (owner_fault_of[key][1])
                    fill.stream_owner = key_vmid(key) ^ hash[56:49] ^ 8'h80;
            end
            if (page_of.exists(key))
                fill.pa_page = page_of[key];
            if (fill.walk_fault != 4'd0) begin
                fill.pa_page = hash[59:30];
            end
            return fill;
        endfunction

        // =====================================================================
        // Bookkeeping helpers
        // =====================================================================
        function s2tlb_key_history history_of(key_t key);
            if (!history.exists(key))
                history[key] = new(key);
            return history[key];
        endfunction

        function void join_set(key_t key);
            int               set;
            s2tlb_set_members group;
            set = set_index(key);
            if (!members.exists(set))
                members[set] = new();
            group = members[set];
            foreach (group.keys[index])
                if (group.keys[index] == key)
                    return;
            group.keys.push_back(key);
        endfunction

        // Keys other than this one whose entry may still sit in the set
        function int occupied_elsewhere(key_t key);
            int               set;
            int               count;
            s2tlb_set_members group;
            set   = set_index(key);
            count = 0;
            if (!members.exists(set))
                return 0;
            group = members[set];
            foreach (group.keys[index])
                if (group.keys[index] != key && key_maybe_present(group.keys[index]))
                    count++;
            return count;
        endfunction

        function bit key_maybe_present(key_t key);
            s2tlb_key_history entry;
            if (!history.exists(key))
                return 1'b0;
            entry = history[key];
            foreach (entry.walks[index])
                if (entry.walks[index].maybe_present())
                    return 1'b1;
            return 1'b0;
        endfunction

        function void count(int index, longint low, longint high);
            if (!counters_enabled)
                return;
            counter_low[index]  += low;
            counter_high[index] += high;
        endfunction

        // =====================================================================
        // Port events
        // =====================================================================
        function void request_accepted(s2tlb_request request);
            s2tlb_key_history entry;
            entry = history_of(request.key);
            entry.unanswered++;
            count(CNT_LOOKUPS, 1, 1);
        endfunction

        // A miss left on mis. Returns an error text, empty when legal.
        function string miss_sent(key_t key, int id, longint cycle, output s2tlb_walk walk);
            s2tlb_key_history entry;
            string            problem;
            problem = "";
            entry   = history_of(key);
            walk    = null;

            foreach (entry.walks[index]) begin
                s2tlb_walk earlier;
                earlier = entry.walks[index];
                if (earlier.filled < 0 && !earlier.stale && !earlier.maybe_stale)
                    problem = $sformatf("key %h walked twice: walk on id %0d sent at %0d is still open",
                                        key, earlier.id, earlier.sent);
                else if (cache_enabled && earlier.surely_present())
                    problem = $sformatf("key %h walked while its entry (filled at %0d) must still be cached",
                                        key, earlier.filled);
            end

            walk = new(key, id, cycle, cache_enabled);

            // A miss seen at the edge after acceptance left a tracker that was
            // busy at acceptance. One seen an edge later may have left before
            // the stale mark took effect.
            foreach (commands[index]) begin
                s2tlb_command command;
                command = commands[index];
                if (cycle > command.accepted + 2 || !command_covers_walk(command.fields, key))
                    continue;
                if (cycle <= command.accepted + 1) begin
                    walk.stale  = 1'b1;
                    walk.staled = command.accepted;
                end else begin
                    walk.maybe_stale = 1'b1;
                end
            end
            if (cache_enabled)
                foreach (entry.walks[index])
                    if (entry.walks[index].filled >= 0 && entry.walks[index].superseded < 0)
                        entry.walks[index].superseded = cycle;
            entry.walks.push_back(walk);
            return problem;
        endfunction

        // A fill arrived for an open walk
        function void fill_arrived(s2tlb_walk walk, fill_t result, longint cycle);
            walk.result = result;
            walk.filled = cycle;
            walk.cache_enabled = walk.cache_enabled && cache_enabled;
            count(CNT_FILLS, 1, 1);
            if (result.walk_fault != 4'd0)
                count(CNT_WALK_FAULTS, 1, 1);

            if (!walk.maybe_written())
                return;

            // Invalid way first, so eviction is possible only in a full set.
            // Fill writes need not follow the order of the fills, so a fill of
            // the same set that arrived shortly before may still be written
            // after this one and evict it.
            if (occupied_elsewhere(walk.key) >= ways) begin
                s2tlb_set_members group;
                group = members[set_index(walk.key)];
                foreach (group.keys[index])
                    if (group.keys[index] != walk.key)
                        mark_evicted(history[group.keys[index]]);
                if (recent_fill_in_set(walk.key, cycle))
                    walk.maybe_evicted = 1'b1;
            end
            join_set(walk.key);

            if (active_command != null
                && command_matches_entry(active_command.fields, walk.key, entry_page(result, walk.key)))
                walk.maybe_removed = 1'b1;
        endfunction

        function void command_accepted(command_t fields, longint cycle);
            s2tlb_command command;
            command = new(fields, cycle);
            commands.push_back(command);
            active_command = command;

            foreach (history[key]) begin
                s2tlb_key_history entry;
                entry = history[key];
                if (!command_covers_walk(fields, key))
                    continue;
                foreach (entry.walks[index]) begin
                    s2tlb_walk walk;
                    walk = entry.walks[index];
                    // a fill in the cycle of acceptance is stale too, and a
                    // filled tracker that is marked stale may lose its write
                    if (walk.filled < 0 || walk.filled >= cycle) begin
                        if (!walk.stale)
                            walk.staled = cycle;
                        walk.stale = 1'b1;
                    end else if (walk.maybe_present()
                             && (command_matches_entry(fields, key, entry_page(walk.result, key))
                                 || walk.filled > cycle - replay_lead))
                        walk.maybe_removed = 1'b1;
                end
            end
        endfunction

        // Returns the acceptance cycle of the command that completed, or -1
        function longint command_done(longint cycle);
            s2tlb_command command;
            command = active_command;
            if (command == null)
                return -1;
            command.done   = cycle;
            active_command = null;
            count(CNT_INVALIDATIONS, 1, 1);

            foreach (history[key]) begin
                s2tlb_key_history entry;
                entry = history[key];
                if (!command_covers_walk(command.fields, key))
                    continue;
                foreach (entry.walks[index]) begin
                    s2tlb_walk walk;
                    walk = entry.walks[index];
                    if (walk.filled < 0 || walk.filled > command.accepted)
                        continue;
                    if (walk.replay_cut < 0)
                        walk.replay_cut = cycle;
                    if (walk.removed < 0
                        && command_matches_entry(command.fields, key, entry_page(walk.result, key)))
                        walk.removed = cycle;
                end
            end
            return command.accepted;
        endfunction

        // rst_n: every entry, walk, request and command is gone
        function void core_reset(longint cycle);
            foreach (history[key]) begin
                s2tlb_key_history entry;
                entry            = history[key];
                entry.unanswered = 0;
                foreach (entry.walks[index]) begin
                    s2tlb_walk walk;
                    walk = entry.walks[index];
                    walk.stale = (walk.filled < 0) ? 1'b1 : walk.stale;
                    if (walk.removed < 0)
                        walk.removed = cycle;
                    if (walk.replay_cut < 0)
                        walk.replay_cut = cycle;
                end
            end
            active_command   = null;
            cache_enabled    = 1'b1;
            counters_enabled = 1'b1;
            for (int index = 0; index < COUNTERS; index++) begin
                counter_low[index]  = 0;
                counter_high[index] = 0;
            end
            log_expected = '0;
            log_free     = 1'b0;
        endfunction

        function bit recent_fill_in_set(key_t key, longint cycle);
            s2tlb_set_members group;
            if (!members.exists(set_index(key)))
                return 1'b0;
            group = members[set_index(key)];
            foreach (group.keys[index]) begin
                s2tlb_key_history entry;
                if (group.keys[index] == key)
                    continue;
                entry = history[group.keys[index]];
                foreach (entry.walks[slot])
                    if (entry.walks[slot].maybe_written() && entry.walks[slot].filled > cycle - replay_lead)
                        return 1'b1;
            end
            return 1'b0;
        endfunction

        function void mark_evicted(s2tlb_key_history entry);
            foreach (entry.walks[index])
                entry.walks[index].maybe_evicted = 1'b1;
        endfunction

        // An injected error may drop every entry of the set
        function void damage_set(int set);
            s2tlb_set_members group;
            if (!members.exists(set))
                return;
            group = members[set];
            foreach (group.keys[index]) begin
                s2tlb_key_history entry;
                entry = history[group.keys[index]];
                foreach (entry.walks[slot])
                    entry.walks[slot].damaged = 1'b1;
            end
        endfunction

        // =====================================================================
        // Verdict judgement
        // =====================================================================
        // A hit, at the first pass or at a retry, on an entry that may be in the array
        function bit legal_from_array(s2tlb_walk walk, s2tlb_request request, longint cycle);
            if (!request.cache_enabled || !walk.maybe_written())
                return 1'b0;
            if (walk.filled >= cycle)
                return 1'b0;
            if (walk.superseded >= 0 && walk.superseded <= request.accepted)
                return 1'b0;
            if (walk.removed >= 0 && cycle >= walk.removed)
                return 1'b0;
            return 1'b1;
        endfunction

        // A replay of a walk result to a request that waited on its tracker
        function bit legal_from_replay(s2tlb_walk walk, s2tlb_request request, longint cycle);
            int lead;
            if (walk.filled < 0 || walk.stale)
                return 1'b0;
            lead = (walk.result.walk_fault != 4'd0) ? fault_lead : replay_lead;
            if (walk.filled < request.accepted - lead)
                return 1'b0;
            if (walk.filled >= cycle)
                return 1'b0;
            if (walk.replay_cut >= 0 && cycle >= walk.replay_cut)
                return 1'b0;
            return 1'b1;
        endfunction

        // Judges one verdict. Returns an error text, empty when legal.
        function string verdict_left(s2tlb_request request, verdict_t verdict, longint cycle);
            s2tlb_key_history entry;
            bit        legal;
            bit        first_pass_hit;
            bit        later_hit;
            bit        surely_hit;
            bit        near_walk;
            string     expected;

            entry = history_of(request.key);
            if (entry.unanswered > 0)
                entry.unanswered--;

            legal          = 1'b0;
            first_pass_hit = 1'b0;
            later_hit      = 1'b0;
            near_walk      = 1'b0;
            expected       = "";

            foreach (entry.walks[index]) begin
                s2tlb_walk walk;
                bit        from_array;
                bit        from_replay;
                walk = entry.walks[index];
                if (walk.sent >= request.accepted && walk.sent <= cycle)
                    near_walk = 1'b1;
                if (walk.filled >= request.accepted - replay_lead && walk.filled >= 0 && walk.filled <= cycle)
                    near_walk = 1'b1;
                if (walk.filled < 0)
                    continue;
                if (expected_verdict(request.fields, walk.result) != verdict) begin
                    expected = {expected, $sformatf(" [walk id %0d sent %0d filled %0d gives %h]",
                                                    walk.id, walk.sent, walk.filled,
                                                    expected_verdict(request.fields, walk.result))};
                    continue;
                end
                from_array  = legal_from_array(walk, request, cycle);
                from_replay = legal_from_replay(walk, request, cycle);
                if (from_array && walk.filled <= request.accepted + read_edge)
                    first_pass_hit = 1'b1;
                if (from_array)
                    later_hit = 1'b1;
                if (from_array || from_replay)
                    legal = 1'b1;
                else
                    expected = {expected, $sformatf(" [walk id %0d sent %0d filled %0d matches but may not be returned%s%s]",
                                                    walk.id, walk.sent, walk.filled,
                                                    walk.stale ? ", stale" : "",
                                                    (walk.removed >= 0) ? $sformatf(", removed at %0d", walk.removed) : "")};
            end

            last_surely_hit = 1'b0;
            if (!legal) begin
                if (expected == "")
                    expected = " [no walk of this key]";
                return $sformatf("tag %0d key %h accepted %0d: verdict %h at %0d is not legal;%s",
                                 request.fields.tag, request.key, request.accepted, verdict, cycle, expected);
            end

            // counter bounds
            surely_hit      = first_pass_hit && !near_walk;
            last_surely_hit = surely_hit;
            count(CNT_HITS, surely_hit ? 1 : 0, (first_pass_hit || later_hit) ? 1 : 0);
            count(CNT_MISSES, first_pass_hit ? 0 : 1, surely_hit ? 0 : 1);
            if (verdict.fault == FAULT_OWNERSHIP || verdict.fault == FAULT_STREAM)
                count(CNT_FAULT_HITS, surely_hit ? 1 : 0, (first_pass_hit || later_hit) ? 1 : 0);
            return "";
        endfunction

        // =====================================================================
        // Registers
        // =====================================================================
        function void counter_written(int index, logic [31:0] value);
            counter_low[index]  = value;
            counter_high[index] = value;
        endfunction

        // Called for ECC events that a directed test knows exactly
        function void expect_ecc(bit uncorrectable, int passes);
            count(uncorrectable ? CNT_ECC_UNCORRECTABLE : CNT_ECC_CORRECTED, passes, passes);
        endfunction

        // Counters wrap at 2^32
        function string counter_check(int index, logic [31:0] value);
            logic [31:0] offset;
            logic [31:0] span;
            offset = value - counter_low[index][31:0];
            span   = counter_high[index][31:0] - counter_low[index][31:0];
            if (offset > span)
                return $sformatf("%s reads %0d, expected %0d to %0d", counter_name(index), value,
                                 counter_low[index], counter_high[index]);
            return "";
        endfunction

        function logic [31:0] log_word(logic [2:0] kind, logic [7:0] set, logic [3:0] way, bit macro,
                                       logic [6:0] syndrome, logic [2:0] fill_id);
            return {4'd0, fill_id, syndrome, macro, way, set, 1'b0, kind, 1'b1};
        endfunction

        // The first error is held and any later one only sets overflow
        function void log_event(logic [31:0] word);
            if (log_expected[0])
                log_expected[4] = 1'b1;
            else
                log_expected = word;
        endfunction

        function void log_cleared();
            log_expected = '0;
            log_free     = 1'b0;
        endfunction

        // Fields that the logged kind does not use hold no defined value. Which
        // of the hitting ways a multi-hit logs is not stated, so its way is
        // not compared.
        function logic [31:0] log_mask(logic [2:0] kind);
            case (kind)
                ERROR_CORRECTED, ERROR_UNCORRECTABLE: return 32'h01ff_ffff;
                ERROR_PARITY:                         return 32'h0000_1fff;
                ERROR_MULTI_HIT:                      return 32'h0000_1fff;
                ERROR_STRAY_FILL:                     return 32'h0e00_001f;
                default:                              return 32'hffff_ffff;
            endcase
        endfunction

        function string log_check(logic [31:0] value);
            logic [31:0] mask;
            if (log_free)
                return "";
            mask = log_expected[0] ? (log_mask(log_expected[3:1]) | 32'hf000_0000) : 32'hffff_ffff;
            if ((value & mask) != (log_expected & mask))
                return $sformatf("ERRLOG reads %h, expected %h in the bits %h", value, log_expected, mask);
            return "";
        endfunction

        function logic [31:0] id_value();
            return {16'h5332, 8'h01, ways[7:0]};
        endfunction

    endclass

endpackage
