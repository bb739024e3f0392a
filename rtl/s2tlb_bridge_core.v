// -----------------------------------------------------------------------------
// s2tlb_bridge_core.v  Register bridge, core clock half
// -----------------------------------------------------------------------------
module s2tlb_bridge_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_en,

    // handshake with the ring half
    input  wire        request,
    output reg         acknowledge,
    output reg  [1:0]  held_status,
    output reg  [31:0] held_read_data,

    // access to the core registers
    output wire        access,
    input  wire [31:0] read_data,
    input  wire        address_error
);

    localparam [1:0] STATUS_OK               = 2'd0;
    localparam [1:0] STATUS_CORE_IN_RESET    = 2'd1;
    localparam [1:0] STATUS_NO_SUCH_REGISTER = 2'd3;

    // ========================================================================
    // Synchronizers
    // ========================================================================

    // This half follows the ring reset, not rst_n, so that it can still
    // answer while the core is in reset. rst_n only decides the answer.
    wire handshake_rst_n;
    wire request_sync;

    s2tlb_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_ring_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (ring_rst_n),
        .sync_out (handshake_rst_n)
    );

    s2tlb_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (handshake_rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    // ========================================================================
    // Handshake
    // ========================================================================

    always @(posedge clk) begin
        if (!handshake_rst_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_sync;
    end

    wire arrival = request_sync && !acknowledge;

    assign access = arrival && rst_n;

    // ========================================================================
    // Answer
    // ========================================================================

    wire answer_clk;

    s2tlb_clock_gate u_answer_gate (
        .clk       (clk),
        .enable    (arrival),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    always @(posedge answer_clk) begin
        if (!rst_n)
            held_status <= STATUS_CORE_IN_RESET;
        else if (address_error)
            held_status <= STATUS_NO_SUCH_REGISTER;
        else
            held_status <= STATUS_OK;
    end

    always @(posedge answer_clk) begin
        held_read_data <= read_data;
    end

endmodule
