// -----------------------------------------------------------------------------
// s2tlb.v  Stage-two translation and permission cache, top level
// -----------------------------------------------------------------------------
module s2tlb #(
    parameter WAYS = 8
) (
    // west: lookup request and verdict
    input  wire        clk,
    input  wire        rst_n,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [71:0] req_data,
    output wire        vrd_valid,
    input  wire        vrd_ready,
    output wire [55:0] vrd_data,

    // east: walker miss and fill
    output wire        mis_valid,
    output wire [51:0] mis_data,
    input  wire        mis_credit,
    output wire        mis_link_up,
    input  wire        fil_valid,
    input  wire [63:0] fil_data,

    // north: invalidation commands
    input  wire        inv_valid,
    output wire        inv_ready,
    input  wire [95:0] inv_data,
    output wire        inv_done,

    // south: register ring
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [5:0]  ring_node,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [47:0] ring_out_data,

    // south: scan
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // body to follow

endmodule
