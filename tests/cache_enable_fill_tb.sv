// -----------------------------------------------------------------------------
// cache_enable_fill_tb.sv  Walk across a cache enable caches its key once
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module cache_enable_fill_tb #(
    parameter int WAYS = 10
);

    localparam real  CLK_NS        = 0.8888;
    localparam real  RING_CLK_NS   = 5.0;
    localparam real  WATCHDOG_NS   = 50_000.0;
    localparam int   RESET_CYCLES  = 30;
    localparam int   CREDITS       = 8;
    localparam int   FILL_DELAY    = 12;
    localparam int   HIT_LATENCY   = 7;
    localparam int   VERDICT_LIMIT = 2000;
    localparam int   MISS_LIMIT    = 500;
    localparam int   RING_LIMIT    = 40;
    localparam int   IDLE_POLLS    = 40;
    localparam [5:0] RING_NODE     = 6'd13;

    localparam [1:0] PACKET_READ  = 2'd0;
    localparam [1:0] PACKET_WRITE = 2'd1;
    localparam [1:0] PACKET_OK    = 2'd2;

    localparam [7:0] REG_ID     = 8'h00;
    localparam [7:0] REG_CTRL   = 8'h01;
    localparam [7:0] REG_STATUS = 8'h02;
    localparam [7:0] REG_ERRLOG = 8'h04;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    always #(CLK_NS / 2.0) clk = ~clk;

    initial begin
        #(0.41);
        forever #(RING_CLK_NS / 2.0) ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    logic        req_valid     = 1'b0;
    logic [71:0] req_data      = 'x;
    logic        mis_credit    = 1'b0;
    logic        fil_valid     = 1'b0;
    logic [63:0] fil_data      = 'x;
    logic        ring_in_valid = 1'b0;
    logic [47:0] ring_in_data  = 'x;

    wire         req_ready;
    wire         vrd_valid;
    wire  [55:0] vrd_data;
    wire         mis_valid;
    wire  [51:0] mis_data;
    wire         mis_link_up;
    wire         inv_ready;
    wire         inv_done;
    wire         ring_out_valid;
    wire  [47:0] ring_out_data;
    wire  [7:0]  scan_out;

    s2tlb #(
        .WAYS (WAYS)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .vrd_valid      (vrd_valid),
        .vrd_ready      (1'b1),
        .vrd_data       (vrd_data),
        .mis_valid      (mis_valid),
        .mis_data       (mis_data),
        .mis_credit     (mis_credit),
        .mis_link_up    (mis_link_up),
        .fil_valid      (fil_valid),
        .fil_data       (fil_data),
        .inv_valid      (1'b0),
        .inv_ready      (inv_ready),
        .inv_data       (96'd0),
        .inv_done       (inv_done),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_node      (RING_NODE),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    int     errors  = 0;
    longint cycle   = 0;
    bit     judging = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Outputs hold no defined value until the third edge of the power-up
    // reset, the first at which the logic takes it. The design's assertions
    // stay off until then as well, because several have no reset term and
    // fire on the random start of a two-state simulator.
    initial begin
        $assertoff;
    end

    always @(posedge clk) begin
        if (cycle == 2) begin
            judging <= 1'b1;
            $asserton;
        end
    end

    function automatic void fail(input string message);
        errors++;
        $display("CACHE_ENABLE FAIL at cycle %0d: %s", cycle, message);
    endfunction

    initial begin
        #(WATCHDOG_NS);
        $display("CACHE_ENABLE FAIL at cycle %0d: watchdog, run not finished after %0.0f ns", cycle, WATCHDOG_NS);
        $fatal(1, "cache_enable_fill_tb: watchdog");
    end

    // -------------------------------------------------------------------------
    // Keys and translations
    // -------------------------------------------------------------------------

    // A key is {ipa_page, vmid, sid}, laid out as req_data[48:0] and
    // mis_data[51:3]. Every key here has security state 0.
    function automatic logic [48:0] key_of(input logic [10:0] sid, input logic [7:0] vmid, input logic [29:0] page);
        return {page, vmid, sid};
    endfunction

    function automatic logic [7:0] set_of(input logic [48:0] key);
        logic [29:0] page;
        logic [10:0] sid;
        page = key[48:19];
        sid  = key[10:0];
        return page[7:0] ^ page[15:8] ^ page[23:16] ^ {2'b00, page[29:24]} ^ sid[7:0] ^ {5'd0, sid[10:8]};
    endfunction

    // walker result for a key, owned by the key's own vmid
    function automatic logic [29:0] output_page(input logic [48:0] key);
        return key[48:19] ^ 30'h2a5a_0c3f;
    endfunction

    localparam [2:0] S2_PERM = 3'b101;
    localparam [7:0] S2_ATTR = 8'b0110_1101;
    localparam [2:0] S1_PERM = 3'b111;
    localparam [7:0] S1_ATTR = 8'b1010_0011;

    function automatic logic [63:0] fill_word(input logic [2:0] id, input logic [48:0] key);
        return {key[18:11], key[18:11], S2_ATTR, S2_PERM, output_page(key), 4'd0, id};
    endfunction

    function automatic logic [7:0] combined_attr(input logic [7:0] first, input logic [7:0] second);
        logic [2:0] memory_type;
        memory_type = (first[2:0] < second[2:0]) ? first[2:0] : second[2:0];
        return {first[7] | second[7], first[6] & second[6], first[5] & second[5],
                first[4] | second[4], first[3] | second[3], memory_type};
    endfunction

    function automatic logic [55:0] expected_verdict(input logic [48:0] key, input logic [9:0] tag);
        return {tag, 5'd0, combined_attr(S1_ATTR, S2_ATTR), S1_PERM & S2_PERM, output_page(key)};
    endfunction

    // -------------------------------------------------------------------------
    // Client port
    // -------------------------------------------------------------------------

    // A request is taken at the rising edge after a falling edge at which
    // req_valid and req_ready are both high.
    logic [71:0] request_queue [$];
    logic [48:0] key_of_tag    [int];
    longint      accept_cycle  [int];
    logic [55:0] verdict_of    [int];
    longint      verdict_cycle [int];

    always @(negedge clk) begin
        if (request_queue.size() > 0) begin
            req_valid = 1'b1;
            req_data  = request_queue[0];
            if (req_ready === 1'b1) begin
                accept_cycle[int'(request_queue[0][69:60])] = cycle + 1;
                void'(request_queue.pop_front());
            end
        end else begin
            req_valid = 1'b0;
            req_data  = 'x;
        end
    end

    always @(negedge clk) begin
        if (judging && vrd_valid === 1'b1) begin
            int tag;
            tag = int'(vrd_data[55:46]);
            if ($isunknown(vrd_data)) begin
                fail($sformatf("verdict with unknown bits: %h", vrd_data));
            end else if (!key_of_tag.exists(tag) || verdict_of.exists(tag)) begin
                fail($sformatf("verdict %h for tag %0d, which is not outstanding", vrd_data, tag));
            end else begin
                verdict_of[tag]    = vrd_data;
                verdict_cycle[tag] = cycle;
                if (vrd_data !== expected_verdict(key_of_tag[tag], vrd_data[55:46])) begin
                    fail($sformatf("verdict for tag %0d is %h, expected the filled translation %h",
                                   tag, vrd_data, expected_verdict(key_of_tag[tag], vrd_data[55:46])));
                end
            end
        end
    end

    task automatic lookup(input logic [48:0] key, input int tag);
        key_of_tag[tag] = key;
        request_queue.push_back({2'b00, 10'(tag), S1_ATTR, S1_PERM, key});
    endtask

    task automatic wait_accepted(input int tag);
        for (int waited = 0; waited < VERDICT_LIMIT && !accept_cycle.exists(tag); waited++) begin
            @(posedge clk);
        end
        if (!accept_cycle.exists(tag)) begin
            $display("CACHE_ENABLE FAIL at cycle %0d: request of tag %0d not accepted", cycle, tag);
            $fatal(1, "cache_enable_fill_tb: request not accepted");
        end
    endtask

    task automatic wait_verdict(input int tag);
        for (int waited = 0; waited < VERDICT_LIMIT && !verdict_of.exists(tag); waited++) begin
            @(posedge clk);
        end
        if (!verdict_of.exists(tag)) begin
            $display("CACHE_ENABLE FAIL at cycle %0d: no verdict for tag %0d within %0d cycles",
                     cycle, tag, VERDICT_LIMIT);
            $fatal(1, "cache_enable_fill_tb: verdict missing");
        end
    endtask

    // -------------------------------------------------------------------------
    // Walker
    // -------------------------------------------------------------------------

    // Credits are granted once the link is up and one more after each fill.
    // Walks are answered on command, or after FILL_DELAY cycles while
    // auto_answer is set. A falling link forgets credits and walks.
    int          credits_owed = 0;
    bit          link_seen    = 1'b0;
    bit          auto_answer  = 1'b0;
    bit          walk_open   [8]  = '{default: 1'b0};
    logic [48:0] walk_key    [8];
    logic [2:0]  miss_ids    [$];
    logic [48:0] miss_keys   [$];
    logic [63:0] fill_queue  [$];
    longint      fill_due    [$];

    always @(negedge clk) begin
        if (judging && mis_link_up === 1'b1 && !link_seen) begin
            credits_owed = CREDITS;
        end else if (!judging || mis_link_up !== 1'b1) begin
            credits_owed = 0;
            walk_open    = '{default: 1'b0};
            fill_queue.delete();
            fill_due.delete();
        end
        link_seen = judging && (mis_link_up === 1'b1);

        if (judging && mis_valid === 1'b1) begin
            if ($isunknown(mis_data)) begin
                fail($sformatf("miss with unknown bits: %h", mis_data));
            end else if (walk_open[mis_data[2:0]]) begin
                fail($sformatf("miss %h names tracker %0d, whose walk is still out", mis_data, mis_data[2:0]));
            end else begin
                miss_ids.push_back(mis_data[2:0]);
                miss_keys.push_back(mis_data[51:3]);
                walk_open[mis_data[2:0]] = 1'b1;
                walk_key[mis_data[2:0]]  = mis_data[51:3];
                if (auto_answer) begin
                    fill_queue.push_back(fill_word(mis_data[2:0], mis_data[51:3]));
                    fill_due.push_back(cycle + FILL_DELAY);
                    walk_open[mis_data[2:0]] = 1'b0;
                end
            end
        end

        if (fill_queue.size() > 0 && fill_due[0] <= cycle) begin
            fil_valid = 1'b1;
            fil_data  = fill_queue.pop_front();
            void'(fill_due.pop_front());
            credits_owed++;
        end else begin
            fil_valid = 1'b0;
            fil_data  = 'x;
        end

        if (link_seen && credits_owed > 0) begin
            mis_credit = 1'b1;
            credits_owed--;
        end else begin
            mis_credit = 1'b0;
        end
    end

    task automatic answer(input logic [2:0] id);
        if (!walk_open[id]) begin
            fail($sformatf("no walk of tracker %0d to answer", id));
        end else begin
            fill_queue.push_back(fill_word(id, walk_key[id]));
            fill_due.push_back(cycle);
            walk_open[id] = 1'b0;
        end
    endtask

    // Miss of a key, from index first of the miss log on
    task automatic wait_miss(input logic [48:0] key, input int first, output logic [2:0] id);
        int found;
        found = -1;
        for (int waited = 0; waited < MISS_LIMIT && found < 0; waited++) begin
            @(posedge clk);
            for (int index = first; index < miss_keys.size(); index++) begin
                if (found < 0 && miss_keys[index] == key) begin
                    found = index;
                end
            end
        end
        if (found < 0) begin
            $display("CACHE_ENABLE FAIL at cycle %0d: no miss of key %h within %0d cycles", cycle, key, MISS_LIMIT);
            $fatal(1, "cache_enable_fill_tb: miss missing");
        end
        id = miss_ids[found];
    endtask

    // -------------------------------------------------------------------------
    // Ring master
    // -------------------------------------------------------------------------

    task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] value,
                               output logic [31:0] reply);
        logic answered;

        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {value, address, RING_NODE, kind};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 'x;

        answered = 1'b0;
        for (int waited = 0; waited < RING_LIMIT && !answered; waited++) begin
            if (ring_out_valid === 1'b1) begin
                answered = 1'b1;
                reply    = ring_out_data[47:16];
                if (ring_out_data[1:0] !== PACKET_OK || ring_out_data[7:2] !== RING_NODE
                    || ring_out_data[15:8] !== address) begin
                    fail($sformatf("ring request %h answered with %h", {value, address, RING_NODE, kind},
                                   ring_out_data));
                end
            end
            @(negedge ring_clk);
        end
        if (!answered) begin
            $display("CACHE_ENABLE FAIL at cycle %0d: ring request for register %h not answered within %0d ring cycles",
                     cycle, address, RING_LIMIT);
            $fatal(1, "cache_enable_fill_tb: ring request not answered");
        end
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] value);
        logic [31:0] reply;
        ring_access(PACKET_WRITE, address, value, reply);
        if (reply !== value) begin
            fail($sformatf("write of %h to register %h answered with %h", value, address, reply));
        end
    endtask

    task automatic register_read(input logic [7:0] address, output logic [31:0] value);
        ring_access(PACKET_READ, address, 32'd0, value);
    endtask

    // Idle once every tracker is free, no sweep runs and every verdict is in
    task automatic wait_idle(input string step);
        logic [31:0] status;
        bit          idle;
        idle = 1'b0;
        for (int poll = 0; poll < IDLE_POLLS && !idle; poll++) begin
            register_read(REG_STATUS, status);
            idle = (status[11:4] == 8'd0) && !status[0] && request_queue.size() == 0
                && verdict_of.size() == key_of_tag.size();
        end
        if (!idle) begin
            $display("CACHE_ENABLE FAIL at cycle %0d: %s: not idle after %0d STATUS reads, STATUS %h",
                     cycle, step, IDLE_POLLS, status);
            $fatal(1, "cache_enable_fill_tb: not idle");
        end
        @(posedge clk);
    endtask

    function automatic string errlog_text(input logic [31:0] value);
        string kind_name;
        kind_name = "";
        if (value[3:1] == 3'd4) begin
            kind_name = " (multi-hit)";
        end
        if (!value[0]) begin
            return $sformatf("%h, empty", value);
        end
        return $sformatf("%h, kind %0d%s, set %0d, way %0d, overflow %0d", value, value[3:1], kind_name,
                         value[12:5], value[16:13], value[4]);
    endfunction

    task automatic check_errlog(input string step);
        logic [31:0] value;
        register_read(REG_ERRLOG, value);
        $display("%s: ERRLOG %s", step, errlog_text(value));
        if (value[0] || value[4]) begin
            fail($sformatf("%s: ERRLOG holds %s, expected no error", step, errlog_text(value)));
        end
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // The ring master waits well past the four ring edges that a ring reset
    // needs, and past the link rising after a core reset.
    task automatic power_up();
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (8) @(negedge ring_clk);
        wait_link();
    endtask

    task automatic core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        wait_link();
    endtask

    task automatic wait_link();
        for (int waited = 0; waited < 100 && mis_link_up !== 1'b1; waited++) begin
            @(posedge clk);
        end
        if (mis_link_up !== 1'b1) begin
            $display("CACHE_ENABLE FAIL at cycle %0d: mis_link_up not high 100 cycles after reset", cycle);
            $fatal(1, "cache_enable_fill_tb: link down");
        end
        repeat (20) @(posedge clk);
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    // The retry variant holds eight other walks out, so that the step 3
    // request of K waits for a tracker and takes the one released next in a
    // retry pass, still with the cache disabled.
    localparam logic [48:0] KEY = {30'h0012_3456, 8'd5, 11'd37};

    task automatic run_variant(input bit retry);
        string       name;
        int          base;
        logic [48:0] others [8];
        logic [2:0]  other_ids [8];
        logic [2:0]  id;
        logic [31:0] value;
        int          first;
        int          misses_before;
        longint      latency;

        name = retry ? "retry" : "direct";
        base = retry ? 100 : 0;
        for (int other = 0; other < 8; other++) begin
            others[other] = key_of(KEY[10:0], KEY[18:11], KEY[48:19] + ((other + 1) << 8));
        end
        $display("%s: WAYS %0d, key K %h in set %0d", name, WAYS, KEY, set_of(KEY));

        register_read(REG_ID, value);
        if (value[31:16] !== 16'h5332 || value[7:0] !== 8'(WAYS)) begin
            fail($sformatf("%s: ID %h, expected 0x5332 and WAYS %0d", name, value, WAYS));
        end
        register_read(REG_CTRL, value);
        if (value !== 32'd3) begin
            fail($sformatf("%s: CTRL %h after reset, expected 3", name, value));
        end

        // Step 1: K misses, is filled and cached
        first = miss_keys.size();
        lookup(KEY, base + 1);
        wait_miss(KEY, first, id);
        repeat (FILL_DELAY) @(posedge clk);
        answer(id);
        wait_verdict(base + 1);
        wait_idle($sformatf("%s step 1", name));
        $display("%s step 1: K walked by tracker %0d and filled, verdict %h", name, id, verdict_of[base + 1]);

        // Step 2: cache disabled
        register_write(REG_CTRL, 32'd2);

        if (retry) begin
            first = miss_keys.size();
            for (int other = 0; other < 8; other++) begin
                lookup(others[other], base + 10 + other);
            end
            for (int other = 0; other < 8; other++) begin
                wait_miss(others[other], first, other_ids[other]);
            end
            register_read(REG_STATUS, value);
            if (value[11:4] != 8'hff) begin
                fail($sformatf("%s step 2: STATUS %h with eight walks out, expected every tracker busy",
                               name, value));
            end
        end

        // Step 3: K misses without a hit, and its walk is held
        first = miss_keys.size();
        lookup(KEY, base + 2);
        wait_accepted(base + 2);
        if (retry) begin
            repeat (60) @(posedge clk);
            if (miss_keys.size() != first) begin
                fail($sformatf("%s step 3: %0d misses sent while every tracker was busy",
                               name, miss_keys.size() - first));
            end
            answer(other_ids[0]);
            wait_verdict(base + 10);
        end
        wait_miss(KEY, first, id);
        if (retry && id != other_ids[0]) begin
            fail($sformatf("%s step 3: K took tracker %0d, expected %0d, the one released", name, id, other_ids[0]));
        end
        if (retry) begin
            $display("%s step 3: K waited for a tracker, then missed and sent its miss on tracker %0d", name, id);
        end else begin
            $display("%s step 3: K missed and sent its miss on tracker %0d", name, id);
        end

        // Step 4: cache enabled while the walk is out
        register_write(REG_CTRL, 32'd3);
        if (verdict_of.exists(base + 2)) begin
            fail($sformatf("%s step 4: K answered before its fill with the cache disabled", name));
        end

        // Step 5: the walker answers
        answer(id);
        wait_verdict(base + 2);
        if (retry) begin
            for (int other = 1; other < 8; other++) begin
                answer(other_ids[other]);
                wait_verdict(base + 10 + other);
            end
        end
        wait_idle($sformatf("%s step 5", name));
        check_errlog($sformatf("%s step 5", name));

        // Step 6: K must hit its one entry
        register_write(REG_ERRLOG, 32'd0);
        misses_before = miss_keys.size();
        auto_answer   = 1'b1;
        lookup(KEY, base + 3);
        wait_verdict(base + 3);
        repeat (40) @(posedge clk);
        wait_idle($sformatf("%s step 6", name));
        auto_answer = 1'b0;

        latency = verdict_cycle[base + 3] - accept_cycle[base + 3];
        $display("%s step 6: verdict %h %0d cycles after acceptance, %0d misses sent", name,
                 verdict_of[base + 3], latency, miss_keys.size() - misses_before);
        if (miss_keys.size() != misses_before) begin
            fail($sformatf("%s step 6: the lookup of K walked again (%0d misses, tracker %0d), expected a hit",
                           name, miss_keys.size() - misses_before, miss_ids[misses_before]));
        end
        if (latency > HIT_LATENCY) begin
            fail($sformatf("%s step 6: verdict %0d cycles after acceptance, a hit is offered within %0d",
                           name, latency, HIT_LATENCY));
        end
        check_errlog($sformatf("%s step 6", name));
    endtask

    initial begin
        power_up();
        run_variant(1'b0);
        core_reset();
        run_variant(1'b1);

        if (errors > 0) begin
            $display("CACHE_ENABLE FAIL: %0d errors", errors);
            $fatal(1, "cache_enable_fill_tb: %0d errors", errors);
        end
        $display("CACHE_ENABLE PASS");
        $finish;
    end

endmodule
