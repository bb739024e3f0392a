// -----------------------------------------------------------------------------
// survivor_109.sv  Slot release term of mutant survivor 109
// -----------------------------------------------------------------------------
module survivor_109_proof #(
    parameter WAYS = 10
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               req_valid,
    input  wire [69:0]        req_data,
    input  wire [1:0]         req_security,
    input  wire [4:0]         occupancy,
    input  wire               write_request,
    input  wire [7:0]         write_set,
    input  wire [WAYS-1:0]    write_victim,
    input  wire               write_inject,
    input  wire               sweep_request,
    input  wire [7:0]         sweep_set,
    input  wire               sweep_last,
    input  wire               cache_enable,
    input  wire               parity_error_e2,
    input  wire [WAYS-1:0]    hit,
    input  wire [WAYS-1:0]    corrected_tag,
    input  wire [WAYS-1:0]    corrected_data,
    input  wire [WAYS-1:0]    uncorrectable_tag,
    input  wire [WAYS-1:0]    uncorrectable_data,
    input  wire [WAYS*7-1:0]  syndrome_tag,
    input  wire [WAYS*7-1:0]  syndrome_data,
    input  wire [WAYS*43-1:0] way_verdicts,
    input  wire               stray_valid,
    input  wire [2:0]         stray_id,
    input  wire               mis_credit,
    input  wire               store_valid,
    input  wire [2:0]         store_id,
    input  wire [45:0]        store_result,
    input  wire               store_written,
    input  wire               written_valid,
    input  wire [2:0]         written_id,
    input  wire [7:0]         stale_mark
);

    localparam SLOT_FREE         = 3'd0;
    localparam SLOT_PASS         = 3'd1;
    localparam SLOT_REPLAYING    = 3'd2;
    localparam SLOT_WAIT_TRACKER = 3'd4;
    localparam SLOT_RETRY        = 3'd5;

    localparam KIND_LOOKUP       = 3'd1;
    localparam KIND_RETRY        = 3'd2;
    localparam KIND_REPLAY       = 3'd3;

    // -------------------------------------------------------------------------
    // Slots, arbiter, outcome and trackers as in s2tlb
    // -------------------------------------------------------------------------

    // The rest of s2tlb is left out, and what it drives comes in at the ports,
    // free in every cycle.
    wire             lookup_valid;
    wire [3:0]       lookup_slot;
    wire [7:0]       lookup_set;
    wire [69:0]      lookup_request;
    wire [1:0]       lookup_security;
    wire [15:0]      replay_candidates;
    wire [15:0]      retry_candidates;
    wire             grant_write;
    wire             grant_replay;
    wire             grant_retry;
    wire             grant_sweep;
    wire [3:0]       grant_slot;
    wire [3:0]       replay_slot;
    wire [3:0]       retry_slot;
    wire [69:0]      replay_request;
    wire [2:0]       replay_tracker;
    wire [69:0]      retry_request;
    wire [1:0]       retry_security;
    wire [7:0]       retry_set;
    wire             requeued_any;
    wire             req_ready;
    wire [7:0]       macro_address;
    wire [WAYS-1:0]  tag_enable;
    wire [WAYS-1:0]  tag_write;
    wire [WAYS-1:0]  data_enable;
    wire [WAYS-1:0]  data_write;
    wire [2:0]       e1_kind;
    wire             e1_write;
    wire [7:0]       e1_set;
    wire [WAYS-1:0]  e1_way;
    wire             e1_inject;
    wire [2:0]       e2_kind;
    wire [3:0]       e2_slot;
    wire             e2_read;
    wire             e2_sweep;
    wire [7:0]       e2_set;
    wire [48:0]      e2_key;
    wire [1:0]       e2_security;
    wire [10:0]      e2_stage_one;
    wire [2:0]       e2_tracker;
    wire [2:0]       e3_kind;
    wire [3:0]       e3_slot;
    wire [7:0]       e3_set;
    wire [69:0]      e3_request;
    wire [1:0]       e3_security;
    wire             e3_last;
    wire             outcome_valid;
    wire [3:0]       outcome_slot;
    wire             outcome_push;
    wire             outcome_miss;
    wire             outcome_attach;
    wire [2:0]       outcome_tracker;
    wire             outcome_wait;
    wire             outcome_retry;
    wire             outcome_requeue;
    wire             push_valid;
    wire [7:0]       tracker_busy;
    wire [7:0]       tracker_walking;
    wire [7:0]       tracker_filled;
    wire [7:0]       tracker_dropped;
    wire [7:0]       tracker_write_pending;
    wire [7:0]       tracker_waited;
    wire             tracker_free_any;
    wire             allocation_allowed;
    wire [8*49-1:0]  tracker_keys;
    wire [8*2-1:0]   tracker_securities;
    wire [8*46-1:0]  tracker_results;

    s2tlb_front u_front (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_data           (req_data),
        .req_security       (req_security),
        .lookup_valid       (lookup_valid),
        .lookup_slot        (lookup_slot),
        .lookup_set         (lookup_set),
        .lookup_request     (lookup_request),
        .lookup_security    (lookup_security),
        .replay_candidates  (replay_candidates),
        .retry_candidates   (retry_candidates),
        .grant_replay       (grant_replay),
        .grant_retry        (grant_retry),
        .grant_slot         (grant_slot),
        .replay_slot        (replay_slot),
        .retry_slot         (retry_slot),
        .replay_request     (replay_request),
        .replay_tracker     (replay_tracker),
        .retry_request      (retry_request),
        .retry_security     (retry_security),
        .retry_set          (retry_set),
        .write_request      (write_request),
        .sweep_request      (sweep_request),
        .tracker_filled     (tracker_filled),
        .tracker_dropped    (tracker_dropped),
        .tracker_busy       (tracker_busy),
        .tracker_waited     (tracker_waited),
        .allocation_allowed (allocation_allowed),
        .e2_kind            (e2_kind),
        .e2_slot            (e2_slot),
        .outcome_valid      (outcome_valid),
        .outcome_slot       (outcome_slot),
        .outcome_push       (outcome_push),
        .outcome_attach     (outcome_attach),
        .outcome_tracker    (outcome_tracker),
        .outcome_wait       (outcome_wait),
        .outcome_retry      (outcome_retry),
        .outcome_requeue    (outcome_requeue),
        .push_valid         (push_valid),
        .occupancy          (occupancy),
        .requeued_any       (requeued_any)
    );

    s2tlb_slot_arbiter #(
        .WAYS (WAYS)
    ) u_arbiter (
        .clk               (clk),
        .rst_n             (rst_n),
        .lookup_valid      (lookup_valid),
        .lookup_slot       (lookup_slot),
        .lookup_set        (lookup_set),
        .lookup_request    (lookup_request),
        .lookup_security   (lookup_security),
        .write_request     (write_request),
        .write_set         (write_set),
        .write_victim      (write_victim),
        .write_inject      (write_inject),
        .grant_write       (grant_write),
        .replay_candidates (replay_candidates),
        .retry_candidates  (retry_candidates),
        .replay_slot       (replay_slot),
        .retry_slot        (retry_slot),
        .replay_request    (replay_request),
        .replay_tracker    (replay_tracker),
        .retry_request     (retry_request),
        .retry_security    (retry_security),
        .retry_set         (retry_set),
        .grant_replay      (grant_replay),
        .grant_retry       (grant_retry),
        .grant_slot        (grant_slot),
        .sweep_request     (sweep_request),
        .sweep_set         (sweep_set),
        .sweep_last        (sweep_last),
        .grant_sweep       (grant_sweep),
        .macro_address     (macro_address),
        .tag_enable        (tag_enable),
        .tag_write         (tag_write),
        .data_enable       (data_enable),
        .data_write        (data_write),
        .e1_kind           (e1_kind),
        .e1_write          (e1_write),
        .e1_set            (e1_set),
        .e1_way            (e1_way),
        .e1_inject         (e1_inject),
        .e2_kind           (e2_kind),
        .e2_slot           (e2_slot),
        .e2_read           (e2_read),
        .e2_sweep          (e2_sweep),
        .e2_set            (e2_set),
        .e2_key            (e2_key),
        .e2_security       (e2_security),
        .e2_stage_one      (e2_stage_one),
        .e2_tracker        (e2_tracker),
        .e3_kind           (e3_kind),
        .e3_slot           (e3_slot),
        .e3_set            (e3_set),
        .e3_request        (e3_request),
        .e3_security       (e3_security),
        .e3_last           (e3_last)
    );

    s2tlb_select #(
        .WAYS (WAYS)
    ) u_select (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .cache_enable            (cache_enable),
        .e2_tracker              (e2_tracker),
        .parity_error_e2         (parity_error_e2),
        .tracker_results         (tracker_results),
        .e3_kind                 (e3_kind),
        .e3_slot                 (e3_slot),
        .e3_set                  (e3_set),
        .e3_stage_one            (e3_request[69:49]),
        .hit                     (hit),
        .corrected_tag           (corrected_tag),
        .corrected_data          (corrected_data),
        .uncorrectable_tag       (uncorrectable_tag),
        .uncorrectable_data      (uncorrectable_data),
        .syndrome_tag            (syndrome_tag),
        .syndrome_data           (syndrome_data),
        .way_verdicts            (way_verdicts),
        .outcome_valid           (outcome_valid),
        .outcome_slot            (outcome_slot),
        .outcome_push            (outcome_push),
        .outcome_miss            (outcome_miss),
        .multi_clear_valid       (),
        .multi_clear_set         (),
        .multi_clear_mask        (),
        .push_valid              (push_valid),
        .push_data               (),
        .event_hit               (),
        .event_miss              (),
        .event_fault_hit         (),
        .event_ecc_corrected     (),
        .event_ecc_uncorrectable (),
        .stray_valid             (stray_valid),
        .stray_id                (stray_id),
        .stray_taken             (),
        .error_valid             (),
        .error_kind              (),
        .error_set               (),
        .error_way               (),
        .error_macro             (),
        .error_syndrome          (),
        .error_fill_id           ()
    );

    s2tlb_trackers u_trackers (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .mis_valid             (),
        .mis_data              (),
        .mis_credit            (mis_credit),
        .mis_link_up           (),
        .e2_key                (e2_key),
        .e3_key                (e3_request[48:0]),
        .e2_security           (e2_security),
        .e3_security           (e3_security),
        .outcome_miss          (outcome_miss),
        .allocation_allowed    (allocation_allowed),
        .outcome_attach        (outcome_attach),
        .outcome_tracker       (outcome_tracker),
        .outcome_wait          (outcome_wait),
        .outcome_retry         (outcome_retry),
        .outcome_requeue       (outcome_requeue),
        .store_valid           (store_valid),
        .store_id              (store_id),
        .store_result          (store_result),
        .store_written         (store_written),
        .written_valid         (written_valid),
        .written_id            (written_id),
        .stale_mark            (stale_mark),
        .tracker_waited        (tracker_waited),
        .tracker_busy          (tracker_busy),
        .tracker_walking       (tracker_walking),
        .tracker_filled        (tracker_filled),
        .tracker_dropped       (tracker_dropped),
        .tracker_write_pending (tracker_write_pending),
        .tracker_free_any      (tracker_free_any),
        .tracker_keys          (tracker_keys),
        .tracker_securities    (tracker_securities),
        .tracker_results       (tracker_results),
        .credits               ()
    );

    // -------------------------------------------------------------------------
    // Reset in the first cycle
    // -------------------------------------------------------------------------

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started)
            assume (!rst_n);
    end

    // -------------------------------------------------------------------------
    // Slot and queue state
    // -------------------------------------------------------------------------

    wire [2:0]  slot_state [0:15];
    wire [15:0] slot_awaiting = u_front.slot_awaiting;
    wire [3:0]  entry_slot [0:15];
    wire [15:0] entry_used;
    wire [4:0]  queue_count   = u_front.queue_count;
    wire [3:0]  queue_head    = u_front.queue_head;
    wire [3:0]  queue_tail    = u_front.queue_tail;
    wire [4:0]  pending       = u_front.pending;
    wire        accept_q      = u_front.accept_q;
    wire        ready_q       = u_front.ready_q;
    wire [3:0]  e1_slot       = u_arbiter.e1_slot;
    reg  [4:0]  busy_count;
    reg  [4:0]  waiting_count;
    integer     slot;

    // Entries are taken by their place in the queue memory, not by their
    // distance from the head, and each is matched against every slot. Read
    // through the head, the induction step did not end in 15 minutes.
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_entry
            assign slot_state[g] = u_front.g_slot[g].state;
            assign entry_slot[g] = u_front.queue_slot[g];
            assign entry_used[g] = queue_count[4] || ({1'b0, g[3:0] - queue_head} < queue_count);
        end
    endgenerate

    always @* begin
        busy_count    = 5'd0;
        waiting_count = 5'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            busy_count    = busy_count + {4'd0, slot_state[slot] != SLOT_FREE};
            waiting_count = waiting_count + {4'd0, (slot_state[slot] == SLOT_WAIT_TRACKER) && !slot_awaiting[slot]};
        end
    end

    function automatic pass_kind(input [2:0] kind);
        pass_kind = (kind == KIND_LOOKUP) || (kind == KIND_RETRY) || (kind == KIND_REPLAY);
    endfunction

    function automatic holds_pass(input [2:0] kind, input [2:0] state);
        holds_pass = !pass_kind(kind)
                  || ((kind == KIND_REPLAY) ? (state == SLOT_REPLAYING) : (state == SLOT_PASS));
    endfunction

    // -------------------------------------------------------------------------
    // Helper invariants
    // -------------------------------------------------------------------------

    // queue bounds
    always @* begin
        if (started) begin
            queue_bound:   assert (queue_count <= 5'd16);
            queue_tail_at: assert (queue_tail == queue_head + queue_count[3:0]);
            queue_size:    assert (queue_count == waiting_count);
        end
    end

    // queued slots wait for a tracker, not for their turn, and appear once
    genvar i;
    genvar j;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_queued
            for (j = 0; j < 16; j = j + 1) begin : g_slot
                always @* begin
                    if (started && entry_used[i] && (entry_slot[i] == j)) begin
                        queued_waiting:     assert (slot_state[j] == SLOT_WAIT_TRACKER);
                        queued_not_awaited: assert (!slot_awaiting[j]);
                    end
                end
            end
            for (j = i + 1; j < 16; j = j + 1) begin : g_other
                always @* begin
                    if (started && entry_used[i] && entry_used[j])
                        queued_once: assert (entry_slot[i] != entry_slot[j]);
                end
            end
        end
    endgenerate

    // slots that await their turn
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_awaiting
            always @* begin
                if (started && slot_awaiting[g])
                    awaiting_state: assert ((slot_state[g] == SLOT_WAIT_TRACKER) || (slot_state[g] == SLOT_RETRY));
            end
        end
    endgenerate

    // passes in flight, one a slot
    always @* begin
        if (started) begin
            pass_e1:    assert (holds_pass(e1_kind, slot_state[e1_slot]));
            pass_e2:    assert (holds_pass(e2_kind, slot_state[e2_slot]));
            pass_e3:    assert (holds_pass(e3_kind, slot_state[e3_slot]));
            pass_e1_e2: assert (!(pass_kind(e1_kind) && pass_kind(e2_kind) && (e1_slot == e2_slot)));
            pass_e1_e3: assert (!(pass_kind(e1_kind) && pass_kind(e3_kind) && (e1_slot == e3_slot)));
            pass_e2_e3: assert (!(pass_kind(e2_kind) && pass_kind(e3_kind) && (e2_slot == e3_slot)));
        end
    end

    // An accepted request finds a free slot, because the requests held count
    // every busy slot and req_ready leaves one slot spare.
    always @* begin
        if (started) begin
            held_busy:   assert ({1'b0, pending} == {1'b0, busy_count} + {5'd0, push_valid});
            held_ready:  assert (!ready_q || ({1'b0, pending} + {5'd0, accept_q} <= 6'd15));
            held_accept: assert (!accept_q || (pending <= 5'd15));
        end
    end

    // -------------------------------------------------------------------------
    // Release term
    // -------------------------------------------------------------------------

    // A reset clears reserved and awaiting whatever the release, so the term
    // is compared out of reset only.
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_release
            always @* begin
                if (started && rst_n)
                    release_term: assert (u_front.g_slot[g].released
                                          == ((slot_state[g] == SLOT_WAIT_TRACKER) && u_front.queue_released[g]));
            end
        end
    endgenerate

endmodule

// The kit's clock gate, left empty. The registers behind it hold request data
// alone and are cut by the script.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);
endmodule
