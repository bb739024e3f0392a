// -----------------------------------------------------------------------------
// s2tlb_verdict_queue.v  Verdict queue with the vrd port register
// -----------------------------------------------------------------------------
module s2tlb_verdict_queue #(
    parameter DEPTH = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push_valid,
    input  wire [55:0] push_data,
    output wire        vrd_valid,
    input  wire        vrd_ready,
    output wire [55:0] vrd_data,
    output wire        pop,
    output wire [4:0]  occupancy
);

    localparam STORE = DEPTH - 1;

    // ========================================================================
    // Store behind the head
    // ========================================================================

    reg  [STORE-1:0]    write_select;
    reg  [STORE-1:0]    read_select;
    reg  [3:0]          stored_count;
    wire [56*STORE-1:0] entry_bus;

    // Every push writes the entry at write_select, also when the verdict goes
    // straight to the head. Such a write lands in a free entry and the pointer
    // does not move, so the entry enables never wait for vrd_ready.
    genvar i;
    generate
        for (i = 0; i < STORE; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [55:0] entry_data;

            s2tlb_clock_gate u_gate (
                .clk       (clk),
                .enable    (push_valid & write_select[i]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= push_data;
            end

            assign entry_bus[56*i +: 56] = entry_data & {56{read_select[i]}};
        end
    endgenerate

    // oldest stored entry
    reg [55:0] stored_head;
    integer    j;

    always @* begin
        stored_head = 56'd0;
        for (j = 0; j < STORE; j = j + 1)
            stored_head = stored_head | entry_bus[56*j +: 56];
    end

    // ========================================================================
    // Head register
    // ========================================================================

    reg         head_valid;
    reg  [55:0] head_data;

    wire        stored_empty = (stored_count == 4'd0);
    wire        fill_valid   = !stored_empty || push_valid;
    wire [55:0] fill_data    = stored_empty ? push_data : stored_head;

    // Everything but the final select comes from registered state, so the
    // late vrd_ready passes one gate and then fans out to the head. The data
    // bits have no reset to keep that gate off their D inputs, and vrd_data
    // holds the last verdict while vrd_valid is low.
    wire load_if_popped = fill_valid;
    wire load_if_kept   = fill_valid && !head_valid;
    wire head_load      = vrd_ready ? load_if_popped : load_if_kept;

    always @(posedge clk) begin
        if (!rst_n)
            head_valid <= 1'b0;
        else if (head_load)
            head_valid <= 1'b1;
        else if (vrd_ready)
            head_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (head_load)
            head_data <= fill_data;
    end

    assign vrd_valid = head_valid;
    assign vrd_data  = head_data;
    assign pop       = head_valid && vrd_ready;

    // ========================================================================
    // Pointers and count
    // ========================================================================

    // Each next state is worked out for both values of vrd_ready, so that
    // vrd_ready only picks one at the flops.
    wire       take_if_popped  = !stored_empty;
    wire       take_if_kept    = !stored_empty && !head_valid;
    wire       store_if_popped = push_valid && !stored_empty;
    wire       store_if_kept   = push_valid && !(stored_empty && !head_valid);
    wire       take_stored     = vrd_ready ? take_if_popped : take_if_kept;
    wire       push_stored     = vrd_ready ? store_if_popped : store_if_kept;
    wire [3:0] count_if_popped;
    wire [3:0] count_if_kept;

    assign count_if_popped = stored_count + {3'd0, store_if_popped} - {3'd0, take_if_popped};
    assign count_if_kept   = stored_count + {3'd0, store_if_kept} - {3'd0, take_if_kept};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= {{(STORE-1){1'b0}}, 1'b1};
            read_select  <= {{(STORE-1){1'b0}}, 1'b1};
            stored_count <= 4'd0;
        end else begin
            if (push_stored)
                write_select <= {write_select[STORE-2:0], write_select[STORE-1]};
            if (take_stored)
                read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
            stored_count <= vrd_ready ? count_if_popped : count_if_kept;
        end
    end

    assign occupancy = {1'b0, stored_count} + {4'd0, head_valid};

    // ========================================================================
    // Checks
    // ========================================================================

    // At most DEPTH requests are held, so a push into a full queue is a
    // fault of the slot accounting.
    always @(posedge clk) begin
        if (rst_n && push_valid)
            assert (occupancy < DEPTH);
    end

endmodule
