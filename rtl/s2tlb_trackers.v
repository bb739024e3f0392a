// -----------------------------------------------------------------------------
// s2tlb_trackers.v  Walk trackers, miss check and walker credits
// -----------------------------------------------------------------------------
module s2tlb_trackers (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    // walker link
    output wire             mis_valid,
    output wire [51:0]      mis_data,
    input  wire             mis_credit,
    output wire             mis_link_up,

    // miss check, compared at E3 and decided at E4
    input  wire [48:0]      e2_key,
    input  wire [48:0]      e3_key,
    input  wire             outcome_miss,
    output wire             outcome_attach,
    output wire [2:0]       outcome_tracker,
    output wire             outcome_wait,
    output wire             outcome_retry,
    output wire             outcome_requeue,

    // fills
    input  wire             store_valid,
    input  wire [2:0]       store_id,
    input  wire [45:0]      store_result,
    input  wire             store_written,
    input  wire             written_valid,
    input  wire [2:0]       written_id,

    // invalidation
    input  wire [7:0]       stale_mark,

    // slots bound to each tracker
    input  wire [7:0]       tracker_waited,

    // status
    output wire [7:0]       tracker_busy,
    output wire [7:0]       tracker_walking,
    output wire [7:0]       tracker_filled,
    output wire [7:0]       tracker_dropped,
    output wire [7:0]       tracker_write_pending,
    output wire             tracker_free_any,
    output wire [8*49-1:0]  tracker_keys,
    output wire [8*46-1:0]  tracker_results,
    output wire [4:0]       credits
);

    localparam STATE_FREE        = 2'd0;
    localparam STATE_WAIT_CREDIT = 2'd1;
    localparam STATE_WALKING     = 2'd2;
    localparam STATE_FILLED      = 2'd3;

    // -------------------------------------------------------------------------
    // Link up
    // -------------------------------------------------------------------------

    // The link rises on the fourth edge out of reset and falls at the first
    // edge in reset, like every other output of the domain.
    reg [3:0] link_delay;

    always @(posedge clk) begin
        if (!rst_n)
            link_delay <= 4'b0000;
        else
            link_delay <= {link_delay[2:0], 1'b1};
    end

    assign mis_link_up = link_delay[3];

    // -------------------------------------------------------------------------
    // Miss check
    // -------------------------------------------------------------------------

    wire [7:0] open;
    wire [7:0] recent_write;
    wire [7:0] match_now;
    reg  [7:0] match_e3;
    reg        previous_key_equal;
    reg  [7:0] previous_allocation;

    always @(posedge clk) begin
        match_e3           <= match_now;
        previous_key_equal <= (e2_key == e3_key);
    end

    // The pass one ahead may have taken a tracker at the edge that registered
    // this pass's match, so that allocation is matched by key equality.
    wire [7:0] matched      = (match_e3 & tracker_busy) | (previous_allocation & {8{previous_key_equal}});
    wire [7:0] attach_hit   = matched & open;
    wire [7:0] recent_hit   = matched & ~open & recent_write;
    wire [7:0] free         = ~tracker_busy;
    wire       attach_any   = |attach_hit;
    wire       recent_any   = |recent_hit;

    reg  [2:0] attach_index;
    reg  [2:0] free_index;
    integer    pick;

    always @* begin
        attach_index = 3'd0;
        free_index   = 3'd0;
        for (pick = 7; pick >= 0; pick = pick - 1) begin
            if (attach_hit[pick])
                attach_index = pick[2:0];
            if (free[pick])
                free_index = pick[2:0];
        end
    end

    wire       allocate     = outcome_miss & ~attach_any & ~recent_any & tracker_free_any;
    wire [7:0] allocation   = {8{allocate}} & (8'd1 << free_index);

    assign tracker_free_any = |free;
    assign outcome_attach   = outcome_miss & (attach_any | (~recent_any & tracker_free_any));
    assign outcome_tracker  = attach_any ? attach_index : free_index;
    assign outcome_retry    = outcome_miss & ~attach_any & recent_any;
    assign outcome_requeue  = outcome_retry;
    assign outcome_wait     = outcome_miss & ~attach_any & ~recent_any & ~tracker_free_any;

    always @(posedge clk) begin
        if (!rst_n)
            previous_allocation <= 8'd0;
        else
            previous_allocation <= allocation;
    end

    // -------------------------------------------------------------------------
    // Miss send and credits
    // -------------------------------------------------------------------------

    reg  [3:0]  credit_count;
    reg         credit_q;
    reg         send_q;
    reg  [51:0] send_data;

    // Round robin from the tracker after the last one sent. With lowest id
    // first, a tracker with a high id starved while the walker held only a
    // few credits and the low ids were reused.
    wire [7:0]  send_ready;
    reg  [2:0]  send_start;
    reg  [2:0]  send_index;
    reg  [2:0]  candidate;

    always @* begin
        send_index = 3'd0;
        for (pick = 7; pick >= 0; pick = pick - 1) begin
            candidate = send_start + pick[2:0];
            if (send_ready[candidate])
                send_index = candidate;
        end
    end

    wire        send = mis_link_up && (credit_count != 4'd0) && (|send_ready);
    wire [7:0]  sent = {8{send}} & (8'd1 << send_index);

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q     <= 1'b0;
            send_q       <= 1'b0;
            send_start   <= 3'd0;
            credit_count <= 4'd0;
        end else begin
            credit_q <= mis_credit;
            send_q   <= send;
            if (send)
                send_start <= send_index + 3'd1;
            if (!mis_link_up)
                credit_count <= 4'd0;
            else
                credit_count <= credit_count + {3'd0, credit_q} - {3'd0, send};
        end
    end

    always @(posedge clk) begin
        if (send)
            send_data <= {tracker_keys[49*send_index +: 49], send_index};
    end

    assign mis_valid = send_q;
    assign mis_data  = send_data;
    assign credits   = {1'b0, credit_count};

    // -------------------------------------------------------------------------
    // Trackers
    // -------------------------------------------------------------------------

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_tracker
            reg  [1:0]  state;
            reg         stale;
            reg         closed;
            reg         write_pending;
            reg  [1:0]  hold;
            reg  [48:0] key;
            reg  [45:0] result;
            wire        key_clk;
            wire        result_clk;

            wire busy    = (state != STATE_FREE);
            wire store   = store_valid && (store_id == n);
            wire written = written_valid && (written_id == n);
            wire mark    = stale_mark[n] && busy;

            // A written tracker stays open for two edges after its write, so a
            // pass that read the set before the write still finds it. It is
            // released after its last replay, no earlier than one edge after
            // it closes, so no attach is lost.
            wire release_now = busy && closed && !tracker_waited[n] && !write_pending && (hold == 2'd0)
                             && ((state == STATE_FILLED) || (state == STATE_WAIT_CREDIT));

            s2tlb_clock_gate u_key_gate (
                .clk       (clk),
                .enable    (allocation[n]),
                .scan_en   (scan_en),
                .gated_clk (key_clk)
            );

            s2tlb_clock_gate u_result_gate (
                .clk       (clk),
                .enable    (store),
                .scan_en   (scan_en),
                .gated_clk (result_clk)
            );

            always @(posedge key_clk) begin
                key <= e3_key;
            end

            always @(posedge result_clk) begin
                result <= store_result;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    state <= STATE_FREE;
                end else if (allocation[n]) begin
                    state <= STATE_WAIT_CREDIT;
                end else if (release_now) begin
                    state <= STATE_FREE;
                end else if (sent[n]) begin
                    state <= STATE_WALKING;
                end else if (store) begin
                    state <= STATE_FILLED;
                end
            end

            always @(posedge clk) begin
                if (!rst_n || allocation[n]) begin
                    stale         <= 1'b0;
                    closed        <= 1'b0;
                    write_pending <= 1'b0;
                    hold          <= 2'd0;
                end else begin
                    if (mark)
                        stale <= 1'b1;
                    if (mark || (store && !store_written) || (hold == 2'd1))
                        closed <= 1'b1;
                    if (mark || stale || written)
                        write_pending <= 1'b0;
                    else if (store)
                        write_pending <= store_written;
                    if (written)
                        hold <= 2'd2;
                    else if (hold != 2'd0)
                        hold <= hold - 2'd1;
                end
            end

            assign open[n]                  = busy && !closed;
            assign recent_write[n]          = (hold != 2'd0);
            assign match_now[n]             = busy && (key == e2_key);
            assign send_ready[n]            = (state == STATE_WAIT_CREDIT) && !stale;
            assign tracker_busy[n]          = busy;
            assign tracker_walking[n]       = (state == STATE_WALKING);
            assign tracker_filled[n]        = (state == STATE_FILLED);
            assign tracker_dropped[n]       = busy && stale && (state != STATE_WALKING);
            assign tracker_write_pending[n] = write_pending;
            assign tracker_keys[49*n +: 49]    = key;
            assign tracker_results[46*n +: 46] = result;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    genvar first;
    genvar second;
    generate
        for (first = 0; first < 8; first = first + 1) begin : g_check
            for (second = first + 1; second < 8; second = second + 1) begin : g_pair
                assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !(open[first] && open[second] && (g_tracker[first].key == g_tracker[second].key)));
            end
        end
    endgenerate

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(outcome_miss && ((attach_hit & (attach_hit - 8'd1)) != 8'd0)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(credit_q && mis_link_up && (credit_count == 4'd15) && !send));

endmodule
