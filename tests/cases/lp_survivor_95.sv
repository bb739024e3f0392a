// -----------------------------------------------------------------------------
// lp_survivor_95.sv  Way search term of mutant survivor 95
// -----------------------------------------------------------------------------
// The power layer's way and the way with the mutant side by side, behind the
// slot arbiter's pass pipeline and a select each, with the macros' read words
// shared between them.
module lp_survivor_95_proof #(
    parameter WAYS = 10
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    // slot arbiter
    input  wire                   lookup_valid,
    input  wire [3:0]             lookup_slot,
    input  wire [7:0]             lookup_set,
    input  wire [69:0]            lookup_request,
    input  wire [1:0]             lookup_security,
    input  wire                   write_request,
    input  wire [7:0]             write_set,
    input  wire [WAYS-1:0]        write_victim,
    input  wire                   write_inject,
    input  wire [15:0]            replay_candidates,
    input  wire [15:0]            retry_candidates,
    input  wire [69:0]            replay_request,
    input  wire [2:0]             replay_tracker,
    input  wire [69:0]            retry_request,
    input  wire [1:0]             retry_security,
    input  wire [7:0]             retry_set,
    input  wire                   sweep_request,
    input  wire [7:0]             sweep_set,
    input  wire                   sweep_last,

    // way 9 beside the macros' words
    input  wire                   valid_e2,
    input  wire                   command_load,
    input  wire [1:0]             command_op,
    input  wire [7:0]             command_vmid,
    input  wire [10:0]            command_sid,
    input  wire [29:0]            command_first,
    input  wire [29:0]            command_last,

    // ways 0 to 8 and the rest of the select's inputs
    input  wire                   cache_enable,
    input  wire                   parity_error_e2,
    input  wire [8*46-1:0]        tracker_results,
    input  wire [WAYS-2:0]        other_hit,
    input  wire [WAYS-2:0]        other_corrected_tag,
    input  wire [WAYS-2:0]        other_corrected_data,
    input  wire [WAYS-2:0]        other_uncorrectable_tag,
    input  wire [WAYS-2:0]        other_uncorrectable_data,
    input  wire [(WAYS-1)*7-1:0]  other_syndrome_tag,
    input  wire [(WAYS-1)*7-1:0]  other_syndrome_data,
    input  wire [(WAYS-1)*43-1:0] other_verdicts,
    input  wire                   stray_valid,
    input  wire [2:0]             stray_id
);

    localparam KIND_LOOKUP = 3'd1;
    localparam KIND_RETRY  = 3'd2;
    localparam KIND_REPLAY = 3'd3;

    // -------------------------------------------------------------------------
    // Pass pipeline
    // -------------------------------------------------------------------------
    wire             macro_clock_read;
    wire [WAYS-1:0]  macro_clock_write;
    wire [7:0]       macro_address;
    wire [WAYS-1:0]  tag_enable;
    wire [WAYS-1:0]  tag_write;
    wire [WAYS-1:0]  data_enable;
    wire [WAYS-1:0]  data_write;
    wire [2:0]       e1_kind;
    wire             e1_read;
    wire [2:0]       e2_kind;
    wire             e2_read;
    wire             e2_sweep;
    wire [48:0]      e2_key;
    wire [1:0]       e2_security;
    wire [10:0]      e2_stage_one;
    wire [2:0]       e2_tracker;
    wire [2:0]       e3_kind;
    wire [3:0]       e3_slot;
    wire [7:0]       e3_set;
    wire [69:0]      e3_request;

    s2tlb_slot_arbiter #(
        .WAYS (WAYS)
    ) u_arbiter (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .lookup_valid      (lookup_valid),
        .lookup_slot       (lookup_slot),
        .lookup_set        (lookup_set),
        .lookup_request    (lookup_request),
        .lookup_security   (lookup_security),
        .write_request     (write_request),
        .write_set         (write_set),
        .write_victim      (write_victim),
        .write_inject      (write_inject),
        .grant_write       (),
        .replay_candidates (replay_candidates),
        .retry_candidates  (retry_candidates),
        .replay_slot       (),
        .retry_slot        (),
        .replay_request    (replay_request),
        .replay_tracker    (replay_tracker),
        .retry_request     (retry_request),
        .retry_security    (retry_security),
        .retry_set         (retry_set),
        .grant_replay      (),
        .grant_retry       (),
        .grant_slot        (),
        .sweep_request     (sweep_request),
        .sweep_set         (sweep_set),
        .sweep_last        (sweep_last),
        .grant_sweep       (),
        .macro_clock_read  (macro_clock_read),
        .macro_clock_write (macro_clock_write),
        .macro_address     (macro_address),
        .tag_enable        (tag_enable),
        .tag_write         (tag_write),
        .data_enable       (data_enable),
        .data_write        (data_write),
        .e1_kind           (e1_kind),
        .e1_read           (e1_read),
        .e1_write          (),
        .e1_set            (),
        .e1_way            (),
        .e1_inject         (),
        .e2_kind           (e2_kind),
        .e2_slot           (),
        .e2_read           (e2_read),
        .e2_sweep          (e2_sweep),
        .e2_set            (),
        .e2_key            (e2_key),
        .e2_security       (e2_security),
        .e2_stage_one      (e2_stage_one),
        .e2_tracker        (e2_tracker),
        .e3_kind           (e3_kind),
        .e3_slot           (e3_slot),
        .e3_set            (e3_set),
        .e3_request        (e3_request),
        .e3_security       (),
        .e3_last           ()
    );

    // -------------------------------------------------------------------------
    // Way 9 as released and with the mutant
    // -------------------------------------------------------------------------
    wire        clear_a;
    wire        clear_b;
    wire        hit_a;
    wire        hit_b;
    wire [3:0]  flags_a;
    wire [3:0]  flags_b;
    wire [13:0] syndromes_a;
    wire [13:0] syndromes_b;
    wire [42:0] verdict_a;
    wire [42:0] verdict_b;

    s2tlb_way u_released (
        .clk                   (clk),
        .clock_read            (macro_clock_read),
        .clock_write           (macro_clock_write[WAYS-1]),
        .address               (macro_address),
        .tag_enable            (tag_enable[WAYS-1]),
        .tag_write             (tag_write[WAYS-1]),
        .data_enable           (data_enable[WAYS-1]),
        .data_write            (data_write[WAYS-1]),
        .tag_write_word        (64'd0),
        .data_write_word       (64'd0),
        .read_e1               (e1_read),
        .read_e2               (e2_read),
        .sweep_e2              (e2_sweep),
        .key_e2                (e2_key),
        .security_e2           (e2_security),
        .stage_one_e2          (e2_stage_one),
        .valid_e2              (valid_e2),
        .command_load          (command_load),
        .scan_en               (scan_en),
        .command_op            (command_op),
        .command_vmid          (command_vmid),
        .command_sid           (command_sid),
        .command_first         (command_first),
        .command_last          (command_last),
        .clear_e3              (clear_a),
        .hit_e3                (hit_a),
        .corrected_tag_e3      (flags_a[0]),
        .corrected_data_e3     (flags_a[1]),
        .uncorrectable_tag_e3  (flags_a[2]),
        .uncorrectable_data_e3 (flags_a[3]),
        .syndrome_tag_e3       (syndromes_a[6:0]),
        .syndrome_data_e3      (syndromes_a[13:7]),
        .verdict_e3            (verdict_a)
    );

    s2tlb_way_mutant u_mutant (
        .clk                   (clk),
        .clock_read            (macro_clock_read),
        .clock_write           (macro_clock_write[WAYS-1]),
        .address               (macro_address),
        .tag_enable            (tag_enable[WAYS-1]),
        .tag_write             (tag_write[WAYS-1]),
        .data_enable           (data_enable[WAYS-1]),
        .data_write            (data_write[WAYS-1]),
        .tag_write_word        (64'd0),
        .data_write_word       (64'd0),
        .read_e1               (e1_read),
        .read_e2               (e2_read),
        .sweep_e2              (e2_sweep),
        .key_e2                (e2_key),
        .security_e2           (e2_security),
        .stage_one_e2          (e2_stage_one),
        .valid_e2              (valid_e2),
        .command_load          (command_load),
        .scan_en               (scan_en),
        .command_op            (command_op),
        .command_vmid          (command_vmid),
        .command_sid           (command_sid),
        .command_first         (command_first),
        .command_last          (command_last),
        .clear_e3              (clear_b),
        .hit_e3                (hit_b),
        .corrected_tag_e3      (flags_b[0]),
        .corrected_data_e3     (flags_b[1]),
        .uncorrectable_tag_e3  (flags_b[2]),
        .uncorrectable_data_e3 (flags_b[3]),
        .syndrome_tag_e3       (syndromes_b[6:0]),
        .syndrome_data_e3      (syndromes_b[13:7]),
        .verdict_e3            (verdict_b)
    );

    // -------------------------------------------------------------------------
    // A select behind each
    // -------------------------------------------------------------------------
    wire [14:0] outcome_a;
    wire [14:0] outcome_b;
    wire        multi_a;
    wire        multi_b;
    wire [WAYS-1:0] mask_a;
    wire [WAYS-1:0] mask_b;
    wire        push_a;
    wire        push_b;
    wire [55:0] push_data_a;
    wire [55:0] push_data_b;
    wire [5:0]  events_a;
    wire [5:0]  events_b;
    wire [26:0] error_a;
    wire [26:0] error_b;

    s2tlb_select #(
        .WAYS (WAYS)
    ) u_select_released (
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
        .hit                     ({hit_a, other_hit}),
        .corrected_tag           ({flags_a[0], other_corrected_tag}),
        .corrected_data          ({flags_a[1], other_corrected_data}),
        .uncorrectable_tag       ({flags_a[2], other_uncorrectable_tag}),
        .uncorrectable_data      ({flags_a[3], other_uncorrectable_data}),
        .syndrome_tag            ({syndromes_a[6:0], other_syndrome_tag}),
        .syndrome_data           ({syndromes_a[13:7], other_syndrome_data}),
        .way_verdicts            ({verdict_a, other_verdicts}),
        .outcome_valid           (outcome_a[0]),
        .outcome_slot            (outcome_a[4:1]),
        .outcome_push            (outcome_a[5]),
        .outcome_miss            (outcome_a[6]),
        .multi_clear_valid       (multi_a),
        .multi_clear_set         (outcome_a[14:7]),
        .multi_clear_mask        (mask_a),
        .push_valid              (push_a),
        .push_data               (push_data_a),
        .event_hit               (events_a[0]),
        .event_miss              (events_a[1]),
        .event_fault_hit         (events_a[2]),
        .event_ecc_corrected     (events_a[3]),
        .event_ecc_uncorrectable (events_a[4]),
        .stray_valid             (stray_valid),
        .stray_id                (stray_id),
        .stray_taken             (events_a[5]),
        .error_valid             (error_a[0]),
        .error_kind              (error_a[3:1]),
        .error_set               (error_a[11:4]),
        .error_way               (error_a[15:12]),
        .error_macro             (error_a[16]),
        .error_syndrome          (error_a[23:17]),
        .error_fill_id           (error_a[26:24])
    );

    s2tlb_select #(
        .WAYS (WAYS)
    ) u_select_mutant (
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
        .hit                     ({hit_b, other_hit}),
        .corrected_tag           ({flags_b[0], other_corrected_tag}),
        .corrected_data          ({flags_b[1], other_corrected_data}),
        .uncorrectable_tag       ({flags_b[2], other_uncorrectable_tag}),
        .uncorrectable_data      ({flags_b[3], other_uncorrectable_data}),
        .syndrome_tag            ({syndromes_b[6:0], other_syndrome_tag}),
        .syndrome_data           ({syndromes_b[13:7], other_syndrome_data}),
        .way_verdicts            ({verdict_b, other_verdicts}),
        .outcome_valid           (outcome_b[0]),
        .outcome_slot            (outcome_b[4:1]),
        .outcome_push            (outcome_b[5]),
        .outcome_miss            (outcome_b[6]),
        .multi_clear_valid       (multi_b),
        .multi_clear_set         (outcome_b[14:7]),
        .multi_clear_mask        (mask_b),
        .push_valid              (push_b),
        .push_data               (push_data_b),
        .event_hit               (events_b[0]),
        .event_miss              (events_b[1]),
        .event_fault_hit         (events_b[2]),
        .event_ecc_corrected     (events_b[3]),
        .event_ecc_uncorrectable (events_b[4]),
        .stray_valid             (stray_valid),
        .stray_id                (stray_id),
        .stray_taken             (events_b[5]),
        .error_valid             (error_b[0]),
        .error_kind              (error_b[3:1]),
        .error_set               (error_b[11:4]),
        .error_way               (error_b[15:12]),
        .error_macro             (error_b[16]),
        .error_syndrome          (error_b[23:17]),
        .error_fill_id           (error_b[26:24])
    );

    // -------------------------------------------------------------------------
    // Clock and reset
    // -------------------------------------------------------------------------
    wire started;

    lp_survivor_95_step u_step (
        .clk     (clk),
        .rst_n   (rst_n),
        .started (started)
    );

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------
    // The select reads the ways' hits and words only for a lookup, a retry or
    // a replay at E3. The verdict queue loads push_data only with push_valid,
    // and the valid array reads the multi-hit mask only with
    // multi_clear_valid.
    wire e3_uses_hit = (e3_kind == KIND_LOOKUP) || (e3_kind == KIND_RETRY) || (e3_kind == KIND_REPLAY);

    always @* begin
        if (started) begin
            way_outputs: assert ({clear_a, flags_a, syndromes_a} == {clear_b, flags_b, syndromes_b});
            way_hit:     assert (!e3_uses_hit || ({hit_a, verdict_a} == {hit_b, verdict_b}));
            select:      assert ({outcome_a, multi_a, push_a, events_a, error_a}
                                 == {outcome_b, multi_b, push_b, events_b, error_b});
            mask:        assert (!multi_a || (mask_a == mask_b));
            push_data:   assert (!push_a || (push_data_a == push_data_b));
        end
    end

    // -------------------------------------------------------------------------
    // Helpers
    // -------------------------------------------------------------------------
    // The registers of both copies hold the same values, but for the word
    // that the mutant also loads at a sweep and the sweep's hit.
    always @* begin
        if (started) begin
            words:   assert ({u_released.stored_key_e2, u_released.stored_security_e2, u_released.data_e2}
                             == {u_mutant.stored_key_e2, u_mutant.stored_security_e2, u_mutant.data_e2});
            flags:   assert ({u_released.corrected_tag_e2, u_released.corrected_data_e2,
                              u_released.uncorrectable_tag_e2, u_released.uncorrectable_data_e2,
                              u_released.syndrome_tag_e2, u_released.syndrome_data_e2}
                             == {u_mutant.corrected_tag_e2, u_mutant.corrected_data_e2,
                                 u_mutant.uncorrectable_tag_e2, u_mutant.uncorrectable_data_e2,
                                 u_mutant.syndrome_tag_e2, u_mutant.syndrome_data_e2});
            command: assert ({u_released.by_all, u_released.by_vmid, u_released.by_output, u_released.by_stream,
                              u_released.vmid, u_released.sid, u_released.first, u_released.last}
                             == {u_mutant.by_all, u_mutant.by_vmid, u_mutant.by_output, u_mutant.by_stream,
                                 u_mutant.vmid, u_mutant.sid, u_mutant.first, u_mutant.last});
            replay:  assert ({u_select_released.replay_result, u_select_released.parity_error}
                             == {u_select_mutant.replay_result, u_select_mutant.parity_error});
            gates:   assert ({u_released.u_word_gate.u_icg.open, u_released.u_command_gate.u_icg.open}
                             == {u_mutant.u_word_gate.u_icg.open, u_mutant.u_command_gate.u_icg.open});
        end
    end

endmodule

// -----------------------------------------------------------------------------
// Cells
// -----------------------------------------------------------------------------
// The clock gates open while clk is low, as the kit's cells do. The macros
// are cut out, and the mutant's read words are tied to the released way's.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg open;

    always @*
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule

module ICGx4_ASAP7_75t_R (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg open;

    always @*
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule

(* blackbox *)
module fakeram_256x64 (
    output wire [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);
endmodule
