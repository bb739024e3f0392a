// -----------------------------------------------------------------------------
// s2tlb.v  Stage-two translation and permission cache, top level
// -----------------------------------------------------------------------------
module s2tlb #(
    parameter WAYS = 10
) (
    // west: lookup request and verdict
    input  wire        clk,
    input  wire        rst_n,
    input  wire        req_valid,
    output wire        req_ready,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [71:0] req_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire        vrd_valid,
    input  wire        vrd_ready,
    output wire [55:0] vrd_data,

    // east: walker miss and fill
    output wire        mis_valid,
    output wire [51:0] mis_data,
    input  wire        mis_credit,
    output wire        mis_link_up,
    input  wire        fil_valid,
    input  wire [63:0] fil_data,

    // north: invalidation commands
    input  wire        inv_valid,
    output wire        inv_ready,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [95:0] inv_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire        inv_done,

    // south: register ring
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [5:0]  ring_node,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [47:0] ring_out_data,

    // south: scan
    input  wire        scan_mode,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  scan_out
);

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // The synchronized core reset also clears the link-up stages
    // asynchronously, so mis_link_up falls as soon as rst_n is asserted.
    // verilator lint_off SYNCASYNCNET
    wire core_rst_n;
    // verilator lint_on SYNCASYNCNET
    wire ring_core_rst_n;

    s2tlb_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    s2tlb_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_core_rst_n)
    );

    // The layout flow stitches the scan chains.
    assign scan_out = 8'd0;

    // -------------------------------------------------------------------------
    // Interconnect
    // -------------------------------------------------------------------------

    // front and arbiter
    wire             lookup_valid;
    wire [3:0]       lookup_slot;
    wire [7:0]       lookup_set;
    wire [69:0]      lookup_request;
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
    wire [7:0]       retry_set;
    wire             requeued_any;

    // macros
    wire [7:0]       macro_address;
    wire [WAYS-1:0]  tag_enable;
    wire [WAYS-1:0]  tag_write;
    wire [WAYS-1:0]  data_enable;
    wire [WAYS-1:0]  data_write;

    // pass pipeline
    wire [2:0]       e1_kind;
    wire             e1_write;
    wire [7:0]       e1_set;
    wire [WAYS-1:0]  e1_way;
    wire             e1_inject;
    wire [2:0]       e2_kind;
    wire             e2_read;
    wire             e2_sweep;
    wire [7:0]       e2_set;
    wire [48:0]      e2_key;
    wire [10:0]      e2_stage_one;
    wire [2:0]       e2_tracker;
    wire [2:0]       e3_kind;
    wire [3:0]       e3_slot;
    wire [7:0]       e3_set;
    wire [69:0]      e3_request;
    wire             e3_last;

    // valid bits
    wire [WAYS-1:0]  valid_e2;
    wire             parity_error_e2;
    wire [WAYS-1:0]  victim_valid;
    wire             multi_clear_valid;
    wire [7:0]       multi_clear_set;
    wire [WAYS-1:0]  multi_clear_mask;

    // ways
    wire [WAYS-1:0]    way_clear;
    wire [WAYS-1:0]    hit;
    wire [WAYS-1:0]    corrected_tag;
    wire [WAYS-1:0]    corrected_data;
    wire [WAYS-1:0]    uncorrectable_tag;
    wire [WAYS-1:0]    uncorrectable_data;
    wire [WAYS*7-1:0]  syndrome_tag;
    wire [WAYS*7-1:0]  syndrome_data;
    wire [WAYS*43-1:0] way_verdicts;

    // outcome at E4
    wire             outcome_valid;
    wire [3:0]       outcome_slot;
    wire             outcome_push;
    wire             outcome_miss;
    wire             outcome_attach;
    wire [2:0]       outcome_tracker;
    wire             outcome_wait;
    wire             outcome_retry;
    wire             outcome_requeue;

    // verdicts
    wire             push_valid;
    wire [55:0]      push_data;
    wire [4:0]       occupancy;

    // trackers
    wire [7:0]       tracker_busy;
    wire [7:0]       tracker_walking;
    wire [7:0]       tracker_filled;
    wire [7:0]       tracker_dropped;
    wire [7:0]       tracker_write_pending;
    wire [7:0]       tracker_waited;
    wire             tracker_free_any;
    wire [8*49-1:0]  tracker_keys;
    wire [8*46-1:0]  tracker_results;
    wire [4:0]       credits;
    wire [7:0]       stale_mark;

    // fills
    wire             store_valid;
    wire [2:0]       store_id;
    wire [45:0]      store_result;
    wire             store_written;
    wire             written_valid;
    wire [2:0]       written_id;
    wire             write_request;
    wire [7:0]       write_set;
    wire [WAYS-1:0]  write_victim;
    wire             write_inject;
    wire [63:0]      tag_write_word;
    wire [63:0]      data_write_word;
    wire             stray_valid;
    wire [2:0]       stray_id;
    wire             stray_taken;

    // sweep
    wire [1:0]       command_op;
    wire [7:0]       command_vmid;
    wire [10:0]      command_sid;
    wire [29:0]      command_first;
    wire [29:0]      command_last;
    wire             command_accepted;
    wire             sweep_request;
    wire [7:0]       sweep_set;
    wire             sweep_last;
    wire             sweep_active;

    // registers
    wire             cache_enable;
    wire             inject_tag;
    wire             inject_data;
    wire             inject_valid;
    wire [63:0]      inject_mask;
    wire             inject_tag_used;
    wire             inject_data_used;
    wire             inject_valid_used;
    wire             event_hit;
    wire             event_miss;
    wire             event_fault_hit;
    wire             event_ecc_corrected;
    wire             event_ecc_uncorrectable;
    wire             event_fill;
    wire             event_walk_fault;
    wire             event_invalidation;
    wire             error_valid;
    wire [2:0]       error_kind;
    wire [7:0]       error_set;
    wire [3:0]       error_way;
    wire             error_macro;
    wire [6:0]       error_syndrome;
    wire [2:0]       error_fill_id;

    // -------------------------------------------------------------------------
    // Request front end and slot arbitration
    // -------------------------------------------------------------------------

    // req_data[71:70] carry the requester's security state, which only the
    // security ECO reads.
    s2tlb_front u_front (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .req_valid         (req_valid),
        .req_ready         (req_ready),
        .req_data          (req_data[69:0]),
        .lookup_valid      (lookup_valid),
        .lookup_slot       (lookup_slot),
        .lookup_set        (lookup_set),
        .lookup_request    (lookup_request),
        .replay_candidates (replay_candidates),
        .retry_candidates  (retry_candidates),
        .grant_replay      (grant_replay),
        .grant_retry       (grant_retry),
        .grant_slot        (grant_slot),
        .replay_slot       (replay_slot),
        .retry_slot        (retry_slot),
        .replay_request    (replay_request),
        .replay_tracker    (replay_tracker),
        .retry_request     (retry_request),
        .retry_set         (retry_set),
        .write_request     (write_request),
        .sweep_request     (sweep_request),
        .tracker_filled    (tracker_filled),
        .tracker_dropped   (tracker_dropped),
        .tracker_free_any  (tracker_free_any),
        .tracker_waited    (tracker_waited),
        .outcome_valid     (outcome_valid),
        .outcome_slot      (outcome_slot),
        .outcome_push      (outcome_push),
        .outcome_attach    (outcome_attach),
        .outcome_tracker   (outcome_tracker),
        .outcome_wait      (outcome_wait),
        .outcome_retry     (outcome_retry),
        .outcome_requeue   (outcome_requeue),
        .push_valid        (push_valid),
        .occupancy         (occupancy),
        .requeued_any      (requeued_any)
    );

    s2tlb_slot_arbiter #(
        .WAYS (WAYS)
    ) u_arbiter (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .lookup_valid      (lookup_valid),
        .lookup_slot       (lookup_slot),
        .lookup_set        (lookup_set),
        .lookup_request    (lookup_request),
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
        .e2_read           (e2_read),
        .e2_sweep          (e2_sweep),
        .e2_set            (e2_set),
        .e2_key            (e2_key),
        .e2_stage_one      (e2_stage_one),
        .e2_tracker        (e2_tracker),
        .e3_kind           (e3_kind),
        .e3_slot           (e3_slot),
        .e3_set            (e3_set),
        .e3_request        (e3_request),
        .e3_last           (e3_last)
    );

    // -------------------------------------------------------------------------
    // Array
    // -------------------------------------------------------------------------

    s2tlb_valid_array #(
        .WAYS (WAYS)
    ) u_valid (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .read_set          (e1_set),
        .valid_e2          (valid_e2),
        .parity_error_e2   (parity_error_e2),
        .victim_set        (write_set),
        .victim_valid      (victim_valid),
        .fill_valid        (e1_write),
        .fill_set          (e1_set),
        .fill_way          (e1_way),
        .fill_flip         (e1_inject),
        .pass_read_e2      (e2_read),
        .pass_set_e2       (e2_set),
        .way_clear_e3      (way_clear),
        .multi_clear_valid (multi_clear_valid),
        .multi_clear_set   (multi_clear_set),
        .multi_clear_mask  (multi_clear_mask)
    );

    genvar way;
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_way
            s2tlb_way u_way (
                .clk                   (clk),
                .address               (macro_address),
                .tag_enable            (tag_enable[way]),
                .tag_write             (tag_write[way]),
                .data_enable           (data_enable[way]),
                .data_write            (data_write[way]),
                .tag_write_word        (tag_write_word),
                .data_write_word       (data_write_word),
                .read_e2               (e2_read),
                .sweep_e2              (e2_sweep),
                .key_e2                (e2_key),
                .stage_one_e2          (e2_stage_one),
                .valid_e2              (valid_e2[way]),
                .command_load          (command_accepted),
                .scan_en               (scan_en),
                .command_op            (command_op),
                .command_vmid          (command_vmid),
                .command_sid           (command_sid),
                .command_first         (command_first),
                .command_last          (command_last),
                .clear_e3              (way_clear[way]),
                .hit_e3                (hit[way]),
                .corrected_tag_e3      (corrected_tag[way]),
                .corrected_data_e3     (corrected_data[way]),
                .uncorrectable_tag_e3  (uncorrectable_tag[way]),
                .uncorrectable_data_e3 (uncorrectable_data[way]),
                .syndrome_tag_e3       (syndrome_tag[7*way +: 7]),
                .syndrome_data_e3      (syndrome_data[7*way +: 7]),
                .verdict_e3            (way_verdicts[43*way +: 43])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Select and verdicts
    // -------------------------------------------------------------------------

    s2tlb_select #(
        .WAYS (WAYS)
    ) u_select (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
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
        .multi_clear_valid       (multi_clear_valid),
        .multi_clear_set         (multi_clear_set),
        .multi_clear_mask        (multi_clear_mask),
        .push_valid              (push_valid),
        .push_data               (push_data),
        .event_hit               (event_hit),
        .event_miss              (event_miss),
        .event_fault_hit         (event_fault_hit),
        .event_ecc_corrected     (event_ecc_corrected),
        .event_ecc_uncorrectable (event_ecc_uncorrectable),
        .stray_valid             (stray_valid),
        .stray_id                (stray_id),
        .stray_taken             (stray_taken),
        .error_valid             (error_valid),
        .error_kind              (error_kind),
        .error_set               (error_set),
        .error_way               (error_way),
        .error_macro             (error_macro),
        .error_syndrome          (error_syndrome),
        .error_fill_id           (error_fill_id)
    );

    s2tlb_verdict_queue #(
        .DEPTH (16)
    ) u_queue (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .push_valid (push_valid),
        .push_data  (push_data),
        .vrd_valid  (vrd_valid),
        .vrd_ready  (vrd_ready),
        .vrd_data   (vrd_data),
        // verilator lint_off PINCONNECTEMPTY
        .pop        (),
        // verilator lint_on PINCONNECTEMPTY
        .occupancy  (occupancy)
    );

    // -------------------------------------------------------------------------
    // Misses, fills and invalidation
    // -------------------------------------------------------------------------

    s2tlb_trackers u_trackers (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .mis_valid             (mis_valid),
        .mis_data              (mis_data),
        .mis_credit            (mis_credit),
        .mis_link_up           (mis_link_up),
        .e2_key                (e2_key),
        .e3_key                (e3_request[48:0]),
        .outcome_miss          (outcome_miss),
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
        .tracker_results       (tracker_results),
        .credits               (credits)
    );

    s2tlb_fill #(
        .WAYS (WAYS)
    ) u_fill (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .cache_enable          (cache_enable),
        .fil_valid             (fil_valid),
        .fil_data              (fil_data),
        .tracker_walking       (tracker_walking),
        .tracker_write_pending (tracker_write_pending),
        .tracker_keys          (tracker_keys),
        .tracker_results       (tracker_results),
        .store_valid           (store_valid),
        .store_id              (store_id),
        .store_result          (store_result),
        .store_written         (store_written),
        .written_valid         (written_valid),
        .written_id            (written_id),
        .write_hold            (command_accepted),
        .write_request         (write_request),
        .write_set             (write_set),
        .write_victim          (write_victim),
        .write_inject          (write_inject),
        .tag_write_word        (tag_write_word),
        .data_write_word       (data_write_word),
        .grant_write           (grant_write),
        .victim_valid          (victim_valid),
        .inject_tag            (inject_tag),
        .inject_data           (inject_data),
        .inject_valid          (inject_valid),
        .inject_mask           (inject_mask),
        .inject_tag_used       (inject_tag_used),
        .inject_data_used      (inject_data_used),
        .inject_valid_used     (inject_valid_used),
        .event_fill            (event_fill),
        .event_walk_fault      (event_walk_fault),
        .stray_valid           (stray_valid),
        .stray_id              (stray_id),
        .stray_taken           (stray_taken)
    );

    // inv_data[95:81] is reserved and ignored.
    s2tlb_sweep u_sweep (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .inv_valid          (inv_valid),
        .inv_ready          (inv_ready),
        .inv_data           (inv_data[80:0]),
        .inv_done           (inv_done),
        .command_op         (command_op),
        .command_vmid       (command_vmid),
        .command_sid        (command_sid),
        .command_first      (command_first),
        .command_last       (command_last),
        .command_accepted   (command_accepted),
        .tracker_busy       (tracker_busy),
        .tracker_keys       (tracker_keys),
        .stale_mark         (stale_mark),
        .sweep_request      (sweep_request),
        .sweep_set          (sweep_set),
        .sweep_last         (sweep_last),
        .grant_sweep        (grant_sweep),
        .e1_kind            (e1_kind),
        .e1_set             (e1_set),
        .e2_kind            (e2_kind),
        .e2_set             (e2_set),
        .e3_kind            (e3_kind),
        .e3_last            (e3_last),
        .push_valid         (push_valid),
        .occupancy          (occupancy),
        .requeued_any       (requeued_any),
        .sweep_active       (sweep_active),
        .event_invalidation (event_invalidation)
    );

    // -------------------------------------------------------------------------
    // Ring node and registers
    // -------------------------------------------------------------------------

    s2tlb_regs #(
        .WAYS (WAYS)
    ) u_regs (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .ring_clk                (ring_clk),
        .ring_rst_n              (ring_core_rst_n),
        .scan_en                 (scan_en),
        .ring_node               (ring_node),
        .ring_in_valid           (ring_in_valid),
        .ring_in_data            (ring_in_data),
        .ring_out_valid          (ring_out_valid),
        .ring_out_data           (ring_out_data),
        .event_lookup            (lookup_valid),
        .event_hit               (event_hit),
        .event_miss              (event_miss),
        .event_fill              (event_fill),
        .event_walk_fault        (event_walk_fault),
        .event_fault_hit         (event_fault_hit),
        .event_invalidation      (event_invalidation),
        .event_ecc_corrected     (event_ecc_corrected),
        .event_ecc_uncorrectable (event_ecc_uncorrectable),
        .error_valid             (error_valid),
        .error_kind              (error_kind),
        .error_set               (error_set),
        .error_way               (error_way),
        .error_macro             (error_macro),
        .error_syndrome          (error_syndrome),
        .error_fill_id           (error_fill_id),
        .status_sweep_active     (sweep_active),
        .status_link_up          (mis_link_up),
        .status_trackers_busy    (tracker_busy),
        .status_credits          (credits),
        .cache_enable            (cache_enable),
        .inject_tag              (inject_tag),
        .inject_data             (inject_data),
        .inject_valid            (inject_valid),
        .inject_mask             (inject_mask),
        .inject_tag_used         (inject_tag_used),
        .inject_data_used        (inject_data_used),
        .inject_valid_used       (inject_valid_used)
    );

endmodule
