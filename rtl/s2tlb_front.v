// -----------------------------------------------------------------------------
// s2tlb_front.v  Request port, request slots and req_ready
// -----------------------------------------------------------------------------
module s2tlb_front (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // west request port
    input  wire          req_valid,
    output wire          req_ready,
    input  wire [69:0]   req_data,

    // lookup pass offered to the slot arbiter
    output wire          lookup_valid,
    output wire [3:0]    lookup_slot,
    output wire [7:0]    lookup_set,
    output wire [69:0]   lookup_request,

    // replay and retry passes
    output wire [15:0]   replay_candidates,
    output wire [15:0]   retry_candidates,
    input  wire          grant_replay,
    input  wire          grant_retry,
    input  wire [3:0]    grant_slot,
    input  wire [3:0]    replay_slot,
    input  wire [3:0]    retry_slot,
    output wire [69:0]   replay_request,
    output wire [2:0]    replay_tracker,
    output wire [69:0]   retry_request,
    output wire [7:0]    retry_set,

    // work that waits for an unreserved slot
    input  wire          write_request,
    input  wire          sweep_request,

    // trackers
    input  wire [7:0]    tracker_filled,
    input  wire [7:0]    tracker_dropped,
    input  wire          tracker_free_any,
    output reg  [7:0]    tracker_waited,

    // outcome of the pass at E4
    input  wire          outcome_valid,
    input  wire [3:0]    outcome_slot,
    input  wire          outcome_push,
    input  wire          outcome_attach,
    input  wire [2:0]    outcome_tracker,
    input  wire          outcome_wait,
    input  wire          outcome_retry,
    input  wire          outcome_requeue,

    // verdict accounting
    input  wire          push_valid,
    input  wire [4:0]    occupancy,

    output wire          requeued_any
);

    localparam SLOT_FREE         = 3'd0;
    localparam SLOT_PASS         = 3'd1;
    localparam SLOT_REPLAYING    = 3'd2;
    localparam SLOT_WAIT_FILL    = 3'd3;
    localparam SLOT_WAIT_TRACKER = 3'd4;
    localparam SLOT_RETRY        = 3'd5;

    // -------------------------------------------------------------------------
    // West port flops
    // -------------------------------------------------------------------------

    reg  [69:0] request_q;
    reg         accept_q;
    reg         ready_q;

    always @(posedge clk) begin
        request_q <= req_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            accept_q <= 1'b0;
        else
            accept_q <= req_valid & ready_q;
    end

    assign req_ready      = ready_q;
    assign lookup_valid   = accept_q;
    assign lookup_request = request_q;

    s2tlb_set_hash u_hash (
        .sid       (request_q[10:0]),
        .ipa_page  (request_q[48:19]),
        .set_index (lookup_set)
    );

    // -------------------------------------------------------------------------
    // Request slots
    // -------------------------------------------------------------------------

    wire [15:0]      slot_free;
    wire [15:0]      slot_requeued;
    wire [16*70-1:0] request_bus;
    wire [16*8-1:0]  set_bus;
    wire [16*3-1:0]  tracker_bus;
    wire [16*3-1:0]  state_bus;

    // lowest free slot
    reg  [3:0] free_index;
    integer    pick;

    always @* begin
        free_index = 4'd0;
        for (pick = 15; pick >= 0; pick = pick - 1) begin
            if (slot_free[pick])
                free_index = pick[3:0];
        end
    end

    assign lookup_slot = free_index;

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_slot
            reg  [2:0]  state;
            reg  [2:0]  tracker;
            reg         requeued;
            reg  [69:0] request;
            reg  [7:0]  request_set;
            wire        request_clk;

            wire allocate = accept_q && (free_index == s);
            wire replay   = grant_replay && (grant_slot == s);
            wire retry    = grant_retry && (grant_slot == s);
            wire outcome  = outcome_valid && (outcome_slot == s);
            wire dropped  = (state == SLOT_WAIT_FILL) && tracker_dropped[tracker];
            wire released = (state == SLOT_WAIT_TRACKER) && tracker_free_any;

            s2tlb_clock_gate u_gate (
                .clk       (clk),
                .enable    (allocate),
                .scan_en   (scan_en),
                .gated_clk (request_clk)
            );

            always @(posedge request_clk) begin
                request     <= request_q;
                request_set <= lookup_set;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    state    <= SLOT_FREE;
                    requeued <= 1'b0;
                end else if (allocate) begin
                    state    <= SLOT_PASS;
                    requeued <= 1'b0;
                end else if (replay) begin
                    state <= SLOT_REPLAYING;
                end else if (retry) begin
                    state <= SLOT_PASS;
                end else if (outcome) begin
                    if (outcome_push) begin
                        state    <= SLOT_FREE;
                        requeued <= 1'b0;
                    end else if (outcome_attach) begin
                        state <= SLOT_WAIT_FILL;
                    end else if (outcome_wait) begin
                        state <= SLOT_WAIT_TRACKER;
                    end else if (outcome_retry) begin
                        state    <= SLOT_RETRY;
                        requeued <= requeued | outcome_requeue;
                    end
                end else if (dropped) begin
                    state    <= SLOT_RETRY;
                    requeued <= 1'b1;
                end else if (released) begin
                    state <= SLOT_RETRY;
                end
            end

            always @(posedge clk) begin
                if (outcome && outcome_attach)
                    tracker <= outcome_tracker;
            end

            assign slot_free[s]         = (state == SLOT_FREE);
            assign slot_requeued[s]     = requeued;
            assign replay_candidates[s] = (state == SLOT_WAIT_FILL) && tracker_filled[tracker] && !tracker_dropped[tracker];
            assign retry_candidates[s]  = (state == SLOT_RETRY);
            assign request_bus[70*s +: 70] = request;
            assign set_bus[8*s +: 8]       = request_set;
            assign tracker_bus[3*s +: 3]   = tracker;
            assign state_bus[3*s +: 3]     = state;
        end
    endgenerate

    // The arbiter picks the slots one cycle ahead, so these reads start from
    // flip-flops.
    assign replay_request = request_bus[70*replay_slot +: 70];
    assign replay_tracker = tracker_bus[3*replay_slot +: 3];
    assign retry_request  = request_bus[70*retry_slot +: 70];
    assign retry_set      = set_bus[8*retry_slot +: 8];
    assign requeued_any   = |slot_requeued;

    // slots bound to a tracker
    integer slot;
    integer tracker_index;

    always @* begin
        tracker_waited = 8'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            for (tracker_index = 0; tracker_index < 8; tracker_index = tracker_index + 1) begin
                if (((state_bus[3*slot +: 3] == SLOT_WAIT_FILL) || (state_bus[3*slot +: 3] == SLOT_REPLAYING))
                    && (tracker_bus[3*slot +: 3] == tracker_index[2:0]))
                    tracker_waited[tracker_index] = 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // req_ready
    // -------------------------------------------------------------------------

    // Requests held are those accepted and not yet in the verdict queue, plus
    // the queue. The request that may be accepted in this cycle is counted as
    // well, because req_valid must not reach this flop.
    reg  [4:0] pending;
    wire [5:0] held = {1'b0, pending} + {1'b0, occupancy} + {5'd0, accept_q} + {5'd0, ready_q};
    wire       room = (held <= 6'd15);

    wire       other_work = write_request
                          | (|replay_candidates)
                          | (|retry_candidates)
                          | sweep_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            pending <= 5'd0;
        end else begin
            ready_q <= room & ~(ready_q & other_work);
            pending <= pending + {4'd0, accept_q} - {4'd0, push_valid};
        end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !accept_q || (slot_free != 16'd0));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !outcome_valid
        || (state_bus[3*outcome_slot +: 3] == SLOT_PASS)
        || (state_bus[3*outcome_slot +: 3] == SLOT_REPLAYING));

endmodule
