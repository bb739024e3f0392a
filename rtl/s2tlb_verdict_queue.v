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

    // Both candidates come from registered state, so vrd_ready only selects
    // between them at the head's D input.
    wire        head_valid_popped = rst_n && fill_valid;
    wire        head_valid_kept   = rst_n && (head_valid || fill_valid);
    wire [55:0] head_data_popped  = !rst_n ? 56'd0 : (fill_valid ? fill_data : head_data);
    wire [55:0] head_data_kept    = !rst_n ? 56'd0 : ((head_valid || !fill_valid) ? head_data : fill_data);

    always @(posedge clk) begin
        head_valid <= vrd_ready ? head_valid_popped : head_valid_kept;
        head_data  <= vrd_ready ? head_data_popped : head_data_kept;
    end

    assign vrd_valid = head_valid;
    assign vrd_data  = head_data;
    assign pop       = head_valid && vrd_ready;

    // ========================================================================
    // Pointers and count
    // ========================================================================

    wire head_free   = !head_valid || vrd_ready;
    wire take_stored = head_free && !stored_empty;
    wire push_stored = push_valid && !(head_free && stored_empty);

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
            stored_count <= stored_count + {3'd0, push_stored} - {3'd0, take_stored};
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
