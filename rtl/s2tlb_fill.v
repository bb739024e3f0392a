// -----------------------------------------------------------------------------
// s2tlb_fill.v  Fill port, fill write buffer and victim choice
// -----------------------------------------------------------------------------
module s2tlb_fill #(
    parameter WAYS = 10
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             cache_enable,

    // east fill port
    input  wire             fil_valid,
    input  wire [63:0]      fil_data,

    // trackers
    input  wire [7:0]       tracker_walking,
    input  wire [7:0]       tracker_write_pending,
    input  wire [8*49-1:0]  tracker_keys,
    input  wire [8*46-1:0]  tracker_results,
    output wire             store_valid,
    output wire [2:0]       store_id,
    output wire [45:0]      store_result,
    output wire             store_written,
    output wire             written_valid,
    output wire [2:0]       written_id,

    // fill write pass
    input  wire             write_hold,
    output wire             write_request,
    output wire [7:0]       write_set,
    output wire [WAYS-1:0]  write_victim,
    output wire             write_inject,
    output wire [63:0]      tag_write_word,
    output wire [63:0]      data_write_word,
    input  wire             grant_write,
    input  wire [WAYS-1:0]  victim_valid,

    // error injection
    input  wire             inject_tag,
    input  wire             inject_data,
    input  wire             inject_valid,
    input  wire [63:0]      inject_mask,
    output wire             inject_tag_used,
    output wire             inject_data_used,
    output wire             inject_valid_used,

    // events and stray fills
    output reg              event_fill,
    output reg              event_walk_fault,
    output reg              stray_valid,
    output reg  [2:0]       stray_id,
    input  wire             stray_taken
);

    // -------------------------------------------------------------------------
    // East port flops
    // -------------------------------------------------------------------------

    reg        fill_q;
    reg [63:0] fill_data_q;

    always @(posedge clk) begin
        if (!rst_n)
            fill_q <= 1'b0;
        else
            fill_q <= fil_valid;
    end

    always @(posedge clk) begin
        fill_data_q <= fil_data;
    end

    // -------------------------------------------------------------------------
    // Fill result
    // -------------------------------------------------------------------------

    wire [2:0]  fill_id        = fill_data_q[2:0];
    wire [3:0]  walk_fault     = fill_data_q[6:3];
    wire [29:0] fill_page      = fill_data_q[36:7];
    wire [2:0]  fill_perm      = fill_data_q[39:37];
    wire [7:0]  fill_attr      = fill_data_q[47:40];
    wire [7:0]  granule_owner  = fill_data_q[55:48];
    wire [7:0]  stream_owner   = fill_data_q[63:56];

    wire [7:0]  key_vmid       = tracker_keys[49*fill_id + 11 +: 8];
    wire        accepted       = fill_q && tracker_walking[fill_id];

    wire        walk_failed    = (walk_fault != 4'd0);
    wire        owner_failed   = (granule_owner != key_vmid);
    wire        stream_failed  = (stream_owner != key_vmid);

    reg  [4:0]  fault;

    always @* begin
        if (walk_failed)
            fault = {1'b0, walk_fault};
        else if (owner_failed)
            fault = 5'd16;
        else if (stream_failed)
            fault = 5'd17;
        else
            fault = 5'd0;
    end

    wire        clean = (fault == 5'd0);

    assign store_valid   = accepted;
    assign store_id      = fill_id;
    assign store_result  = {fault, fill_attr & {8{clean}}, fill_perm & {3{clean}}, fill_page & {30{clean}}};
    assign store_written = cache_enable && !walk_failed;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_fill       <= 1'b0;
            event_walk_fault <= 1'b0;
        end else begin
            event_fill       <= accepted;
            event_walk_fault <= accepted && walk_failed;
        end
    end

    // a stray fill waits for the error port, and a second one meanwhile is lost
    always @(posedge clk) begin
        if (!rst_n) begin
            stray_valid <= 1'b0;
        end else if (stray_valid) begin
            if (stray_taken)
                stray_valid <= 1'b0;
        end else if (fill_q && !tracker_walking[fill_id]) begin
            stray_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!stray_valid)
            stray_id <= fill_id;
    end

    // -------------------------------------------------------------------------
    // Write buffer
    // -------------------------------------------------------------------------

    reg        buffer_valid;
    reg [2:0]  buffer_id;
    reg [7:0]  buffer_set;
    reg [63:0] buffer_tag_word;
    reg [63:0] buffer_data_word;
    wire       buffer_clk;

    reg  [2:0] pending_index;
    integer    pick;

    always @* begin
        pending_index = 3'd0;
        for (pick = 7; pick >= 0; pick = pick - 1) begin
            if (tracker_write_pending[pick])
                pending_index = pick[2:0];
        end
    end

    wire        buffer_live = buffer_valid && tracker_write_pending[buffer_id];
    wire        load        = !buffer_live && (|tracker_write_pending);

    wire [48:0] pending_key    = tracker_keys[49*pending_index +: 49];
    wire [45:0] pending_result = tracker_results[46*pending_index +: 46];
    wire [4:0]  pending_fault  = pending_result[45:41];
    wire [1:0]  fault_kind     = {pending_fault == 5'd17, pending_fault == 5'd16};
    wire [7:0]  pending_set;
    wire [63:0] tag_code;
    wire [63:0] data_code;

    s2tlb_set_hash u_hash (
        .sid       (pending_key[10:0]),
        .ipa_page  (pending_key[48:19]),
        .set_index (pending_set)
    );

    s2tlb_secded_enc u_tag_encoder (
        .payload   ({8'd0, pending_key}),
        .code_word (tag_code)
    );

    s2tlb_secded_enc u_data_encoder (
        .payload   ({14'd0, fault_kind, pending_result[40:0]}),
        .code_word (data_code)
    );

    s2tlb_clock_gate u_buffer_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_id        <= pending_index;
        buffer_set       <= pending_set;
        buffer_tag_word  <= tag_code ^ (inject_mask & {64{inject_tag}});
        buffer_data_word <= data_code ^ (inject_mask & {64{inject_data}});
    end

    // A buffer whose tracker turned stale is dropped and reloaded.
    always @(posedge clk) begin
        if (!rst_n)
            buffer_valid <= 1'b0;
        else if (load)
            buffer_valid <= 1'b1;
        else if (grant_write || !buffer_live)
            buffer_valid <= 1'b0;
    end

    assign inject_tag_used  = load & inject_tag;
    assign inject_data_used = load & inject_data;

    assign write_request   = buffer_live & ~write_hold;
    assign write_set       = buffer_set;
    assign tag_write_word  = buffer_tag_word;
    assign data_write_word = buffer_data_word;
    assign written_valid   = grant_write;
    assign written_id      = buffer_id;

    assign write_inject      = inject_valid;
    assign inject_valid_used = grant_write & inject_valid;

    // -------------------------------------------------------------------------
    // Victim choice
    // -------------------------------------------------------------------------

    // x^16 + x^14 + x^13 + x^11 + 1, advanced once per fill write
    reg  [15:0] lfsr;

    always @(posedge clk) begin
        if (!rst_n)
            lfsr <= 16'hace1;
        else if (grant_write)
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end

    reg  [WAYS-1:0] first_invalid;
    reg  [WAYS-1:0] random_way;
    integer         way;

    wire [7:0] random_index = lfsr[7:0] % WAYS;

    always @* begin
        first_invalid = {WAYS{1'b0}};
        for (way = WAYS - 1; way >= 0; way = way - 1) begin
            if (!victim_valid[way])
                first_invalid = {{(WAYS-1){1'b0}}, 1'b1} << way;
        end
    end

    always @* begin
        random_way = {WAYS{1'b0}};
        for (way = 0; way < WAYS; way = way + 1) begin
            if (random_index == way[7:0])
                random_way[way] = 1'b1;
        end
    end

    assign write_victim = (&victim_valid) ? random_way : first_invalid;

endmodule
