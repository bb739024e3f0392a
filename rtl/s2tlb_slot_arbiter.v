// -----------------------------------------------------------------------------
// s2tlb_slot_arbiter.v  Macro slot arbitration and pass pipeline
// -----------------------------------------------------------------------------
module s2tlb_slot_arbiter #(
    parameter WAYS = 10
) (
    input  wire            clk,
    input  wire            rst_n,

    // lookup, reserved by req_ready
    input  wire            lookup_valid,
    input  wire [3:0]      lookup_slot,
    input  wire [7:0]      lookup_set,
    input  wire [69:0]     lookup_request,

    // fill write
    input  wire            write_request,
    input  wire [7:0]      write_set,
    input  wire [WAYS-1:0] write_victim,
    input  wire            write_inject,
    output wire            grant_write,

    // replay and retry
    input  wire [15:0]     replay_candidates,
    input  wire [15:0]     retry_candidates,
    output reg  [3:0]      replay_slot,
    output reg  [3:0]      retry_slot,
    input  wire [69:0]     replay_request,
    input  wire [2:0]      replay_tracker,
    input  wire [69:0]     retry_request,
    input  wire [7:0]      retry_set,
    output wire            grant_replay,
    output wire            grant_retry,
    output wire [3:0]      grant_slot,

    // sweep read
    input  wire            sweep_request,
    input  wire [7:0]      sweep_set,
    input  wire            sweep_last,
    output wire            grant_sweep,

    // macros
    output wire [7:0]      macro_address,
    output wire [WAYS-1:0] tag_enable,
    output wire [WAYS-1:0] tag_write,
    output wire [WAYS-1:0] data_enable,
    output wire [WAYS-1:0] data_write,

    // passes at E1
    output reg  [2:0]      e1_kind,
    output wire            e1_write,
    output reg  [7:0]      e1_set,
    output reg  [WAYS-1:0] e1_way,
    output reg             e1_inject,

    // passes at E2
    output reg  [2:0]      e2_kind,
    output wire            e2_read,
    output wire            e2_sweep,
    output reg  [7:0]      e2_set,
    output wire [48:0]     e2_key,
    output wire [10:0]     e2_stage_one,
    output reg  [2:0]      e2_tracker,

    // passes at E3
    output reg  [2:0]      e3_kind,
    output reg  [3:0]      e3_slot,
    output reg  [7:0]      e3_set,
    output reg  [69:0]     e3_request,
    output reg             e3_last
);

    localparam KIND_IDLE   = 3'd0;
    localparam KIND_LOOKUP = 3'd1;
    localparam KIND_RETRY  = 3'd2;
    localparam KIND_REPLAY = 3'd3;
    localparam KIND_SWEEP  = 3'd4;
    localparam KIND_WRITE  = 3'd5;

    // -------------------------------------------------------------------------
    // Grant
    // -------------------------------------------------------------------------

    // Replay and retry slots are picked one cycle ahead. The next pick leaves
    // out the current one when that is granted in this cycle, and the late
    // grant only chooses between the two picks.
    wire replay_any = replay_candidates[replay_slot];
    wire retry_any  = retry_candidates[retry_slot];

    assign grant_write  = !lookup_valid && write_request;
    assign grant_replay = !lookup_valid && !write_request && replay_any;
    assign grant_retry  = !lookup_valid && !write_request && !replay_any && retry_any;
    assign grant_sweep  = !lookup_valid && !write_request && !replay_any && !retry_any && sweep_request;
    assign grant_slot   = grant_replay ? replay_slot : retry_slot;

    wire [15:0] replay_others = replay_candidates & ~(16'd1 << replay_slot);
    wire [15:0] retry_others  = retry_candidates & ~(16'd1 << retry_slot);

    reg  [3:0] replay_first;
    reg  [3:0] replay_second;
    reg  [3:0] retry_first;
    reg  [3:0] retry_second;
    integer    pick;

    always @* begin
        replay_first  = 4'd0;
        replay_second = 4'd0;
        retry_first   = 4'd0;
        retry_second  = 4'd0;
        for (pick = 15; pick >= 0; pick = pick - 1) begin
            if (replay_candidates[pick])
                replay_first = pick[3:0];
            if (replay_others[pick])
                replay_second = pick[3:0];
            if (retry_candidates[pick])
                retry_first = pick[3:0];
            if (retry_others[pick])
                retry_second = pick[3:0];
        end
    end

    wire [3:0] replay_next = grant_replay ? replay_second : replay_first;
    wire [3:0] retry_next  = grant_retry ? retry_second : retry_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            replay_slot <= 4'd0;
            retry_slot  <= 4'd0;
        end else begin
            replay_slot <= replay_next;
            retry_slot  <= retry_next;
        end
    end

    // -------------------------------------------------------------------------
    // Macro address and enables
    // -------------------------------------------------------------------------

    wire read_slot = lookup_valid | grant_retry | grant_sweep;

    assign macro_address = ({8{lookup_valid}} & lookup_set)
                         | ({8{grant_write}}  & write_set)
                         | ({8{grant_retry}}  & retry_set)
                         | ({8{grant_sweep}}  & sweep_set);

    wire [WAYS-1:0] write_ways = {WAYS{grant_write}} & write_victim;

    assign tag_enable  = {WAYS{read_slot}} | write_ways;
    assign data_enable = {WAYS{read_slot}} | write_ways;
    assign tag_write   = write_ways;
    assign data_write  = write_ways;

    // -------------------------------------------------------------------------
    // Pass pipeline
    // -------------------------------------------------------------------------

    reg  [2:0]  kind_next;

    always @* begin
        if (lookup_valid)
            kind_next = KIND_LOOKUP;
        else if (grant_write)
            kind_next = KIND_WRITE;
        else if (grant_replay)
            kind_next = KIND_REPLAY;
        else if (grant_retry)
            kind_next = KIND_RETRY;
        else if (grant_sweep)
            kind_next = KIND_SWEEP;
        else
            kind_next = KIND_IDLE;
    end

    reg  [3:0]  e1_slot;
    reg  [69:0] e1_request;
    reg  [2:0]  e1_tracker;
    reg         e1_last;
    reg  [3:0]  e2_slot;
    reg  [69:0] e2_request;
    reg         e2_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            e1_kind <= KIND_IDLE;
            e2_kind <= KIND_IDLE;
            e3_kind <= KIND_IDLE;
        end else begin
            e1_kind <= kind_next;
            e2_kind <= e1_kind;
            e3_kind <= e2_kind;
        end
    end

    // E1
    always @(posedge clk) begin
        e1_set     <= macro_address;
        e1_slot    <= lookup_valid ? lookup_slot : grant_slot;
        e1_request <= lookup_valid ? lookup_request : (grant_replay ? replay_request : retry_request);
        e1_tracker <= replay_tracker;
        e1_last    <= sweep_last;
        e1_way     <= write_victim;
        e1_inject  <= write_inject;
    end

    // E2
    always @(posedge clk) begin
        e2_set     <= e1_set;
        e2_slot    <= e1_slot;
        e2_request <= e1_request;
        e2_tracker <= e1_tracker;
        e2_last    <= e1_last;
    end

    assign e1_write     = (e1_kind == KIND_WRITE);
    assign e2_read      = (e2_kind == KIND_LOOKUP) || (e2_kind == KIND_RETRY) || (e2_kind == KIND_SWEEP);
    assign e2_sweep     = (e2_kind == KIND_SWEEP);
    assign e2_key       = e2_request[48:0];
    assign e2_stage_one = e2_request[59:49];

    // E3
    always @(posedge clk) begin
        e3_set     <= e2_set;
        e3_slot    <= e2_slot;
        e3_request <= e2_request;
        e3_last    <= e2_last;
    end

endmodule
