// -----------------------------------------------------------------------------
// s2tlb_select.v  Way select, combine, fault code and verdict register
// -----------------------------------------------------------------------------
module s2tlb_select #(
    parameter WAYS = 10
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              cache_enable,

    // pass at E2, for the replay result
    input  wire [2:0]        e2_tracker,
    input  wire              parity_error_e2,
    input  wire [8*46-1:0]   tracker_results,

    // pass at E3
    input  wire [2:0]        e3_kind,
    input  wire [3:0]        e3_slot,
    input  wire [7:0]        e3_set,
    input  wire [20:0]       e3_stage_one,

    // ways at E3
    input  wire [WAYS-1:0]    hit,
    input  wire [WAYS-1:0]    corrected_tag,
    input  wire [WAYS-1:0]    corrected_data,
    input  wire [WAYS-1:0]    uncorrectable_tag,
    input  wire [WAYS-1:0]    uncorrectable_data,
    input  wire [WAYS*7-1:0]  syndrome_tag,
    input  wire [WAYS*7-1:0]  syndrome_data,
    input  wire [WAYS*43-1:0] way_verdicts,

    // outcome for the slots and trackers
    output wire              outcome_valid,
    output wire [3:0]        outcome_slot,
    output wire              outcome_push,
    output wire              outcome_miss,

    // multi-hit clear, registered at E4
    output reg               multi_clear_valid,
    output reg  [7:0]        multi_clear_set,
    output reg  [WAYS-1:0]   multi_clear_mask,

    // verdict at E4
    output reg               push_valid,
    output reg  [55:0]       push_data,

    // events at E4
    output reg               event_hit,
    output reg               event_miss,
    output reg               event_fault_hit,
    output reg               event_ecc_corrected,
    output reg               event_ecc_uncorrectable,

    // error report, the stray fill held until the port is free
    input  wire              stray_valid,
    input  wire [2:0]        stray_id,
    output wire              stray_taken,
    output reg               error_valid,
    output reg  [2:0]        error_kind,
    output reg  [7:0]        error_set,
    output reg  [3:0]        error_way,
    output reg               error_macro,
    output reg  [6:0]        error_syndrome,
    output reg  [2:0]        error_fill_id
);

    localparam KIND_LOOKUP = 3'd1;
    localparam KIND_RETRY  = 3'd2;
    localparam KIND_REPLAY = 3'd3;
    localparam KIND_SWEEP  = 3'd4;

    localparam ERROR_CORRECTED     = 3'd1;
    localparam ERROR_UNCORRECTABLE = 3'd2;
    localparam ERROR_PARITY        = 3'd3;
    localparam ERROR_MULTI_HIT     = 3'd4;
    localparam ERROR_STRAY_FILL    = 3'd5;

    // -------------------------------------------------------------------------
    // Replay result and parity status, registered at E3
    // -------------------------------------------------------------------------

    reg [45:0] replay_result;
    reg        parity_error;

    always @(posedge clk) begin
        replay_result <= tracker_results[46*e2_tracker +: 46];
        parity_error  <= parity_error_e2;
    end

    // -------------------------------------------------------------------------
    // Hit judgement
    // -------------------------------------------------------------------------

    wire is_lookup = (e3_kind == KIND_LOOKUP);
    wire is_retry  = (e3_kind == KIND_RETRY);
    wire is_replay = (e3_kind == KIND_REPLAY);
    wire is_sweep  = (e3_kind == KIND_SWEEP);
    wire is_search = is_lookup | is_retry;
    wire is_read   = is_search | is_sweep;

    // more than one way hit
    reg  [WAYS-1:0] hit_below;
    integer         way;

    always @* begin
        hit_below[0] = 1'b0;
        for (way = 1; way < WAYS; way = way + 1)
            hit_below[way] = hit_below[way-1] | hit[way-1];
    end

    wire hit_any    = |hit;
    wire multi_hit  = |(hit & hit_below);
    wire single_hit = is_search & cache_enable & hit_any & ~multi_hit;
    wire multi      = is_search & cache_enable & multi_hit;

    assign outcome_valid = is_search | is_replay;
    assign outcome_slot  = e3_slot;
    assign outcome_push  = single_hit | is_replay;
    assign outcome_miss  = is_search & ~single_hit;

    always @(posedge clk) begin
        if (!rst_n)
            multi_clear_valid <= 1'b0;
        else
            multi_clear_valid <= multi;
    end

    always @(posedge clk) begin
        multi_clear_set  <= e3_set;
        multi_clear_mask <= hit;
    end

    // -------------------------------------------------------------------------
    // Way select and replay combine
    // -------------------------------------------------------------------------

    // Every way has already combined its entry and zeroed its word unless a
    // lookup or retry hit it, so the select is an OR of the ways.
    reg [42:0] hit_verdict;

    always @* begin
        hit_verdict = 43'd0;
        for (way = 0; way < WAYS; way = way + 1)
            hit_verdict = hit_verdict | way_verdicts[43*way +: 43];
    end

    // fault_kind 1 is an ownership entry, 2 a stream entry
    wire [4:0]  hit_fault       = {hit_verdict[42] | hit_verdict[41], 3'b000, hit_verdict[42] & ~hit_verdict[41]};

    wire [2:0]  s1_perm         = e3_stage_one[2:0];
    wire [7:0]  s1_attr         = e3_stage_one[10:3];
    wire [9:0]  tag             = e3_stage_one[20:11];

    wire [29:0] replay_page     = replay_result[29:0];
    wire [2:0]  replay_perm     = replay_result[32:30];
    wire [7:0]  replay_attr     = replay_result[40:33];
    wire [4:0]  replay_fault    = replay_result[45:41] & {5{is_replay}};
    wire        replay_clean    = is_replay & (replay_result[45:41] == 5'd0);

    wire [2:0]  replay_type     = (s1_attr[2:0] < replay_attr[2:0]) ? s1_attr[2:0] : replay_attr[2:0];
    wire [7:0]  replay_combined = {s1_attr[7] | replay_attr[7],
                                   s1_attr[6] & replay_attr[6],
                                   s1_attr[5] & replay_attr[5],
                                   s1_attr[4] | replay_attr[4],
                                   s1_attr[3] | replay_attr[3],
                                   replay_type};

    wire [29:0] page            = hit_verdict[29:0]  | (replay_page & {30{replay_clean}});
    wire [2:0]  perm            = hit_verdict[32:30] | (s1_perm & replay_perm & {3{replay_clean}});
    wire [7:0]  attr            = hit_verdict[40:33] | (replay_combined & {8{replay_clean}});
    wire [4:0]  fault           = hit_fault | replay_fault;

    always @(posedge clk) begin
        if (!rst_n)
            push_valid <= 1'b0;
        else
            push_valid <= outcome_push;
    end

    always @(posedge clk) begin
        push_data <= {tag, fault, attr, perm, page};
    end

    // -------------------------------------------------------------------------
    // Events
    // -------------------------------------------------------------------------

    wire corrected_any     = |(corrected_tag | corrected_data);
    wire uncorrectable_any = |(uncorrectable_tag | uncorrectable_data);

    always @(posedge clk) begin
        if (!rst_n) begin
            event_hit               <= 1'b0;
            event_miss              <= 1'b0;
            event_fault_hit         <= 1'b0;
            event_ecc_corrected     <= 1'b0;
            event_ecc_uncorrectable <= 1'b0;
        end else begin
            event_hit               <= single_hit;
            event_miss              <= is_lookup & ~single_hit;
            event_fault_hit         <= single_hit & (hit_verdict[42] | hit_verdict[41]);
            event_ecc_corrected     <= is_read & corrected_any;
            event_ecc_uncorrectable <= is_read & uncorrectable_any;
        end
    end

    // -------------------------------------------------------------------------
    // Error report
    // -------------------------------------------------------------------------

    // first way with an ECC error of each kind, the tag word before the data word
    reg [3:0] corrected_way;
    reg       corrected_macro;
    reg [6:0] corrected_syndrome;
    reg [3:0] uncorrectable_way;
    reg       uncorrectable_macro;
    reg [6:0] uncorrectable_syndrome;
    reg [3:0] multi_way;

    always @* begin
        corrected_way          = 4'd0;
        corrected_macro        = 1'b0;
        corrected_syndrome     = 7'd0;
        uncorrectable_way      = 4'd0;
        uncorrectable_macro    = 1'b0;
        uncorrectable_syndrome = 7'd0;
        multi_way              = 4'd0;
        for (way = WAYS - 1; way >= 0; way = way - 1) begin
            if (corrected_tag[way] | corrected_data[way]) begin
                corrected_way      = way[3:0];
                corrected_macro    = ~corrected_tag[way];
                corrected_syndrome = corrected_tag[way] ? syndrome_tag[7*way +: 7] : syndrome_data[7*way +: 7];
            end
            if (uncorrectable_tag[way] | uncorrectable_data[way]) begin
                uncorrectable_way      = way[3:0];
                uncorrectable_macro    = ~uncorrectable_tag[way];
                uncorrectable_syndrome = uncorrectable_tag[way] ? syndrome_tag[7*way +: 7] : syndrome_data[7*way +: 7];
            end
            if (hit[way])
                multi_way = way[3:0];
        end
    end

    wire parity_event        = is_read & parity_error;
    wire uncorrectable_event = is_read & uncorrectable_any;
    wire multi_event         = multi;
    wire corrected_event     = is_read & corrected_any;
    wire pass_error          = parity_event | uncorrectable_event | multi_event | corrected_event;

    assign stray_taken = stray_valid & ~pass_error;

    always @(posedge clk) begin
        if (!rst_n)
            error_valid <= 1'b0;
        else
            error_valid <= pass_error | stray_valid;
    end

    always @(posedge clk) begin
        error_set      <= e3_set;
        error_way      <= 4'd0;
        error_macro    <= 1'b0;
        error_syndrome <= 7'd0;
        error_fill_id  <= 3'd0;
        if (parity_event) begin
            error_kind <= ERROR_PARITY;
        end else if (uncorrectable_event) begin
            error_kind     <= ERROR_UNCORRECTABLE;
            error_way      <= uncorrectable_way;
            error_macro    <= uncorrectable_macro;
            error_syndrome <= uncorrectable_syndrome;
        end else if (multi_event) begin
            error_kind <= ERROR_MULTI_HIT;
            error_way  <= multi_way;
        end else if (corrected_event) begin
            error_kind     <= ERROR_CORRECTED;
            error_way      <= corrected_way;
            error_macro    <= corrected_macro;
            error_syndrome <= corrected_syndrome;
        end else begin
            error_kind    <= ERROR_STRAY_FILL;
            error_set     <= 8'd0;
            error_fill_id <= stray_id;
        end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !single_hit || ((hit & (hit - 1'b1)) == {WAYS{1'b0}}));

endmodule
