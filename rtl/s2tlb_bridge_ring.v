// -----------------------------------------------------------------------------
// s2tlb_bridge_ring.v  Register bridge, ring clock half
// -----------------------------------------------------------------------------
module s2tlb_bridge_ring (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,

    // command from the ring node
    input  wire        command_valid,
    input  wire        command_write,
    input  wire [7:0]  command_addr,
    input  wire [31:0] command_data,
    output wire        command_taken,

    // handshake with the core half
    output reg         request,
    output reg         held_write,
    output reg  [7:0]  held_addr,
    output reg  [31:0] held_data,
    input  wire        acknowledge,
    input  wire [1:0]  core_status,
    input  wire [31:0] core_read_data,

    // response to the ring node
    output reg         response_valid,
    output reg         response_error,
    output reg  [31:0] response_data,
    input  wire        response_taken
);

    // ========================================================================
    // Acknowledge synchronizer
    // ========================================================================

    // It resets to 1, so that after a ring reset no request starts until the
    // core half has dropped the acknowledge of an access from before it.
    wire acknowledge_sync;

    s2tlb_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // ========================================================================
    // Held address and data
    // ========================================================================

    // These change only while the request and the synchronized acknowledge
    // are both low. ring_rst_n leaves them alone, because the core half may
    // still be reading them for an access from before the reset.
    wire held_clk;

    assign command_taken = command_valid && !request && !acknowledge_sync;

    s2tlb_clock_gate u_held_gate (
        .clk       (ring_clk),
        .enable    (command_taken),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk) begin
        held_write <= command_write;
        held_addr  <= command_addr;
        held_data  <= command_data;
    end

    // ========================================================================
    // Request and response
    // ========================================================================

    wire answered = request && acknowledge_sync;
    wire response_clk;

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            request <= 1'b0;
        else if (command_taken)
            request <= 1'b1;
        else if (answered)
            request <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            response_valid <= 1'b0;
        else if (answered)
            response_valid <= 1'b1;
        else if (response_taken)
            response_valid <= 1'b0;
    end

    s2tlb_clock_gate u_response_gate (
        .clk       (ring_clk),
        .enable    (answered),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    // An error carries its status code in the data field, and a write
    // returns the written value.
    always @(posedge response_clk) begin
        response_error <= core_status != 2'd0;
        if (core_status != 2'd0)
            response_data <= {30'd0, core_status};
        else if (held_write)
            response_data <= held_data;
        else
            response_data <= core_read_data;
    end

endmodule
