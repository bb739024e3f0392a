// -----------------------------------------------------------------------------
// s2tlb_ring_node.v  Register ring node
// -----------------------------------------------------------------------------
module s2tlb_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,

    // ring
    input  wire [5:0]  ring_node,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,

    // command to the bridge
    output reg         command_valid,
    output reg         command_write,
    output reg  [7:0]  command_addr,
    output reg  [31:0] command_data,
    input  wire        command_taken,

    // response from the bridge
    input  wire        response_valid,
    input  wire        response_error,
    input  wire [7:0]  response_addr,
    input  wire [31:0] response_data,
    output wire        response_taken
);

    localparam [1:0]  KIND_WRITE  = 2'd1;
    localparam [1:0]  KIND_OK     = 2'd2;
    localparam [1:0]  KIND_ERROR  = 2'd3;
    localparam [31:0] STATUS_BUSY = 32'd2;

    // ========================================================================
    // Incoming packet
    // ========================================================================

    wire [1:0]  in_kind = ring_in_data[1:0];
    wire [5:0]  in_node = ring_in_data[7:2];
    wire [7:0]  in_addr = ring_in_data[15:8];
    wire [31:0] in_data = ring_in_data[47:16];

    reg  unanswered;

    wire for_this_node = ring_in_valid && !in_kind[1] && in_node == ring_node;
    wire pass          = ring_in_valid && !for_this_node;
    wire busy          = for_this_node && unanswered;
    wire accept        = for_this_node && !unanswered;

    // A response waits for a slot that neither a passed packet nor a busy
    // answer takes.
    assign response_taken = response_valid && !pass && !busy;

    // ========================================================================
    // Outstanding request
    // ========================================================================

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            unanswered <= 1'b0;
        else if (accept)
            unanswered <= 1'b1;
        else if (response_taken)
            unanswered <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            command_valid <= 1'b0;
        else if (accept)
            command_valid <= 1'b1;
        else if (command_taken)
            command_valid <= 1'b0;
    end

    wire command_clk;

    s2tlb_clock_gate u_command_gate (
        .clk       (ring_clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        command_write <= in_kind == KIND_WRITE;
        command_addr  <= in_addr;
        command_data  <= in_data;
    end

    // ========================================================================
    // Outgoing packet
    // ========================================================================

    wire [1:0] response_kind = response_error ? KIND_ERROR : KIND_OK;

    always @(posedge ring_clk) begin
        ring_out_valid <= ring_rst_n && (pass || busy || response_taken);
    end

    always @(posedge ring_clk) begin
        if (busy)
            ring_out_data <= {STATUS_BUSY, in_addr, ring_node, KIND_ERROR};
        else if (response_taken)
            ring_out_data <= {response_data, response_addr, ring_node, response_kind};
        else
            ring_out_data <= ring_in_data;
    end

endmodule
