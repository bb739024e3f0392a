// -----------------------------------------------------------------------------
// s2tlb_sweep.v  Invalidation port, sweep and inv_done drain
// -----------------------------------------------------------------------------
module s2tlb_sweep (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    // north command port
    input  wire             inv_valid,
    output wire             inv_ready,
    input  wire [80:0]      inv_data,
    output wire             inv_done,

    // command to the ways
    output wire [1:0]       command_op,
    output wire [7:0]       command_vmid,
    output wire [10:0]      command_sid,
    output wire [29:0]      command_first,
    output wire [29:0]      command_last,
    output wire             command_accepted,

    // stale marking
    input  wire [7:0]       tracker_busy,
    input  wire [8*49-1:0]  tracker_keys,
    output wire [7:0]       stale_mark,

    // sweep reads
    output wire             sweep_request,
    output wire [7:0]       sweep_set,
    output wire             sweep_last,
    input  wire             grant_sweep,

    // drain
    input  wire [2:0]       e1_kind,
    input  wire [7:0]       e1_set,
    input  wire [2:0]       e2_kind,
    input  wire [7:0]       e2_set,
    input  wire [2:0]       e3_kind,
    input  wire             e3_last,
    input  wire             push_valid,
    input  wire [4:0]       occupancy,
    input  wire             requeued_any,

    output wire             sweep_active,
    output wire             event_invalidation
);

    localparam KIND_LOOKUP = 3'd1;
    localparam KIND_RETRY  = 3'd2;
    localparam KIND_SWEEP  = 3'd4;

    localparam STATE_IDLE  = 2'd0;
    localparam STATE_READ  = 2'd1;
    localparam STATE_LAST  = 2'd2;
    localparam STATE_DRAIN = 2'd3;

    // -------------------------------------------------------------------------
    // North port flops
    // -------------------------------------------------------------------------

    reg         ready_q;
    reg         accept_q;
    reg  [80:0] command;
    wire        command_clk;

    // The command register loads only while inv_ready is high, so it holds
    // the accepted command for the whole sweep.
    s2tlb_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (ready_q),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        command <= inv_data;
    end

    wire accept = inv_valid & ready_q;

    reg  [1:0] state;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q  <= 1'b0;
            accept_q <= 1'b0;
        end else begin
            ready_q  <= (state == STATE_IDLE) & ~accept_q & ~accept & ~requeued_any;
            accept_q <= accept;
        end
    end

    assign inv_ready        = ready_q;
    assign command_accepted = accept_q;
    assign command_op       = command[1:0];
    assign command_vmid     = command[9:2];
    assign command_sid      = command[20:10];
    assign command_first    = command[50:21];
    assign command_last     = command[80:51];

    // -------------------------------------------------------------------------
    // Stale marking
    // -------------------------------------------------------------------------

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_mark
            wire [48:0] key       = tracker_keys[49*n +: 49];
            wire        in_range  = (command_first <= key[48:19]) && (key[48:19] <= command_last);
            reg         covered;

            always @* begin
                case (command_op)
                    2'd1:    covered = (key[18:11] == command_vmid) && in_range;
                    2'd3:    covered = (key[10:0] == command_sid);
                    default: covered = 1'b1;
                endcase
            end

            assign stale_mark[n] = accept_q & tracker_busy[n] & covered;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Sweep reads
    // -------------------------------------------------------------------------

    reg  [7:0] set_count;

    // The first read may take the slot after the acceptance edge, because a
    // fill write is held off in that cycle while the trackers are marked.
    always @(posedge clk) begin
        if (grant_sweep)
            set_count <= set_count + 8'd1;
        else if (state == STATE_IDLE)
            set_count <= 8'd0;
    end

    assign sweep_request = (state == STATE_READ) || ((state == STATE_IDLE) && accept_q);
    assign sweep_set     = set_count;
    assign sweep_last    = (set_count == 8'd255);
    assign sweep_active  = (state != STATE_IDLE);

    // -------------------------------------------------------------------------
    // Drain before inv_done
    // -------------------------------------------------------------------------

    // The last sweep pass clears set 255 at E4. Every verdict that is in the
    // queue or the push register at that edge must leave before inv_done, and
    // so must those of the two lookups behind the sweep that read a set before
    // its clear landed: set 255 for the pass at E1, set 254 or 255 for the
    // pass at E2. Verdicts pushed later are counted, so the marked ones are
    // gone once the queue holds no more than the later ones.
    wire e1_search = (e1_kind == KIND_LOOKUP) || (e1_kind == KIND_RETRY);
    wire e2_search = (e2_kind == KIND_LOOKUP) || (e2_kind == KIND_RETRY);
    wire e1_answer = e1_search && (e1_set == 8'd255);
    wire e2_answer = e2_search && (e2_set >= 8'd254);
    wire last_pass = (state == STATE_LAST) && (e3_kind == KIND_SWEEP) && e3_last;

    reg        marked_e2;
    reg        marked_e3;
    reg        marked_e4;
    reg  [4:0] later_count;
    reg        done_q;

    wire drain_done = !e1_answer && !e2_answer && !push_valid && (occupancy == 5'd0);
    wire drained    = !marked_e2 && !marked_e3 && !marked_e4 && (occupancy <= later_count);

    always @(posedge clk) begin
        if (state == STATE_LAST) begin
            marked_e2   <= e1_answer;
            marked_e3   <= e2_answer;
            marked_e4   <= 1'b0;
            later_count <= 5'd0;
        end else begin
            marked_e2   <= 1'b0;
            marked_e3   <= marked_e2;
            marked_e4   <= marked_e3;
            later_count <= later_count + {4'd0, push_valid & ~marked_e4};
        end
    end

    // sweep state
    always @(posedge clk) begin
        if (!rst_n)
            state <= STATE_IDLE;
        else begin
            case (state)
                STATE_IDLE:  if (accept_q) state <= STATE_READ;
                STATE_READ:  if (grant_sweep && set_count == 8'd255) state <= STATE_LAST;
                STATE_LAST:  if (last_pass) state <= drain_done ? STATE_IDLE : STATE_DRAIN;
                default:     if (drained) state <= STATE_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            done_q <= 1'b0;
        else
            done_q <= (last_pass && drain_done)
                   || ((state == STATE_DRAIN) && drained);
    end

    assign inv_done           = done_q;
    assign event_invalidation = done_q;

endmodule
